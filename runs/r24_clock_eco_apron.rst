R24: clock gates, the ECO's skew pads and the Activ apron
=========================================================

R24 carries R23's layout (crossbar reach 280 um) through the clock tree, the ECO and the GDS, and closes the
three items that the respin folds in besides power: the channel's ECO reserve, the clock bounds after the ECO and
a stated margin on the worst Activ window. Each attempt started from the same netlist (36,705 cells).

Channel reserve
---------------

The routed channel of R23 kept 68 free tracks at its busiest row, 3 short of the least margin (31) and the ECO
reserve (40) together. At that row 11 clock nets took 21 tracks. The tree builder moves each clock gate towards
the middle of its registers, and the bank, readout and scatter gates drive registers in both spines, so it had
put all three into the vertical channel (``u_cg_bank`` from 337, 397 um to 860, 964 um). The clock then climbed
the channel to the gates and their branches came back down, and buffers legalized into the channel's empty rows
sent branches up and back. The clock tree stage now fixes the three gates at the channel's mouth in spine A,
beside the root of ``clk``, and closes the channel's narrow part to the tree's buffers while it builds the tree.
Trials of the tree stage alone:

.. list-table::
   :header-rows: 1

   * - tree
     - clock nets across the busiest row
     - builder's latency (ns)
   * - as in R23
     - 11
     - 2.07 to 2.22
   * - gates fixed where placement left them
     - 8
     - 2.42 to 2.54
   * - gates at the mouth
     - 7
     - 1.98 to 2.11
   * - channel closed to the tree alone
     - 6
     - 2.27 to 2.40
   * - gates at the mouth and channel closed (kept)
     - 6
     - 2.15 to 2.28

::

    before: worst row at 608.58 um: 367 signal, 21 clock, 12 supply, 68 free (85.5% used)
    after:  worst row at 865.62 um: 364 signal, 16 clock, 12 supply, 76 free (83.8% used)

Closing the whole channel, up to the top of row 3, left 72 free tracks with 16 clock and 368 signal tracks, so
only the narrow part is closed. The crossing count stays at 317 of 356.

Skew pads of the ECO
--------------------

The first full run with the new tree (the crossbar at 280 um, no apron) found ``clk`` arriving 2.315 to 2.683 ns
on extracted wires, skew 0.368 ns. The ECO's first round padded 4,331 early pins on 649 leaf nets and reached
0.255 ns; its second round padded 539 more and ended at 0.281 ns with 6 router markers beside bank 0's north-east
pin corner. The arrivals before and after a round show why. The pads' delays ran from 0.11 to 0.30 ns, median 0.14
ns, with how far legalization put each pad from its pins, so some padded pins became the latest pins, and every
round that measured against them found most pins early again. An earlier run without the fixes below went from
3,219 pads in its second round to 1,416 markers and a skew of 0.569 ns.

.. list-table::
   :header-rows: 1

   * - gap to the latest pin before the round
     - padded pins
     - median added delay (ns)
     - latest arrival after (ns)
   * - 0.20 to 0.22 ns
     - 356
     - 0.142
     - 2.469
   * - 0.22 to 0.25 ns
     - 1,221
     - 0.142
     - 2.536
   * - 0.25 to 0.30 ns
     - 442
     - 0.138
     - 2.406

The ECO now takes out, at the start of a round, every pad whose pins arrive after the latest pin without a pad,
puts their pins back on their leaf net and routes it again. Pads go in on the first round alone, and a change's
route that ends with markers gets a second pass. An aim of 0.24 ns in place of 0.20 ns was tried on the same
layout and did worse: 3,549 pads, 9 failing ends and 54 markers after the first round, 66 after the second.

Activ apron
-----------

The worst Activ window is the kit's extra northeast one (x from 1,668.16 um, y from 961.48 um). On R23's layout
the kit's deck gave it 25.208% against the minimum of 25%. It is 34.0% keep-out, 32.7% memory at 34.3% Activ and
33.3% rows, halos and channel at 42.0%, of which only 0.7 points are fill. No tile touching it was at the fill's
80% ceiling: 49 were filled to all the room they had and 257 had none, because cells covered 95% of the rows and
the stretches free in both rows of an NWell pair were nearly all shorter than 8 um. Logic and decap cells carry
about the same Activ, so the mix of cells cannot raise it. Bands of rows taken out along the keep-out's west edge
and left to Activ fill gave, on R23's layout with the fill unchanged:

.. list-table::
   :header-rows: 1

   * - apron
     - stage's estimate
     - measured as the deck measures
   * - none
     - 25.0%
     - 25.21% (the deck)
   * - 40 um
     - 25.9%
     - 26.07%
   * - 48 um
     - 26.2%
     - 26.36%
   * - 60 um
     - 26.5%
     - 26.69%

We kept 48 um, which gives the one point that the specification now asks. The stage's estimate reads about 0.2
points under the deck, so its own check against 26% errs on the strict side. A trial of a soft placement blockage
of 24 um at the south stretch's opening, against the markers at bank 0's corner, ran the global route 149 gcells
over and was dropped.

Result
------

The run with the gates at the mouth, the ECO's pad rules and the 48 um apron:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placement WNS, crossbar and spine B density
     - +0.64 ns, 89.4% and 69.0%
   * - global route overflow, detailed route
     - 79 gcells, 0 violations
   * - WNS and hold after routing, slow and fast
     - +0.622 ns, +0.068 ns (fast)
   * - ECO round 1
     - skew 0.333 ns, 4,084 pads on 626 nets, 741 cells changed, 0 markers, 0.257 ns after
   * - ECO round 2
     - 3 pads taken out (21 pins), skew 0.217 ns, no pad added, 0 markers
   * - ``clk`` after the ECO, ECO's extraction
     - 2.166 to 2.383 ns
   * - WNS and hold after the ECO
     - +0.654 ns slow, +0.011 ns fast
   * - spares, decap
     - 103 groups, 2.21% of instances, farthest flop 109.9 um; decap 4.50% before the fill stage
   * - Activ, the stage's estimate
     - global 35.5%, lowest window 26.4%

The hold slack at the fast corner is the least of any run of the project so far, on the frame buffer's write
enable; sign-off's own extraction decides it.

Sign-off's own checks of timing, the clocks, power, the drop and routing on this layout, before the release run::

    PASS  electrical   28 of 28 items passed, 70 s
    PASS  slack        63 of 63 items passed, 70 s
    PASS  clocks       24 of 24 items passed, 117 s
    PASS  power        4 of 4 items passed, 155 s
    PASS  ir           2 of 2 items passed, 328 s
    PASS  routing      6 of 6 items passed, 353 s
    figures: wire_length_um=3.6791e+06 power_mw=91.786 period_ns=9.434 setup_slack_ns=0.38672 hold_slack_ns=0.012311

The power in the peak window is 91.8 mW against the 91.7 mW that we predicted from the access counts
(specification, Power). The routed channel keeps 65 free tracks at its busiest row (593.46 um: 375 signal, 16
clock, 12 supply), where the first layout with the new tree kept 76 before its ECO: the signal wires that the
crossing count does not see took 58 tracks here. The channel's reserve stays open.
