R3: congestion of the vertical channel
======================================

The first clock tree, spare cells and decap on the placement of R2 went through cleanly (clk skew 141 ps, hold met
at both corners), but global routing stopped with overflow. Metal2 was at 201% of its resources, and 4,230 nets
had to cross the edge of the area from (0.0, 1209.6) to (1483.2, 1765.3) um, which the router gave 1,338 tracks
at these settings (Log excerpts, R3). The global route's resources and demand by layer were::

    Layer         Resource        Demand        Usage (%)
    Metal2          122392        246580          201.47%
    Metal3          200775        262121          130.55%
    Metal4          342366        396203          115.72%
    Metal5          669723        405019           60.48%

Cause. The bank macros block Metal2 and Metal4 over their whole area and Metal5 runs east-west, so the vertical
channel between macro columns 1 and 2 is the only north-south path between spine A and spine B. The placer had
balanced cell area between the two spines and split units across them: 2,142 signal nets had pins in both spines,
against about 300 that the floorplan planned. Three causes were found and mended in turn.

* Placement. Each unit is now fenced into the spine that the floorplan gives it during global placement, and
  flattened cells follow the regions of what they connect to. At the plan's assignment spine A filled to 92% and
  the legalizer moved cells by 1.5 mm, so the ring node and the readout's divider moved to spine B.
* The crossbar sent one copy of the pixel controls and grid base to all nine banks, and synthesis merged the
  address and pair logic of all nine banks into one cone. There are now two copies, one for each spine.
* The readout registered the words of banks 5 to 8 in full (256 bits) and selected among all nine banks in the
  other spine. Each spine's group is now selected and registered on its own side, and one word crosses.

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - fences
     - crossbar copies and readout select
   * - nets with pins in both spines
     - 2,142
     - 689
     - 467
   * - WNS after detailed placement, slow corner, ideal clocks (ns)
     - +0.51
     - -0.08
     - +0.04
   * - global route overflow, stage adjustments (0.65, 0.5, 0.15, 0.15)
     - 419,690
     - 64,035
     - 54,466
   * - global route overflow, no adjustment
     - not run
     - 6,099
     - 1,866

What is left. The 467 crossing nets are the crossbar taps and base of banks 5 to 8 (about 140), the readout word
and quotient (about 90), the status and results between the core, the ring node and the registration, and the
BIST bus and flags. The channel has about 450 tracks on Metal2 and Metal4, so it is over capacity at the flow's
routing adjustments, and the remaining overflow sits in the channel and at the bank pin edges of spine A. The flow
check lists the miss (``channel_crossings``). Two further attempts follow from it: routing with a lower Metal2
reservation over the channel only, where no cell pins lie, and a floorplan with a second north-south path,
which needs a new review of the arrangement. The utilization stays at 52%.

Not reached in this run: detailed routing, fill, GDS and sign-off of the layout.
