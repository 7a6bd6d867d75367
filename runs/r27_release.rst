R27: release run of 2.0 with the window change
==============================================

One ``make signoff`` from a fresh clone of commit 1729449, ``build/`` empty and the locked limits beside it. It took
54 minutes 13 seconds and ended with status 0: the sign-off command ended SIGNOFF OPEN on the mutant score alone,
which stands in the open list, and every own check passed and failed on its cases. The flow printed R26's figures of
the last trial (w2 with the ECO's slew step) at every stage, so the layout is that one.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  slack        63 of 63 items passed, 181 s
    PASS  clocks       24 of 24 items passed, 203 s
    PASS  gatesim      24 of 24 items passed, 704 s
    PASS  power        4 of 4 items passed, 788 s
    PASS  routing      6 of 6 items passed, 862 s
    OPEN  mutants      1 of 2 items passed, 888 s
    PASS  rtl          7 of 7 items passed, 909 s
    PASS  ir           2 of 2 items passed, 948 s
    PASS  lvs          11 of 11 items passed, 1066 s
    PASS  drc          3 of 3 items passed, 1831 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN microburst (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels,
    faults, record

The mutant draws are those of R25, with the same survivors: 25 of 30 general, 16 of 20 control. The rtl check rests
182 of 22,325 compare points, the lanes' ``tap_value`` products, on 20,000 random cycles.

Own checks::

    vertical layers: 468 tracks, 444 free of supply; worst row at 544.32 um: 360 signal, 14 clock, 12 supply, 82 free (82.5% used)
    crossings: 317 connections with pins in both spines (9054 repeaters looked through), limit 356
    channel check: passed, 82 free tracks at the busiest row, at least 71
    ok     clk in func at slow: skew 0.260 ns ..., insertion delay 2.704 ns, 6141 register and macro clock pins, at most 0.29 ns and 2.95 ns
    ok     func at slow: clock slew at 10189 pins, worst 0.255 ns at clkbuf_7_5_0_clk/A on clk, limit 0.300 ns
    ok     every one of 6272 scan flops is on exactly one chain
    scan shift: PASS, 8 chains, 2412 shift cycles
    ok     spare share 2.11%: 1030 unused spare cells of 48708 instances (0 used by changes), at least 2%
    ok     spare reach: 6272 flops, the farthest 92.6 um from a group that still has its flop (103 of 103 groups)
    ok     decap share 35.58%: 28571 decap cells, 283660 um2 of 797318 um2 of standard cells, at least 4%
    fill: Activ, 6881 pieces, global 35.6% (from 33.1%), lowest window 26.4%, highest window 40.2%, 170 s
    window bench: 2607696 checks, 0 errors, 19 full windows, 21 cut windows

.. list-table::
   :header-rows: 1

   * - figure
     - R25
     - R27
   * - free tracks at the channel's busiest row (signal / clock)
     - 65 (375 / 16)
     - 82 (360 / 14)
   * - power in the peak window (mW)
     - 91.786
     - 91.630
   * - setup slack, slow (ns)
     - +0.387
     - +0.346
   * - hold slack, fast (ns)
     - +0.012
     - +0.042
   * - clk skew and insertion, slow (ns)
     - 0.253 and 2.464
     - 0.260 and 2.704
   * - worst clock slew, slow (ns)
     - 0.228
     - 0.255
   * - IR drop, VDD
     - 0.31% (3.7 mV)
     - 0.36% (4.3 mV)
   * - cells (sign-off's count), registers
     - 36,693 and 6,258
     - 36,804 and 6,272
   * - standard-cell area (um2)
     - 791,285
     - 797,318
   * - wire, vias
     - 3.68 m, 414,259
     - 3.71 m, 419,521

The insertion delay grew by 0.24 ns and stays under the bound of 2.95 ns. The tree's arrivals on the routed
database, before the ECO, were already about 0.2 ns later than R25's in every group of registers (2.24 to 2.61 ns
against 2.04 to 2.37 ns); the cause was not traced. The 14 more registers are the projection's row and column count
(12), its own end pulse and the ingest's first-pixel mark; the ingest keeps its own position for ``win_end``.
