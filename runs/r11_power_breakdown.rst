Run 11: where the power of release 1.1 goes
===========================================

Release 1.1 draws 97.834 mW on the sustained workload at TT (run 10). Of that, 58.116 mW is the SRAMs' share,
an estimate resting on the fakeram views (40.116 mW from their Liberty and 1.2 mW added for each of the 15
macros). The 39.718 mW that the logic, the clock tree and the wires draw is what release 1.2 works on, and
2.5 mW of it has to go. This record splits that figure before any change is made.

The tables come from ``eco/power_recovery/breakdown.py`` on sign-off's instance table of run 10
(``power/instances.tsv``), with the register activity of the power estimate of release 1.1's routed database
(``make pr_estimate ESTIMATE_BUILD=build/caiman_ddc_flag_mask``, commit of this record). The estimate plays
the bench's port waveforms of the workload through the netlist in the router and reads 38.31 mW for the logic,
3.5% under sign-off's figure, which simulates the netlist itself; its totals by group lie within 6% of
sign-off's. Switching power is counted at the driver of a net, so the clock tree's figure holds the clock wires
and the registers' clock pins, and the repair buffers' figure the long wires that they drive.

Sign-off's own split of run 10: internal 61.188 mW, switching 16.684 mW, leakage 1.962 mW (1.933 mW of it in
the SRAMs, so leakage of the logic at TT is 0.03 mW), clock 6.591 mW, sequential 16.083 mW, combinational
17.045 mW, macro 58.116 mW.

By group
--------

============================  =====  ===========  ============  ==========  ========  ==========  ==================
group                         cells  internal mW  switching mW  leakage mW  total mW  % of logic  clock edges per ns
============================  =====  ===========  ============  ==========  ========  ==========  ==================
SRAMs                         15     37.423       0.760         1.933       58.116
logic                         36161  5.584        7.066         0.019       12.669    31.9
registers behind clock gates  9436   9.568        1.717         0.004       11.289    28.4        1.25
clock tree buffers and wires  967    2.688        3.799         0.000       6.488     16.3
free-running registers        2362   4.429        0.365         0.001       4.794     12.1        2.72
repair buffers                3712   0.537        2.397         0.003       2.937     7.4
hold buffers                  3688   0.698        0.379         0.000       1.077     2.7
port buffers                  674    0.192        0.169         0.000       0.361     0.9
clock gates                   97     0.069        0.034         0.000       0.103     0.3
all but the SRAMs             57097                                         39.718    100.0
============================  =====  ===========  ============  ==========  ========  ==========  ==================

A clock that runs in every cycle has 2.94 edges per ns. Most registers sit behind the RTL's clock gates, but
the gates of the MAC columns and the requantizers are open in nearly every cycle of the workload.

By unit
-------

========================================  =====  ========  ==========  =========  ==================  ===================  ============  ========
unit                                      cells  total mW  % of logic  registers  clock edges per ns  data toggles per ns  clocked idle  their mW
========================================  =====  ========  ==========  =========  ==================  ===================  ============  ========
MAC array                                 21248  19.620    49.4        3931       2.78                0.377                672           1.131
clock tree buffers and wires (top level)  967    6.488     16.3        0
repair buffers (top level)                3712   2.937     7.4         0
layer 1                                   3265   1.756     4.4         310        2.94                0.500                22            0.038
requantizer 2                             1748   1.468     3.7         275        2.94                0.463                65            0.115
requantizer 1                             1720   1.408     3.5         302        2.94                0.381                84            0.147
hold buffers (top level)                  3688   1.077     2.7         0
through bus                               519    0.947     2.4         514        1.48                0.553                0             0.000
layer 3                                   1609   0.865     2.2         195        2.94                0.254                44            0.079
sequencer                                 1742   0.777     2.0         384        2.94                0.067                242           0.424
requantizer 3                             1593   0.601     1.5         250        2.94                0.091                64            0.115
scorer                                    5266   0.385     1.0         746        0.45                0.083                1             0.002
port buffers (top level)                  674    0.361     0.9         0
feature line buffer                       1393   0.305     0.8         651        0.29                0.264                2             0.003
configuration                             3558   0.271     0.7         3504       0.12                0.000                112           0.199
configuration bridge                      141    0.129     0.3         141        1.53                0.001                43            0.077
weight banks                              65     0.094     0.2         28         2.94                0.347                16            0.028
measurement delay                         1060   0.076     0.2         302        0.25                0.050                0             0.000
AHB slave                                 152    0.074     0.2         152        0.80                0.001                0             0.000
coverage line buffer                      218    0.048     0.1         107        0.37                0.107                0             0.000
logic (top level)                         2751   0.025     0.1         0
u_rst_core                                4      0.005     0.0         3          2.94                0.000                3             0.005
u_rst_fabric                              4      0.001     0.0         3          0.80                0.000                0             0.000
========================================  =====  ========  ==========  =========  ==================  ===================  ============  ========

"Clocked idle" counts the registers that are clocked in more than half of the cycles while their input moves
less than once in 1,000 ns, and their power.

Causes and the changes that answer them
---------------------------------------

The registers (16.1 mW) draw the most, nearly all of it in their clock pins, whose energy a clock edge does not
depend on the edge's slew between 10 and 80 ps in the kit's tables. They are all SDFHx1 or SDFHx2 in RVT
already, which is the flavour with the least internal power (all flops in LVT read 0.6 mW more in the
estimate). The layout can't recover this; only clock gating can, which changes the logic.

The clock tree (6.49 mW) is the largest cause that the layout owns. Its 967 buffers are BUFx12f and BUFx8 for
the most part, and a leaf drives 17 registers on average at 18 ps of slew at TT, with 27.4 ps at worst (run 10)
against the limit of 60 ps. The change is a tree built again on the placement of release 1.1 with leaves
aimed at a slower edge, more registers a leaf and smaller buffers. Trial trees on the placement of release
1.0, judged at the clock tree stage with the workload's activity, saved 0.9 mW at 60 ps (SS) and 40 registers
a leaf, and 1.4 mW at 80 ps and 64; a tree with inverters saved only 0.4 mW.

The hold buffers (1.08 mW) draw little as a whole, but 1,075 of them stand in chains of six BUFx2 on the
through-bus inputs, whose data move 0.55 times a ns, and draw 0.61 mW; 186 on the output ports draw 0.17 mW.
The chains come from the port margin of the hold repair (25 ps on top of 10 ps), which stays. The change is a
hold repair that may use the kit's delay cells, so that one cell pads a chain. A tree built again also needs
its hold repair again, so the buffers of release 1.1 come out with it. Estimated saving: 0.6 mW.

The logic (12.7 mW) is 62% LVT by count. All LVT cells in RVT would save 0.8 mW (an estimate that ignores
timing), and every combinational cell at its smallest size 0.5 mW. Setup slack at SS is 13.5 ps at worst, so
only cells off the critical paths can change. The change is an RVT swap of LVT cells with slack to spare on the
routed layout, which keeps every footprint and wire. Estimated saving: 0.2 to 0.3 mW.

The repair buffers (2.94 mW) draw mostly the switching of the long nets behind them (2.40 mW), which stay
without a new placement. Port buffers and clock gates are too small to matter.

Findings for a later release
----------------------------

The registers that are clocked in most cycles while their input hardly moves are left as they are, since only
the RTL can gate them. On the workload they are about 1,370 registers drawing 2.36 mW, nearly the target of
this release (the "clocked idle" column above):

=========  ======  ==================================================================================
registers  mW      where
=========  ======  ==================================================================================
672        1.131   MAC columns: 456 bits of ``product_q``, 136 of ``offset_q``, 56 of ``acc_q``
242        0.424   sequencer: ``skid_index_q``, ``waiting_q``, the pixel and line counters
213        0.377   requantizers: ``reduced_s1``
112        0.199   configuration: ``read_settings_q``, ``op_rdata``, ``read_weights_q``, ``drop_count``
131        0.222   layer 3, the bridge's ``answer_rdata``, layer 1 and the weight banks
=========  ======  ==================================================================================

Most of the product and offset bits hold a constant through the workload (their high bits, for the values
that the workload's models give), so a clock gate on them pays only where the models keep to small values;
the sequencer's counters and the read-data registers wait between AHB transfers and lines, and a gate on their
enables would serve any workload.
