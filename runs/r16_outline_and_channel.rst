R16: core margin and the nets across the channel
================================================

Release 1.0 drew shapes up to 0.63 um past its outline, and 404 nets crossed the vertical channel against a budget
of 364. This run, in five attempts judged at global placement and global route, gave the core its margin and
brought the crossings under the budget. Each attempt rebuilt the flow from the floorplan; the last was routed.

Shapes outside the outline
--------------------------

The own GDS check, which now holds every shape of every layer inside the outline, fails on the release GDS of
R15 (18 layers, extent (-0.24, -0.63) to (2,468.40, 1,762.11) um)::

    FAILED every pSD 14/0 shape lies inside the die (0.00 0.00 2468.16 1761.48 um, from the DEF die area): 548
      shapes outside, reaching 0.160 um west, 0.180 um south, 0.070 um east and 0.180 um north of it
    FAILED every NWell 31/0 shape lies inside the die (...): 191 shapes outside, reaching 0.240 um west,
      0.000 um south, 0.240 um east and 0.000 um north of it
    FAILED every TopMetal1 126/0 shape lies inside the die (...): 173 shapes outside, reaching 0.000 um west,
      0.630 um south, 0.000 um east and 0.630 um north of it
    layout check (gds): 18 faults

The abstract check fails on R15's LEF as well (186 pin and obstruction shapes past the outline, the TopMetal1
straps among them). The cause was the floorplan: the core was the die, so the edge rows' wells, implants and rails
hung over it, and the grid drew its straps to the core's edge plus the vias' enclosure. The kit's cell layouts
reach 0.30 um past a cell's east or west edge (NWell, pSD) and 0.39 um past its north or south edge (NWell).
The core now stands 0.96 um from the west and east edges and 3.78 um from the south and north ones, with the
macros inside it (specification, Outline). A margin of 1.68 um was asked first, since the cells and the straps
need no more; the floorplan snapped the core's corner to the next row at 3.78 um and the macros fell outside the
core. The outline is held at release 1.0's figure, sized for the netlist of the first RTL freeze, so the die does
not grow. The spines lose 3.78 um and the channel 1.92 um.

Feed points
-----------

Release 1.0 signed off its drop with the upper east feeds at y = 880.74 um, where the grid stage prints 712.51 um,
the middle of macro row 2. The new feed point check, on release 1.0's grid log and sign-off configuration::

    FAILED VDD: feed point TopMetal1 (2415, 712.51) of the power grid is not a sign-off source
    FAILED VDD: sign-off source TopMetal1 (2415, 880.74) is not a feed point of the power grid
    FAILED VSS: feed point TopMetal1 (2445, 712.51) of the power grid is not a sign-off source
    FAILED VSS: sign-off source TopMetal1 (2445, 880.74) is not a feed point of the power grid
    feed point check: 4 faults

The sign-off configuration now holds the points that the grid stage prints for the inset core (the lower feeds
move to y = 172.01 um with macro row 1), and the check passes from this run on.

Crossing nets
-------------

The flow check's list of R15's stitched database named the groups outside the plan: 38 nets of the address and
write logic of banks 5 to 8, and 29 ring and scan ports on the south edge running to the ring node in spine B.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - crossings, placed / stitched
     - density after detailed placement
     - global route, gcells over
   * - a
     - base copy for banks 5 to 8 in spine B, their cones follow their registers (RTL: the two copies as named
       registers); ring unit in spine A
     - 366 / 373
     - A 84.1%, crossbar region 95.5%
     - not run: spine A too full
   * - b
     - ring node and BIST controller in the channel's south stretch, the ring's core side in spine A; the
       readout's word register, divider, buffer and output stage in spine B with the output pins on the east
       edge at spine B
     - 333 / 340
     - A 72.9%, crossbar region 90.7%, south stretch 75.4%
     - 726; with wires kept out of the margin, 582
   * - c
     - the whole ring unit in the south stretch, the BIST controller in the projection channel
     - 328 / 335
     - south stretch 96.1%, projection channel 78.7%
     - 216
   * - d
     - the ring's core side in spine A west of the crossbar's region, the word of banks 0 to 4 registered at the
       channel's mouth
     - 328 / 335
     - A 72.9%, crossbar region 91.6%, west part 76.8%
     - 36; detailed route 816 markers
   * - e
     - the Metal5 straps' phase restored; the BIST controller back in the south stretch
     - 333 / 340
     - A 72.9%, crossbar region 91.6%, south stretch 75.5%
     - 22; detailed route 0 markers

In b the global router ran nets straight over the macro rows, through gcells of no capacity, and along the 0.96 um
strips of the margin beside the west edge, where two tracks of Metal2 and Metal4 were open. The tightest area,
200% at (1,123, 547) um, lay at bank 3's pin edge, and the horizontal tracks of spine A east of the mouth ran one or
two over in every gcell. Release 1.0 had its tightest area there too, at 157%, with a spine 3.78 um higher.
Routing obstructions now keep wires out of the margin along its length (vertical layers at the west and east
edges, horizontal ones at the south and north), which took the router's detours along the edges away.

In c the ring's core side was out of the crossbar's region, and the overflow fell to 216, but the south stretch
held 96% of cells. In d the core side went west of the crossbar's region, and the word of banks 0 to 4, registered
before under the word register in spine B at x = 1,740 um, was registered at the mouth, where it turns north, so
that it no longer ran back west along spine A. The global route then met its limit, and detailed routing left 816
cut spacing markers on Via4 along y = 880.74 um, the seam where macro rows 2 and 3 stand back to back. The grid
stage counts the Metal5 straps' offset from the core, which had moved up a row, so one strap now lay centred on the
seam and the via arrays of both macros' Metal4 stripes met across it. The offset now keeps the straps where they
stood with the core at the corner, and the seam falls between two straps.

A BIST controller in the projection channel (c and d) sends its bus and flags to the six southern memories through
the channel's narrow part, which the count does not see, so in e it went back to the south stretch, where its
wires to the northern memories are counted. The count of e is 340 against the budget of 356, which the
specification derives again for the channel, 1.92 um narrower (234 tracks a layer, 8 fewer in all).

::

    crossings: 340 connections with pins in both spines (0 repeaters looked through), limit 356
    global route: 22 gcells over capacity
    detailed route: 0 violations left
    detailed route: func_slow   setup worst    0.521 tns     0.000 failing     0

Not checked here: the uncounted wires and the free margin of the routed channel were measured only on the release
layout (run R18), and the budget keeps R12's figures for them.
