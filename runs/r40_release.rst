R40: release run of 2.1 at commit c7dcc64
=========================================

One ``make signoff`` from a fresh clone of commit c7dcc64, ``build/`` empty and the locked limits beside it. It took
47 minutes 56 seconds and ended with status 0: the sign-off command ended SIGNOFF PASS with all 29 checks passing,
and every own check passed and each failed on its cases. The flow repeated trial c of run R39 to the picosecond
(the ECO's arrivals in each round, the global route's 9 gcells over capacity, the channel's 96 free tracks).

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  antenna      1 of 1 items passed, 92 s
    PASS  placement    3 of 3 items passed, 92 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  crossings    8 of 8 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  macros       11 of 11 items passed, 130 s
    PASS  parasitics   3 of 3 items passed, 135 s
    PASS  electrical   28 of 28 items passed, 157 s
    PASS  corners      15 of 15 items passed, 164 s
    PASS  slack        63 of 63 items passed, 173 s
    PASS  constrained  26 of 26 items passed, 180 s
    PASS  clocks       24 of 24 items passed, 180 s
    PASS  sdc          30 of 30 items passed, 181 s
    PASS  exceptions   3 of 3 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  power        4 of 4 items passed, 617 s
    PASS  routing      6 of 6 items passed, 856 s
    PASS  gatesim      24 of 24 items passed, 859 s
    PASS  ir           2 of 2 items passed, 896 s
    PASS  rtl          7 of 7 items passed, 910 s
    PASS  mutants      2 of 2 items passed, 914 s
    PASS  lvs          11 of 11 items passed, 1056 s
    PASS  drc          3 of 3 items passed, 1833 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS microburst: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The RTL is R35's and so is the mutant draw: 26 of 30 general and 16 of 20 control, with the same survivors.

Own checks::

    vertical layers: 468 tracks, 444 free of supply; worst row at 551.88 um: 358 signal, 2 clock, 12 supply, 96 free (79.5% used)
    crossings: 325 connections with pins in both spines (8760 repeaters looked through), limit 356
    channel check: passed, 96 free tracks at the busiest row, at least 71
    ok     clk in func at slow: skew 0.259 ns from u_ingest.u_fbmem.u_macro/A_CLK to u_readout.near_word[53]$_DFF_P_/CLK, insertion delay 2.674 ns, 6135 register and macro clock pins, at most 0.29 ns and 2.95 ns
    ok     ring_clk in func at slow: skew 0.011 ns ..., insertion delay 0.455 ns, 248 register and macro clock pins
    ok     func at slow: clock slew at 9731 pins, worst 0.263 ns at clkbuf_0__00814_/A on clk, limit 0.300 ns
    ok     every one of 6272 scan flops is on exactly one chain
    scan shift: PASS, 8 chains, 2412 shift cycles
    ok     spare share 2.17%: 970 unused spare cells of 44651 instances (0 used by changes), at least 2%
    ok     spare reach: 6272 flops, the farthest 103.8 um from a group that still has its flop (97 of 97 groups)
    ok     decap share 39.18%: 30348 decap cells, 302332 um2 of 771588 um2 of standard cells, at least 4%
    fill: Activ, 7170 pieces, global 35.7% (from 33.1%), lowest window 26.4%, highest window 40.0%, 168 s

Power and figures
-----------------

``make power-breakdown`` on this run's sign-off folder:

.. list-table::
   :header-rows: 1

   * - kind
     - R38 (mW)
     - R40 (mW)
   * - twelve memories
     - 52.58
     - 52.58
   * - scan flops
     - 14.54
     - 14.56
   * - clock tree (skew pads)
     - 7.16 (no pad)
     - 7.10 (no pad)
   * - clock gates
     - 0.29
     - 0.29
   * - logic, repair and hold buffers
     - 5.14
     - 5.16
   * - spare flops and the rest
     - 0.30
     - 0.30
   * - total
     - 80.01
     - 79.99

.. list-table::
   :header-rows: 1

   * - figure
     - R38
     - R40
   * - power in the peak window (mW)
     - 80.008
     - 79.988
   * - setup slack, slow (ns)
     - +0.385
     - +0.582
   * - hold slack, fast / typical / slow (ns)
     - +0.073 / +0.159 / +0.264
     - +0.074 / +0.144 / +0.252
   * - clk skew and insertion, slow (ns)
     - 0.274 and 2.710
     - 0.259 and 2.674
   * - clk insertion, fast (ns)
     - 1.08
     - 1.065
   * - worst clock slew, slow (ns)
     - 0.297
     - 0.263
   * - global route (gcells over capacity)
     - 10
     - 9
   * - free tracks at the channel's busiest row
     - 69
     - 96
   * - static drop, VDD / VSS
     - 0.23% / 0.25%
     - 0.24% (2.85 mV) / 0.25% (3.03 mV)
   * - standard-cell area (um2)
     - 771,809
     - 771,588
   * - cells (sign-off's count)
     - 33,329
     - 33,329

The least setup slack, +0.582 ns at slow, runs from the readout's bank select (``acc_sel[7]``) to its bank tag
register, on the standard cells; the least hold slack, +0.074 ns at fast, from bank 3's pending sum register to its
macro's data pin (``A_DIN[46]``), so it rests on the SRAM model. The ECO's late step removed 9 decap cells to make
room for larger clock buffers (2,704 to 2,695 before fill); 8 cells that the first round's repair made wider took
room in their rows, and in the second and third rounds 2 larger clock buffers each that the legalizer moved away
took their sizes and places back.

The timing views' own sessions read the worst setup slack at +0.15 ns in the slow view (sign-off: +0.582 ns) and the
worst hold slack at +0.05 ns in the fast view (sign-off: +0.074 ns). The gap in the slow view (0.43 ns, R38: 0.47)
was not traced.
