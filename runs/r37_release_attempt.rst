R37: release attempt of commit ccf0332
======================================

One ``make signoff`` from a fresh clone of commit ccf0332, ``build/`` empty and the locked limits beside it. Its
flow repeated trial g of run R36 to the cell: the same global route (10 gcells over capacity) and the same three
ECO rounds, ending at 2.358 to 2.618 ns by the ECO's reading. The sign-off command was stopped during its DRC,
after these results:

::

    PASS  slack        63 of 63 items passed
    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 9 pins over; worst u_accum.g_bank[0].u_bank.u_cg_pending.u_cell/SCE 2.758 ns (at most 2.507)
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed

The own clock check, run on its views by hand (``make final-clocks``)::

    ok     clk in func at slow: skew 0.275 ns from u_seq.clear_request$_DFF_PP1_/CLK to u_accum.g_bank[1].u_bank.u_mem.bist_q[2]$_DFF_PP0_/CLK, insertion delay 2.707 ns, 6135 register and macro clock pins, at most 0.29 ns and 2.95 ns
    FAILED func at slow: clock slew at 9731 pins, worst 0.308 ns at clkbuf_0__00814_/A on clk, limit 0.300 ns; 2 pins over

Two faults, both new with the tree on the extraction rules:

- The nine pins over are scan enable inputs on one net: an ``inv_1`` that the clock tree stage's repair put into
  the scan enable's tree drives six of bank 2's registers and, 1.35 mm away, bank 0's pending gate. OpenSTA reads
  2.69 ns of slew there on the views' extraction. The layout tool's timer reads 0.21 ns, in every mode, because
  the scan enable is a constant in each mode's constraints (0 in func and bist, 1 in shift) and it leaves the slew
  of constant nets unjudged; with the case lifted it reads 2.42 ns on its nominal extraction. So the ECO's repair
  never saw it. Lifting the case in every mode around the ECO's slew and capacitance repair fixed it, with one
  slew and three capacitance repairs on the scan enable's nets.
- Bank 3's BIST gate drives the first buffer of its branch, a ``buf_16`` that the builder set 120 um away, at
  0.308 ns of slew. The ECO's slew step only makes clock buffers larger, and a gate comes in one size. The buffers
  that such a gate drives are now made one size smaller in place, which takes load off the gate and moves no wire.

Both changes (commit 3277064), on trial g's route: two buffers behind gates made smaller, the scan enable's nets
repaired in each round; ``clk`` arrives from 2.4365 to 2.7096 ns by the check's reading (skew 0.273 ns, bank 3's
BIST registers now the latest), and OpenSTA on that extraction finds no pin over a slew or capacitance limit in
func or shift. Release run R38 builds commit 3277064.
