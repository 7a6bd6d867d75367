R44: releases 2.1.1 and 2.1 rebuilt on a new machine, and the sign-off deck on release 2.1's gaps again
=======================================================================================================

The project's machine was replaced: its cache folder started empty, and it runs Debian 13.6 with sign-off command
1.6d, KLayout 0.30.8 and OpenROAD 26Q2. Two fresh clones were built on it side by side, each with ``build/`` an
empty folder of its own and the locked limits beside it.

Release 2.1.1
-------------

One ``make signoff`` from a fresh clone of commit 20b6bc7 (design commit 360a011) took 1 hour 12 minutes 22
seconds and ended with status 0. The final DEF has R43's digest (83b2a18770dbe959...), the global route ended 94
gcells over capacity and detailed routing with no marker, as in R43. The sign-off command ended SIGNOFF PASS with
all 29 checks, and its ``--record`` left the sign-off table (``runs/signoff.csv``) as it was, so every figure that
it records is R43's to the last digit. Every own check passed and each failed on its cases::

    PASS  lvs          11 of 11 items passed, 1187 s
    PASS  gatesim      24 of 24 items passed, 1194 s
    PASS  drc          3 of 3 items passed, 1907 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: nothing fails under the pending row microburst:drc in signoff 1.6d: remove the row if its fault is mended
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS microburst: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    macro gap check: passed
    channel check: passed, 76 free tracks at the busiest row, at least 71
    ok     clk in func at slow: skew 0.273 ns from u_project.largest[13]$_DFFE_PP_/CLK to u_readout.near_word[27]$_DFF_P_/CLK, insertion delay 2.577 ns, 6135 register and macro clock pins, at most 0.29 ns and 2.95 ns
    ok     func at slow: clock slew at 9735 pins, worst 0.282 ns at clkbuf_0__00814_/A on clk, limit 0.300 ns
    scan shift: PASS, 8 chains, 2412 shift cycles

The results of release 2.1.1 therefore rebuild from the committed files on this machine.

The open list's row microburst:drc, tried again
-----------------------------------------------

The row says that the sign-off deck takes the kit's memories as black boxes and so does not judge one memory's
shapes against the next one's. Its note above asks for the row to go once the fault is mended. A pass on release
2.1.1 cannot show that, since its memories stand apart and the own gap check finds no marker there. Release 2.1's
GDS, whose memories abut along six edges, can: ``make views`` from a fresh clone of commit 6e33adc took 12 minutes
46 seconds and ended with status 0, with the final DEF of R40 and R41 (a6facecba8f96087...), 9 gcells over capacity
at the global route and no router marker.

``signoff run signoff/microburst.toml --only drc`` on that GDS, at version 1.6d, passed::

    PASS  drc          3 of 3 items passed, 1672 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

The own gap check of the current commit (``scripts/check_macro_gaps.py --jobs 4 --parts 2``) on the same GDS took
4 minutes 14 seconds and failed it with status 1, on the same six gaps and markers as in R42::

    FAILED gap 0 between RM_IHPSG13_1P_1024x64_c2_bm_bist at (1682.72, 1217.20) and RM_IHPSG13_1P_1024x64_c2_bm_bist at (1682.72, 544.28): 0.00 um across, 784.48 um long: M2.b 1288 (at 2268.480, 880.740)
    FAILED gap 1 between RM_IHPSG13_1P_1024x64_c2_bm_bist at (1682.72, 1217.20) and RM_IHPSG13_1P_1024x64_c2_bm_bist at (898.24, 1217.20): 0.00 um across, 336.46 um long: M1.b 401 (at 1682.720, 1021.070)
    FAILED gap 3 between RM_IHPSG13_1P_1024x64_c2_bm_bist at (1682.72, 340.24) and RM_IHPSG13_1P_1024x64_c2_bm_bist at (898.24, 340.24): 0.00 um across, 336.46 um long: M1.b 401 (at 1682.720, 149.290)
    FAILED gap 5 between RM_IHPSG13_1P_1024x64_c2_bm_bist at (1682.72, 544.28) and RM_IHPSG13_1P_1024x64_c2_bm_bist at (898.24, 544.28): 0.00 um across, 336.46 um long: M1.b 401 (at 1682.720, 740.410)
    FAILED gap 6 between RM_IHPSG13_1P_1024x64_c2_bm_bist at (898.24, 1217.20) and RM_IHPSG13_1P_1024x64_c2_bm_bist at (898.24, 544.28): 0.00 um across, 784.48 um long: M2.b 1288 (at 1593.095, 880.740)
    FAILED gap 7 between RM_IHPSG13_2P_256x32_c2_bm_bist at (0.96, 1217.20) and RM_IHPSG13_2P_256x32_c2_bm_bist at (0.96, 943.26): 0.00 um across, 702.83 um long: M2.b 1034 (at 528.050, 1080.230), NW.b 4 (at 417.850, 1080.230)
    macro gap check: 6 of 8 gaps break the kit's rules

The sign-off deck at version 1.6d still passes a GDS that breaks NW.b, M1.b and M2.b between memories, and its
help on the decks still names the kit's macros as black boxes. The row stays in the open list, and the own gap
check still stands in for that part.
