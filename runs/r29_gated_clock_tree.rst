R29 to R34: the gated clock tree
=================================

The first gated layout (run R28) drew 81.4 mW but missed the specification's clock bounds at sign-off's
extraction: skew 0.349 ns and insertion delay 3.014 ns against 0.29 and 2.95 ns, with 0.342 ns of slew behind a
bank's BIST gate. R29 to R32 rebuild the tree's shape and the ECO that evens it out. Every figure below is on
extracted wires at the slow corner; ``eco:`` lines are the ECO stage's own extraction, which reads the skew 0.02
to 0.04 ns below the own check ``final-clocks``.

R29: one side of the channel per gate
-------------------------------------

The readout's gate and the scatter's gate drove registers on both sides of the vertical channel, and the
builder balanced their branches by detours: the readout's word registers at the mouth were R28's latest pins.
R29 gives the readout's registers in spine B a gate of their own on the same enable, gives each of the
crossbar's two copies of the pixel controls a gate, and places every gate inside a unit at the middle of the
clock pins that it drives before the tree is built (commits 860424a and fbc2fa0). The builder's latency fell
from 2.36 to 2.50 ns to 2.00 to 2.23 ns, and the global route from 142 to 32 gcells over capacity: the hot spot
west of the channel's mouth, where the ring's status bus turns into spine A, was gone.

On extracted wires the tree spread over 0.477 ns, every pin of spine B 0.1 to 0.2 ns before those of spine A::

    eco: clk arrives 2.080 to 2.556 ns, skew 0.477
    eco: 5172 early clock pins on 906 nets
    eco: 1498 new or changed cells, 2849 nets routed again
    eco: 1585 markers left by the change's route, routed again
    eco: 1427 markers left

The pads, with the hold buffers that they called for, landed at the channel's mouth, where the crossbar's region
held 84% of its rows, and their route failed there (setup -2.6 ns on the broken wires).

R30: a pad for a whole branch
-----------------------------

Since whole branches arrive early together, the ECO now pads a branch whose every pin is early with one copy of
its driver, and pads leaf pins only where no branch takes them. On R29's routed database:

.. list-table::
   :header-rows: 1

   * - trial
     - pads
     - new cells
     - result
   * - any branch, copy of its driver
     - 34 branches, 211 leaf nets
     - 766
     - 2,001 markers at the mouth
   * - branches spanning at most 200 um
     - 32 branches, 231 leaf nets
     - 
     - the incremental global route fails at the mouth (370% near 950, 518 um)
   * - a net of one load counted at 0.12 ns
     - 45 branches, 15 leaf nets
     - 135
     - routes clean; latest pin 2.556 to 2.744 ns, since such pads added 0.10 to 0.25 ns

The measured pad delays (``skew_delay_branch`` cells, A to X): 0.10 to 0.25 ns behind a gate or a buffer with one
load, 0.18 to 0.20 ns for a branch of two to six buffers. A pad's delay varies by as much as the ECO's aim of
0.20 ns, so one round cannot both pad every early branch and never pass the latest pin.

The crossing at the mouth was the limit, so two placements changed it: the crossbar's region 310 um from the
channel instead of 280 (82% of its rows), and the builder's own skew limit 0.15 ns instead of 0.25. With 310 um the
tree spread only 0.381 ns, and two rounds of branch pads routed clean::

    eco: clk arrives 1.931 to 2.312 ns, skew 0.381
    eco: 37 branch nets padded whole
    eco: 2060 early clock pins on 381 nets
    eco: 466 new or changed cells, 938 nets routed again
    eco: 0 markers left
    eco: clk arrives 2.063 to 2.315 ns, skew 0.251           (second round)

The own check then read skew 0.280 ns and insertion 2.402 ns, within the bounds, but 0.339 ns of slew at a branch
pad's input: the tool had placed the pad at its loads, and the driver ran its whole wire to it. The global route
ran 151 gcells over capacity, nearly all at the pin rows of banks 1 to 4 under the crossbar's tap wires. The
builder's limit of 0.15 ns gave 0.179 ns before routing and 0.476 ns after it, no better. The layout tool's own
repair of the clock tree, run on R29's routed tree, changed 593 clock cells and undid its round when the
legalizer could not fill a gap at the mouth (Log excerpts, R29).

R31: wire model, rounds and the pad's place
-------------------------------------------

- The builder times clock wires at 2.49 ohm a micron, where R29's routed clock wires, 43% on Metal5, average 1.18.
  Setting ``set_wire_rc -clock`` to the routed mix left the built tree unchanged to the picosecond: the builder
  does not read it. The setting stays for the timing estimates after the tree.
- Three ECO rounds, each taking out the pads (of branches too) whose pins pass the tree's latest pin, the last
  padding only where no pad can pass it: 0.300 ns at 280 um and 0.286 ns at 310 um by the ECO (0.320 ns by the own
  check), and at 295 um (67 gcells over capacity) the branch pads overshot round after round, 0.443 ns.
- The two-round ECO of R30 with each branch pad placed beside its driver, which then drives only the pad: the own
  check reads skew 0.300 ns, insertion 2.412 ns and slew 0.290 ns (commit ca83ead), the flow of run R33.

.. list-table::
   :header-rows: 1

   * - run
     - crossbar reach
     - global route (gcells over)
     - ECO skew
     - own check skew, insertion
   * - R28
     - 280 um
     - 142
     - 0.328 ns
     - 0.349 ns, 3.014 ns
   * - R29
     - 280 um
     - 32
     - route failed
     - not run
   * - R30
     - 310 um
     - 151
     - 0.251 ns
     - 0.280 ns, 2.402 ns (slew 0.339 ns)
   * - R31, three rounds
     - 310 um
     - 151
     - 0.286 ns
     - 0.320 ns, 2.413 ns
   * - R31, pad beside its driver
     - 310 um
     - 151
     - 0.276 ns
     - 0.300 ns, 2.412 ns
   * - R34, setup margin, three rounds
     - 280 um
     - 32
     - 0.334 ns
     - see R35

R32: trials not kept
--------------------

- The leaf buffers of the pins within 0.03 ns of the latest made one size larger before padding: at 310 um the
  latest pin came 0.027 ns earlier, more pins took pads, and the change's route made other pins later (0.349 ns
  by the ECO). At 280 um, with three rounds, 0.340 ns by the ECO, and sign-off's slack missed by 0.071 ns on a
  lane's product at the channel's mouth.
- The readout's and the scatter's gates left to the builder instead of fixed at the mouth, now that neither drives
  registers across the channel: the builder's latency rose to 2.23 to 2.44 ns and the global route to 225 gcells
  over capacity, so the run was stopped there.
- The readout's word flag moved onto the readout's spine-B clock, since the spine rules place it with the word
  register in spine B and it was the one pin that drew the spine-A branch up the channel: the new placement
  spread the tree over 0.428 ns and the ECO left 0.354 ns. The RTL change was not kept.

R33: the release flow at 310 um
-------------------------------

``make signoff`` from a fresh clone of commit ca83ead (53 min 33 s) ended SIGNOFF FAIL with 27 checks passing
and 80.73 mW against the goal of 85::

    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 10 pins over; worst u_accum.g_bank[0].u_bank.u_cg_pending.u_cell/SCE 2.806 ns (at most 2.507)
    FAIL  slack        61 of 63 items passed
            fail setup/func/slow_1p08V_125C: -0.26533 ns (at least 0), u_readout.acc_sel[6]$_DFF_PP0_/Q to u_readout.bank_tag[0][6]$_DFF_PP0_/D

The failing path runs through six repair cells that each drive 240 to 430 fF, 8.3 ns of data in all; the ECO's
extraction read it 0.3 ns faster, and the scan enable's slew 29% lower. Both come with the placement at 310 um
(the same failures on R30's layout), so the release returns to 280 um.

R34: setup margin at 280 um
---------------------------

The three-round ECO with the late leaves, at 280 um, now repairs setup wherever the slack on its own extraction
is under a margin. At 0.10 ns sign-off read -0.018 ns on the same lane's product; at 0.20 ns::

    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    figures: period_ns=9.434 setup_slack_ns=0.077146 hold_slack_ns=0.032648

with the ECO's clock arrivals at 2.313 to 2.647 ns (0.334 ns) and the global route at 32 gcells over capacity.
This is the release's flow (commit 5a1165d), built again by release run R35.

What is left
------------

At 280 um the global route is back within the original guard of 100 gcells and sign-off's timing passes, but the
ECO leaves the clock's skew over the specification's 0.29 ns; at 310 um the skew met its bound in run R30 but
sign-off's timing and slew did not. Attempts on the tree's shape (the spines' gates, gates placed at their
registers), on the builder (its skew limit, its wire model) and on the ECO (branch pads, pads beside their
driver, three rounds, larger leaf buffers) each left the skew between 0.28 and 0.35 ns on a placement that
closes timing. The skew bound stays open with the release run's figure. Sign-off's timing, which includes the
real skew on every path, passes at every corner.
