R41: release run of 2.1 at commit 6e33adc
=========================================

Commit 6e33adc moves the layout tool's own options out of the layout scripts into the tools folder's hook, and
makes the ECO's late step leave the buffers that the slew step made smaller behind a gate at that size (design
review, Review of the closure of release 2.1). Before the run, both forms were built from R40's databases from
the placement on: each final DEF had the same digest as R40's (a6facecba8f96087...), since R40's late step never
chose such a buffer.

One ``make signoff`` from a fresh clone of commit 6e33adc, ``build/`` empty and the locked limits beside it, took
48 minutes 51 seconds and ended with status 0. The sign-off command ended SIGNOFF PASS with all 29 checks, every
own check passed and each failed on its cases. The final DEF's digest is R40's again, and every figure that the
sign-off command records is R40's to the last digit (the sign-off table did not change), so the figures of R40
(record "R40: release run of 2.1 at commit c7dcc64") stand for this run.

::

    PASS  power        4 of 4 items passed, 746 s
    PASS  routing      6 of 6 items passed, 867 s
    PASS  drc          3 of 3 items passed, 1862 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS microburst: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    channel check: passed, 96 free tracks at the busiest row, at least 71
    ok     clk in func at slow: skew 0.259 ns from u_ingest.u_fbmem.u_macro/A_CLK to u_readout.near_word[53]$_DFF_P_/CLK, insertion delay 2.674 ns
    ok     func at slow: clock slew at 9731 pins, worst 0.263 ns at clkbuf_0__00814_/A on clk, limit 0.300 ns
    scan shift: PASS, 8 chains, 2412 shift cycles

The other 25 checks passed as in R40, with the same item counts.
