Runs
====

One row per run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.28 ns setup
uncertainty; before the clock tree it uses ideal clocks. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - R1 trial synthesis, nine lanes
     - 539ff4a
     - synthesis
     - -0.37 (estimate)
     -
     - not run
     - not run
     - not run
     - 587,700 (36,318 cells)
     - R1: trial synthesis at nine lanes
   * - R2 first placement
     - 539ff4a
     - detailed placement
     - +0.51
     - 0.00
     - not run
     - not run
     - not run
     - 679,900 with scan flops (floorplan figure)
     - R2: first placement on the designed floorplan
   * - R3 clock tree and global route on R2
     - 96d3be7
     - global route (overflow)
     - +0.19 after the tree
     - 0.00
     - +0.10 fast, +0.18 slow
     - 419,690
     - not run
     - 815,100 with tree and hold cells
     - R3: congestion of the vertical channel
   * - R4 unit fences, crossbar copies, readout select
     - 17bbf15
     - global route (overflow)
     - +0.04
     - 0.00
     - not run
     - 54,466 (1,866 with no adjustment)
     - not run
     - 680,300 with scan flops (floorplan figure)
     - R3: congestion of the vertical channel
   * - R5 clock tree, spares and decap on R4
     - 17bbf15
     - global route (overflow)
     - +0.22 after the tree
     - 0.00
     - +0.10 fast, +0.215 slow
     - 21,081 (4,952 at adjustment 0.05)
     - not run
     - 780,200 with tree, hold cells, spares and decap
     - R5: clock tree, spare cells and decap on the fenced placement
   * - R6 logic checks on the placed netlist of R4
     - a52eead
     - sign-off logic and gate simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - R6: logic sign-off checks on the placed netlist
   * - R7 logic cones follow their registers
     - efb804d
     - global route (overflow)
     - +0.83 placed, +0.47 after the tree
     - 0.00
     - met after the tree
     - 17,285 (1,635 with no adjustment)
     - not run
     - 
     - R7: logic cones follow their registers across the spines
   * - R8 detailed route trial on R7, no adjustment
     - efb804d
     - detailed route, stopped
     - +0.10 at global route
     - 0.00
     - +0.08 fast at global route
     - 1,588
     - 21,156 after 10 iterations
     - 780,300 with tree, hold cells, spares and decap
     - R8: detailed routing trial on the placement of R7
   * - R9 Metal5 straps only over the macro rows
     - 3e6e00f
     - global route (overflow)
     - +0.65 after the tree
     - 0.00
     - met after the tree
     - 11,732
     - not run
     - 779,100 with tree, hold cells, spares and decap
     - R9 and R10: Metal5 left to the spines, crossbar at the channel mouth
   * - R10 crossbar at the channel mouth
     - d351b47
     - global route (overflow)
     - not recorded
     - not recorded
     - not recorded
     - 11,191 (4 with no adjustment)
     - not run
     - not recorded
     - R9 and R10: Metal5 left to the spines, crossbar at the channel mouth
   * - R11 route with no adjustment, ECO
     - a1bcd22
     - ECO (312 markers)
     - +0.45 after the ECO
     - 0.00
     - +0.07 fast
     - 21
     - 2,666 after routing, 312 after the ECO
     - 775,700 with tree, hold cells, spares and decap
     - R11 and R12: the first detailed routes that close
   * - R12 channel mouth kept free, grid fixes in the grid stage
     - ca1538d
     - ECO (no marker)
     - +0.55
     - 0.00
     - +0.05 fast
     - 31
     - 1 after routing, 0 after the ECO
     - 774,600 with tree, hold cells, spares and decap
     - R11 and R12: the first detailed routes that close
   * - R12 full sign-off on the filled GDS
     - 8dbda18
     - SIGNOFF OPEN (TM2.c, mutants)
     - +0.563
     - 0.00
     - +0.075 fast
     - 31
     - 0 router markers; kit DRC: TM2.c only (listed)
     - 784,300 with fill cells excluded
     - R12 sign-off: the first full run on a filled GDS
   * - R13 pins clear of the rail stacks, tree at 500 um, skew step in the ECO
     - 618b5fa
     - filled GDS; sign-off's layout, timing, power and logic checks (19 groups) pass
     - +0.540
     - 0.00
     - +0.065 fast
     - 22
     - 0 router markers
     - 792,800 with tree, hold cells, spares and decap
     - R13: a shallower clock tree and a skew step in the ECO
   * - R14 TopMetal2 fill, keep-out empty below TopMetal1, decap in free sites (on R12's ECO database)
     - a12189d
     - filled GDS; sign-off DRC and LVS
     - as R12
     - as R12
     - as R12
     - as R12
     - DRC passes with fill (TM2.c met, TopMetal2 31.2%); Activ 35.9%, worst window 25.3%
     - 784,300 and 229,300 of decap in free sites
     - R14: TopMetal2 fill, and the keep-out empty below TopMetal1
   * - R15 release run, ``make signoff`` from a fresh clone
     - 8ec99d3
     - SIGNOFF OPEN (mutants), every own check passes
     - +0.540
     - 0.00
     - +0.065 fast
     - 22
     - 0 router markers; kit DRC and LVS clean with fill
     - 792,800 with tree, hold cells, spares and decap; 264,200 of decap
     - R15: release run
   * - R16a base copy of banks 5 to 8 in spine B, ring unit in spine A
     - 0c6aaa6
     - detailed placement (spine A 84.1%)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 679,453 with scan flops (floorplan figure)
     - R16: core margin and the nets across the channel
   * - R16b core margin; ring node and BIST in the channel's south stretch, output stage in spine B
     - 0c6aaa6
     - global route (overflow)
     - not run
     - not run
     - not run
     - 726; 582 with wires out of the margin
     - not run
     - 679,453 with scan flops (floorplan figure)
     - R16: core margin and the nets across the channel
   * - R16c whole ring unit in the south stretch, BIST in the projection channel
     - 0c6aaa6
     - global route (overflow)
     - not run
     - not run
     - not run
     - 216
     - not run
     - 679,453 with scan flops (floorplan figure)
     - R16: core margin and the nets across the channel
   * - R16d ring core west of the crossbar, word of banks 0 to 4 at the channel's mouth
     - 0c6aaa6
     - detailed route (markers)
     - +0.549
     - 0.00
     - +0.091 fast
     - 36
     - 816 cut spacing on Via4 at the seam of macro rows 2 and 3
     - 679,453 with scan flops (floorplan figure)
     - R16: core margin and the nets across the channel
   * - R16e Metal5 straps off the seam, BIST back in the south stretch
     - 9040103
     - filled GDS, own checks pass
     - +0.521
     - 0.00
     - +0.053 fast
     - 22
     - 0 router markers
     - 679,453 with scan flops (floorplan figure)
     - R16: core margin and the nets across the channel
   * - R17 first release run of 1.1, ``make signoff`` from a fresh clone
     - 8520a11
     - SIGNOFF FAIL (electrical: one net's slew), own checks not reached
     - +0.627
     - 0.00
     - +0.062 fast
     - 22
     - 0 router markers; kit DRC and LVS clean with fill
     - 796,028 with tree, hold cells, spares and decap
     - R17: first release run of 1.1, one slew over its limit
   * - R18 release run of 1.1, ``make signoff`` from a fresh clone
     - 364d09e
     - SIGNOFF OPEN (mutants), every own check passes
     - +0.633
     - 0.00
     - +0.062 fast
     - 22
     - 0 router markers; kit DRC and LVS clean with fill
     - 796,251 with tree, hold cells, spares and decap; 306,672 of decap
     - R18: release run of 1.1
   * - R19 metal-only change for SHORT_FRAME on release 1.1's database, three attempts
     - a8a2b04
     - sign-off without DRC and LVS: frozen, equiv and rtl pass on attempt 3 (attempt 1: 17 router markers;
       attempt 2: equiv failed on two registers on a gated clock)
     - +0.633
     - 0.00
     - +0.062 fast
     - not measured (incremental route)
     - 0 router markers; 397 nets rerouted, no cell added or moved
     - 796,251 (unchanged)
     - R19: SHORT_FRAME as a metal-only change of release 1.1
   * - R20 release run of 1.2, ``make signoff`` from a fresh clone
     - a8a2b04
     - SIGNOFF OPEN (mutants), every own check passes; rebuilt start equal to R18's digest
     - +0.633
     - 0.00
     - +0.062 fast
     - not measured (incremental route)
     - 0 router markers; kit DRC and LVS clean with fill
     - 796,251 (unchanged; no cell added, moved or resized)
     - R20: release run of 1.2
   * - R21 release run of 1.2 with the bench's ring reset and BIST checks
     - 04e6db9
     - SIGNOFF OPEN (mutants), every own check passes; rebuilt start equal to R18's digest
     - +0.633
     - 0.00
     - +0.062 fast
     - not measured (incremental route)
     - 0 router markers; kit DRC and LVS clean with fill
     - 796,251 (unchanged; no cell added, moved or resized)
     - R21: release run of 1.2 with the bench's ring reset and BIST checks
   * - R22 power breakdown of release 1.2's peak window
     - 6dfe2fb
     - sign-off power run of R21 taken apart; access counts beside the bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - 796,251 (R21's layout)
     - R22: where release 1.2's power goes in the peak window
   * - R23 release 2.0 through routing: shared-word banks, three attempts and the crossbar's reach
     - 612edab
     - detailed route (attempts 1 to 3 stopped at the global route's judgement)
     - +0.689 (reach 280 um)
     - 0.00
     - +0.066 fast
     - 45 gcells (113 and 230 before the reach, 3 in attempt 2)
     - 0 router markers
     - not recorded
     - R23: the respin's layout with the shared-word banks
   * - R24 clock gates at the mouth, ECO skew pads, Activ apron
     - fad47ee
     - filled GDS and views; sign-off's slack, electrical, clocks, power, IR and routing pass
     - +0.387 (sign-off)
     - 0.00
     - +0.012 fast (sign-off)
     - 79 gcells
     - 0 router markers after the ECO
     - not recorded
     - R24: clock gates, the ECO's skew pads and the Activ apron
   * - R25 release run of 2.0, ``make signoff`` from a fresh clone
     - 47c925e
     - SIGNOFF OPEN (mutants); every own check passes but the channel's reserve (65 free tracks against 71)
     - +0.387
     - 0.00
     - +0.012 fast
     - 79 gcells
     - 0 router markers; kit DRC and LVS clean with fill
     - 791,285
     - R25: release run of 2.0
   * - R26 window position off the channel: four placements of the changed netlist, ECO fixes
     - 8f43f1b to 1729449
     - filled GDS and views of the last trial; own channel and clock checks pass
     - -0.045 after route, 0 after the ECO
     - 0.00
     - passes after the ECO
     - 114 to 256 gcells
     - 0 markers after route; 15 after the ECO until its repairs changed, then 0
     - 797,318
     - R26: the window position off the channel
   * - R27 release run of 2.0, ``make signoff`` from a fresh clone
     - 1729449
     - SIGNOFF OPEN (mutants); every own check passes, the channel's reserve with 82 free tracks against 71
     - +0.346
     - 0.00
     - +0.042 fast
     - 256 gcells
     - 0 router markers; kit DRC and LVS clean with fill
     - 797,318
     - R27: release run of 2.0 with the window change
   * - R28 register groups behind their own gates: release 2.0's power by gate and group, the first gated layout
     - 04bf1a6, be3f1b7
     - sign-off power, slack, clocks and electrical pass; own clock check fails
     - +0.394
     - 0.00
     - +0.072 fast
     - 142 gcells
     - 0 markers
     - not recorded
     - R28: register groups behind gates of their own
   * - R29 one side of the channel per gate, gates at their registers
     - 860424a, fbc2fa0
     - ECO: 1,427 markers at the channel's mouth
     - -2.6 after the ECO's broken route
     -
     - not judged
     - 32 gcells
     - 1,427 markers after the ECO
     - not recorded
     - R29 to R34: the gated clock tree
   * - R30 branch pads; crossbar's reach 310 um; builder's skew limit 0.15 ns
     - trials on R29's netlist
     - ECO routes clean at 310 um; own check skew 0.280 ns, slew 0.339 ns
     - +0.044 by the ECO
     -
     - passes by the ECO
     - 151 (310 um), 66 (limit 0.15)
     - 0 to 2,001 markers
     - not recorded
     - R29 to R34: the gated clock tree
   * - R31 clock wire model, three ECO rounds, pads beside their driver
     - ca83ead
     - own check skew 0.300 ns at 310 um
     - by the ECO only
     -
     - by the ECO only
     - 32, 67 and 151 gcells
     - 0 markers
     - not recorded
     - R29 to R34: the gated clock tree
   * - R32 larger leaf buffers, gates off the mouth, the readout's word flag moved (not kept)
     - trials
     - ECO skew 0.340 to 0.354 ns
     - -0.071 by sign-off at 280 um
     -
     - passes
     - 32 to 225 gcells
     - 0 markers
     - not recorded
     - R29 to R34: the gated clock tree
   * - R33 ``make signoff`` at 310 um, from a fresh clone
     - ca83ead
     - SIGNOFF FAIL: slack and electrical (the scan enable's slew); 27 checks pass, 80.73 mW
     - -0.265
     - -0.265
     - +0.041 fast
     - 151 gcells
     - 0 router markers; kit DRC and LVS clean with fill
     - 774,990
     - R29 to R34: the gated clock tree
   * - R34 setup margin of the ECO at 280 um
     - 5a1165d
     - sign-off slack and electrical pass; own clock check skew 0.392 ns
     - +0.077
     - 0.00
     - +0.033 fast
     - 32 gcells
     - 0 markers
     - not recorded
     - R29 to R34: the gated clock tree
   * - R35 release run of 2.1, ``make signoff`` from a fresh clone
     - 5a1165d
     - SIGNOFF PASS; every own check passes but the clock skew (0.392 ns)
     - +0.077
     - 0.00
     - +0.033 fast
     - 32 gcells
     - 0 router markers; kit DRC and LVS clean with fill
     - 779,010
     - R35: release run of 2.1
   * - R36 clock tree on the extraction rules, late branches in the ECO (seven trials on release 2.1's placement)
     - ccf0332 and trials
     - ECO; skew by the check's reading 0.273 ns (from 0.392)
     - +0.311 by the ECO's reading
     -
     - +0.074 fast by the ECO's reading
     - 10 gcells
     - 0 markers
     - not recorded
     - R36: the clock tree on the extraction rules
   * - R37 release attempt of ccf0332, ``make signoff`` from a fresh clone (stopped during DRC)
     - ccf0332
     - electrical failed (the scan enable's slew, 2.76 ns against 2.51); own clock check: skew 0.275 ns met, clock slew 0.308 ns against 0.300
     - passes
     -
     - passes
     - 10 gcells
     - 0 router markers
     - not recorded
     - R37: release attempt of commit ccf0332
   * - R38 release run of 2.1, ``make signoff`` from a fresh clone
     - 3277064
     - SIGNOFF PASS; every own check passes but the channel's (69 free tracks against 71); skew 0.274 ns
     - +0.385
     - 0.00
     - +0.073 fast
     - 10 gcells
     - 0 router markers; kit DRC and LVS clean with fill
     - 771,809
     - R38: release run of 2.1 at commit 3277064
   * - R39 routes kept to the tracks, the ECO's legalizer (three trials on release 2.1's placement)
     - c7dcc64 and trials
     - ECO; channel 96 free tracks (from 69); skew 0.259 ns by the check's reading
     - +0.582
     - 0.00
     - +0.074 fast
     - 9 gcells
     - 0 router markers
     - not recorded
     - R39: routes kept to the tracks, and the ECO's legalizer
   * - R40 release run of 2.1, ``make signoff`` from a fresh clone
     - c7dcc64
     - SIGNOFF PASS; every own check passes; channel 96 free tracks, skew 0.259 ns
     - +0.582
     - 0.00
     - +0.074 fast
     - 9 gcells
     - 0 router markers; kit DRC and LVS clean with fill
     - 771,588
     - R40: release run of 2.1 at commit c7dcc64
   * - R41 release run of 2.1, ``make signoff`` from a fresh clone
     - 6e33adc
     - SIGNOFF PASS; every own check passes; final layout the same to the byte as R40's
     - +0.582
     - 0.00
     - +0.074 fast
     - 9 gcells
     - 0 router markers; kit DRC and LVS clean with fill
     - 771,588
     - R41: release run of 2.1 at commit 6e33adc
   * - R42 memories apart: the kit's decks on release 2.1's gaps, six floorplan and ECO trials
     - d18671a, 360a011
     - filled layout; sign-off's slack, electrical and clocks
     - +0.108
     - 0.00
     - +0.081 fast
     - 94 gcells
     - 0 router markers; own gap check clean (release 2.1: 6 of 8 gaps fail)
     - not measured
     - R42: memories apart
   * - R43 release run of 2.1.1, ``make signoff`` from a fresh clone
     - 360a011
     - SIGNOFF PASS; every own check passes, the gap check among them
     - +0.108
     - 0.00
     - +0.081 fast
     - 94 gcells
     - 0 router markers; kit DRC and LVS clean with fill; own gap check clean
     - 772,822
     - R43: release run of 2.1.1 at commit 360a011
   * - R44 releases 2.1.1 and 2.1 rebuilt on a new machine; sign-off's deck on release 2.1's GDS again
     - 20b6bc7 (design 360a011), 6e33adc
     - SIGNOFF PASS at 2.1.1 with R43's final DEF and figures; sign-off's deck 1.6d passes release 2.1's GDS, the
       own gap check fails 6 of its 8 gaps
     - +0.108
     - 0.00
     - +0.081 fast
     - 94 gcells
     - 0 router markers; kit DRC and LVS clean with fill; own gap check clean
     - 772,822
     - R44: releases 2.1.1 and 2.1 rebuilt on a new machine, and the sign-off deck on release 2.1's gaps again
