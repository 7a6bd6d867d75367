R43: release run of 2.1.1 at commit 360a011
===========================================

One ``make signoff`` from a fresh clone of commit 360a011, ``build/`` empty and the locked limits beside it,
took 2 hours 3 minutes 50 seconds and ended with status 0. The final DEF has the same digest as that of trial f of run R42
(83b2a18770dbe959...), so the figures of the layout checks there are this run's. The sign-off command ended
SIGNOFF PASS with all 29 checks::

    PASS  slack        63 of 63 items passed, 365 s
    PASS  routing      6 of 6 items passed, 1588 s
    PASS  power        4 of 4 items passed, 1596 s
    PASS  lvs          11 of 11 items passed, 2105 s
    PASS  drc          3 of 3 items passed, 3637 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS microburst: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed and each failed on its cases::

    macro gap check: passed
    ok     gap 7 between RM_IHPSG13_2P_256x32_c2_bm_bist at (0.96, 1219.72) and RM_IHPSG13_2P_256x32_c2_bm_bist at (0.96, 943.26): 2.52 um across, 702.83 um long: no marker
    channel check: passed, 76 free tracks at the busiest row, at least 71
    ok     clk in func at slow: skew 0.273 ns from u_project.largest[13]$_DFFE_PP_/CLK to u_readout.near_word[27]$_DFF_P_/CLK, insertion delay 2.577 ns, 6135 register and macro clock pins, at most 0.29 ns and 2.95 ns
    ok     func at slow: clock slew at 9735 pins, worst 0.282 ns at clkbuf_0__00814_/A on clk, limit 0.300 ns
    feed point check: passed, the sign-off sources are the feed points of the power grid (VDD 4, VSS 4)
    scan shift: PASS, 8 chains, 2412 shift cycles

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (R41)
     - release 2.1.1 (R43)
   * - power in the peak window
     - 79.99 mW
     - 80.20 mW
   * - setup slack, slow
     - +0.582 ns
     - +0.108 ns
   * - hold slack, fast
     - +0.074 ns
     - +0.081 ns
   * - clk skew and insertion, slow
     - 0.259 and 2.674 ns
     - 0.273 and 2.577 ns
   * - clock slew, worst
     - 0.263 ns
     - 0.282 ns
   * - global route, gcells over capacity
     - 9
     - 94
   * - channel, free tracks at the busiest row
     - 96
     - 76
   * - IR drop, VDD and VSS
     - 0.24% and 0.25%
     - 0.26% and 0.25%
   * - standard-cell area
     - 771,588 um2
     - 772,822 um2
   * - gaps between memories with markers
     - 6 of 8
     - 0 of 8

The flow check of CI, which is not part of ``make signoff``, counts 354 nets with pins in both spines on the
stitched placement against the narrower channel's budget of 348. That miss is in the open list (commit 117ad08),
beside the row that names the sign-off deck's black-box view of the memories. The mutant scores are release 2.1's
(26 of 30, 16 of 20) with the same survivors.
