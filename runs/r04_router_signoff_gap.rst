Run 4: router slack against sign-off, and SLVT
==============================================

The flow of ``d444d87`` read about 145 ps more setup slack missing after the clock tree than sign-off
found on the final layout (-181.6 ps against -23.8 ps). We timed that routed layout again in the
router, one setting at a time, on the endpoint that sign-off named worst
(``u_layer1.out_acc_carry[16]``, SS):

.. list-table::
   :header-rows: 1

   * - Timing of the same routed layout
     - Slack (ps)
   * - router, aim as the flow set it
     - -137.8
   * - router, neutral aim
     - -28.1
   * - router, neutral aim, sign-off's parasitics
     - -23.8
   * - sign-off
     - -23.8

Almost all of the gap was the router's sign-off aim. With no options it assumes another kind of
sign-off: it put a factor of 1.04 on late data on top of the 5% derates (the design has clock gates),
counted crosstalk, and grew port delays with the period that a missed clock would need. Our sign-off
times the extracted layout by Liberty's tables alone. Clock latencies already agreed (launch 372.8 ps
against 371.6 ps, capture 997.8 ps against 995.7 ps, pessimism removed 25.9 ps against 25.8 ps), and
the derates are applied once in both. The router's own extraction reads about 4 ps worse than
sign-off's. The aim now has neutral factors, and setup repair closes every end within reach even where
a few miss by far.

Port budgets were the second cause, on hold. They count from one register near the mean clock arrival,
which sign-off picks again in each corner session from arrivals without wires, while the router ranks
over both corners at once. The two picks differed (``u_mac.drain_active`` against
``u_config.g_work[0].copy_n[64]``), and with wires the registers near that mean lie 257 to 324 ps at SS
and 156 to 181 ps at FF. Sign-off then found ``render_class[6]`` 9 ps short on hold where the router saw
9.9 ps to spare. The repairs behind the tree now hold every port delay to a 25 ps margin against the
router's own reference, on setup and hold.

SLVT is swapped in after setup repair at placement and behind the tree, on combinational cells whose
paths still miss the margin (30 ps at placement, 5 ps behind the tree), up to 32% of the cells. Once the
aim was neutral, repair met timing nearly alone: the swap took 237 cells at placement, and 112 are left
after routing, since later repairs size most of them back.

Figures of the flow with these changes, on the RTL of commit fad8035 and the constraints of commit ccfce51 (the
router's slack at SS, without the port margin; the global-route line includes it):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Utilization
     - SLVT
     - Hold buffers
   * - placement (ideal clocks)
     - +34.1
     - 0
     - +15.5
     - 52,404
     - 67%
     - 237 (0.5%)
     - 0
   * - clock tree
     - +8.0
     - 0
     - +18.6 SS, +5.0 FF
     - 55,250
     - 68%
     - 151 (0.3%)
     - 2,334
   * - global route
     - +1.3
     - 0
     - +5.2
     - 55,804
     - 68%
     - 112 (0.2%)
     - 2,564
   * - routed
     - +8.3
     - 0
     - +20.6 SS, +12.0 TT, +5.2 FF
     - 55,855
     - 68%
     - 112 (0.2%)
     - 2,615
   * - sign-off, slack only
     - +11.2
     - 0
     - +18.2 SS, +11.2 TT, +4.0 FF
     -
     -
     -
     -

Before, on the flow of ``d444d87``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Utilization
     - Hold buffers
   * - placement
     - -33.0
     - -1,036
     - +2.5
     - 54,343
     - 68%
     - 0
   * - clock tree
     - -181.6
     - -125,240
     - +0.9
     - 59,375
     - 70%
     - 4,724
   * - routed
     - -168.3
     - -72,554
     - +0.9
     - 60,446
     - 70%
     - 5,768
   * - sign-off
     - -23.8 (36 ends)
     -
     - +5.9 FF
     -
     -
     -

On the netlist of that run and the constraints of ``d444d87``, the new flow took sign-off's register
setup from -23.8 ps to +10.1 ps with hold at +2.5 ps (FF). What still failed there were two bounds of those
constraints that no layout could meet: ``rst_n`` to ``render_ready`` (-209 ps), whose input delay counts
from the reference register's clock arrival while the bound ignores clock latency, and the reset
synchronizers in shift mode (-1.72 ns), a fixed 680 ps bound behind a 2 ns input delay. The constraints
of commit ccfce51 give both bounds anew: two core periods for ``render_ready``, and one period of the
reset's own clock for the synchronizers.

Sign-off was run with ``--only slack`` (and ``electrical,clocks`` on the first netlist, which passed).
The whole run, the scan simulations on a netlist with SLVT cells and the equivalence on the committed RTL
were not run here; equivalence of the routed netlist with the RTL of commit fad8035 passed.
