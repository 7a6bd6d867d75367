R21: release run of 1.2 with the bench's ring reset and BIST checks
====================================================================

After R20 the bench of release 1.2 gained the two rows of the interface's Short frames table that no run read: a
ring reset of the minimum length while a burst takes its frames, with STATUS read from the first frame that the
node serves, and STATUS bits 15 to 9 at 0 at the end of BIST. Each new check was seen failing on a flipped
expectation. The RTL, the flow and the layout are those of R20, so R21 repeats R20 with the changed bench: one
``make signoff`` from a fresh clone of commit 04e6db9, ``build/`` empty, the locked limits beside it. It took
54 minutes 31 seconds and exited 0.

::

    PASS  bench        16 of 16 items passed, 103 s
    PASS  frozen       6 of 6 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  gatesim      24 of 24 items passed, 657 s
    OPEN  mutants      1 of 2 items passed, 782 s
    PASS  rtl          7 of 7 items passed, 950 s
    PASS  lvs          11 of 11 items passed, 1111 s
    PASS  drc          3 of 3 items passed, 1880 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN microburst_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults,
    record

The mutant draw keeps its survivors (general 25 of 30: 10, 17, 19, 22, 23; control 17 of 20: 92, 100, 109), and
``runs/signoff.csv`` came out unchanged.

Every figure of the layout equals R20's: the rebuilt start equals the digest of R18's GDS on
40 layers, the change takes the same 21 cells of groups 45, 0, 47 and 13, and sign-off's frozen check gives 0
cells added, removed, resized or moved and 397 nets rerouted. Every own check passes and fails on its cases.
