Budget of the vertical channel, measured on the routed layout of R12
=====================================================================

The flow check holds the nets with pins in both spines to ``crossing_limit``. Its 324 came from the plan: 72% of
450 tracks on Metal2 and Metal4 in a channel of 108 um. The channel of the outline is 114.72 um wide, and R12
routes it with no marker, but the share of its tracks left for a metal-only ECO was never measured. This record measures
the routed channel of R12 and derives the budget again. No layout was rebuilt.

Measurement
-----------

``scripts/channel_tracks.tcl`` reads a database (a DEF with the kit's views, or a database of the flow as it is)
and walks every wire, via and supply shape that overlaps the channel between the spines, from the foot of macro
row 2 (544.28 um) to the top of row 3 (1,217.20 um), over the 114.72 um between the frame buffer and bank 3. A
shape blocks a track where a wire of the layer's minimum width on that track would break the minimum spacing.
Supply ranks over clock, and clock over signal, where two block the same track. It prints cut lines every 50 um,
then a raster of every 0.42 um track row to find the busiest row, and the occupancy by length. Beside the frame
buffer the channel is narrowest (up to 880.74 um). Further north the projection channel and the shorter two-port
macros open its west side. The run on R12's routed database, and on the placed databases for the crossing count,
from the checkout::

    CHANNEL_DB=build/flow/fill/final.def openroad -no_splash -exit -threads 4 scripts/channel_tracks.tcl
    CHANNEL_DB=build/flow/global_place/global_place.def openroad -no_splash -exit -threads 4 scripts/channel_tracks.tcl
    CHANNEL_DB=build/flow/scan_stitch/scan_stitch.def openroad -no_splash -exit -threads 4 scripts/channel_tracks.tcl

``CHANNEL_STEP`` sets the distance of the cut lines in um, and ``CHANNEL_LIST=1`` prints every crossing net with
its group. The routed run takes about 30 s. Its cut lines (tracks blocked by signal / clock / supply)::

    y (um)    part      Metal1     Metal2     Metal3     Metal4     Metal5
    569.28    narrow    0/0/0      198/0/0    0/0/0      216/11/0   0/0/238     427 nets
    669.28    narrow    0/0/231    200/0/0    1/0/0      217/12/0   0/0/8       427 nets
    819.28    narrow    0/2/0      200/3/0    3/0/0      210/14/0   0/0/238     430 nets
    869.28    narrow    0/0/223    202/0/6    0/0/0      212/13/6   0/0/8       428 nets
    969.28    open west 0/0/0      135/0/0    19/0/0     213/9/0    0/0/238     320 nets
    1169.28   open west 0/0/0      114/0/0    0/0/0      220/10/0   0/0/238     304 nets
    vertical layers: 476 tracks, 452 free of supply; worst row at 563.22 um: 422 signal, 11 clock,
      12 supply, 31 free (93.5% used)
    nets: 430 signal and clock nets cross the line at 819.28 um, by layer Metal1 2, Metal2 202, Metal3 2,
      Metal4 228, Metal5 0
    nets: 375 cross every line of the narrow part, the rest end or turn in it

Per layer, over the narrow part:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - tracks
     - busiest row, signal / clock / supply
     - tracks free of supply
     - occupancy by length, signal / clock / supply
   * - Metal1
     - horizontal
     - 802 along
     - crossed only by jogs
     - none (rails)
     - 0.1 / 0.0 / 31.8%
   * - Metal2
     - vertical
     - 238 across
     - 205 / 2 / 6 at 812.70 um
     - 226
     - 83.9 / 0.2 / 0.3%
   * - Metal3
     - horizontal
     - 802 along
     - crossed only by jogs
     -
     - 8.3 / 0.2 / 0.2%
   * - Metal4
     - vertical
     - 238 across
     - 217 / 12 / 6 at 650.16 um
     - 226
     - 90.6 / 5.0 / 0.3%
   * - Metal5
     - horizontal
     - 802 along
     - crossed only by jogs
     - none (straps)
     - 4.5 / 0.2 / 64.0%
   * - Metal2 and Metal4
     -
     - 476 across
     - 422 / 11 / 12 at 563.22 um, 31 free
     - 452
     -

The north-south wires run on Metal2 and Metal4 alone. Metal1, Metal3 and Metal5 run east-west and cross a row only
with short jogs. Metal1 holds the rails of the channel's rows and Metal5 the grid's straps, 64% of its track length
in the channel. Supply takes 12 of
the vertical tracks at rows with the rails' via stacks under the TopMetal1 straps, and 24 tracks carry such a stack
somewhere along the channel. The busiest row of the two layers together lies 19 um above spine A's mouth, where
93.5% of the tracks are used, not the 88% (395 of 450) that the plan's arithmetic gave. At the busiest cut line 430
nets cross, 202 on Metal2 and 228 on Metal4, and 375 of them run through every line of the narrow part.

Budget
------

At the busiest row every north-south wire must cross, so its 476 tracks are shared out:

.. list-table::
   :header-rows: 1

   * - use of the 476 tracks at 563.22 um
     - tracks
     - share
   * - via stacks of the grid under the TopMetal1 straps
     - 12
     - 2.5%
   * - clock tree
     - 11
     - 2.3%
   * - signal wires that the count does not see
     - 18
     - 3.8%
   * - left free, the least margin at which the channel has been seen to route
     - 31
     - 6.5%
   * - reserve for a metal-only ECO through the spare cells
     - 40
     - 8.4%
   * - nets with pins in both spines
     - 364
     - 76.5%

The 18 tracks are the 422 signal tracks of the row less the 404 nets that the flow check counts on R12's stitched
database: nets from spine A into the projection channel, branches at the channel's repeaters and jogs. We take them
as fixed when the count changes. The 31 free tracks are kept because no denser route of the channel has been seen
to close.

The ECO reserve rests on the spare groups at the channel's ends. The script lists the groups within the spare reach
of 150 um of either end::

    spares: 103 groups, 11 within 150.0 um of the channel's ends (group, cells, x, y, distance in um)
    spares: 82 10 882.41 1213.76 3
    spares: 78 10 792.65 537.14 7
    spares: 89 10 896.90 526.55 18
    spares: 80 10 714.22 1213.76 70
    spares: 2 10 873.86 446.80 97
    spares: 23 10 809.69 1316.57 99

None stands in the narrow part. Four stand within 75 um of an end, 78 and 89 in spine A's mouth and 80 and 82 at the
north end, and the next lie 97 um or more away inside the spines. We assume that a change across the channel is
made where the crossing buses enter it, with these four groups, and that each of their 40 cells adds at most one
net across (its output, or one input brought from the far side). Each group more or less in the reserve moves the
budget by 10 nets. Together:

.. math::

   N_{max} = 476 - 12 - 11 - 18 - 31 - 40 = 364

The budget is 40 above the plan's 324 because the channel is wider than the plan's 108 um and the supply, clock and
uncounted wires take 41 tracks, less than the 28% margin that the plan kept. It is 40 below R12's count, the ECO
reserve, because R12 used the margin that a change would need.

Crossing nets by group
----------------------

The script counts the crossings as the flow check does, by pin position, and looks through the repeaters that the
flow inserted, so a routed database gives connections. Each net is named by its bus or, where synthesis named it,
by the first named register or macro pin of its fan-out. The 395 of the run records are counted after global
placement. Scan stitching adds nine, so the flow check reads 404 on the same design. The routed database gives 385
connections through 9,022 repeaters. The difference lies mostly in the readout selects, the BIST bus, the bank
address logic and the two constants, which are split into ties there, and was not traced further.

.. list-table::
   :header-rows: 1

   * - group (bus prefixes)
     - plan
     - R12, global placement
   * - crossbar taps and base of banks 5 to 8 (``u_accum.u_xbar.tap_value``, ``tap_weight``, ``tap_valid``,
       ``bank_base``)
     - about 140
     - 134 (88 + 32 + 4 + 10)
   * - readout word, tags and quotient (``u_readout.near_word``, ``bank_tag``, ``u_divider.out_quotient``,
       ``out_valid``, and 13 nets of the word and tag selects)
     - about 90
     - 96
   * - status and results between the core, the ring node and the registration (``u_register.u_peak.shift_x``,
       ``shift_y``, ``u_seq.frame_count``, ``frame_index``, ``u_accum.u_scatter.scatter_cycles``,
       ``u_ring.u_core.cfg_*``)
     - about 70 together
     - 70
   * - BIST bus and flags (data background to the macros' ``bist_q``, ``A_BIST_EN``, ``bist_fail``, ``bist_done``,
       ``bist_mode``)
     -
     - 27
   * - the plan's list
     - about 300
     - 327
   * - bank address and write logic split between the spines (cones ending in ``u_accum.g_bank[n].u_bank``
       ``mem_address``, ``first_*``, ``second_*``, ``mem_write``, ``mem_enable``, ``read_issued``, ``clear_next``)
     - none
     - 38
   * - ring ports on the south edge to the ring node (``ring_in_*``, ``ring_out_*``, ``scan_en``)
     - none
     - 21
   * - clocks (``clk``, ``ring_clk`` and two gated clocks), resets, constants, one clock gate enable
     - none
     - 9
   * - total after global placement
     - about 300
     - 395
   * - scan ports and one ring reset stage after stitching (``scan_in[4:6]``, ``scan_out[3:7]``,
       ``u_rst_ring.stage[1]``)
     - none
     - 9 (404)

The plan's own groups are traced and close to its figures, 327 against about 300: the crossbar taps and the
readout word match, and status with BIST takes 97 where the plan kept about 70. The other 68 are nets that the plan
did not list. The largest are the address and write logic of banks 5 to 8 (36 of the 38), whose driving gates stand
in spine A although each bank forms its address from the base in its own spine, and the ring ports, which enter on
the south edge below spine A and run to the ring node in spine B.

Outcome
-------

``crossing_limit`` is now 364, with the derivation in the settings and in the specification. The flow check on
R12's stitched database::

    spines: flow check: 404 signal nets with pins in both spines, limit 364
    flow check: open, 404 signal nets with pins in both spines, more than the channel's 364 (listed in signoff/pending)

The check keeps failing and ``channel_crossings`` stays listed, 40 nets over the budget. Candidates to recover them
are the bank address cones (38) and the ring ports (21), which the plan did not route through the channel.

Not checked: no ECO was routed through the reserve, so the one-net-per-cell rule and the router's margin of 31 tracks
rest on R12 alone. The wide-metal spacing of supply shapes (0.24 um above 0.39 um width) is taken at the minimum
spacing, and the 18 uncounted tracks may not stay fixed when the crossing count falls.
