Integration notes
=================

``microburst`` is delivered as one hard block with its GDS, LEF, Liberty views per corner, final netlist, SPEF and
SDC per mode. These notes collect what the chip top must provide around it.

Placement and pins
------------------

The block is a rectangle about 1.4 times as wide as high, 2,468.16 x 1,761.48 um, and every shape of it lies inside
that outline. Pixels enter on the west edge from the front end, which abuts the block, and leave on the east edge
towards the display pipeline, in the upper half of that edge, just below the keep-out. The ring, clocks, resets, scan and BIST
ports sit on the south edge. The northeast corner, a fifth of the width by a quarter of the height, is reserved for
the chip's fuse bank for sensor calibration. The block draws nothing there below TopMetal1, fill included, and no
TopMetal2 fill either. Only the block's TopMetal1 straps cross it, north to south over its full height as everywhere
else, with no via down from them inside it. Chip routing may cross the corner on TopMetal1 and above, clear of the
straps on TopMetal1. The block meets the kit's densities with the corner empty, so the fuse bank's layout can
only add to them.

The pins sit on the edges as follows (run R42; the pin placer keeps the order from run to run only as long as the
netlist and floorplan stay):

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - stretch of the edge
   * - west
     - ``pix_in_data[15:0]``, ``pix_in_valid``, ``pix_in_sof``, ``pix_in_ready`` (19)
     - Metal3
     - y = 350.7 to 533.0 um, beside spine A
   * - east
     - ``pix_out_data[15:0]``, ``pix_out_valid``, ``pix_out_sof``, ``pix_out_ready`` (19)
     - Metal3
     - y = 1,238.6 to 1,310.0 um, beside spine B and below the keep-out
   * - south
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ring data and framing (20), ``test_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``, ``bist_mode``, ``bist_done``, ``bist_fail`` (45)
     - Metal2
     - x = 796.3 to 883.7 um, under the vertical channel

The LEF abstract gives each pin's exact place.

Supplies
--------

Signals use Metal1 to Metal5. The block's grid ends in TopMetal1 straps, 20 um wide, one every 30 um and
alternating VDD and VSS. The chip's TopMetal2 must land on them at four points per rail, two near the west edge
over macro rows 1 and 3 and two near the east edge over rows 1 and 2, below the keep-out. These are the points
that the power grid stage prints and that sign-off's drop analysis feeds, and a flow step fails when the two
differ:

.. list-table::
   :header-rows: 1

   * - rail
     - west, over rows 1 and 3
     - east, over rows 1 and 2
   * - VDD
     - (15.00, 172.01) and (15.00, 1,051.49) um
     - (2,415.00, 172.01) and (2,415.00, 712.51) um
   * - VSS
     - (45.00, 172.01) and (45.00, 1,051.49) um
     - (2,445.00, 172.01) and (2,445.00, 712.51) um

The chip's TopMetal2 may come down on the block only in two landing bands over the full height, 65 um wide along
the west edge and 73.16 um wide along the east edge. Each takes a chip feed strap of up to 25 um centred on each
landing strap, so that the straps of VDD and VSS, 30 um apart, keep the 5 um that TM2.bR asks between them and to
the block's fill. Everywhere else but the keep-out the
block's GDS holds TopMetal2 fill, 5 um squares 3 um apart over 31% of the die, which meets the kit's global TopMetal2
density. Chip TopMetal2 that crosses the block outside the bands must replace that fill and keep 3 um (TM2Fil.c) to
the rest, or 5 um where it is wider than 5 um (TM2.bR).

The specification allows the block 2% static drop per rail at 1.25 times the peak power, which is full-rate
scatter while the next frame streams in. A chip-level drop adds to it, so the chip's share must be budgeted on
top.

Clocks and resets
-----------------

``clk`` (106 MHz) and ``ring_clk`` (12.5 MHz) are independent and may come from unrelated sources. Their insertion
delay inside the block is held to 2.95 ns and their skew to 0.29 ns at the slow corner (specification, Clock tree).
The values per corner are in the timing views, so the chip's clock tree can balance the block against its other
loads:

.. list-table::
   :header-rows: 1

   * - clock, latest register or memory clock pin
     - slow
     - fast
   * - ``clk`` insertion delay
     - 2.58 ns
     - 1.03 ns
   * - ``ring_clk`` insertion delay
     - 0.50 ns
     - 0.21 ns

These figures are from the clock check of run R43 and rest on the kit's SRAM models for the memories' clock pins.
``clk``'s skew inside the block is 0.273 ns at slow and that of ``ring_clk`` 0.023 ns.
Both must run while either reset is asserted, and each reset must stay low for at least 4 ``ring_clk`` cycles.
Resets may be asserted asynchronously; each is released inside the block by its own synchronizer. In scan,
``test_mode`` bypasses both synchronizers, so the tester drives the resets directly.

Release 2.0
-----------

Release 2.0 is a full-mask respin for power, and every mask is new. Its function at the ports is release 1.2's,
STATUS bit 9 (SHORT_FRAME, *Microburst-SRE interface*, Short frames) included, and so are the register map, the port
budgets and the reset rules. Inside the block the banks read and write a word that neighbouring pixels share only
once, which cuts the memory accesses and with them the power (*Microburst-SRE specification*, Bank schedule). The
three SHORT_FRAME registers are now scan flops on the chains. Rows west of the keep-out end 48 um short of it, and
that apron holds only Activ fill.

The outline, the pins' edges, the macro arrangement, the power grid and the feed points are those of release 1.1,
so the chip connects to the block as before. The order of the pins along each edge comes from the new netlist and
is given in Placement and pins.

Release 1.2 added the flag to release 1.1's masks by a metal-only change from the block's spare groups. That change
is history, since release 2.0 builds the flag from its RTL like the rest of the block.

Release 2.1
-----------

Release 2.1 is again a full-mask respin for power, with release 2.0's function, register map, port budgets and
reset rules. Inside the block 61 more clock gates stop the clocks of register groups that hold (*Microburst-SRE
units*, Clock gates), and each gate's test enable is ``scan_en``, so scan shifts every register as before. The
outline, the pins' edges, the macros, the grid and the feed points are release 2.0's; the order of the pins along
the edges and the timing views are new.

Release 2.1.1
-------------

Release 2.1.1 is release 2.1 with its memories apart. In release 2.1 they abutted along six edges, where the kit's
rules NW.b, M1.b and M2.b broke between one memory's shapes and the next; the sign-off's DRC deck takes the kit's
memories as black boxes and did not see it. Column 2 now stands 1.92 um further west and row 3 2.52 um further north
(*Microburst-SRE specification*, Gaps between memories). The function, register map, port budgets, reset rules,
outline and TopMetal1 straps are release 2.1's. For the chip top three things change: the west feed points over
row 3 move to y = 1,051.49 um (Supplies), the east and south pins take the stretches given in Placement and pins,
and every view is new, since the whole block is placed and routed again. Every mask is new as well.

Interfaces
----------

The pixel input expects the front end's data 3.8 ns after the clock edge and returns ``pix_in_ready`` with 4.7 ns
left. The output side gives and takes 4.7 ns in both directions. Ring ports are timed at 36 ns on ``ring_clk``. The
ring node has number 5, forwards every beat one ``ring_clk`` cycle later, and serves frames from the 34th ring clock
edge after its reset. The register map and the reset rules are in *Microburst-SRE interface*.

Test
----

``bist_mode`` must be set while ``rst_n`` is low; BIST then runs after the reset without further control and reports
on ``bist_done``, ``bist_fail`` and the BIST_FLAGS register. Scan uses ``test_mode`` = 1 and ``scan_en`` = 1 at
25 MHz on eight chains, chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``, so the two clocks must be pulsed
separately or with a tester that keeps them apart.

BIST runs March C- over every memory in about 13,000 ``clk`` cycles after the reset ends. The scan chains hold
861 flops on ``clk`` in each of chains 0 to 5 and 858 in chain 6, and 248 on ``ring_clk`` (chain 7), so a load
takes 861 shift cycles, 34 us at 25 MHz (run R43). Every one of the block's 6,272 registers is on a chain, the
three of the short-frame flag included.

Power
-----

At the workload's peak window, full-rate scatter while the next frame streams in, the block takes 80.2 mW at the
typical corner, 52.6 mW of it in the memories (run R43, from the bench's activity and the kit's SRAM models, so an
estimate). Release 2.0 took 91.6 mW in the same window (run R27). The static drop at 80.2 mW is 0.26% (3.14 mV) of
VDD and 0.25% (3.00 mV) of VSS with the supply ideal at the four feed points of each net. The specification allows the block 2% at 1.25
times that power, so the chip must budget its own drop up to the feed points on top of the block's.

What was not checked
--------------------

- The abstract was read back, but no chip-level route has reached its pins, and the landing bands were not placed
  against a real chip grid.
- Timing is signed off on the block alone; flat timing with the chip's clock tree was not run.
- Drop is static only; no dynamic or electromigration analysis of the grid under the chip's bumps was made.
- The fuse bank's own rules at the keep-out's edges (spacing to the block's TopMetal1 straps, its density inside
  the corner) are the chip's to check.

Views
-----

Every view is written from the routed and filled layout. The LEF abstract is one macro of the full outline,
2,468.16 x 1,761.48 um, with the block's pins and the obstructions below. The keep-out runs from x = 1,974.24 um and
y = 1,321.11 um to the northeast corner, so the OVERLAP obstruction is an L of two rectangles. The chip's placer
can put the fuse bank into the corner, because nothing of the block below TopMetal1 is shown there.

.. list-table::
   :header-rows: 1

   * - layer
     - obstruction
   * - OVERLAP
     - the outline less the keep-out
   * - Metal1 to Metal5
     - the block's extent less the keep-out and the signal pins
   * - TopMetal1
     - the block's extent less the VDD and VSS straps, which are the supply pins
   * - TopMetal2
     - the outline less the keep-out and the two landing bands, where the GDS holds TopMetal2 fill

Every shape of the block, fill included, lies inside the outline. The rows, the macros and the grid stand in a
core 0.96 um inside the west and east edges and 3.78 um inside the south and north ones, so the cells' wells and
implants keep at least half of the kit's NWell spacing from the edge and no wire runs along the margin; only the
signal pins cross it. A neighbour that keeps the same margin abuts the block directly. The supply pins are the TopMetal1 straps over the full height. The chip's TopMetal2 lands on
them in the landing bands, 65 um wide along the west edge and 73.16 um along the east edge, which hold no
TopMetal2 of the block. Over the keep-out the chip may route on TopMetal2. No pin lies under an obstruction of its
own layer, so the signal pins are reached from outside the edge and the straps from TopMetal2.

Each corner's Liberty view is written in a session of its own, from the functional constraints without the
ports' driving cells. Its parasitics come from the kit's extraction rules, which are nominal, with the wire
capacitance scaled to the corner at which timing is signed off. Each corner's SPEF carries that scale in its
``*C_UNIT`` line, which a reader must honour.

.. list-table::
   :header-rows: 1

   * - view
     - standard cells
     - memories
     - wire capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - nominal + 12%
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - nominal - 12%

The arcs count from the edge at the ``clk`` or ``ring_clk`` pin and include the block's clock tree, whose insertion
delay is given on the clock pins. The constraints' 5% derates are in the arcs and the clock uncertainty is not, so
the chip adds its own uncertainty but should not derate the block's arcs again. The port budgets (Interfaces) count
from the mean clock arrival at the registers, which lies inside the insertion range. The views of run R43 give,
at the smallest input slew and load of their tables (the insertion range is the own clock check's):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - ``clk`` insertion delay, earliest to latest register or memory clock pin
     - 2.30 to 2.58 ns
     - 0.91 to 1.03 ns
   * - pixel input setup, worst bit (``pix_in_valid``)
     - 0.48 ns
     - 0.18 ns
   * - ``pix_out_ready`` setup
     - 1.15 ns
     - 0.64 ns
   * - pixel input hold, worst bit (``pix_in_data[1]`` at slow, ``pix_in_sof`` at fast)
     - 1.68 ns
     - 0.68 ns
   * - clock to ``pix_in_ready`` and to the latest ``pix_out_data`` bit
     - 3.06 and 2.89 ns
     - 1.23 and 1.18 ns

Sign-off checks every port against its budget at every corner and mode on the same layout, and they pass (run
R43). The views' sessions time the standard cells with the kit's Liberty files, while sign-off reads the flow
platform's copy of them, an older revision. The slow view's own worst setup slack reads +0.07 ns where sign-off
reads +0.108 ns, so the slow view is the more pessimistic of the two by 0.04 ns (0.43 ns in release 2.1, run R40);
the path behind that figure was not traced, and the chip team should time the block flat with its own Liberty
revision. The fast view's worst hold slack reads 0.06 ns against sign-off's 0.081 ns.

No port path begins or ends at a memory in the functional mode, so the port arcs rest on the standard cells. The
memories' own timing comes from the kit's Liberty models of the SRAM macros, and the figures that rest on it are
estimates: every slack of a path into or out of a memory, and the block's worst slacks where they lie on such a
path. The least hold slack, 0.081 ns at fast, runs from bank 2's first value register to its macro's data pin
and so rests on the SRAM model. The least setup slack, 0.108 ns at slow, runs from the readout's accumulator clear
to bank 3's address register over two nets of about 2 mm each and rests on the standard cells (run R43).

Every cell of release 2.1.1 was placed anew, and its ``clk`` insertion delay is 2.58 ns at slow where release 2.1's
was 2.67 ns, so its arcs moved against release 2.1's views (run R40). At slow the setup of ``pix_in_valid`` went
from 0.20 to 0.48 ns and that of ``pix_out_ready`` from 0.64 to 1.15 ns, the clock to ``pix_in_ready`` from 2.99
to 3.06 ns and to the latest ``pix_out_data`` bit from 3.00 to 2.89 ns. Each stays inside its budget (Interfaces).
