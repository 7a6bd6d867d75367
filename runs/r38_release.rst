R38: release run of 2.1 at commit 3277064
=========================================

One ``make signoff`` from a fresh clone of commit 3277064, ``build/`` empty and the locked limits beside it. It took
46 minutes 57 seconds and ended with status 2, since make fails on the one own check that fails. The sign-off command
ended SIGNOFF PASS, with all 29 checks passing. Every own check but the channel's passed and each failed on its
cases; the channel check found 69 free tracks at the busiest row against 71, which stands in the open list. The
flow repeated the ECO of run R37's fix on its own route to the picosecond.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  placement    3 of 3 items passed, 11 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  antenna      1 of 1 items passed, 78 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  bench        16 of 16 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  crossings    8 of 8 items passed, 115 s
    PASS  macros       11 of 11 items passed, 128 s
    PASS  parasitics   3 of 3 items passed, 164 s
    PASS  electrical   28 of 28 items passed, 176 s
    PASS  corners      15 of 15 items passed, 176 s
    PASS  slack        63 of 63 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 200 s
    PASS  clocks       24 of 24 items passed, 202 s
    PASS  constrained  26 of 26 items passed, 202 s
    PASS  exceptions   3 of 3 items passed, 202 s
    PASS  sdc          30 of 30 items passed, 202 s
    PASS  power        4 of 4 items passed, 771 s
    PASS  gatesim      24 of 24 items passed, 842 s
    PASS  routing      6 of 6 items passed, 845 s
    PASS  rtl          7 of 7 items passed, 899 s
    PASS  mutants      2 of 2 items passed, 921 s
    PASS  ir           2 of 2 items passed, 928 s
    PASS  lvs          11 of 11 items passed, 1048 s
    PASS  drc          3 of 3 items passed, 1819 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS microburst: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant draw is R35's, as the RTL is: 26 of 30 general and 16 of 20 control, with the same survivors.

Own checks::

    vertical layers: 468 tracks, 444 free of supply; worst row at 763.56 um: 384 signal, 3 clock, 12 supply, 69 free (85.3% used)
    crossings: 325 connections with pins in both spines (8765 repeaters looked through), limit 356
    FAILED channel: 69 free tracks at the busiest row, fewer than 71
    ok     clk in func at slow: skew 0.274 ns from u_seq.clear_request$_DFF_PP1_/CLK to u_accum.g_bank[3].u_bank.u_mem.bist_q[1]$_DFF_PP0_/CLK, insertion delay 2.710 ns, 6135 register and macro clock pins, at most 0.29 ns and 2.95 ns
    ok     ring_clk in func at slow: skew 0.012 ns ..., insertion delay 0.455 ns, 248 register and macro clock pins
    ok     func at slow: clock slew at 9731 pins, worst 0.297 ns at clkbuf_0__00814_/A on clk, limit 0.300 ns
    ok     every one of 6272 scan flops is on exactly one chain
    scan shift: PASS, 8 chains, 2412 shift cycles
    ok     spare share 2.17%: 970 unused spare cells of 44663 instances (0 used by changes), at least 2%
    ok     spare reach: 6272 flops, the farthest 103.8 um from a group that still has its flop (97 of 97 groups)
    ok     decap share 39.19%: 30357 decap cells, 302484 um2 of 771809 um2 of standard cells, at least 4%
    fill: Activ, 7158 pieces, global 35.7% (from 33.1%), lowest window 26.4%, highest window 40.0%, 168 s

The channel
-----------

The same 350 nets cross the channel's busiest row as in R35, and the crossing count is 325 against R35's 326, but
the router put 17 more of them on Metal2 (163 against 146 at the cut line of 769.28 um) and the rest on Metal4,
where its wires lie off that layer's track grid and block 221 tracks for 187 wires (R35: 219 for 204). The one
cell that the clock tree stage's repair had put into the middle of the channel, an inverter at 763.6 um, was moved
to the channel's north end by a script on this run's third ECO database and its nets routed again: the count stayed at 69. No attempt
on the channel was made in this session; it stands open.

Power and figures
-----------------

``make power-breakdown`` on this run's sign-off folder:

.. list-table::
   :header-rows: 1

   * - kind
     - R35 (mW)
     - R38 (mW)
   * - twelve memories
     - 52.58
     - 52.58
   * - scan flops
     - 14.57
     - 14.54
   * - clock tree (skew pads)
     - 7.92 (1.08, 270 pads)
     - 7.16 (no pad)
   * - clock gates
     - 0.30
     - 0.29
   * - logic, repair and hold buffers
     - 5.29
     - 5.14
   * - spare flops and the rest
     - 0.27
     - 0.30
   * - total
     - 80.92
     - 80.01

.. list-table::
   :header-rows: 1

   * - figure
     - R35
     - R38
   * - power in the peak window (mW)
     - 80.920
     - 80.008
   * - setup slack, slow (ns)
     - +0.077
     - +0.385
   * - hold slack, fast (ns)
     - +0.033
     - +0.073
   * - clk skew and insertion, slow (ns)
     - 0.392 and 2.757
     - 0.274 and 2.710
   * - worst clock slew, slow (ns)
     - 0.277
     - 0.297
   * - global route (gcells over capacity)
     - 32
     - 10
   * - free tracks at the channel's busiest row
     - 85
     - 69
   * - cells (sign-off's count)
     - 33,329
     - 33,329

The least setup slack, +0.385 ns at slow, runs from the readout's bank select to its bank tag register, on the
standard cells; the least hold slack, +0.073 ns at fast, from bank 6's memory address register to its macro's
address pin, so it rests on the SRAM model. The static drop is 0.23% (2.7 mV) of VDD and 0.25% (3.0 mV) of VSS.
The ECO's late step removed 24 decap cells to make room for larger clock buffers (2,704 to 2,680 before fill).

The timing views' own slow session now reads the worst setup slack at -0.08 ns, against sign-off's +0.385 ns (R35:
-0.23 against +0.077); the path behind that figure was not traced.
