R14: TopMetal2 fill, and the keep-out empty below TopMetal1
=========================================================

R12 failed one DRC rule, the kit's global TopMetal2 density (TM2.c, 25%), because the block drew no TopMetal2.
It also drew Activ fill into the keep-out, which supplied about 3% of the die's Activ. The requirements do not bar
TopMetal2 fill, and the corner is the chip's fuse bank, so nothing of the block below TopMetal1 may lie there,
fill included. This run starts from the ECO database of R12 and changes only the fill stage and the GDS stage.

TopMetal2 fill is drawn as 5 um squares 3 um apart, out of the keep-out and out of two landing bands along the
west and east edges (65 and 73.16 um, derived in the specification, Fill). No square is wider than 5 um, so
TM2.bR cannot apply between them. The own GDS check now measures TM2.bR on every TopMetal2 shape of the GDS,
fill included, with shielding off. The kit's deck reads drawn TopMetal2 only. On a test layout of drawn
TopMetal2 with two 10 um lines 4 um apart over 60 um, beside a 3 um line 4 um from a 10 um one, it marked only the
second pair, because the first wide line's own edge shields the other. The own check marks both.

Removing the keep-out's Activ fill left 33.6% Activ on the die and 23.8% in the northeast window (x from 1,668 um,
y from 962 um), against 35% and 25%. Three attempts followed, each measured on the whole GDS:

.. list-table::
   :header-rows: 1

   * - attempt
     - Activ, die
     - Activ, northeast window
   * - R12 without the keep-out's Activ fill
     - 33.6%
     - 23.8%
   * - 1: decap cells in free sites, one site from every other cell, no site within 0.18 um of routed Metal1
     - 34.5% (GDS stage's estimate)
     - 24.4% (estimate)
   * - 2: decap cells abutting any cell, row stretches free over three rows left to Activ fill (107,000 um2)
     - 34.9%
     - 24.9%
   * - 3: as 2 with the mix of decap sizes that covers most of each gap, Activ fill 0.42 um apart (AFil.b) and
       spaced by the kit's rules to the cells' and the macros' device layers, up to 80% of a tile
     - 35.8%
     - 25.2%
   * - 3, second: stretches free in both rows of an NWell pair, both rows cut alike (152,000 um2)
     - 36.1%
     - 25.3%
   * - 3, final: every cut starting on a grid of eight sites and ending four sites off it (124,000 um2)
     - 35.9%
     - 25.3%

In the final layout the fill stage places 25,883 decap cells (241,578 um2), leaves 1,622 row stretches open and
places 9,921 filler cells. The margin in the northeast window is 0.3%, about 2,000 um2 of Activ. Decap cells
beside logic cells raised no M1.b marker: the only M1.b markers of the kit's Metal1 table (1,203) lie on the line
x = 1,683.68 um where the macros of columns 2 and 3 abut, and the only NW.b markers (4) on y = 1,080.23 um inside
the two-port memories. Sign-off does not check inside the kit's memories.

What failed on the way:

- The first rule-based spacing still kept Activ fill only 0.6 um from a macro's outline. The kit's tables gave
  23,796 AFil.c and 5,611 AFil.d markers, because the memories draw Cont 0.31 um inside their outline and NWell
  0.23 um outside it. The fill now keeps the kit's spacing to the device shapes along each macro's outline too.
  Searching the macros' shapes in every tile took 15 minutes, so they are gathered once for each macro.
- Sign-off DRC of attempt 3 failed on one NW.b marker at (840.96, 986.58) in the vertical channel, where one row
  was cut from x = 840.48 um and the row sharing its NWell from 841.44 um. The NWell of the two end cells stood
  0.48 um apart. Both rows of an NWell pair are now cut alike.
- Sign-off DRC of the second layout failed on two pSD.b markers, at (892.64, 1073.52) and (808.64, 892.08), the
  same stagger across the VSS rail between two pairs. Cuts now start on a grid of eight sites and end four sites
  off it, so neighbouring cuts line up or end at least 1.92 um apart. A scratch check of NWell and pSD spacing on
  the streamed layout went from 2 pSD.b markers to none, with the NW.b markers inside the memories unchanged.

Figures on the final GDS, globally by the kit's density deck and in the lowest 800 um window by our own
measurement on the deck's window grid:

.. list-table::
   :header-rows: 1

   * - layer
     - R12 global (lowest window)
     - R14 global (lowest window)
     - kit minimum
   * - Activ
     - 36.5% (34.6%), with keep-out fill
     - 35.9% (25.3%)
     - 35% (25%)
   * - GatPoly
     - 19.6%
     - 18.8% (13.4%)
     - 15%
   * - Metal1
     - 38.2% (27.9%)
     - 38.1% (26.9%)
     - 35% (25%)
   * - Metal2
     - 36.9% (25.8%)
     - 36.9% (25.7%)
     - 35% (25%)
   * - Metal3
     - 38.3% (28.0%)
     - 38.3% (28.0%)
     - 35% (25%)
   * - Metal4
     - 42.2% (28.5%)
     - 42.2% (28.2%)
     - 35% (25%)
   * - Metal5
     - 49.2% (33.5%)
     - 49.2% (33.4%)
     - 35% (25%)
   * - TopMetal2
     - 0%
     - 31.2% (21.3%)
     - 25%, global only

Sign-off, each with ``--only`` on the layout of the row named::

    attempt 3     FAIL  drc  3 of 5 items passed, 1615 s
                      fail rule/NW.b: 1 of '5.1.NW.b : Min. NWell space or notch (same net). ...' at (840.96, 986.58)
                      fail pending/rule/TM2.c: nothing fails under the pending row microburst:drc:rule/TM2.c: remove the row
    attempt 3     PASS  lvs  11 of 11 items passed, 877 s
    3, second     FAIL  drc  3 of 4 items passed, 1600 s
                      fail rule/pSD.b: 2 of 'Min. pSD space or notch ... = 0.31' at (892.64, 1073.52), (808.64, 892.08)
    3, final      PASS  drc  3 of 3 items passed, 1590 s

The own GDS check on the final layout, and its cases::

    ok     no TopMetal2 (GDS layer 134) but fill (datatype 22)
    info   TopMetal2 covers 31.2% of the die in 54256 polygons
    ok     no TopMetal2 in the keep-out (1974.53 1321.11 2468.16 1761.48 um) or the landing bands (west 65.00 um,
           east 73.16 um, from the DEF die area)
    ok     TM2.bR: TopMetal2 keeps 5.00 um from every part wider than 5.00 um where they run side by side for
           over 50.00 um (0 wide parts)
    ok     no shape below TopMetal1 of microburst or its instances overlaps the keep-out (...)
    layout check (gds): passed
    layout case gds_clean: passes as it must
    layout case gds_topmetal2: fails as it must
    layout case gds_landing_band: fails as it must
    layout case gds_wide_pair: fails as it must
    layout case gds_keepout: fails as it must
    layout case gds_no_bands: fails as it must

On the GDS of R12 the same check fails on the keep-out: 5,240 shapes on 1/22 (Activ fill).

Not checked: LVS ran on attempt 3 (26,926 decap cells) and not again on the final layout, whose decap cells
differ only where rows were cut; the sign-off routing check, which the router's checker runs against decap cells
placed after routing, did not run; both run in the release run. The own cells check counted decap cells as
instances, so its spare share fell from above 2% to 1.35% (1,030 spare cells of 76,349 instances, 28,628 of them
decap cells). Decap cells are physical only, like the fillers, and the spare cell stage counts instances without
either, which gives 2.16%; the check now counts as the stage does. The fill was made on the placement of R12, and
the margin of the northeast window depends on it: on the placement of R13 the GDS stage measures 35.9% of Activ
and 25.1% in the worst window.
