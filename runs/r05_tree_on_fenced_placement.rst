R5: clock tree, spare cells and decap on the fenced placement
=============================================================

The back-end stages ran on the placement of R4 (commit 17bbf15): the clock tree with repair at the slow and fast
corners in all three modes, then spare cells and decap, then global routing with the layer adjustments lowered to
0.05 on every layer to see the remaining demand. The tree and repair gave::

    [INFO CTS-0901]  Latency 3440.3 - 3641.4 ps, skew 201.1 ps, largest slew at a register 189.6 ps   (clk)
    [INFO CTS-0901]  Latency 1800.3 - 1839.4 ps, skew 39.1 ps, largest slew at a register 190.0 ps    (ring_clk)
    clock tree: 1411 buffers, 1417 driven clock nets, widest drives 8 pins
    clock tree: func_slow   setup worst    0.102 tns     0.000 failing     0 at u_project.total[25]
    clock tree: func_fast   hold  worst      0.1 tns     0.000 failing     0
    clock tree: bist_slow   setup worst    0.102 tns     0.000 failing     0
    clock tree: shift_slow  hold  worst    0.204 tns     0.000 failing     0
    spares: 105 groups of 10, 1050 spare cells of 47661 instances (2.20%)
    spares: worst flop to group distance 105.3 um
    decap: 2779 sg13g2_decap_8, 35296 um2 of 784274 um2 of standard cells (4.50%)

The BIST mode now times clean: before its constraints held ``test_mode`` low, the raw ring reset reached the
core's synchronizer through the reset bypass with 32 ns of input delay, at -26.7 ns.

Global routing still stopped with overflow (GRT-0116), 4,952 in total, now mostly at the pin edges of the bank
macros that face spine A::

    Metal3          391521        198734           50.76%             2 /  0 / 552
    Metal4          386426        131177           33.95%             0 /  2 / 2017
    Metal5          757482        165888           21.90%             2 /  0 / 1456
    [INFO GRT-9011] Tightest area (1670.4, 302.4) (1699.2, 331.2) um: 204% of what detailed routing can fill
    [WARNING GRT-1285] 924 nets must cross the edge of the area from (1087.2, 324.0) to (2468.2, 547.2) um,
      but at these settings the router counts 765 tracks across it

Spine A takes the pin edges of five macros (banks 0, 1, 2, 3, 4 and the frame buffer face it), each with about 350
pins, and its rows are 70% full, above the plan's 65%. The spines' density follows from the 52% outline and this
arrangement, so the fix belongs to the floorplan, together with the channel (R3). Detailed routing, fill and the
GDS were not run. These figures rest on estimated wires, not extracted parasitics.
