R20: release run of 1.2
=======================

The release run of 1.2 was one ``make signoff`` from a fresh clone of commit a8a2b04, with ``build/`` an empty
folder and the locked limits beside the checkout. It built release 1.1's layout from the frozen sources, compared
its GDS with the committed digest, made the change of R19 on its final database, streamed and filled the changed
layout, built the hand-off views from it, and ran the sign-off command with ``--record`` on
``signoff/microburst_eco.toml`` and then every own check. It took 59 minutes 39 seconds and exited 0.

The rebuilt start
-----------------

::

    gds digest: equal to eco/release_1.1.digest on 40 layers

The same compare of the changed GDS against release 1.1's digest lists the layers that the change makes new::

    FAILED instances of microburst: count 558567 against 558347, hash differs
    FAILED layer 8/0 Metal1: count 18049728 against 18049710, hash differs
    FAILED layer 10/0 Metal2: count 8320800 against 8320653, hash differs
    FAILED layer 10/22 Metal2.filler: count 41587 against 41657, hash differs
    FAILED layer 19/0 Via1: count 6964788 against 6964770, hash differs
    FAILED layer 29/0 Via2: count 3195202 against 3195131, hash differs
    FAILED layer 30/0 Metal3: count 3242663 against 3242578, hash differs
    FAILED layer 30/22 Metal3.filler: count 22771 against 22811, hash differs
    FAILED layer 49/0 Via3: count 1564765 against 1564691, hash differs
    FAILED layer 50/0 Metal4: count 422874 against 422788, hash differs
    FAILED layer 50/22 Metal4.filler: count 26027 against 26093, hash differs
    FAILED layer 66/0 Via4: count 1702240 against 1702183, hash differs
    FAILED layer 67/0 Metal5: count 111047 against 110975, hash differs
    FAILED layer 67/22 Metal5.filler: count 10418 against 10449, hash differs
    gds digest: 14 differences from eco/release_1.1.digest, 40 layers compared

The 220 more placements are via cells of the new and moved wires, since the stream places each via as a cell.
Every other layer, Activ, GatPoly, their fill, the implants, TopVia1, TopMetal1 and TopMetal2 among them, is
release 1.1's. The change's own stage and fill stage gave the same figures as in R19.

Sign-off
--------

The verdict is SIGNOFF OPEN, with the mutant score the only open item, as listed in ``signoff/pending``::

    PASS  frozen       6 of 6 items passed, 290 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  rtl          7 of 7 items passed, 1065 s
        note: not a full proof: 182 of 22211 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 801 s
    OPEN  mutants      1 of 2 items passed, 830 s
    PASS  drc          3 of 3 items passed, 2047 s
    PASS  lvs          11 of 11 items passed, 1241 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN microburst_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults,
    record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R18)
     - release 1.2 (R20)
   * - cells added, removed, resized, moved; nets rerouted
     - -
     - 0, 0, 0, 0; 397
   * - setup slack, slow corner, func and bist / shift
     - +0.633 / +14.13 ns
     - +0.633 / +14.10 ns
   * - hold slack, fast / typical / slow
     - +0.062 / +0.123 / +0.178 ns
     - +0.062 / +0.123 / +0.178 ns
   * - power at the workload's peak window / static drop
     - 117.3 mW / 0.34% (4.12 mV)
     - 117.3 mW / 0.34% (4.12 mV)
   * - router markers, wire, vias
     - 0, 3.73 m, 416,813
     - 0, 3.73 m, 417,033
   * - DRC and LVS with fill
     - clean; LVS passes
     - clean, every rule of the main and extra decks; LVS passes
   * - synthesized cells, registers
     - 36,784, 6,231
     - 36,281, 6,234 (fresh synthesis of the changed RTL, which equiv compares)
   * - mutants, general and control draws
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20, the same survivors

Own checks
----------

Every own check passes and fails on its cases (``make -k own-checks`` exited 0)::

    ok     3 registers added by the change outside the chains: spare_45_9 (u_seq.short_frame),
           spare_0_9 (u_ring.u_core.status_short_frame), spare_47_9 (u_ring.u_node.copy_short_frame)
    scan shift: PASS, 8 chains, 2398 shift cycles
    ok     spare share 2.08%: 1009 unused spare cells of 48418 instances (21 used by changes), at least 2%
    ok     spare reach: 6234 flops, the farthest 102.2 um from a group that still has its flop (100 of 103 groups)
    ok     decap share 38.51%: 30985 decap cells, 306672 um2 of 796251 um2 of standard cells, at least 4%
    ok     clk in func at slow: skew 0.234 ns ..., insertion delay 2.390 ns, at most 0.29 ns and 2.95 ns
    ok     ring_clk in func at slow: skew 0.071 ns from u_ring.u_node.read_value[9]$_DFFE_PP_/CLK to spare_47_9/CLK,
           insertion delay 0.532 ns
    ok     func at slow: clock slew at 10226 pins, worst 0.224 ns at clkbuf_leaf_40_clk/A on clk, limit 0.300 ns
    ok     every shape of microburst and its instances, fill included, lies inside the die ... on all 40 layers
    ok     no shape below TopMetal1 of microburst or its instances overlaps the keep-out
    abstract check: passed
    feed point check: passed, the sign-off sources are the feed points of the power grid (VDD 4, VSS 4)
    reset-x: PASS, rtl, modes func bist
    reset-x: PASS, netlist, modes func bist

The reset check runs on the changed RTL and its fresh synthesis. The ring clock's skew rose from 0.011 to 0.071 ns:
the copy's spare flop in group 47, at the west end of the ring domain, is now its latest pin. The spare share fell from
2.13% to 2.08% by the 21 cells used, and the farthest flop from a group that still has its flop from 100.9 to
102.2 um.

What was not run: a chip-level route to the abstract, flat timing with the chip's clock tree, a read of
SHORT_FRAME across a ring reset or in BIST mode.
