R35: release run of 2.1
=======================

One ``make signoff`` from a fresh clone of commit 5a1165d, ``build/`` empty and the locked limits beside it. It took
60 minutes 8 seconds and ended with status 2, since make fails on the one own check that fails. The sign-off command
ended SIGNOFF PASS, with all 29 checks passing; the own clock check then failed on ``clk``'s skew, which stands in
the open list, and every other own check passed and failed on its cases. The final DEF is byte for byte that of run
R34.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 20 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 76 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  crossings    8 of 8 items passed, 135 s
    PASS  bench        16 of 16 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  macros       11 of 11 items passed, 171 s
    PASS  parasitics   3 of 3 items passed, 194 s
    PASS  corners      15 of 15 items passed, 205 s
    PASS  electrical   28 of 28 items passed, 208 s
    PASS  slack        63 of 63 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  constrained  26 of 26 items passed, 242 s
    PASS  clocks       24 of 24 items passed, 242 s
    PASS  exceptions   3 of 3 items passed, 242 s
    PASS  sdc          30 of 30 items passed, 242 s
    PASS  power        4 of 4 items passed, 902 s
    PASS  routing      6 of 6 items passed, 923 s
    PASS  mutants      2 of 2 items passed, 972 s
    PASS  rtl          7 of 7 items passed, 981 s
    PASS  ir           2 of 2 items passed, 1026 s
    PASS  gatesim      24 of 24 items passed, 1032 s
    PASS  lvs          11 of 11 items passed, 1140 s
    PASS  drc          3 of 3 items passed, 1940 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS microburst: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant draw on release 2.1's RTL catches 26 of 30 general mutants and 16 of 20 control mutants, both over
their bars. Its survivors are those of release 2.0's draw under new numbers: general 10 (``roi_word`` is reloaded
by every start of frame before its first use), 18 (a ring reset of the specified length shifts zeros into the
status request's synchronizer), 25 (bit 34 of the word of banks 5 to 8 is never set within a burst) and 26
(``staged_peak`` is cleared on the edge that copies it out); control 92 (the readout's done pulse held low only
keeps the readout's and banks' gates open for one more cycle), 94 and 106 (a bank writes or reads a word that
the next tap shares, which changes no sum; the bank bench's faults ``w1_written`` and ``r2_read`` fail on them)
and 101 (the drain count reaches its end only in the drain phase of BIST mode).

Own checks::

    vertical layers: 468 tracks, 444 free of supply; worst row at 756.00 um: 366 signal, 5 clock, 12 supply, 85 free (81.8% used)
    crossings: 326 connections with pins in both spines (9191 repeaters looked through), limit 356
    channel check: passed, 85 free tracks at the busiest row, at least 71
    FAILED clk in func at slow: skew 0.392 ns from u_register.u_peak.shift_y[4]$_DFFE_PP0P_/CLK to u_accum.g_bank[1].u_bank.u_mem.dout[12]$_DFF_P_/CLK, insertion delay 2.757 ns, 6135 register and macro clock pins, at most 0.29 ns and 2.95 ns
    ok     ring_clk in func at slow: skew 0.014 ns ..., insertion delay 0.472 ns, 248 register and macro clock pins
    ok     func at slow: clock slew at 10233 pins, worst 0.277 ns at clkbuf_0__00789_/A on clk, limit 0.300 ns
    ok     every one of 6272 scan flops is on exactly one chain
    scan shift: PASS, 8 chains, 2412 shift cycles
    ok     spare share 2.14%: 970 unused spare cells of 45296 instances (0 used by changes), at least 2%
    ok     spare reach: 6272 flops, the farthest 103.2 um from a group that still has its flop (97 of 97 groups)
    ok     decap share 38.45%: 30171 decap cells, 299550 um2 of 779009 um2 of standard cells, at least 4%
    fill: Activ, 6989 pieces, global 35.7% (from 33.1%), lowest window 26.4%, highest window 40.0%, 172 s

Power by kind (``make power-breakdown`` on this run's sign-off folder):

.. list-table::
   :header-rows: 1

   * - kind
     - R27, release 2.0 (mW)
     - R35 (mW)
   * - twelve memories
     - 52.59
     - 52.58
   * - scan flops
     - 21.87
     - 14.57
   * - clock tree (skew pads)
     - 10.01 (2.50, 565 pads)
     - 7.92 (1.08, 270 pads)
   * - clock gates
     - 0.02 (4)
     - 0.30 (65)
   * - logic, repair and hold buffers
     - 6.61
     - 5.29
   * - spare flops and the rest
     - 0.54
     - 0.27
   * - total
     - 91.63
     - 80.92

The banks' unit enable holds every bank's control gate open through the window, so the macros (52.3 mW) and the
bank's schedule and port registers stay clocked. The gated groups run at their load shares: 0.25 for the pair
registers, 0.32 for the pending sums, 0.33 for the read registers, 0.50 for the lanes and the crossbar's taps, 0
for the BIST registers. The two copies of the crossbar's pixel controls are open in every cycle at full rate, since
a pixel or the flag of the one before is always there; their gates serve the channel, not the power.

.. list-table::
   :header-rows: 1

   * - figure
     - R27
     - R35
   * - power in the peak window (mW)
     - 91.630
     - 80.920
   * - setup slack, slow (ns)
     - +0.346
     - +0.077
   * - hold slack, fast (ns)
     - +0.042
     - +0.033
   * - clk skew and insertion, slow (ns)
     - 0.260 and 2.704
     - 0.392 and 2.757
   * - global route (gcells over capacity)
     - 256
     - 32
   * - free tracks at the channel's busiest row
     - 82
     - 85
   * - cells (sign-off's count)
     - 36,804
     - 33,329

The least setup slack, +0.077 ns at slow, runs from the scatter's stage-2 pixel to a lane's product register at
the channel's mouth, on the standard cells; the least hold slack, +0.033 ns at fast, from the ingest's memory
address to the frame buffer's address pin, so it rests on the SRAM model.

Not checked: the timing views' own sessions read the slow corner's worst setup slack at -0.23 ns, against
sign-off's +0.077 ns, with the kit's newer Liberty files; the path behind that figure was not traced.
