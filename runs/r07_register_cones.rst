R7: logic cones follow their registers across the spines
========================================================

Tracing every net that crosses the line y = 600 um after the clock tree (R5) showed that scan chains and repair
buffering added no crossings of their own: only 10 scan links cross, the minimum for chains that reach spine B
from the south ports, and only 3 of 428 crossing signals cross more than once. The repeater strings came from how
the unit assignment split some logic cones between the projection channel and spine B: the projection's
subtraction and shift (``sample - mean``, then the block shift) ran its carry chain back and forth four times
through the channel, five large buffers each way. The readout's final select between the two words stayed in
spine A, so both 64-bit words and the result crossed.

Fix, commit efb804d: a gate that feeds only the data pins of listed registers, all in one region, now
goes to that region (``spine_register_inputs`` in the flow settings: every projection register, the readout word,
the scatter shift copies and the readout's bank tags).

.. list-table::
   :header-rows: 1

   * - figure
     - R4 and R5
     - R7
   * - nets with pins in both spines, flow check (limit 324)
     - 467
     - 404
   * - nets across the mouth of spine A / B, detailed placement
     - 481 / 508
     - 422 / 434
   * - placed WNS / TNS, slow corner, ideal clocks (ns)
     - +0.04 / 0
     - +0.83 / 0
   * - setup after the tree, func_slow (ns)
     - +0.22
     - +0.47, hold met
   * - global route overflow after the tree, adjustment 0.05 (Metal2 / 3 / 4 / 5)
     - 933 / 516 / 2,217 / 1,350 = 5,016
     - 206 / 575 / 1,617 / 1,479 = 3,877
   * - the same at the flow's adjustments (0.30 / 0.25 / 0.15 / 0.15)
     - 21,056
     - 17,285
   * - the same with no adjustment
     - not run
     - 180 / 29 / 1,393 / 33 = 1,635

The channel itself is nearly clear: its vertical overflow fell from 930 to 38 at adjustment 0.05, and to none
with no adjustment. What remains is in spine A at the bank pin edges of row 1, and on spine-to-spine nets whose
ends global placement puts east of the channel, over banks 4 and 6: it counts straight-line length and does not
know that these nets must go round through the channel.

Tried and reverted: the taper logic in the projection channel (the channel reached 92% and 572 nets crossed spine
B's mouth); only the taper register there (WNS -1.02 ns); an area-per-period repair setting (WNS -0.52 ns);
holding the readout word registers at the channel mouths (overflow worse at every setting). A run with only the
taper cone fixed gave 3,199 at adjustment 0.05, so about 700 of overflow is placement noise in spine A.

Not reached: a global route with no overflow, detailed routing and everything after it. Figures after the tree rest
on estimated wires.
