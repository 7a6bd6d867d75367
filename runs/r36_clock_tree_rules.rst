R36: the clock tree on the extraction rules
===========================================

Release 2.1's layout (run R35) left ``clk``'s skew at 0.392 ns against the specification's 0.29 ns. R36 took the
arrivals apart, traced the spread to the tree builder's wire model and to one late branch, and tried eight forms
of the clock tree stage and the ECO on the placement of release 2.1. Every figure is at the slow corner on
extracted wires. "Check's reading" is the extraction with the slow corner's 12% more wire capacitance, as the
timing views write it and the own clock check reads it; "ECO's reading" is the ECO stage's own extraction.

Where the spread came from
--------------------------

On R35's final layout the 6,135 register and memory clock pins of ``clk`` arrive from 2.365 to 2.757 ns, but only
20 of them after 2.64 ns: the western third of bank 1's read register (``u_mem.dout[0]`` to ``[18]``) and one
spare flop, 0.1 ns after every other pin. Without them the spread would be 0.275 ns. The path to them:

- the trunk to bank 1's gates runs from the root at the channel's foot east to x = 1,812 um and back west to
  1,217 um, so bank 1's read gate takes its clock at 1.739 ns, where banks 0 and 2 take theirs at 1.687 and
  1.650 ns; the builder lengthened the way to balance bank 1, near the root, against the far banks;
- behind the gate a ``buf_8`` drives 290 um of wire to three leaf buffers at 0.183 ns of slew, 0.277 ns for
  one stage; the read register is 64 bits along the macro's 768 um pin edge, with the gate at its middle.

Made one size larger in place (without routing it again) that ``buf_8`` brought those pins to 2.639 ns.

The ECO read the tree 0.06 ns tighter than the check did: on R35's last ECO database its own extraction gives
2.313 to 2.647 ns (0.334 ns), and the same extraction with the slow corner's capacitance 2.364 to 2.757 ns
(0.392 ns). The long branches behind the banks' gates gain most from that capacitance.

Before the ECO the routed tree of R35 spread over 0.530 ns by the check's reading (2.128 to 2.658 ns).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result, check's reading
   * - a
     - ECO: the buffers of a branch whose every pin lies within 0.03 ns of the latest made one size larger
     - 0.363 ns (2.340 to 2.703): the larger ``buf_16`` found no room in the packed rows beside bank 1's pin edge,
       and the legalizer put it 140 um away, so its branch stayed the latest
   * - b
     - a, with the ECO reading the arrivals as the check does, aim 0.24 ns (and 0.20 ns: the same result)
     - third round: 86 branch pads and 768 pin pads, 751 router markers left, 2.430 to 2.881 ns (0.451 ns)
   * - c
     - a, with the larger buffer given room in its own row or the two rows on either side: the cells on each
       side move into the gaps and decap cells within 40 um, which go
     - 0.343 ns (2.270 to 2.614): bank 1's read register no longer the latest; the second and third rounds put
       in no pad at all
   * - d
     - c, with the make variable that marks the third round kept to that round
     - first round's pads left 1,189 router markers at the channel's mouth, the second round's 988; stopped
   * - e
     - b, c and d together
     - 0.325 ns (2.344 to 2.669 by the ECO, which here reads as the check)
   * - f
     - c, with the builder given the kit's extraction rules
     - the builder's own latency estimate 2.28 to 2.48 ns (2.00 to 2.23 before); it skewed the tree on purpose
       (0.207 ns by its estimate); global route 17 gcells over capacity; routed tree 0.341 ns, after the ECO 0.314
   * - g
     - f, with the builder's useful skew turned off
     - global route 10 gcells over capacity; routed tree 0.335 ns (2.431 to 2.766); after the ECO see below

Trial c found why the conservative padding put in nothing: the make variable that was to mark the ECO's third
round, a target-specific ``export``, is inherited by the prerequisites of that target, so all three rounds of
R34 and R35 padded only where no pad can pass the latest pin (0.30 ns). Trial d, with the first two rounds padding
on the delays that pads mostly add, is what the record of R29 to R34 described, and it does not route. The flow now
pads that way in every round, as it did.

The ECO on trial g's tree
-------------------------

.. list-table::
   :header-rows: 1

   * - form of the late step
     - after round 2
     - after round 3
   * - a larger buffer with no room left to the legalizer
     - 0.283 ns
     - 0.445 ns: a leaf of the readout's word registers at the channel's mouth, moved away, came 0.16 ns later
   * - a larger buffer with no room keeps its size
     - 0.296 ns by the ECO
     - 0.319 ns: that leaf, with no decap cell within reach, stayed a ``buf_4`` at 2.751 ns
   * - left to the legalizer, and given back its size and place if moved over 20 um
     - 0.273 ns
     - 0.287 ns: 23 leaves and 5 branch buffers made larger in the third round moved the latest pin later
       (0.259 to 0.269 ns by the ECO's reading)
   * - and a round's larger buffers given back their sizes unless they bring the latest pin 5 ps earlier
     - 0.273 ns
     - **0.273 ns** (2.432 to 2.705 ns); the third round gave its 28 larger buffers back

The last form, with the builder on the rules and no useful skew, is the flow of commit ccf0332. On its third ECO
database the ECO's reading gives setup +0.311 ns at the slow corner and hold +0.074 ns at the fast corner, with no
pin over a slew or capacitance limit by this timer. Release attempt R37 built it from a fresh clone
(record "R37: release attempt of commit ccf0332"). The commands of trials f and g are in Log excerpts, R36.
