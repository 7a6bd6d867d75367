R25: release run of 2.0
=======================

One ``make signoff`` from a fresh clone of commit 47c925e, ``build/`` empty and the locked limits beside it. It
took 52 minutes 26 seconds and ended with status 2, because one own check failed: the channel's ECO reserve, which
stands in the open list. The flow printed R24's figures at the ECO's two rounds, the fill and the GDS stage, so the
layout is R24's.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  slack        63 of 63 items passed, 137 s
    PASS  power        4 of 4 items passed, 773 s
    PASS  gatesim      24 of 24 items passed, 776 s
    OPEN  mutants      1 of 2 items passed, 855 s
    PASS  ir           2 of 2 items passed, 938 s
    PASS  rtl          7 of 7 items passed, 945 s
    PASS  lvs          11 of 11 items passed, 1101 s
    PASS  drc          3 of 3 items passed, 1879 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN microburst (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels,
    faults, record

The ``power_mw`` goal of at most 100 passes at 91.786 mW. The general mutant draw keeps the five survivors of
releases 1.1 and 1.2 (25 of 30). The control draw catches 16 of 20, over its bar: its two new survivors, 94 and 104,
make a bank write W1 or read R2 of a word that the second pixel shares, which changes no sum. The draw's mutated
design keeps none of the RTL's assertions (its ``mutated.v`` holds no ``assert``), which fail the bench when the
same change is made in the RTL, so the bank bench gained two fault cases, ``w1_written`` and ``r2_read``, that fail
on the access counts. The rtl check rests 183 of 22,283 compare points, the lanes' ``tap_value`` products, on 20,000
random cycles, as in release 1.2.

Own checks::

    ok     every one of 6258 scan flops is on exactly one chain
    scan shift: PASS, 8 chains, 2408 shift cycles
    ok     spare share 2.15%: 1030 unused spare cells of 47967 instances (0 used by changes), at least 2%
    ok     spare reach: 6258 flops, the farthest 90.7 um from a group that still has its flop (103 of 103 groups)
    ok     decap share 37.01%: 29553 decap cells, 292844 um2 of 791285 um2 of standard cells, at least 4%
    ok     clk in func at slow: skew 0.253 ns ..., insertion delay 2.464 ns, 6127 register and macro clock pins, at most 0.29 ns and 2.95 ns
    ok     func at slow: clock slew at 10213 pins, worst 0.228 ns at clkbuf_2_0_0_clk/A on clk, limit 0.300 ns
    ok     TM2.bR: TopMetal2 keeps 5.00 um from every part wider than 5.00 um where they run side by side for over 50.00 um (0 wide parts)
    ok     every shape of microburst and its instances, fill included, lies inside the die ... on all 41 layers
    abstract check: passed
    FAILED channel: 65 free tracks at the busiest row, fewer than 71
    feed point check: passed, the sign-off sources are the feed points of the power grid (VDD 4, VSS 4)
    reset-x: PASS, rtl, modes func bist
    reset-x: PASS, netlist, modes func bist
    fill stage stops on an Activ window under its margin, as it must

Every case of the own checks fails as it must. The GDS stage gives the worst Activ window 26.4% by its own estimate,
over its own check's 26%.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (R21)
     - release 2.0 (R25)
   * - power in the peak window
     - 117.3 mW
     - 91.8 mW (banks 52.3 mW)
   * - setup slack, slow, with OCV
     - +0.633 ns
     - +0.387 ns
   * - hold slack, fast
     - +0.062 ns
     - +0.012 ns
   * - clk skew and insertion, slow
     - 0.234 and 2.390 ns
     - 0.253 and 2.464 ns
   * - static drop
     - 0.34%
     - 0.31% (3.7 mV)
   * - synthesized cells
     - 36,281 (fresh synthesis)
     - 36,693 (6,258 registers)
   * - registers outside the chains
     - 3
     - 0
   * - spare share, farthest flop
     - 2.08%, 102.2 um
     - 2.15%, 90.7 um
   * - channel's busiest row, free tracks
     - 68
     - 65 (71 asked)
   * - worst Activ window
     - 25.0% (stage's estimate)
     - 26.4% (stage's estimate)
   * - wire, vias
     - 3.73 m, 417,033
     - 3.68 m, 414,259

The hold slack of 12 ps at the fast corner, on the frame buffer's write enable, is the least so far and rests on
the kit's SRAM model. Nothing here measured the drop beyond the static one, crosstalk or the channel's free tracks
after a real metal-only change.

After the release run
---------------------

A fourth attempt at the channel's reserve, on the release run's placement, gave each clock gate of spine A a
buffer of its own at the channel's north end for its registers of spine B (1,020 pins of the bank gate, 886 of
the readout gate, 17 of the scatter gate), so that each gated tree crosses the channel once. The clock tree and
the route closed (72 gcells over at global route, 0 violations, +0.529 ns), and the clock took 12 tracks at the
busiest row where it took 16, but the signal wires took 376::

    vertical layers: 468 tracks, 444 free of supply; worst row at 646.38 um: 376 signal, 12 clock, 12 supply, 68 free (85.5% used)
    crossings: 322 connections with pins in both spines (8221 repeaters looked through), limit 356

68 free tracks before the ECO is still short of 71, so the change was not kept, and the reserve stays open.
