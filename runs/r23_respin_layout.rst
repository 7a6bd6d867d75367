R23: the respin's layout with the shared-word banks
===================================================

Release 2.0 is a full-mask respin of release 1.2's function with the bank schedule that writes a word shared by
neighbouring pixels once (specification, Bank schedule). R23 takes its RTL through the flow of release 1.1 from
synthesis to the filled GDS. Three attempts stopped at the route stage's judgement at global route, and each
pointed at a cause that the next one removed.

Attempt 1 compared each arriving tap's address with the first and second pixel's addresses in every bank, two
10-bit compares behind the ``±1`` quotient adjustments of the tap address. Synthesis gave 37,002 cells, 721 more
than release 1.2's RTL, most of them in the bank units of spine A, whose crossbar region already held 92% of its
rows. The global route ended 113 gcells over capacity against the stage's limit of 100, in spine A between the
channel's mouth and the crossbar::

    global route: 113 gcells over capacity
    Error: route.tcl, 25 global route: 113 gcells over capacity, more than 100

The shared word follows from the footprint's geometry, so the scatter now marks a row's first pixel and each bank
compares ``bx mod 3`` with a constant. Attempt 2 synthesized to 36,519 cells and routed 3 gcells over, but the
stage stopped on setup: the repair reached +0.77 ns, and legalizing 363 hold buffers in the crossbar's region
then moved the multiplier cells of lane 2 far enough for -0.32 ns::

    global route: func_slow   setup worst   -0.315 tns    -0.399 failing     2 at u_accum.u_scatter.g_lane[2].u_lane.tap_value[21]$_DFF_P_/D

The route stage now repairs setup once more on the legal placement. Attempt 3 also made the slots left out check
that the tap before the shared word is kept. It synthesized to 36,705 cells, and the crossbar's region held 92.9% of
its rows; the global route ended 230 gcells over, 191 of them single Metal4 wires detoured over the macros of rows 1
and 2 from a full spine A. The crossbar's region is the area within ``crossbar_reach`` of the channel on each side.
We widened it from 250 um and compared two widths from the same netlist:

.. list-table::
   :header-rows: 1

   * - crossbar reach
     - region's density
     - placement WNS (ns)
     - global route overflow (gcells)
     - detailed route
     - WNS after routing (ns)
   * - 250 um (attempt 3)
     - 92.9%
     - +0.37
     - 230
     - not run
     - not run
   * - 280 um
     - 89.3%
     - +0.59
     - 45
     - 0 violations
     - +0.689
   * - 310 um
     - 87.5%
     - +0.80
     - 59
     - 0 violations
     - +0.304

We kept 280 um. Beyond it the region takes in rows that serve only the spine, and the routed slack fell.

The routed channel was measured with ``scripts/channel_tracks.tcl`` on the routed database at 280 um. Its busiest
row keeps 68 free tracks, as in release 1.1, with 21 tracks of clock wiring where release 1.1 had 14::

    vertical layers: 468 tracks, 444 free of supply; worst row at 608.58 um: 367 signal, 21 clock, 12 supply, 68 free (85.5% used)
    crossings: 317 connections with pins in both spines (8145 repeaters looked through), limit 356

The ECO's first round found clk arriving 2.124 to 2.458 ns (skew 0.334 ns), delayed 2,021 early clock pins on 308
nets and changed 1,863 cells, and left setup at +0.491 ns and hold at +0.101 ns at the fast corner.
