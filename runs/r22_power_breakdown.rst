R22: where release 1.2's power goes in the peak window
======================================================

Release 1.2's sign-off gives 117.3 mW in the workload's peak window (``runs/signoff.csv``: ``microburst_eco,
power_mw,117.291``). R22 takes that figure apart. It runs no part of the flow: every power figure below comes
from release run R21's sign-off power run, the power check of ``make signoff`` on release 1.2's final routed
layout (OpenSTA at the typical corner, 1.20 V and 25 C, with the activity of the bench's run ``+test=workload
+case=tremor4`` on the final netlist, counted from 548,447.8 to 589,239.6 ns). The check's own lines::

    PASS  total      117.3 mW on the run test=workload,case=tremor4, mode func, corner typ_1p20V_25C
    PASS  annotated  100 % (at least 95), of 167834 pins

and of the netlist run that gave the activity::

    FIGURE window_start_ns 548447.8
    FIGURE window_end_ns 589239.6

The window lies in the scatter of frame 2 while frame 3 streams in: 40,791.8 ns, 4,324 core cycles. The memory
access counts come from the bench run on release 1.2's RTL and bench (release 1.1's sources with
``eco/short_frame.patch``, as ``make`` lays them out in ``build/eco/src`` at commit 04e6db9), which prints the
same window. Three scripts do the work::

    python3 scripts/power_breakdown.py --instances R21/power/instances.tsv --netlist R21/layout/final.v --expect-mw 117.291
    make access-counts ACCESS_SOURCES=<release 1.2's rtl/, tb/ and tests/cases/>
    python3 scripts/macro_power.py --liberty <the kit's typical Liberty of both macros> \
      --activity R21/activity/activity.tcl --states build/flow/access_counts/states.tsv --instances R21/power/instances.tsv

where ``R21`` is the sign-off folder of R21 (``signoff/microburst_eco`` in its build folder). ``make
power-breakdown POWER_RUN=R21`` runs the first and holds the table to the run's ``report.json``.

By unit
-------

The unit is the top-level prefix of the instance name, with the nine bank instances apart from the rest of
``u_accum``. Flops, macros, clock gates and macro ties carry it in their names; the synthesized logic and the
repair and hold buffers do not, and the script places each of them by the netlist: by a hierarchical net that it
drives, else with the unit that most of its fan-out leads to, else with its driver (the column *logic*, 6.823
mW; the three used spare flops, 0.012 mW, count as flops). ``u_register`` holds the FFT (``u_register.u_fft``), cross power, peak search and transform memory.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - macros (mW)
     - flops (mW)
     - logic (mW)
     - total (mW)
     - share
   * - ``u_accum`` banks
     - 14,747
     - 77.303
     - 11.551
     - 4.898
     - 93.752
     - 79.9%
   * - ``u_accum`` other (scatter, lanes, crossbar)
     - 9,000
     - 
     - 5.471
     - 1.610
     - 7.081
     - 6.0%
   * - clock tree (buffers, skew delays, four gates)
     - 1,931
     - 
     - 
     - 
     - 10.533
     - 9.0%
   * - ``u_project``
     - 3,395
     - 0.086
     - 1.913
     - 0.125
     - 2.123
     - 1.8%
   * - ``u_ingest``
     - 1,752
     - 0.162
     - 1.463
     - 0.133
     - 1.759
     - 1.5%
   * - ``u_ring``
     - 1,669
     - 
     - 0.749
     - 0.020
     - 0.769
     - 0.7%
   * - spare cells (unused)
     - 1,318
     - 
     - 0.508
     - 0.000
     - 0.508
     - 0.4%
   * - ``u_seq``
     - 413
     - 
     - 0.443
     - 0.000
     - 0.444
     - 0.4%
   * - ``u_bist``
     - 216
     - 
     - 0.225
     - 
     - 0.225
     - 0.2%
   * - ``u_readout``
     - 6,770
     - 
     - 0.024
     - 0.035
     - 0.059
     - 0.1%
   * - ``u_register`` (FFT, cross power, peak, transform memory)
     - 7,191
     - 0.000
     - 0.007
     - 0.002
     - 0.009
     - 0.0%
   * - ``u_rst_core``, ``u_rst_ring``
     - 14
     - 
     - 0.011
     - 
     - 0.011
     - 0.0%
   * - other (decap, fill, ties outside the units)
     - 40,507
     - 
     - 
     - 
     - 0.018
     - 0.0%
   * - total
     - 88,923
     - 77.551
     - 22.365
     - 6.823
     - 117.291
     - 100%

The three used spare flops of the change count with ``u_ring`` and ``u_seq``, by the names of the nets that they
drive; the unused spare flops are clocked and draw 0.508 mW.

By kind
-------

.. list-table::
   :header-rows: 1

   * - kind
     - instances
     - mW
     - share
   * - macro ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (nine banks 77.303, frame buffer 0.162)
     - 10
     - 77.465
     - 66.0%
   * - macro ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (projection 0.086, transform 0.000)
     - 2
     - 0.086
     - 0.1%
   * - scan flop ``sg13g2_sdfrbpq_1``
     - 5,849
     - 19.434
     - 16.6%
   * - scan flop ``sg13g2_sdfrbpq_2``
     - 382
     - 2.411
     - 2.1%
   * - flop ``sg13g2_dfrbpq_1``, used spares
     - 3
     - 0.012
     - 0.0%
   * - clock tree: leaf buffers (``clkbuf_leaf_*``)
     - 1,000
     - 4.420
     - 3.8%
   * - clock tree: skew delays (``skew_delay*``)
     - 625
     - 2.495
     - 2.1%
   * - clock tree: fan-out copies (``clkbuf_*__f_*``)
     - 165
     - 1.863
     - 1.6%
   * - clock tree: branch buffers
     - 131
     - 1.618
     - 1.4%
   * - clock tree: roots (``clkbuf_0_*``)
     - 6
     - 0.121
     - 0.1%
   * - clock gates ``sg13g2_slgcp_1``
     - 4
     - 0.015
     - 0.0%
   * - combinational logic (18 of them used spares, 0.000)
     - 29,336
     - 3.372
     - 2.9%
   * - repair buffers (``load_slew``, ``fanout``, ``rebuffer``, ``max_cap``, ``input``, ``output``)
     - 5,581
     - 3.212
     - 2.7%
   * - hold buffers (``hold*``)
     - 1,750
     - 0.240
     - 0.2%
   * - spare cells, unused: 100 flops, 909 gates, 309 ties
     - 1,318
     - 0.508
     - 0.4%
   * - decap, fill and tie cells
     - 42,761
     - 0.018
     - 0.0%
   * - total
     - 88,923
     - 117.291
     - 100%

These agree with the check's own groups in ``report.json``: macros 77.551, sequential 22.365 (scan flops, used
and unused spare flops), clock 10.533, combinational 6.842 mW. Internal power is 104.436 mW of the total,
switching 12.818 and leakage 0.037. By clock, the tree behind the bank gate draws 5.614 mW (739 cells), the
ungated core clock 2.796 (322), the tree behind the scatter gate 2.030 (187) and ``ring_clk`` 0.077 (43); the
trees behind the readout and registration gates are stopped in the window (0.000 mW, 636 cells).

Memory accesses in the window
-----------------------------

A monitor compiled beside the locked bench (``tests/power/access_counts.sv``) binds a probe into each instance
of the two macro models and samples MEN, WEN and REN at each rising edge of the port's own clock, as the models
do; ``scripts/access_counts.py`` counts the cycles whose core clock edge lies after the window's start and no
later than its end, as the sign-off counts transitions. A write is an edge with MEN and WEN high, a read one
with MEN and REN high and WEN low. Counted over the whole run, the reads and writes equal the models' own
totals on every port. The simulator ran it in 1.5 s::

    access counts of the run +test=workload +case=tremor4, window 548447.8 to 589239.6 ns (40791.8 ns, 4324 core cycles)
    memory             port   edges   reads  writes  MEN low   gated   R+W MEN only
    bank 0                A    4324    2117    2117       90       0     0        0
    bank 2                A    4324    2162    2162        0       0     0        0
    nine banks            A   38916   19188   19188      540       0     0        0
    access counts: passed, 14 ports of 12 memories

.. list-table::
   :header-rows: 1

   * - memory
     - port
     - clock edges
     - reads
     - writes
     - edges with MEN low
     - cycles without an edge (gated)
   * - banks 0, 1, 3, 4, 6, 7 (each)
     - A
     - 4,324
     - 2,117
     - 2,117
     - 90 (45 with REN high, 45 with WEN high)
     - 0
   * - banks 2, 5, 8 (each)
     - A
     - 4,324
     - 2,162
     - 2,162
     - 0
     - 0
   * - nine banks
     - A
     - 38,916
     - 19,188
     - 19,188
     - 540
     - 0
   * - frame buffer
     - A
     - 4,324
     - 540
     - 0
     - 3,784 (all three low)
     - 0
   * - projection memory
     - A
     - 4,324
     - 0
     - 0
     - 4,324 (REN high)
     - 0
   * - projection memory
     - B
     - 4,324
     - 0
     - 0
     - 4,324 (WEN high)
     - 0
   * - transform memory
     - A and B
     - 0
     - 0
     - 0
     - 0
     - 4,324

Every bank is clocked in every cycle of the window. Each takes one read and one write per ROI pixel (read first,
read second, write first, write second for a pair), so a bank's port is busy in 98% of the cycles and in every
cycle of banks 2, 5 and 8; the 90 edges with MEN low in the other six are the read and write slots of 45
pixels whose taps miss them, with REN or WEN high. No edge has WEN and REN high together, and none has MEN high
with both low. The transform memory's clock is gated for the whole window; the projection memory is clocked with
MEN low.

Bank energy
-----------

The kit's typical Liberty of the single-port macro (``RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib``; the
sign-off read a copy that differs in one ``timing_type`` line only) gives the energy of a rising edge of
``A_CLK`` by the state of the port, and none for the falling edge (three of its eight groups, condensed)::

    internal_power() { when : "A_MEN  & A_WEN  & !A_REN";  rise_power("scalar"){ values (110.9189); } ...
    internal_power() { when : "A_MEN  & A_WEN  & A_REN";   rise_power("scalar"){ values (118.1095); } ...
    internal_power() { when : "A_MEN  & !A_WEN & A_REN";   rise_power("scalar"){ values (91.8272); } ...

.. list-table::
   :header-rows: 1

   * - edge of the clock
     - 1P 1024x64 (pJ)
     - 2P 256x32, each port (pJ)
   * - write (MEN, WEN)
     - 110.92
     - 33.45
   * - write with REN high too
     - 118.11
     - 37.73
   * - read (MEN, REN, not WEN)
     - 91.83
     - 26.01
   * - MEN high, WEN and REN low
     - 0
     - 0
   * - MEN low: REN high / WEN high / both / neither
     - 0.436 / 0.496 / 2.110 / 0
     - 0.302 / 0.504 / 1.136 / 0

A bank's data pins add 0.2347 pJ for each rising and 0.0990 pJ for each falling input when MEN is high; in the
window they come to about 0.20 mW a bank. A pixel thus costs each bank 202.7 pJ at the clock pin, a read and a
write.

The static analysis weighs each ``when`` by its probability, which it takes from each pin's own duty in the
activity file as if the pins were independent, and multiplies by the clock pin's transition density with rise
and fall energy averaged. For bank 0 the activity file gives::

    set "::so::activity(u_accum.g_bank\[0\].u_bank.u_mem.u_macro.A_CLK)" {2.11979e+08 0.499985}
    set "::so::activity(u_accum.g_bank\[0\].u_bank.u_mem.u_macro.A_MEN)" {4.41265e+06 0.979183}
    set "::so::activity(u_accum.g_bank\[0\].u_bank.u_mem.u_macro.A_REN)" {5.30008e+07 0.499937}
    set "::so::activity(u_accum.g_bank\[0\].u_bank.u_mem.u_macro.A_WEN)" {5.30008e+07 0.500063}

so each edge with MEN high counts one quarter as a write, one quarter as a write with REN (118.11 pJ), one quarter
as a read and one quarter as neither (0 pJ): 80.2 pJ. In the run WEN and REN are complementary whenever MEN is
high, and an edge with MEN high is a read or a write, half each: 101.4 pJ. Taken the tool's way the clock pins of
bank 0 draw 8.327 mW; with the data pins (0.1977 mW), address (0.0013), MEN (0.0004), WEN and REN (0.0005)
that is the table's 8.5264 mW of internal power of the instance to the fourth digit (its line, tabs as
spaces)::

    u_accum.g_bank[0].u_bank.u_mem.u_macro  RM_IHPSG13_1P_1024x64_c2_bm_bist  0.008526448160409927  3.91151888834429e-6  7.920619964352227e-7  0.008531151339411736

From the joint counts, each edge takes the energy of its own state. ``scripts/macro_power.py`` computes both:

.. list-table::
   :header-rows: 1

   * - memory
     - duties MEN, WEN, REN
     - clock pins as the tool takes them (mW)
     - from the counts (mW)
     - difference (mW)
   * - banks 0, 1, 3, 4, 6, 7 (each)
     - 0.9792, 0.5001, 0.4999
     - 8.327
     - 10.523
     - +2.196
   * - banks 2, 5, 8 (each)
     - 1.0000, 0.5001, 0.4999
     - 8.502
     - 10.746
     - +2.244
   * - nine banks
     - 
     - 75.468
     - 95.376
     - +19.908 (+26.4%)
   * - frame buffer
     - 0.1249, 0.0000, 0.1249
     - 0.157
     - 1.216
     - +1.059
   * - projection memory, A and B
     - 0, 0, 1 and 0, 1, 0
     - 0.085
     - 0.085
     - 0
   * - transform memory
     - 0, 0, 0
     - 0
     - 0
     - 0

The frame buffer's REN is high only with MEN, so the tool takes 1.6% of its edges as reads (0.1249 squared)
where the run has 12.5%. With the counted clock pins the banks draw 97.2 mW instead of 77.3, the twelve macros
98.5 mW instead of 77.6, and the window 138.3 mW instead of 117.3; the sign-off figure, and the target of
release 2.0, are taken the tool's way. The tool's figure for a bank follows the duty of MEN alone, 80.2 pJ for
each cycle with MEN high; the counted one follows the reads at 91.8 pJ and the writes at 110.9 pJ.

What dominates
--------------

The banks. Their nine macros draw 77.3 mW, 66% of the window, 75.5 mW of it at the clock pins, and the banks'
own flops and logic another 16.4 mW: 2,261 flops clocked at every edge (11.6 mW: the pair registers, the port
registers, the 64-bit ``pending`` sum loaded at every edge and the 64-bit read register) and the adders, write
data select and their repair buffers (4.9 mW). Counted by their joint states, the macros alone draw 95.4 mW at
the clock pins. The rest of ``u_accum``, the scatter, lanes and crossbar, adds 7.1 mW.

The scan flops' clock pins. 4,149 of the 6,231 scan flops see every edge of the core clock in the window (1,835
behind the readout and registration gates see none, 247 are on ``ring_clk``). Those whose output does not move
draw 4.63 uW each, all of it internal power at the clock pin; those that move draw 5.5 uW on average (8.4 uW
for ``sg13g2_sdfrbpq_2``). Taken the tool's way from the Liberty of ``sg13g2_sdfrbpq_1`` and ``_2`` at a clock
slew of 0.1 ns (0.05 to 0.2 ns moves it by 2%), the clock pins of the 4,149 flops come to 16.4 mW of the scan flops' 21.8 mW. 9.3 mW of that comes from
the group without ``when`` that the Liberty lists beside the state groups of ``CLK``: the analysis adds it at
duty 1 on top of them (a flop at rest in state ``!D RESET_B !SCE !Q`` counts 2.21 uW from its state group and
2.24 uW from that group; ``u_accum.g_bank[0].u_bank.clear_next`` draws 4.49 uW). Taken that way the 4,149 scan
flops and the 78 clocked spare flops come to 16.9 mW at their clock pins; taking that group only for the states
that no ``when`` covers would give about 9.5 mW for the same pins.

The clock tree. 10.5 mW, 9% of the window: 4.4 mW in 1,000 leaf buffers, 2.5 mW in 625 skew delays, 3.6 mW in the
branches, fan-out copies and roots. Half of it, 5.6 mW, is the tree behind the bank gate, which is open in every
cycle of the window; the scatter gate's tree adds 2.0 mW and the ungated clock 2.8 mW.

The logic. The combinational cells draw 6.6 mW (3.4 mW of synthesized logic, 3.2 mW of repair buffers), the hold
buffers 0.24 mW; 4.9 mW of it sits in the banks. The largest repair buffers drive the crossbar's ``tap_valid``
registers and the banks' port registers into the bank logic, about 20 uW each. Switching power is 12.8 mW in
all. The FFT and peak search, the readout and the transform memory are idle and gated in the window (0.07 mW
together), the ingest and projection take 3.9 mW.

Notes
-----

- ``scripts/power_breakdown.py`` fails on an unparsed line, a row whose total is not the sum of its parts, a
  netlist that does not hold the table's cells, or a total more than 0.5% from ``--expect-mw``; the cases of
  ``tests/cases/power_breakdown_bad`` show each (``$(BUILD)/power_breakdown_case/passed``). It reads the netlist
  that sign-off writes (``layout/final.v``, without fill and decap) or the layout's own (with them) to the same
  tables.
- ``make access-counts`` runs on the checkout's ``rtl/`` and ``tb/`` by default; ``ACCESS_SOURCES`` names another
  release's sources. The monitor changes nothing of the bench, the RTL or the models, and fails when a memory has
  no probe, when an enable is unknown at an edge in the window or when the run's counts differ from the models'.
- The per-pin figures of the scan flops are computed from the table, the activity file and the Liberty by hand,
  not by the sign-off; the bank figures by ``scripts/macro_power.py``, which reproduces the table's internal
  power of each macro from its pins.
