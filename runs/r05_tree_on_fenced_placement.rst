R5: clock tree, spare cells and decap on the fenced placement
=============================================================

The back-end stages ran on the placement of R4 (commit 17bbf15), with the stage scripts as committed in
``flow/backend.mk``: the clock tree with repair at the slow and fast corners in all three modes, spare cells and
decap, then global routing. The tree and repair gave::

    clk:       latency 3.64 to 3.85 ns, skew 208 ps, largest slew at a register 142 ps
    ring_clk:  skew 11 ps
    1,644 clock buffers; no clock net drives more than 7 pins
    repair: 407 setup buffers, 2,027 resized cells, 1,537 hold buffers (hold margin 0.1 ns)
    spares: 105 groups of 10 = 1,050 spare cells, 2.21% of 47,433 instances, worst flop to group 120.2 um
    decap: 2,765 sg13g2_decap_8, 4.50% of 780,177 um2 of standard cells

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS (ns)
     - hold WNS (ns)
     - before repair
   * - func and bist, slow
     - +0.220
     - +0.215
     - setup -0.27, hold -0.76 (733 ends)
   * - func and bist, fast
     - +3.21
     - +0.100
     - hold -0.33 (844 ends)
   * - shift, slow and fast
     - +15 and +20
     - +0.215 and +0.100
     -

TNS is 0 in every scene after repair. These figures rest on estimated wires, not extracted parasitics. The BIST
mode times clean since its constraints hold ``test_mode`` low; before, the raw ring reset reached the core's
synchronizer through the reset bypass with 32 ns of input delay, at -26.7 ns.

Global routing stopped with overflow, 21,081 at 37% total use, in two places: spine A east of the
channel, where 925 nets must cross an edge with 617 horizontal tracks, and the vertical channel, where about 500
nets leave spine A through about 370 tracks. With the layer adjustments lowered to 0.05 on every layer (an earlier
revision of the tree script, in a scratch run) the
overflow was 4,952, mostly at the pin edges of the bank macros that face spine A. The tightest area, from
(1670.4, 302.4) to (1699.2, 331.2) um, asked 204% of what detailed routing can fill, and 924 nets had to cross the
edge of the area from (1087.2, 324.0) to (2468.2, 547.2) um, which the router gave 765 tracks at these settings
(Log excerpts, R5).

A detailed route forced through a global route at zero adjustment, outside the flow, went from 65,000 to 381,000,
373,000 and 208,000 violations in 13 minutes, almost all in the channel and at its mouth, and was stopped as not
converging.

Spine A takes the pin edges of six macros (banks 0 to 4 and the frame buffer), each with about 350 pins, and its
rows are 70% full, above the plan's 65%. The spines' density follows from the 52% outline and this arrangement, so
the fix belongs to the floorplan, together with the channel (R3). Fill, GDS, views, DRC and LVS were not reached.
