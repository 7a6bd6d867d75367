R39: routes kept to the tracks, and the ECO's legalizer
=======================================================

Release run R38 (commit 3277064) left the own channel check at 69 free tracks at the busiest row of the vertical
channel, against the 71 that the specification asks (the least margin of 31 and the ECO reserve of 40). R39 found
the cause in the global route, tried three forms of the route and the ECO from the route stage on, and kept the
third. Every trial starts from R38's own databases up to the spare cells and decap (same netlist, placement and
clock tree) and redoes route, the three ECO rounds, fill and the GDS, about eight minutes each. Clock figures are
the own clock check's (slow corner, extraction with the slow corner's 12% more wire capacitance); "ECO's
reading" is the ECO stage's own extraction.

Where the tracks went
---------------------

The global route of R38 first ran on the track grid, stopped at 51 tracks over capacity after 13 rounds, and then
warned that the tracks could not carry the wires. It would route the upper layers off them, at the least pitch that
their rules allow or in step with the straps, unless the route is told to keep to the tracks (Log excerpts, R39). It
routed again with Metal4's resources raised from 347,419 to 404,679 and ended 10 gcells over capacity. In the
channel, at R38's busiest row (763.56 um), all 164 Metal2 wires lie on the 0.48 um tracks, but of the 187 Metal4
wires only 2 do: the rest stand at 0.415 um steps (the layer's width of 0.20 um and spacing of 0.21 um, on the 5 nm
grid) from x = 786.075 um, with 65 gaps of one step between runs of them. The check counts the tracks of the layout's
grid that a wire and its spacing block; a wire off the grid blocks two of them in most places, and the gap of one
0.415 um step that the router leaves is no track. So 187 wires blocked 221 tracks. R35, whose route gave the same
warning, had its Metal4 wires off the grid too (204 wires on 219 tracks); its count of 85 came from fewer wires on
Metal4, not from wires on the grid.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - a
     - the route stage's global route kept to the tracks
     - global route 9 gcells over capacity (R38: 10), detailed route 0 violations; every channel wire on the
       grid but one on each layer; channel **95 free tracks** at the busiest row (551.88 um: 359 signal, 2 clock,
       12 supply); skew 0.272 ns; but the second ECO round left setup at **-0.90 ns** (ECO's reading) on lane 4's
       tap sum
   * - b
     - a, with the ECO's cells that grow without room legalized at once with every other cell locked, and taken
       back if moved over 20 um; cells that the repair makes wider given room as clock buffers are
     - setup +0.50 ns (ECO's reading), channel 96; skew **0.305 ns** against 0.29 (insertion 2.719 ns)
   * - c
     - b, with room sought up to 150 um along the rows (from 40)
     - channel **96**, skew **0.259 ns** (insertion 2.674 ns), clock slew 0.263 ns; ``signoff run --only
       timing,electrical``: all 8 groups pass, setup +0.582 ns, hold +0.074 ns
   * - c'
     - c, with the late leaves' and branches' shared lines made one procedure
     - identical to c to the picosecond; commit c7dcc64

Trial a: the lane's setup
-------------------------

The failing path ran through ``_47803_`` (an ``xnor2_1``), which drove 0.136 pF at 1.76 ns of slew: the second
ECO round had moved it from (985.92, 412.02) to (880.80, 529.20) um and its load ``_47804_`` (an ``xor2_1``) to
(1224.00, 370.44) um, although neither had been resized. A copy of the ECO that printed the places of the clock
buffers grown without room showed the sequence. The round made three clock buffers of ``clk``'s readout branch
larger where no row had room (``clkbuf_leaf_2__00791_``, ``clkbuf_6_1_0__00791_``, ``clkbuf_7_1__f__00791_``) and
left them overlapping their neighbours; the slew repair that follows legalizes what it finds, and it moved
``clkbuf_6_1_0__00791_`` 250 um away and pushed ``_47804_``, beside the third buffer, into the place the first had
left. When the ECO then gave the far-moved buffer its size and place back, that place was ``_47804_``'s, and the
final legalization put ``_47804_`` 258 um away. R38 ran the same steps and moved ``_47804_`` 131.6 um, where its
path still met setup.

Trial b: the skew
-----------------

Legalized at once, ``clkbuf_7_1__f__00791_`` (``buf_8`` to ``buf_16`` at (975.84, 412.02) um, in the lanes'
rows) was moved 223.7 um and taken back, and the rounds gave their larger buffers back, since the latest pin came
no earlier. Every row within four rows and 120 um of it was full, with neither a gap nor a decap cell; so were
the rows round ``clkbuf_leaf_2__00791_`` (``buf_4`` at (1148.16, 415.80) um, beside the readout's word registers),
which drives the six latest pins, ``u_readout.near_word[...]``, at 2.719 ns. Without them the latest pin is at
2.699 ns. The branch to those registers runs from the readout's gate at (832, 507) um east to 1,063 um, back to
934, east to 1,032, back to 976 and east again to 1,148 um: the tree builder lengthened it to balance it. That
branch was left as it is.

Trial c
-------

With room sought up to 150 um along a row and two rows on either side, the third round made 7 leaf buffers and 3
branch buffers larger, of which 2 were taken back, and brought the latest pin from 2.628 to 2.585 ns by the ECO's
reading. By the check's reading the tree spreads 0.259 ns (2.674 ns insertion), from the frame buffer's memory
clock pin to the readout's word registers.

Open
----

- The slow view and the check's reading still differ from the ECO's reading by about 0.08 ns of insertion and
  0.01 to 0.02 ns of skew; the ECO aims at 0.20 ns with 0.03 ns of tolerance for that.
- The readout branch's detour is the tree builder's; the late step works round it.
- Trial c pushes up to 150 um of a row's cells by the width that a buffer gains (2.4 to 5.8 um); the route of the
  change then takes their nets again. No marker was left in any round.
