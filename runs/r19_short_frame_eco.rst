R19: SHORT_FRAME as a metal-only change of release 1.1
======================================================

Release 1.2 adds STATUS bit 9, SHORT_FRAME (*Microburst-SRE interface*, Short frames), to the masks of release
1.1. The RTL, bench and model change is ``eco/short_frame.patch`` on a copy of the frozen sources. ``make`` rebuilds
release 1.1's layout from the frozen sources, compares its GDS layer by layer with the committed digest of R18's
GDS, and runs ``flow/eco_short_frame.tcl`` on its final database. The stage finds every net that it joins from
the registers of the RTL around it, takes the cells from the spare groups nearest that logic, frees their tie
connections, moves the clock and reset pins of the three spare flops, and routes the changed nets on Metal2 to
Metal5. No instance is added, moved, resized or removed.

The rebuilt start
-----------------

The base is built in ``build/flow`` from the committed flow, as release 1.1 was. Its GDS compares equal to the
digest of R18's GDS on all 40 layers, count and shape hash each::

    gds digest: equal to eco/release_1.1.digest on 40 layers

The same compare on release 1.0's GDS gives 43 differences, and a small case with one Metal2 strap moved by one
database unit fails it (``$(BUILD)/gds_digest_case/passed``).

The reference
-------------

The bench run ``short_frames`` streams seven bursts of four frames back to back under ARM at full rate, with a core
reset before the sixth: a cut of the first frame in its window, none, a one-pixel first frame, the last frame cut
three cycles after its window (does not count) and two cycles after (counts), a middle frame cut, and the last
frame cut before its window. It reads STATUS while each burst takes its frames, before and during its readout and
after its last pixel, and checks bits 15 to 9. On release 1.1's RTL it fails::

    %Error: microburst_tb.sv:2211: Assertion failed in microburst_tb.test_short_frames: short_frames: 24 SHORT_FRAME
    checks failed, the first: short_frames: burst 0 (first frame cut in its window), 24 ring cycles into its
    readout: STATUS read 0x0033, expected SHORT_FRAME 1 and bits 15:10 at 0

On the changed RTL every run of the bench passes (``short_frames``: 64,981 checks, 658,549 core cycles, 3.8 s).
The two runs of ``+test=cases`` became one, since the design description allows twelve runs. The mutant draw of the
changed RTL keeps the five general survivors of release 1.1 (10, 17, 19, 22, 23) and the three control survivors
(92, 100, 109), so no new survivor needed a test.

Cells used
----------

.. list-table::
   :header-rows: 1

   * - register and logic
     - group
     - cells (um)
     - clock and reset of the flop
   * - ``u_seq.short_frame``: cut, cut in burst, hold, next-state mux
     - 45
     - nand2 x2, nor2 x2, inv_1, inv_2, mux2, flop; 278 to 310, 433 to 452
     - moved from a leaf of the scatter's gated clock to ``clknet_leaf_84_clk``; reset from a core reset
       buffer with room
   * - ``u_ring.u_core.status_short_frame``: load outside ``STATE_BURST``
     - 0
     - inv_1, nand2 x2, mux2, flop; 334 to 367, 440 to 448
     - moved from a gated leaf to ``clknet_leaf_98_clk``; reset stays tied high, as the bundle has none
   * - ``u_ring.u_node.copy_short_frame``: take or clear
     - 47
     - nand2, inv_1, mux2, flop; 542 to 593, 414 to 418
     - moved to ``clknet_leaf_10_ring_clk`` (8 sinks); reset from the ring node's reset tree
   * - read data bit 9: ``is_status & copy_short_frame`` into the read mux
     - 13
     - nand2, inv_2, nor2 x2; 848 to 856, 191 to 195
     - no flop used; the group keeps its flop

The other cells of the four groups keep their tie connections. The three flops have no scan input, so they stand
outside the chains: the chains no longer test the flag's three registers and the 18 gates in front of them, and a
respin would swap them for scan flops and stitch them like every other register (the flow through global
placement on the changed RTL in CI does so: 6,234 flops on the eight chains, three more than release 1.1).

Attempts
--------

Attempt 1 took all the ring node's cells from group 47, the group nearest the mean of its inputs. The read data
gates then sat 250 um from the read mux in the channel's south stretch, and two of their nets and the copy's
output crossed its crowded mouth. One detailed route left 17 markers, all within (784, 338) to (790, 346) um,
shorts and spacing between neighbouring nets that the router had moved for the new wires. One of them was a
short on Metal4 between ``u_ring.u_core.status_scatter_cycles[11]`` and ``u_ring.u_node.copy_peak_x[1]``, from
(783.90, 342.62) to (784.10, 342.82) um (Log excerpts, R19)::

    eco short frame: 17 markers left by the route

The read data gates now come from the group nearest the read mux, and a route that leaves markers goes on from its
wires once. Attempt 2 left 6 markers after the first route and none after the second, and sign-off's frozen
check passed. Its equivalence check failed on two registers::

    fail registers: 2 of 6236 registers' next states differ from the synthesised netlist:
        u_ring.u_core.status_short_frame, u_seq.short_frame

Both spare flops in the ``clk`` domain hung on leaves of ``_00789_``, the scatter's gated clock, so they took a
new value only while the scatter ran. 91 of release 1.1's 103 spare flops hang on leaves behind a clock gate,
since the spare stage took the nearest ``clk`` leaf through the gates. The stage now keeps a flop's leaf only if
it comes from the same source as the clock of a register of the RTL beside it, and otherwise moves the clock pin
to the nearest leaf of that source with room under the fanout limit of 8. Attempt 3 is the release: equivalence,
RTL and frozen checks pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R18)
     - release 1.2 (R19)
   * - frozen: cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
   * - frozen: nets rerouted
     - -
     - 397, by sign-off's frozen check: the router moved neighbouring wires for the new ones
   * - nets whose pins changed
     - -
     - 51: 21 new, 11 tie nets of the four groups, 6 clock leaves, 2 reset nets and 11 signals that the logic
       reads or, for the read mux, now leaves
   * - router markers
     - 0
     - 0 (6 after the first route)
   * - metal fill pieces dropped and added near the new wires (Metal1 to Metal5)
     - -
     - 557 and 350; Activ, GatPoly and TopMetal2 fill unchanged
   * - crossings of the vertical channel (routed), free tracks at its busiest row
     - 313, 68
     - 313, 68: the change lies south of the channel

Timing of the new paths, from the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
   * - ingest to ``short_frame``, setup at slow
     - +5.38
   * - ``short_frame`` to ``status_short_frame``, hold at fast
     - +0.15
   * - ring reset synchronizer to ``status_short_frame``, setup at slow
     - +4.79
   * - ``status_short_frame`` to ``copy_short_frame``, the crossing's bound of one core period
     - +8.37
   * - into ``copy_short_frame`` on ``ring_clk``, setup
     - +75.0

Sign-off of the result, on the local build of attempt 3: frozen, equiv (against a fresh synthesis of the changed
RTL), rtl, gatesim, crossings, slack, electrical, clocks, power and IR pass, with the same timing and drop as
release 1.1 (setup +0.633 ns, hold +0.062 ns at the fast corner, 0.34%). The release run of this layout, with DRC
and LVS, is R20 (record "R20: release run of 1.2").

Not checked here: the stage's own timing report is from its nominal extraction, not sign-off's. The bench read
SHORT_FRAME across a ring reset and in BIST mode only from R21 on.
