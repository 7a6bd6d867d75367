R28: register groups behind gates of their own
===============================================

Release 2.1 must draw at most 85 mW in the workload's peak window, where release 2.0 draws 91.63 mW (run R27).
R28 first takes release 2.0's figure apart by register group and clock gate, predicts each measure, and then
measures the first layout of the gated RTL (commit 04bf1a6 with the layout change be3f1b7) on sign-off's power
check: 81.37 mW. Its clock tree missed the specification's bounds, which runs R29 to R31 take up.

Release 2.0 by kind and by gate
-------------------------------

``make power-breakdown POWER_RUN=<R27's sign-off folder>`` on release run R27. The table by gate comes from the
GATE and GCLK activity of the power run, so a gate's clock rate is the share of edges that pass it.

.. list-table::
   :header-rows: 1

   * - kind
     - mW
   * - twelve memories (nine banks 52.34)
     - 52.59
   * - scan flops
     - 21.87
   * - clock tree: leaf 4.39, skew pads 2.50 (565), branch 1.51, fan-out copies 1.51, root 0.09
     - 10.01
   * - logic 3.22, repair buffers 3.11, hold buffers 0.28
     - 6.61
   * - unused spare flops, gates, fill and ties
     - 0.55

.. list-table::
   :header-rows: 1

   * - gate
     - clock rate
     - registers (mW)
     - tree cells (mW)
   * - ``u_cg_bank``
     - 1.000
     - 2,279 (11.33), and the nine bank macros
     - 685 (5.11)
   * - ``u_cg_scatter``
     - 1.000
     - 903 (5.72)
     - 207 (1.97)
   * - ``u_cg_readout``, ``u_cg_reg``
     - 0
     - 1,835 (0.03)
     - 582 (0)
   * - ``clk`` without a gate
     - 1.000
     - 1,007 (4.65)
     - 372 (2.88)

The bank and scatter gates are open in every cycle of the window, so every one of their 3,182 registers is clocked
in every cycle. A flop whose data does not change still draws its clock pin's power: the 15 flops of the BIST bus,
held at zero in the window, draw 4.5 uW each.

Load shares
-----------

``make load-shares`` runs the bench's workload with probes bound into the banks, the wrappers, the scatter and
the crossbar, and counts the edges of the window at which each group must load. Release 2.0's RTL
(``LOAD_SOURCES`` a copy of commit 1729449, ``LOAD_UNIT_CLOCKS=1``) and the gated RTL give the same counts; the
unit clocks of both run at all 4,324 edges.

.. list-table::
   :header-rows: 1

   * - group
     - bits
     - loads in the window
     - share
   * - bank first pair (9 banks)
     - 41 each
     - 9,729
     - 25.0%
   * - bank second pair
     - 43 each
     - 9,729
     - 25.0%
   * - bank pending sum
     - 64 each
     - 12,567
     - 32.3%
   * - memory read register
     - 64 each
     - 12,837
     - 33.0%
   * - memory BIST registers
     - 20 each
     - 0
     - 0
   * - lane weight products
     - 72
     - 2,162
     - 50.0%
   * - lane taps
     - 270
     - 2,162
     - 50.0%
   * - crossbar taps
     - 270
     - 2,162
     - 50.0%

Measures, predicted and measured
--------------------------------

Each group goes behind a gate on ``clk`` whose enable is the unit's enable and the group's load condition (units,
Clock gates). The prediction, made from R27's figures before the layout, takes 4.5 uW of clock pin and 0.63 uW of
leaf buffer for each flop at each edge that its gate shuts, at the shares that the RTL suggested before the probes
counted them (pending sum shut five edges in six, read register one in two), and 4 uW for each new gate. The
measurement compares the flops of each group in R27 and R28.

.. list-table::
   :header-rows: 1

   * - measure
     - flops
     - predicted (mW)
     - measured (mW)
   * - bank first and second pair
     - 748
     - 2.88
     - 1.70
   * - pending sum
     - 576
     - 2.45
     - 1.81
   * - read registers
     - 640
     - 1.48
     - 1.79
   * - BIST registers
     - 200
     - 1.03
     - 0.91
   * - lanes and crossbar taps
     - 647
     - 1.98
     - 1.27
   * - gates (62 in all, 4 before)
     -
     - -0.26
     - -0.26
   * - clock tree
     -
     - in the rows above
     - 1.24
   * - spare flops, hold buffers and the rest
     -
     - not predicted
     - 0.26
   * - logic and repair buffers (the load enables' multiplexers go)
     -
     - not predicted
     - 1.51
   * - total
     -
     - 9.6, to 82.0 mW
     - 10.26, to 81.37 mW

The pair registers saved less than predicted, since their data power stays: each loads a new tap when it loads.
The read registers saved more, since their gates shut two edges in three. Synthesis gives 33,617 cells, 3,199
fewer than release 2.0's, most of them the multiplexers of the load enables.

First gated layout
------------------

R28 ran the flow of release 2.0 on the gated netlist, with only the units' gates fixed at the channel's mouth. Its
sign-off run ``--only power,slack,clocks,electrical`` passes::

    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  power        4 of 4 items passed
    figures: power_mw=81.371 period_ns=9.434 setup_slack_ns=0.39356 hold_slack_ns=0.071557

.. list-table::
   :header-rows: 1

   * - kind
     - R27 (mW)
     - R28 (mW)
   * - memories
     - 52.59
     - 52.58
   * - scan flops
     - 21.87
     - 14.37
   * - clock tree with gates
     - 10.02
     - 9.04
   * - logic, repair and hold buffers
     - 6.61
     - 5.13
   * - spare flops and the rest
     - 0.55
     - 0.26
   * - total
     - 91.63
     - 81.37

The own check ``final-clocks`` fails it: skew 0.349 ns and insertion delay 3.014 ns at the slow corner, against
0.29 and 2.95 ns, and 0.342 ns of slew where a bank's BIST gate drives the first buffer of its branch 90 um
away. The latest pins are the readout's word registers at the channel's mouth: the readout's gate, fixed there,
drives registers in both spines, and the builder balanced its branch by a detour east and back. The global route
ran 142 gcells over capacity, most of them west of the channel's mouth where the ring's status bus turns from the
south stretch into spine A.

Estimate before routing
-----------------------

``make power-estimate`` (``flow/power_estimate.tcl``) times a stage's database at the typical corner with
placement wires and the activity of the RTL bench over the window, each gate's output set from its enable's
duty. On the clock tree stage of run R29 it gives 78.73 mW, on R28's routed database 79.47 mW, against 81.37 mW by
sign-off:

.. list-table::
   :header-rows: 1

   * - mW
     - estimate, routed R28
     - sign-off R28
   * - memories
     - 52.58
     - 52.58
   * - registers
     - 10.53
     - 14.61
   * - clock tree and gates
     - 7.69
     - 9.04
   * - other cells
     - 8.66
     - 5.15

The memories agree exactly. The estimate leaves out the ECO's 885 clock pads (about 1 mW) and reads less wire
capacitance from the placement than the extraction (1.5 mW). Its timer propagates activity through logic that
the netlist run shows quieter, 1.6 to 2.8 times on logic nets (5.8 mW of other cells). For a flop's clock pin the
two timers also read the library differently: 2.22 uW for a free-running flop in the estimate, 4.48 uW in
sign-off's power run, about 5 mW over the block. Sign-off's figure is the one held to the goal, so the estimate
ranks ideas but does not stand in for it.
