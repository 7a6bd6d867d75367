R42: memories apart
===================

Release 2.1's GDS breaks the kit's rules where its memories meet. Cut out of the GDS of run R41's design (commit
6e33adc, rebuilt here to the same final DEF) and run through the kit's main and extra rules, the abutted edges give
NW.b and M2.b between the projection and transform memories, M2.b where rows 2 and 3 meet in columns 2 and 3, and
M1.b where columns 2 and 3 meet in rows 1 to 3. The kit's memories draw NWell up to their outline on three sides,
Metal1 0.06 um and Metal2 0.03 um inside it; each memory checked alone is clean but for the 1024x64 memory's own
``metal1_pin_Offgrid``, which lies inside it. The sign-off command's DRC passed the same GDS (``--only drc``, 49
minutes 46 seconds) and says why::

    PASS  drc          3 of 3 items passed, 2982 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

The own gap check now cuts each gap between two memories within 10 um out of the final GDS, with 10 um round it,
and runs the kit's decks on each cut, flat and without density. A deep run lists a marker in a repeated cell with
a few of its placements only (11 M2.b markers on the two-port memories' edge where the flat run gives 1,034), so
the cuts run flat. On release 2.1's GDS it fails six of the eight gaps, and passes the two corners where four
memories meet only diagonally::

    FAILED gap 0 between RM_IHPSG13_1P_1024x64_c2_bm_bist at (1682.72, 1217.20) and RM_IHPSG13_1P_1024x64_c2_bm_bist at (1682.72, 544.28): 0.00 um across, 784.48 um long: M2.b 1288 (at 2268.480, 880.740)
    FAILED gap 1 between RM_IHPSG13_1P_1024x64_c2_bm_bist at (1682.72, 1217.20) and RM_IHPSG13_1P_1024x64_c2_bm_bist at (898.24, 1217.20): 0.00 um across, 336.46 um long: M1.b 401 (at 1682.720, 1021.070)
    FAILED gap 7 between RM_IHPSG13_2P_256x32_c2_bm_bist at (0.96, 1217.20) and RM_IHPSG13_2P_256x32_c2_bm_bist at (0.96, 943.26): 0.00 um across, 702.83 um long: M2.b 1034 (at 528.050, 1080.230), NW.b 4 (at 417.850, 1080.230)
    macro gap check: 6 of 8 gaps break the kit's rules

The memories now stand apart by NW.b1's 1.80 um, rounded up to whole track pitches: 1.92 um between columns 2
and 3 and 2.52 um between rows 2 and 3 and between the two-port memories (specification, Gaps between memories).
The RTL and the synthesized netlist are release 2.1's, and every trial below runs the whole flow from the
floorplan on.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - floorplan
     - result
   * - a
     - the row gap taken half from each spine (both 202.78 um), gaps open to routing
     - global route 21 gcells over capacity; the grid took the 2.52 um gap for a spine and took 42 more straps
       out; detailed routing stalled at 25 to 30 markers for 18 minutes, on Metal3 to Metal5 in the column gap at
       (1,681, 328 to 340) um and on Metal5 over banks 1 and 2 beside it, where the global route had sent crossbar
       nets down the gap; stopped
   * - b
     - a, with the gaps and the corners closed to signal wires below Metal5 and the grid's spines only where rows
       fit
     - global route **171** gcells over capacity, over the guard of 100, tightest at bank 3's pin row beside the
       channel; stopped by the route stage
   * - c
     - b, with spine A at its height (204.04 um) and the whole row gap from spine B (201.52 um)
     - global route 94 over; detailed routing stalled at 71 markers after 13 iterations, 10 of them on one net
       laid on Metal4 over bank 3 between the memory's supply stripes (x = 1,498 um, y = 552 to 597 um) and others
       on Metal5 over bank 4's east end, where the global route had sent bank 0's read data round the crowded pin
       rows; stopped
   * - d
     - c, with Metal4 closed over the memories
     - the same placement and global route (94 over); detailed routing **0 markers** after 41 iterations; the
       layout tool's setup +0.288 ns and hold +0.078 ns after the route; kept, commit d18671a

The memories' LEF obstructs Metal3 over the whole macro and Metal4 only along its supply stripes. Release 2.1's
route had no signal wire on Metal3 or Metal4 inside a memory, and Metal2 only within 5 um of an edge, at the pins,
so trial d takes nothing from a layout that had closed.

The global route's overflow is not a smooth function of the floorplan. On the netlist of trial c, with everything
else kept, the floorplan of release 2.1 gives 9 gcells over capacity, as in run R40, while each change of the
memories' places gives far more: the gaps of c left open 94, a column gap of 0.96 um 116, the columns abutted with
rows apart 209, the columns apart with rows abutted 91. Nearly all of the overflow lies on gcell edges of no
capacity at the banks' pin rows in spine A, east of the channel's mouth, where release 2.1 had its 9. So release
2.1's figure lay at the low end of what this placement gives, and the guard of 100 stays as it was.

Sign-off's timing on trial d
----------------------------

``signoff run --only slack,electrical,clocks`` on trial d's filled layout passed the clocks and failed the other
two on one chain of the core clock, from the readout's ``acc_clear`` register to bank 4's address registers::

    fail setup/func/slow_1p08V_125C: -0.25587 ns (at least 0), u_readout.acc_clear$_DFF_PP0_/Q to u_accum.g_bank[4].u_bank.mem_address[6]$_DFFE_PP_/D; 10 of 14216 endpoints miss, by 1.825 ns in all
    fail slew/shift/slow_1p08V_125C: 2 pins over; worst _43261_/C 2.593 ns (at most 2.507), _54440_/A2 2.593 ns (at most 2.507)

The ECO's own timer read the same path at +1.125 ns. The difference lies in two buffers of the route stage's
repair, ``load_slew55337`` and ``load_slew55478`` (both ``buf_2``), which drive 1.87 and 2.43 mm of routed wire: at
the second, sign-off's delay into ``_43261_`` is 1.540 ns where the ECO's is 0.645 ns, and its far pins see 2.59 ns
of slew where the driver's output has 1.13 ns. The ECO's margins (0.20 ns of setup, 15% of slew) cannot hold such
a difference. The release layout of R40 had 107 nets over 1.5 mm and passed, so the risk was there before, on nets
that had enough slack.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - e
     - d, with each ECO round making the buffer or inverter that drives more than 1.5 mm of routed wire the 8x
       cell
     - 117 drivers in the first round and 6 in the second, 389 and 112 nets routed again; slack passes (setup
       +0.518 ns), but 4 pins of one 3.06 mm net from an inverter made the 8x cell, ``_16322_`` from spine A at
       x = 1,502 um to spine B at x = 1,690 to 1,845 um, read 2.80 ns against 2.51 ns; before the change that net
       had passed, so its new route read worse
   * - f
     - d, with the rule for buffers and inverters of the two smallest sizes on nets over 2 mm (flow/eco.tcl, Long
       nets)
     - 17 drivers, then 1; 72 and 7 nets routed again, 0 markers; ``--only slack,electrical,clocks`` passes all
       three, setup +0.108 ns, hold +0.081 ns; kept, commit 360a011
