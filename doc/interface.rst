CAIMAN-DDC interface
====================

The slice has four data interfaces on the core clock ``clk`` (render input, measured input, score output and the
through bus), one AHB-Lite slave on the fabric clock ``hclk``, two resets and the test ports. This page gives
what is seen at each port and register, fully enough to verify the slice from. The arithmetic behind a score is
in the specification (CAIMAN-DDC specification, sections "Arithmetic" and "Swaths").

Ports
-----

Every port is a scalar or a packed vector. Inputs on ``clk`` are sampled at the rising edge of ``clk``, inputs on
``hclk`` at the rising edge of ``hclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 680 ps (625 ps in the 1.6 GHz grade, release 2.0)
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``render_valid``
     - in
     - 1
     - clk
     - a render pixel is presented
   * - ``render_ready``
     - out
     - 1
     - clk
     - the slice takes the presented pixel in this cycle
   * - ``render_coverage``
     - in
     - 8
     - clk
     - coverage, unsigned, 0 to 255
   * - ``render_class``
     - in
     - 8
     - clk
     - region class, selects the scorer's coefficient entry
   * - ``meas_valid``
     - in
     - 1
     - clk
     - a measured pixel arrives; there is no ready
   * - ``meas_trans``
     - in
     - 10
     - clk
     - measured transmitted image, unsigned
   * - ``meas_refl``
     - in
     - 10
     - clk
     - measured reflected image, unsigned
   * - ``score_valid``
     - out
     - 1
     - clk
     - one cycle for each score; there is no ready
   * - ``score_value``
     - out
     - 16
     - clk
     - score, unsigned
   * - ``score_flag``
     - out
     - 1
     - clk
     - the score is above the threshold of its region class and the class is not masked, or the measured
       pixel was dropped; 0 for every score while ``FLAGS_OFF`` is set
   * - ``bus_in_valid``
     - in
     - 1
     - clk
     - through bus, west side
   * - ``bus_in_data``
     - in
     - 256
     - clk
     - through bus, west side
   * - ``bus_out_valid``
     - out
     - 1
     - clk
     - through bus, east side
   * - ``bus_out_data``
     - out
     - 256
     - clk
     - through bus, east side
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in use, 1 under test
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - clk, hclk
     - scan chains 0 to 14 on ``clk``, chain 15 on ``hclk``

Render input
~~~~~~~~~~~~

A render pixel is transferred in a cycle in which ``render_valid`` and ``render_ready`` are both high. Pixels
come in raster order within a swath (x from 0 to 511, then the next line), and one swath follows the other in
one continuous stream. ``render_ready`` depends only on the slice's own state, never on ``render_valid`` in the
same cycle, and two transfers are at least eight cycles apart. ``render_ready`` is high only when all of these
hold:

* the core is out of reset (``render_ready`` falls in the same instant as ``rst_n`` and stays low until the core
  is out of reset, however short the pulse of ``rst_n``, from releases 1.6 and 2.1);
* a swath is running or requested, and its flush is not in progress;
* the measured pixel with the same index has arrived (see below) in an earlier cycle, which may be the cycle just
  before;
* eight cycles have passed since the last slot started.

The renderer may hold ``render_valid`` high ahead of the transfer, and may drop it again before a transfer.
``render_ready`` can fall without a transfer, when the slot goes to a line-end job (specification, section
"Slot schedule") or when the core enters reset.

Measured input
~~~~~~~~~~~~~~

Every cycle with ``meas_valid`` high while the core is out of reset brings one measured pixel. The slice counts
render and measured pixels from the core reset on, modulo 2\ :sup:`32`, across swaths, and measured pixel *g*
belongs to render pixel *g*. A measured pixel waits in a skid buffer of two entries until its render pixel is
transferred. A measured pixel that arrives while two are waiting, after any render transfer in the same cycle
has taken one, is dropped: it is still counted, the sticky overrun bit is set and the drop counter counts it.
A render pixel whose measured pixel was dropped is transferred as soon as that pixel has been counted, and its
score leaves as ``score_value`` = 65535 with ``score_flag`` = 1. Every other pixel keeps its own measured pixel,
so an overrun costs only the pixels that were dropped.

Measured pixels that arrive in the flush belong to the next swath. The sensor must therefore pause for the
flush as the renderer does, or the third and later of those pixels are dropped.

Score output
~~~~~~~~~~~~

``score_valid`` is high for one cycle for each pixel of a swath, in raster order, and the scores of one swath all
leave before the first score of the next. ``score_value`` and ``score_flag`` are valid in that cycle and are 0 in
every other cycle. In a stream without stalls a score leaves within 8258 cycles of the transfer of its render
pixel (two lines, three pixel intervals and 42 cycles). Whatever the streams do, a score leaves within 40 cycles
of the transfer, line-end slot or flush slot that completes it (specification, sections "Data flow and slot
schedule" and "Latency budget").

Through bus
~~~~~~~~~~~

``bus_out_valid`` and ``bus_out_data`` follow ``bus_in_valid`` and ``bus_in_data`` by exactly two ``clk`` cycles.
``bus_out_data`` is held while ``bus_out_valid`` is low. While the core is in reset both stages are cleared to
not valid, and ``bus_in_valid`` is ignored.

AHB-Lite slave
--------------

The slave follows AHB-Lite with 32-bit data. A transfer is taken in a cycle with ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` high (NONSEQ or SEQ). IDLE and BUSY get a zero-wait OKAY. Every transfer must be a word
(``ahb_hsize`` = 2) at a word address; any other size or alignment, an address outside the map, a read of a
write-only register, a write to a read-only one, and each refusal given below get an ERROR, which takes two
cycles (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high). A refused write changes nothing.

Registers on ``hclk``, bank writes and the low half of a coefficient entry answer with no wait state. Registers on
``clk`` are reached through the configuration bridge, and their transfers are extended with wait states until the
core answers. Such a transfer gets at most 8 wait states, and at most 18 if it waits behind the bridge's read of
``SETS_IN_USE``. A swath request can also wait for its working copy (section "Model parameters and swath
requests"). The slave answers only from ``hclk`` registers. While the core is in reset, as seen through its
synchronizer, a transfer to a ``clk`` register gets an ERROR; one that is waiting when the core enters reset gets
an ERROR too. From releases 1.6 and 2.1, a transfer answered ERROR because of a core reset acts before the
reset or not at all, so a write may have acted before the reset, never after it.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Clock
     - Contents
   * - 0x0000
     - ``HSTATUS``
     - R
     - hclk
     - [7:0] busy mask of model sets, [8] mask valid, [9] core in reset, [10] core idle (as ``CORE_STATUS`` [8]),
       [11] overrun. Bits [11:9] reach ``hclk`` through synchronizers and lag the core by up to three ``hclk``
       cycles. They read 0 in the first two ``hclk`` cycles after a fabric reset ends.
   * - 0x0100
     - ``SWATH_LINES``
     - RW
     - clk
     - [15:0] lines of the next requested swath, 3 to 65535, reset 3; a value under 3 is refused
   * - 0x0104
     - ``SWATH_REQUEST``
     - RW
     - clk
     - write [2:0] model set of the next swath; read [2:0] pending set, [8] a request is pending
   * - 0x0108
     - ``CORE_STATUS``
     - R, W [10]
     - clk
     - [2:0] active set, [3] a swath is active, [6:4] pending set, [7] a request is pending, [8] idle,
       [9] flush in progress, [10] ``FLAGS_OFF`` (read-write, reset 0, from release 1.4), [31:16] line of the
       last render pixel. Bits [2:0] and [6:4] are meaningful only while [3] and [7] are set, and keep the last
       set otherwise. The core is idle when no swath is pending, running or in its flush and the last slot
       started at least 40 cycles before, so every score has left. A write with bit 11 clear changes bit 10
       alone, and one with bit 11 set is refused.
   * - 0x010C
     - ``ERROR_STATUS``
     - R, W1C
     - clk
     - [0] overrun, sticky; [31:16] dropped measured pixels, saturating at 65535; writing 1 to bit 0 clears both
   * - 0x0110
     - ``SETS_IN_USE``
     - R
     - clk
     - [7:0] model sets that the core holds (active and pending swaths); a host read has no side effect
   * - 0x0200 to 0x0244
     - ``L1_WEIGHT[0..17]``
     - RW
     - clk
     - layer-1 weights, four a word; byte *b* of word *n* is weight 4\ *n* + *b*
   * - 0x0280 to 0x028C
     - ``L3_WEIGHT[0..3]``
     - RW
     - clk
     - layer-3 weights, four a word, numbered the same way
   * - 0x0300 to 0x031C
     - ``L1_REQUANT[0..7]``
     - RW
     - clk
     - layer-1 channel *k*: [15:0] scale, [20:16] shift
   * - 0x0320 to 0x033C
     - ``L2_REQUANT[0..7]``
     - RW
     - clk
     - layer-2 channel *c*: [15:0] scale, [20:16] shift
   * - 0x0340 to 0x0344
     - ``L3_REQUANT[0..1]``
     - RW
     - clk
     - layer-3 output *o* (0 transmitted, 1 reflected): [15:0] scale, [20:16] shift
   * - 0x2000 to 0x27FC
     - ``COEF[0..255]``
     - W
     - hclk, clk
     - coefficient entry *r* at 0x2000 + 8\ *r*, low half at +0 and high half at +4. The low half is held on
       ``hclk``, and the high half sends the whole entry through the bridge.
   * - 0x4000 to 0x51FC
     - ``BANK[0..8]``
     - W
     - hclk
     - bank *j*, word *w*, half *h* at 0x4000 + 0x200\ *j* + 8\ *w* + 4\ *h*

Reads of the unused bits give 0. Layer-1 weight *i* = 9\ *k* + *t* is tap *t* of output channel *k*, and layer-3
weight *i* = 8\ *o* + *c* is the weight of layer-2 channel *c* in output *o*. Every weight is signed, two's
complement, eight bits. Scales are unsigned and shifts run from 0 to 31.

Model parameters and swath requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SWATH_LINES``, ``L1_WEIGHT``, ``L3_WEIGHT`` and the three ``*_REQUANT`` groups are staging registers. The host
may write them at any time, and they act on nothing until a request. A write to ``SWATH_REQUEST`` requests the
next swath: it takes a copy of every staging register into the working copy of that swath, together with the
model set, and the swath runs on that copy from its first job to its last, whatever is written later. At most
one request can be pending. A second one, written before the pending swath has started, is refused. A swath
starts when it is requested and no swath is running, or, after a running swath, at the last bank read of that
swath's last flush job, which comes in the fifth cycle of the next swath's first slot. From then on the new swath
is the running one and a new request can be made. No swath starts
until one is requested, so after a core reset the render port stays closed until the first request.

The slice keeps two working copies, one for the running swath and one for the pending one. A request whose
copy is still in use by the last jobs of the swath before the running one waits until those jobs have left the
scorer, with at most 15 wait states in all.

Layer-2 weight banks
~~~~~~~~~~~~~~~~~~~~

The nine banks hold eight model sets. Word *w* of a bank holds model set *w* / 8 for input channel *w* mod 8.
Bank *j* holds bits [64\ *j* + 63 : 64\ *j*] of the 576-bit weight word of that set and channel, and the weight
of tap *t* in output channel *c* is bits [72\ *c* + 8\ *t* + 7 : 72\ *c* + 8\ *t*]. A bank write writes one half:
*h* = 0 gives bits [31:0] of the bank's word and *h* = 1 bits [63:32].

The ``hclk`` side keeps the busy mask of model sets. A bank write to a busy set, or any bank write while the mask
is not valid, is refused with an ERROR. A set becomes busy when a request for it is answered OKAY, so every bank
write after that request is refused, including one whose address phase ran while the request was waiting. A
request that ends in ERROR because the core entered reset marks its set busy too, since the core may have taken
it; the read that follows the core reset frees the set again if the core does not hold it. A set
is freed only when the slice reads the core's ``SETS_IN_USE`` through the bridge and finds it clear there. The
core clears a set after the last bank read of the last job of the swath that used it, unless the pending swath
uses it too, and then asks the ``hclk`` side for that read through a synchronized level. After either reset the
read follows as soon as the core is out of reset. The result is that a set is writable exactly when no swath
that holds it is pending or running, and never in between. A set reads free in ``HSTATUS`` and takes bank
writes at most 21 ``hclk`` cycles after the last bank read of the swath that held it, or 9 if no host transfer
uses the bridge in the meantime.

Coefficient table
~~~~~~~~~~~~~~~~~

Entry *r* holds the scorer coefficients of region class *r* as one 64-bit word, the low half being bits [31:0]:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [13:0]
     - *a*, weight of dT\ :sup:`2`
     - unsigned
   * - [27:14]
     - *b*, weight of dR\ :sup:`2`
     - unsigned
   * - [41:28]
     - *c*, weight of dT·dR
     - signed, two's complement
   * - [46:42]
     - *s*, right shift of the sum
     - unsigned, 0 to 31
   * - [62:47]
     - threshold
     - unsigned
   * - [63]
     - *m*, flag mask (from release 1.1; reserved and written 0 in release 1.0)
     - one bit

From release 1.1 the mask bit *m* lets the host keep a region class from flagging on its score, while a
lost pixel is still flagged. The score itself never depends on *m*.

.. list-table::
   :header-rows: 1

   * - Case
     - ``score_value``
     - ``score_flag``
   * - *m* = 0
     - as in release 1.0
     - as in release 1.0, 1 when the score is above the threshold
   * - *m* = 1, measured pixel kept
     - as in release 1.0
     - 0, whatever the score
   * - *m* = 1, measured pixel dropped
     - 65535
     - 1

A host that writes 0 to bit [63] therefore sees release 1.0 exactly. The mask is read with the rest of the entry,
so a score whose entry is rewritten while scores stream takes its mask, like its other fields, whole from the old
entry or whole from the new one.

An entry is written low half first. The low half waits on the ``hclk`` side together with its entry number and
is answered with no wait state. While the core is seen in reset a low half gets an ERROR instead, which leaves a
waiting low half as it was. A high-half write to the same entry then sends the whole entry through the bridge in
one request, and the core writes it to the table in one RAM cycle. A high half with no waiting low half, or with a
low half of another entry, is refused and leaves the low half waiting. A second low half replaces the first, and
a high half that was sent uses up its low half, whatever the answer. An entry is therefore never torn, by either
reset or by a write to another entry. Each score reads its entry once. Scores whose entry is read after the high
half's OKAY use the new entry, those read before its first wait state use the old one, and those in between use
one or the other whole. The table is not reset.

Flags off
~~~~~~~~~

From release 1.4, bit 10 of ``CORE_STATUS`` (``FLAGS_OFF``) turns ``score_flag`` off for every score, lost pixels
included. Scores keep streaming, and ``score_valid`` and ``score_value`` do not depend on the bit. It serves
calibration swaths, whose scores are collected to fit the coefficients, and a slice that the tool has taken out of
service, with one write in place of 256 coefficient writes. The bit acts at once, without a swath request, so it is
not a staging register. A write to ``CORE_STATUS`` with bit 11 clear sets the bit to bit 10 of the write data,
leaves the status bits as they are and is answered OKAY. A write with bit 11 set is refused with an ERROR and
changes nothing, as every write to ``CORE_STATUS`` was in release 1.3. A read returns the bit at [10]. A core
reset clears it, and with it clear the slice behaves as release 1.3.

.. list-table::
   :header-rows: 1

   * - Case
     - ``score_value``
     - ``score_flag``
   * - ``FLAGS_OFF`` = 0
     - as in release 1.3
     - as in release 1.3
   * - ``FLAGS_OFF`` = 1, measured pixel kept
     - as in release 1.3
     - 0, whatever the score and the mask bit *m*
   * - ``FLAGS_OFF`` = 1, measured pixel dropped
     - 65535
     - 0

The bit is applied as a score leaves, so it also covers scores that were already in the pipeline when it was
written. Every score that leaves in a ``clk`` cycle that begins after the ``hclk`` edge that ends the write's
OKAY response carries the new setting. Every score that left before the write's first wait state carries the old
one. A score in between carries one or the other, and once one score has left with the new setting every later
one has it too, so no score is ever undefined.

The bit lives in ``CORE_STATUS`` because that register concerns the core outside the swaths, and because release 1.3
refused every write to it with an ERROR, so no host written for release 1.3 has a reason to write it. Such a host
sees release 1.3: its writes to every other register act as before, ``CORE_STATUS`` reads 0 at [10], and a write of
all ones to ``CORE_STATUS``, as in a register sweep, still gets an ERROR and changes nothing. The one difference is
that a write to ``CORE_STATUS`` with bit 11 clear is now answered OKAY. It sets the bit only if its bit 10 is set,
so a host that writes 0 there, or any value with bits 10 and 11 clear, still sees the flags of release 1.3.

.. list-table::
   :header-rows: 1

   * - Event
     - ``FLAGS_OFF``
     - Access in the first cycle after the reset ends
   * - ``rst_n`` alone
     - cleared to 0; flags leave as in release 1.3 from the first score after the reset. A write that is
       waiting when the reset begins gets an ERROR and, if it acts at all, acts before the reset, so the bit
       is 0 afterwards in either case
     - a transfer to ``CORE_STATUS`` gets an ERROR until the synchronized core reset has cleared (at most four
       ``hclk`` cycles), as for every ``clk`` register; the first read after that returns 0 at [10]
   * - ``hresetn`` alone
     - kept, and scores stay unflagged if it was 1; a write in flight is either completed or not started
     - a transfer to ``CORE_STATUS`` waits behind the read of ``SETS_IN_USE``; a read then returns the kept bit

Order of requests that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Bank write and a request for the same set
     - The write is refused if its address phase is later than the request's OKAY or waits behind it; an
       earlier write lands before the swath can start.
   * - Bank write and the release of a set
     - Refused until the bridge read that frees the set, taken afterwards.
   * - Coefficient entry and a score of that class
     - Old or new entry, whole, as above.
   * - ``FLAGS_OFF`` write and scores leaving
     - Old setting before the first wait state, new setting after the response, one change in between.
   * - Staging write and a request
     - A write answered before the request is in the request's copy; a later one is not.
   * - Request and the end of a flush
     - If the request is answered before the flush ends, its swath starts when the flush ends; otherwise when
       it is answered.
   * - Measured pixel arrival and a render transfer in one cycle
     - The transfer takes its entry first, so the arrival finds room if one entry was left.
   * - Two AHB transfers to the bridge
     - In order; the second waits behind the first.
   * - The internal ``SETS_IN_USE`` read and a host transfer to the bridge
     - In either order; each waits behind the other.

Resets
------

Each reset acts on its own domain, and the other domain keeps running with the outcome below. Both resets are
asserted asynchronously and released in step with their clock. The measured input, the through bus and the AHB
slave take their first transfer after a reset at the fourth rising edge of the domain's clock after the port
rises, counting the first edge that samples the port high as the first.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Outcome
   * - ``rst_n`` alone
     - ``clk``
     - ``render_ready``, ``score_valid`` and ``bus_out_valid`` fall. Jobs in flight, the skid buffer, the pixel
       counters, the running and pending swaths and both working copies are lost; staging registers return to
       reset values (``SWATH_LINES`` 3, all else 0). Measured pixels and through-bus words are ignored until
       release. The ``hclk`` side sees the core in reset through its synchronizer, answers ERROR to ``clk``
       registers, keeps the busy mask, and frees every set by the bridge read once the core is out of reset.
       Bank writes to free sets go on. The coefficient table and the banks keep their contents. ``FLAGS_OFF``
       and ``ERROR_STATUS`` are cleared, and ``CORE_STATUS`` [31:16] reads 0.
   * - ``hresetn`` alone
     - ``hclk``
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY. The busy mask becomes not valid, so bank writes are
       refused, until the bridge read of ``SETS_IN_USE`` that follows release. A waiting low half of a
       coefficient entry is lost. A bridge operation in flight is either completed by the core or not started,
       never half done. The core and the running swath go on unchanged, and ``FLAGS_OFF`` keeps its value.

No port takes a transfer while the logic behind it is in reset: the render port through ``render_ready``, the
measured port and the through bus by ignoring their valid inputs, and the AHB slave by ignoring transfers until
the fabric reset is released. From the release on they take transfers normally: a measured pixel, a through-bus
word, and an AHB transfer to an ``hclk`` register. The render port takes its first pixel once a swath is
requested. A transfer to a ``clk`` register in the first ``hclk`` cycles after ``rst_n`` rises gets an ERROR until
the synchronized core reset has cleared, at most four ``hclk`` cycles, and then waits behind the read of
``SETS_IN_USE``. In the first ``hclk`` cycles after ``hresetn`` rises, a transfer to a ``clk`` register waits
behind that read as well.

Test
----

In use, ``test_mode`` and ``scan_en`` are 0. In mode ``shift`` both are 1 and both clocks run at 10 ns. The
flip-flops of each domain form scan chains, 15 on ``clk`` and one on ``hclk``, stitched in the layout; their
order and inversions are written by the flow. With ``test_mode`` high the reset synchronizers are bypassed, so
the reset ports act directly, and every clock gate is open while ``scan_en`` is high. In the RTL the scan
outputs are tied low.
