R11 and R12: the first detailed routes that close
=================================================

R11 ran the flow of R10 with the keep-out rounded outwards, the clock slew limit in the constraints and the
route stage at no layer adjustment. Global routing after the tree left 21 gcells over capacity, 16 of them a
single net through a gcell with no capacity, and timing was met in every scene (func_slow +0.48 ns, hold +0.09
ns at the fast corner). Detailed routing then stopped by itself after seven iterations and 6 minutes::

    violations after each iteration: 11496 8485 8183 5869 14925 3899 2156 1385 2666

The router warned that 2,666 violations were left after 7 rounds and that the route was not closed. The worst
areas had more nets than tracks, 133 markers from (787.10, 538.34) to (806.07, 556.64) um and 107 from (883.50,
537.46) to (901.54, 556.18) um (Log excerpts, R11).

Of the 2,666 markers, 1,928 were TopVia1 cut shorts and spacings inside the grid itself: where a rail runs under
a Metal5 strap of its own net (the channels and the strip beside the keep-out), the rail's stack to TopMetal1 and
the strap's via array put overlapping cuts on the same crossing. Of the 738 signal markers, about 600 lay at the
two corners where the vertical channel opens into spine A (x 784 to 900 um, y 500 to 556 um), where every wire
between the spines turns, between the crossbar's cells and the memory strips. Spine B's mouth had 3.

The ECO of R11 removed the 482 smaller via arrays of the overlapping pairs and widened TopMetal1 to 20 um. Its
antenna repair and route left 312 markers: 164 where the new TopMetal1 boxes stood 0.22 um outside the die, and
144 signal markers at the same two corners.

R12 put both grid changes into the power grid stage and kept logic out of the 40 um of spine A below the
channel mouth, with the crossbar's region still inside spine A's (commit d4aac1e). A trial with the crossbar's
region cut out of spine A, so that neither group counts the mouth twice, filled the rest of the spine to 81%
and doubled the global overflow (82 gcells, all east of the mouth), so it was not kept.

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R12
   * - density after detailed placement, spine A / crossbar region / spine B
     - 74.2% / 88% (mouth) / 66.9%
     - 74.8% / 89.5% / 67.0%
   * - global route, gcells over capacity (no adjustment)
     - 21
     - 31
   * - detailed route, iterations and wall time
     - 7, 6 min, stopped
     - 10, 2 min
   * - markers after detailed route
     - 2,666 (1,928 in the grid)
     - 1
   * - markers after the ECO
     - 312
     - 0
   * - antenna nets after detailed route / after the ECO
     - 131 / 2
     - 0 / 0
   * - setup, func_slow, after the route (ns)
     - +0.47
     - +0.55
   * - hold, func_fast, after the route (ns)
     - +0.07
     - +0.05
   * - clk tree, latency and skew (ps)
     - 3,265 to 3,429, 164
     - 3,487 to 3,659, 173

The one marker that R12's route left was a short between the ``test_mode`` pin on the south edge and the stack
that joins the edge rail to a VSS strap: the pin placer does not see the grid. The ECO now takes such stacks
off signal pins (4 of them), and the routed database has no marker. The channel budget of the flow check is
still exceeded (395 nets with pins in both spines against 324) and stays listed, but the channel routes.
