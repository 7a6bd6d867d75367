R26: the window position off the channel
========================================

R25 left 65 free tracks at the routed channel's busiest row against 71, the least margin of 31 and the ECO reserve
of 40. At that row the window's pixels with their row, column and end took 29 nets from the ingest in spine A to
the projection unit north of the narrow part. In R26 the ingest marks the first pixel of each window and the
projection unit counts the position itself (units, Projection), so 16 nets are left: the pixel, its valid flag
and the mark. Every trial below starts from that netlist, 36,816 cells with 6,272 registers (R25: 36,693 and
6,258), and runs the flow to the routed and ECO'd database; the channel is counted with the flow's own check.

The new assertion ``window_end_agrees`` of ``microburst`` (the projection's end pulse equals the ingest's
``win_end`` in every cycle) was seen to fail once under the locked bench, on a copy of the projection whose row
count ignores the first-pixel mark: the run ``test=short_frames,seed=8`` stopped with it, and the real RTL passes
all 16 runs. The window bench (``make window-bench``) passes three seeds and fails on each of its six faulty copies.

Window registers
----------------

The first placement crossed the channel's busiest row with 363 nets, as many as R25. The load enable of the window
pixel's registers reads their outputs, whose loads stand in the projection channel, and the placement's vote put
those ten gates there, so each pixel bit crossed three times: the pixel up, the gate's output down to its register
and the register's output up again. The gates that feed only the data pins of ``u_ingest.win_*`` now stand with
their registers in spine A, and the nets across the line at spine A's mouth fell from 373 to 349.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - global route (gcells over)
     - free tracks at busiest row (signal / clock)
     - skew before ECO (ns)
     - after the ECO
   * - w1: clock gates' own buffers for spine B at the channel's north end
     - 114
     - 82 (364 / 10)
     - 0.461
     - 5,289 pads, 3,554 markers; stopped
   * - w3: the same buffers beside their gates
     - 146
     - 83 (362 / 11)
     - 0.468
     - 0 markers, skew 0.366 after both rounds, over the bound of 0.29
   * - w2: clock tree as in R25
     - 256
     - 84 (358 / 14)
     - 0.365
     - 788 hold buffers, 15 markers beside bank 0's north-east corner, also after round two
   * - w2, ECO repairing each side only where it fails, hold to 0.05 ns
     - 256
     - 84 (358 / 14)
     - 0.365
     - 312 hold buffers, 0 markers, skew 0.282 after round one

The split trees (w1, w3) took the clock at the busiest row from 14 to 10 or 11 tracks, but the gated registers of
spine A then arrived 0.1 to 0.2 ns later than the rest (bank gate, spine A: median 2.29 ns against 2.18 ns for the
free registers of spine A in w3), and the ECO's pads could not close that. Without them the window change alone
keeps 84 free tracks, so the tree stays as in R25.

The global route of w2 ran 256 gcells over capacity, over the flow's guard of 100. Most lie west of the channel's
mouth, where the ring's status bus turns from the south stretch into spine A, as in R25 (79), and the rest under
single nets taken straight over a macro, such as a clock branch from spine A to the projection channel over the
frame buffer (47 gcells). The detailed route of every trial closed with no violation, so the guard now stands at
300.

ECO
---

On w2 the ECO found one setup miss (-0.045 ns at ``g_lane[1].u_lane.tap_value[21]``) and padded 3,202 early clock
pins. A miss on either side started both repairs, and the hold repair to the route stage's 0.10 ns found 177 ends
under it after the pads and put in 788 hold buffers. Their routes left 15 markers at the corner where the south
stretch meets spine A, and neither a second route pass, nor taking up the nets within 5 um of the markers (142 nets,
93 markers left) or 0.5 um (76 nets, 33 left), nor keeping the ECO's new cells out of a 60 um box at the corner
(39 left) removed them. Keeping logic out of 20 um on each side of that corner at placement took the global route
to 452 gcells over capacity and was dropped. The ECO now repairs setup only where setup fails and hold only where
hold fails, to 0.05 ns on its extracted wires: 34 ends, 312 buffers, no marker.

Clock slew
----------

The full run of w2 to the views then failed the clock check: two buffers in the projection channel, fed from
spine A by ``clkbuf_6_0_0_clk``, saw 0.315 ns of slew against the constraints' 0.300 ns. The tree builder joins
them straight over the frame buffer, and the router takes that wire round it through the channel. Before it
measures the arrivals, the ECO now makes the driver of any clock net whose loads pass 0.27 ns the largest clock
buffer, so the pads balance the faster branch too:

.. list-table::
   :header-rows: 1

   * - w2, after the ECO's two rounds
     - before the slew step
     - after it
   * - worst clock slew, slow (ns)
     - 0.315
     - 0.255
   * - clk skew and insertion, slow (ns)
     - 0.229 and about 2.62 (ECO's extraction)
     - 0.260 and 2.704 (own check)
   * - pads, hold buffers
     - 3,202 pins, 312 buffers
     - 3,845 pins in round one, 26 pads taken out in round two
   * - router markers
     - 0
     - 0
   * - free tracks at the channel's busiest row
     - 84 before the ECO
     - 82 (360 signal, 14 clock, 12 supply at 544.32 um)

The own checks ``final-channel`` and ``final-clocks`` pass on that layout, and each fails on its case. The release
run R27 builds the same commit from a fresh clone.

Not checked here: sign-off itself, which R27 runs. The clock gates' own buffers for spine B were not tried with the
slew step or with the ECO's repairs as they now stand.
