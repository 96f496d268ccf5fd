Runs 14 to 16: whole sign-off runs of release 1.2
=================================================

Each run is ``signoff run signoff/caiman_ddc_power_recovery.toml -j 8 --record`` on the layout that ``make
pr_final`` built from the scripts of the working tree named below.

Run 14: BUFx8 leaves at 80 ps, logic kept
-----------------------------------------

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.035758 ns (at most 0.034), u_config.stage_lines[5]$_DFF_P_/CLK at 0.3678,
           mean 0.3321; 16 of 2134 port registers over
   FAIL  goals        4 of 6 items passed
           fail power_mw: 95.573 (at most 95.3)
           fail logic_power_mw: 37.46 (at most 37.2)

Every other check passed, the frozen check on logic among them. The tail of the tree's arrivals at the slow
corner lay just over the limit at the port registers: 16 registers of ``u_config`` and their neighbours, late on
one branch. Power was 0.27 mW over. The hand-off views of this layout also showed that the hold repair had
made some output port buffers delay cells (``output5334`` became HB1xp67), and that hold buffers now drove some
output ports, so that the maximum capacitance of ``bus_out_data[59]`` fell from 92 to 23 fF. The clock tree stage
now holds the port nets and the cells on them as release 1.1 had them.

Run 15: leaves at 86 ps
-----------------------

.. code-block:: text

   SIGNOFF PASS caiman_ddc_power_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   power_mw=95.275 logic_power_mw=37.164 setup_slack_func_SS_ns=0.010048 hold_slack_func_FF_ns=0.004798
   clock_slew_ps=52.587 port_skew_ns=0.019493

The slower leaves changed the tree's branches and took the port registers well inside the limit (19.5 ps), and
power met its goal by 0.025 mW. The layout still had the weakened output drivers of run 14, and hold at FF was
4.8 ps, under the 6 ps that the block keeps for the top level, which sign-off does not check. It was not
released.

Run 16: the port nets held
--------------------------

The clock tree stage now holds the port nets and the cells on them, as release 1.1 had them, before the tree
is built; everything else is as in run 15 (commit a10b1b3).

.. code-block:: text

   SIGNOFF PASS caiman_ddc_power_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   power_mw=95.278 logic_power_mw=37.164 setup_slack_func_SS_ns=0.009399 hold_slack_func_FF_ns=0.008183
   hold_slack_func_SS_ns=0.025844 clock_slew_ps=52.604 port_skew_ns=0.019729 ir_drop_pct=1.498
   PASS  frozen       5 of 5 items passed
   cells_added=3075 cells_removed=3920 cells_resized=12693 cells_moved=3371 nets_rerouted=42238

Power meets its goal by 0.022 mW, and hold at FF is back to 8.2 ps. The hand-off views keep every port's
driver of release 1.1. The estimate of this layout read 35.79 mW for the logic, 3.8% under sign-off's 37.16
mW. The counts of the frozen check are those of a tree, hold repair and routing built again: the old tree and
hold buffers are the removed cells, the new ones the added cells, and nearly every net is routed again.

Before and after
----------------

The breakdown of run 11 again, on sign-off's instance table of this run and the register activity of its
estimate, against release 1.1 (run 10). The registers keep their counts and nearly their power. The tree's own
buffers and the hold padding of the through-bus inputs gave 2.0 mW, and the RVT and size recovery with the
repair buffers 0.5 mW. The port buffers drew 0.12 mW more, since the input buffers of the through bus now
drive the delay cells behind them.

============================  =========  ======  =========  ======  =========
group                         cells 1.1  mW 1.1  cells 1.2  mW 1.2  change mW
============================  =========  ======  =========  ======  =========
registers behind clock gates  9436       11.289  9436       11.166  -0.123
free-running registers        2362       4.794   2362       4.759   -0.035
clock tree buffers and wires  967        6.488   897        5.300   -1.188
logic                         36161      12.669  36161      12.359  -0.310
repair buffers                3712       2.937   3723       2.733   -0.204
hold buffers                  3688       1.077   2902       0.265   -0.812
port buffers                  674        0.361   674        0.481   +0.120
clock gates                   97         0.103   97         0.101   -0.002
all but the SRAMs             57097      39.718  56252      37.164  -2.554
SRAMs                         15         58.116  15         58.114  -0.002
============================  =========  ======  =========  ======  =========

============================  ======  ======  =========
unit                          mW 1.1  mW 1.2  change mW
============================  ======  ======  =========
MAC array                     19.620  19.307  -0.313
clock tree buffers and wires  6.488   5.300   -1.188
repair buffers                2.937   2.733   -0.204
layer 1                       1.756   1.708   -0.048
requantizer 2                 1.468   1.446   -0.022
requantizer 1                 1.408   1.397   -0.011
hold buffers                  1.077   0.265   -0.812
through bus                   0.947   0.936   -0.011
layer 3                       0.865   0.853   -0.012
sequencer                     0.777   0.769   -0.008
requantizer 3                 0.601   0.595   -0.006
scorer                        0.385   0.380   -0.005
port buffers                  0.361   0.481   +0.120
feature line buffer           0.305   0.294   -0.011
configuration                 0.271   0.269   -0.002
configuration bridge          0.129   0.129   +0.000
weight banks                  0.094   0.078   -0.016
measurement delay             0.076   0.075   -0.001
AHB slave                     0.074   0.074   +0.000
============================  ======  ======  =========

The MAC array's cells and registers still draw half of the power outside the SRAMs.

