R15: release run
================

The release run is one ``make signoff`` from a fresh clone of commit 8ec99d3, with ``build/`` an empty folder. It
built every stage from synthesis to the filled GDS and the hand-off views, ran the sign-off command in full with
``--record``, and then every own check. It took 46 minutes 24 seconds of wall time and ended with exit status 0.
Its layout is the layout of R13 with the fill of R14: every stage up to the second ECO round gave the same
databases as the incremental build of R13.

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 1961 s
    PASS  lvs          11 of 11 items passed, 1146 s
    OPEN  mutants      1 of 2 items passed, 894 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside) [open: ...]
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF OPEN microburst (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt,
      levels, faults, record

The lock was not applicable in the clone's folder, which has no lock beside it; CI runs the lock check on every
landing and it passes there. The only open item is the mutant score, listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - R12
     - R15
   * - setup slack, slow corner, func and bist / shift
     - +0.563 / +14.9 ns
     - +0.540 / +13.96 ns
   * - hold slack, fast / typical / slow
     - +0.075 / +0.136 / +0.172 ns
     - +0.065 / +0.164 / +0.334 ns
   * - power at the workload's peak window (typical)
     - 115.4 mW
     - 116.6 mW, of which macros 77.6 mW and clock 9.5 mW
   * - static drop at that power
     - 0.35% (4.2 mV)
     - 0.35% (4.2 mV)
   * - router markers, wire, vias
     - 0, 3.83 m, 413,641
     - 0, 3.87 m, 422,130
   * - DRC with fill
     - TM2.c open
     - clean, every rule of the kit's main and extra decks
   * - density after fill, global (lowest 800 um window, as the GDS stage computes it)
     - Activ 36.5% with fill in the keep-out; no TopMetal2
     - Activ 35.9% (25.1%), Metal1 38.0% (26.8%), Metal2 37.0% (25.8%), Metal3 38.4% (28.0%), Metal4 42.2%
       (28.4%), Metal5 49.2% (33.5%), TopMetal2 31.2%
   * - mutants, general and control draws
     - 24 of 30, 16 of 20
     - 25 of 30, 17 of 20

The worst Activ window keeps 0.1% over the kit's 25% in the GDS stage's own reckoning; the kit's deck passed it.

Own checks
----------

::

    floorplan check: passed
    scan shift: PASS, 8 chains, 2400 shift cycles
    ok     spare share 2.13%: 1030 spare cells of 48410 instances, at least 2% (... 27333 decap cells)
    ok     spare reach: 6231 flops, the farthest 103.9 um from a group ..., at most 150 um
    ok     decap share 33.33%: 27333 decap cells, 264202 um2 of 792784 um2 of standard cells, at least 4%
    ok     clk in func at slow: skew 0.256 ns ..., insertion delay 2.444 ns, 6101 register and macro clock pins,
           at most 0.29 ns and 2.95 ns
    ok     ring_clk in func at slow: skew 0.058 ns ..., insertion delay 1.233 ns
    ok     func at slow: clock slew at 9466 pins, worst 0.238 ns at u_accum.g_bank[1].u_bank.u_mem.u_macro/A_CLK
    ok     no TopMetal2 (GDS layer 134) but fill (datatype 22)
    ok     no TopMetal2 in the keep-out (...) or the landing bands (west 65.00 um, east 73.16 um ...)
    ok     TM2.bR: TopMetal2 keeps 5.00 um from every part wider than 5.00 um ... (0 wide parts)
    ok     no shape below TopMetal1 of microburst or its instances overlaps the keep-out
    ok     no obstruction or pin shape below TopMetal1 over the keep-out
    ok     TopMetal2 obstruction is the outline less the keep-out and the landing bands
    abstract check: passed
    layout cases: 20 of 20 as they must be
    reset-x: PASS, rtl, modes func bist
    reset-x: PASS, netlist, modes func bist

Every case of the own checks failed or passed as it must (the keep-out floorplan, the three scan chain faults,
the reset case and the eight abstract cases besides the 20 layout cases). The abstract read back has OVERLAP as
the L of two rectangles, (0, 0)-(2,468.16, 1,321.11) and (0, 1,321.11)-(1,974.24, 1,761.48), and nothing below
TopMetal1 over the corner.

``signoff run --release`` was not run, since the mutant score is still listed in ``signoff/pending``. The flow
check in CI still counts 404 crossing nets against the channel budget of 364, also listed. Not run in this
run: a chip-level route to the abstract, and flat timing with a chip clock tree.
