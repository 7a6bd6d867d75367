Microburst-SRE specification
============================

Microburst-SRE takes short bursts of thermal frames from the sensor front end, registers every frame of a burst
against the first one and accumulates a region of interest of each frame onto a grid at twice the resolution. After
the last frame of the burst it divides every grid point by its weight and streams the image out. The engine is one
flat block, ``microburst``, in IHP SG13G2, with a core clock of 106 MHz (9.434 ns), a ring clock of 12.5 MHz and
twelve SRAM macros. This document is the specification. The ports, registers and their ordering rules are in
*Microburst-SRE interface*, the units and their internal interfaces in *Microburst-SRE units*.

The reference model in ``model/`` implements every rule of this document bit for bit, and the RTL matches it.

Frames and windows
------------------

A frame has 160 columns and 120 rows of 14-bit radiometric counts, sent in raster order. Bits 15 and 14 of every
input pixel are ignored. Two regions of the frame are used.

.. list-table::
   :header-rows: 1

   * - region
     - rows
     - columns
     - use
   * - projection window
     - 28 to 91
     - 48 to 111
     - row and column sums for registration
   * - region of interest (ROI)
     - 36 to 83
     - 56 to 103
     - pixels accumulated onto the grid

Within the window, row index ``r`` and column index ``c`` count from 0. Within the ROI, ``u`` is the column and
``v`` the row, both from 0 to 47. The frame buffer holds the ROI four pixels a word: pixel ``(u, v)`` is in word
``12 v + u / 4``, bits ``16 (u mod 4)`` upwards, zero-extended from 14 bits. The ROI takes words 0 to 575.

Burst
-----

A burst has ``N`` frames, 4 to 16, set in the control register. Frame 0 is the reference: its spectra are stored and
its shift is zero. Every later frame is registered against frame 0. Every frame of the burst, frame 0 included, is
accumulated onto the grid with its own shift. After the last frame the grid is read out, divided and cleared.

Short-frame flag
----------------

STATUS bit 9, SHORT_FRAME, tells the host that a burst took a frame that a start of frame cut short
(*Microburst-SRE interface*, Short frames). The ingest reports a cut in the cycle in which it takes a start of frame
while the frame before it has not reached its 19,200th pixel. The sequencer collects the cuts of the burst in
progress in one register. In the cycle after the burst's first start of frame is taken, where the sequencer leaves
``STATE_IDLE``, the register takes that cycle's cut, which can only be of the burst's first frame, and while the
burst takes frames a cut sets it.

The ring core's status bundle takes the flag only while the sequencer is not in ``STATE_BURST``, which lasts from
the end of that cycle up to the start of the readout. The bundle therefore
keeps the flag of the burst read out last while the next burst collects its own, and takes the new flag from the
start of that burst's readout. The ring node copies it with the rest of the bundle and shows it as bit 9 of STATUS. The flag
costs three registers and 18 gates, the least of the definitions that we weighed:

- A cut after the last window also counted needs a second register in the core, since that frame's tail runs on
  into the readout and past it.
- Showing the flag of the burst in progress, or clearing it on a read, needs no hold in the bundle but tells the
  host nothing about the image that it has just read.

Registration
------------

Projections
~~~~~~~~~~~

For each frame the row sums ``S_row[r] = sum over c of p(r, c)`` and column sums ``S_col[c] = sum over r of p(r, c)``
are formed over the window, 20 bits unsigned. The row sums give the vertical shift (y), the column sums the horizontal
shift (x). Each axis is then processed alike, starting from its 64 sums ``s[k]``.

Reduction to 12 bits
~~~~~~~~~~~~~~~~~~~~

1. ``mean = (sum of s[k]) >> 6``, the total being 26 bits.
2. ``d[k] = s[k] - mean``, signed.
3. ``m`` is the largest ``|d[k]|``. The block shift ``b`` is the smallest value from 0 to 10 for which
   ``(m >> b) <= 2047``.
4. ``x[k] = d[k] >>> b`` (arithmetic shift, rounding towards minus infinity), which lies in -2048 to 2047.
5. Taper: ``y[k] = (x[k] * h[k] + 2048) >>> 12`` with the Hann table
   ``h[k] = min(4095, floor(4096 * 0.5 * (1 - cos(2 pi k / 64)) + 0.5))``.

The taper removes the jump between sample 63 and sample 0 that a scene with a gradient leaves after mean removal.
Without it that jump dominates the spectrum and locks the correlation peak at zero shift.

Transform
~~~~~~~~~

The 64-point transform is radix-2 decimation in time on 12-bit signed complex values. The input is loaded in
bit-reversed order (sample ``k`` to position ``bitrev6(k)``) with a zero imaginary part. Stage ``s`` runs from 0 to
5 with ``half = 2^s``. For every group start ``g`` (a multiple of ``2 half``) and every ``j`` below ``half``, the
butterfly takes ``a = X[g + j]`` and ``b = X[g + j + half]`` with twiddle index ``t = j * (32 >> s)``:

* ``pr = br * wr[t] - bi * wi[t]`` and ``pi = br * wi[t] + bi * wr[t]``, exact,
* ``qr = (pr + 1024) >>> 11`` and ``qi = (pi + 1024) >>> 11``,
* ``X[g + j] = sat12((a + q) >>> 1)`` and ``X[g + j + half] = sat12((a - q) >>> 1)``, for each of the real and
  imaginary parts.

``sat12`` limits to -2048 to 2047. The twiddles are ``wr[t] = floor(2047 cos(2 pi t / 64) + 0.5)`` and
``wi[t] = floor(-2047 sin(2 pi t / 64) + 0.5)`` for the forward transform. The inverse transform uses the same
procedure with ``wi[t]`` negated. Both scale by one half at each stage, so the output is the transform divided by 64.

Cross-power spectrum
~~~~~~~~~~~~~~~~~~~~

For bin ``k`` with the current spectrum ``F`` and the reference spectrum ``R``:

* ``cr = Fr * Rr + Fi * Ri`` and ``ci = Fi * Rr - Fr * Ri``, exact (25 bits signed).
* The product is normalized to unit magnitude by 12 CORDIC steps. If ``|cr| + |ci| < 32`` the result is zero.
  Otherwise ``(x, y) = (cr, ci)`` and ``(ux, uy) = (1240, 0)``, and if ``x < 0`` both become their negatives
  (``(x, y) = (-x, -y)`` and ``ux = -1240``). Then for ``i`` from 0 to 11, with ``>>>`` the arithmetic shift::

      if y >= 0:  x, y   = x + (y >>> i),  y - (x >>> i)
                  ux, uy = ux - (uy >>> i), uy + (ux >>> i)
      else:       x, y   = x - (y >>> i),  y + (x >>> i)
                  ux, uy = ux + (uy >>> i), uy - (ux >>> i)

  Each pair is updated from its old values. The result is ``(sat12(ux), sat12(uy))``, a vector of magnitude about
  2042 (1240 times the CORDIC gain of 1.6468) in the direction of the product. ``x`` and ``y`` need 27 bits.

Small products are set to zero because they hold little more than rounding residue, which is nearly equal in both
frames. Normalized to full magnitude, such bins vote for zero shift and pull the fit towards it: on the model's
realistic tremor cases the error was 5.1 sixteenths rms with only the exact zero excluded, and 1.2 with the threshold
at 32. The CORDIC angle of a product below 32 is also off by up to 7 degrees.

The normalized spectrum is inverse transformed. Its real parts ``c[n]``, ``n`` from 0 to 63, form the correlation.

Peak and sub-pixel fit
~~~~~~~~~~~~~~~~~~~~~~

The peak ``n0`` is the index of the largest ``c[n]``, the lowest index on a tie. With its circular neighbours
``cm = c[(n0 - 1) mod 64]``, ``c0 = c[n0]`` and ``cp = c[(n0 + 1) mod 64]``:

* ``den = 2 c0 - cm - cp`` (never negative) and ``num = 8 (cp - cm)``,
* the fraction in sixteenths is ``f = 0`` when ``den`` is 0, else ``f = sign(num) * floor((2 |num| + den) / (2 den))``,
  which lies in -8 to 8,
* the integer shift is ``n0`` when ``n0 < 32`` and ``n0 - 64`` otherwise,
* the shift is ``16 * integer shift + f``, in sixteenths of a pixel, from -520 to 504 (11 bits signed).

That range is the range of the number. Because the taper weights the middle of the window, a realistic scene
registers reliably up to about 10 pixels of shift, which is well beyond hand tremor.

A positive shift means that the scene moved towards higher column (x) or row (y) indices since frame 0. A flat
scene has all bins zero, so the correlation is zero, the peak is at 0 and the shift is zero. The peak value reported
on the ring is ``c0``. Frame 0 reports shift 0 and peak value 0.

Scatter
-------

ROI pixel ``(u, v)`` with value ``p`` of a frame with shift ``(sx, sy)`` lies at grid coordinate ``2 u - sx / 8`` in
grid pixels. In eighths of a grid pixel:

* ``hx8 = 16 u - sx`` and ``hy8 = 16 v - sy``,
* the base point is ``bx = floor((hx8 + 4) / 8)`` and ``by = floor((hy8 + 4) / 8)``,
* the phase is ``px = hx8 - 8 bx`` and ``py = hy8 - 8 by``, from -4 to 3.

The footprint has nine taps at ``(bx + i, by + j)`` for ``i`` and ``j`` in -1, 0 and 1. The per-axis weight is
``w(d8) = floor((124 - 10 d8) / 8)`` for a distance ``d8 <= 12`` in eighths, else 0, a tent of radius 1.5 grid pixels
scaled to 15. Its table by phase:

.. list-table::
   :header-rows: 1

   * - phase
     - -4
     - -3
     - -2
     - -1
     - 0
     - 1
     - 2
     - 3
   * - tap -1, ``w(8 + p)``
     - 10
     - 9
     - 8
     - 6
     - 5
     - 4
     - 3
     - 1
   * - tap 0, ``w(|p|)``
     - 10
     - 11
     - 13
     - 14
     - 15
     - 14
     - 13
     - 11
   * - tap +1, ``w(8 - p)``
     - 0
     - 1
     - 3
     - 4
     - 5
     - 6
     - 8
     - 9

Tap ``(i, j)`` has weight ``w = wx[i] * wy[j]`` (8 bits, at most 225) and value ``v = p * w`` (22 bits). A tap whose
grid point lies outside 0 to 95 in either axis is dropped. ROI pixels are taken in raster order, ``v`` outer.

Accumulation
------------

Grid point ``(hx, hy)`` is held in bank ``3 (hy mod 3) + (hx mod 3)`` at address ``32 (hy div 3) + (hx div 3)``.
Each word is ``{weight sum[23:0], value sum[39:0]}``. A tap adds its weight and value to the word of its grid point.
The nine taps of a footprint fall in nine different banks. Sums do not overflow: a grid point takes at most four taps
a frame, so 16 frames give at most 14,400 of weight and 2.4e8 of value.

Bank schedule
~~~~~~~~~~~~~

The scatter hands the banks its pixels in pairs, the second pixel two cycles after the first, and a pair at most
every four cycles. Every bank runs the same four-slot schedule for each pair, counted from the cycle ``t`` in which
the first pixel's tap reaches the bank:

.. list-table::
   :header-rows: 1

   * - cycle
     - port slot
   * - ``t + 2``
     - read of the first pixel's word (R1)
   * - ``t + 3``
     - read of the second pixel's word (R2)
   * - ``t + 4``
     - write of the first pixel's sum (W1): registered read data plus the tap
   * - ``t + 5``
     - write of the second pixel's sum (W2): registered read data, or the first pixel's sum where both words are the
       same, plus the tap

The next pair's first tap can reach the bank in cycle ``t + 4`` at the earliest, so its R1 follows W2 of the pair
ahead. The compare, the 40-bit add and the write-data select take one cycle from the registered read data to the
write port, and the nine banks stay in lockstep.

Pairs are columns ``2k`` and ``2k + 1`` of an ROI row, and the ROI's 48 columns make whole pairs, so a row's last
pair is followed at once by the next row's first. This is the schedule of the nine lanes that the design is built
with, and the only one that the RTL supports.

Neighbouring pixels of a row lie two grid points apart, so the west column of a pixel's footprint (``bx - 1``) is
the east column of the pixel before it, and the three taps there hit the same words in the three banks whose
column is ``(bx - 1) mod 3``. From release 2.0 on such a word is written once, by the later tap, and read once, by
the earlier one. The sum stays in the bank's pending register in between:

- Within a pair, where the second pixel's tap is shared, R2 and W1 are left out. W2 adds the second tap to the
  first pixel's sum, as the forward path did before.
- Across pairs, where the next pair's first tap reaches the bank in cycle ``t + 4`` and is shared, W2 and the next
  pair's R1 are left out. The pending register holds W2's sum through the next pair's two read slots, and the
  next pair's W1 adds its tap to it and writes it.

A tap is shared only when it is kept and its pixel is not the first of a row. The pixel before it then has its tap
in the same column and rows, so that tap is kept too. In every pair each bank does at most one of the three: a
word shared within the pair, one handed on to the next pair, or one taken over from the pair ahead, since three
neighbouring pixels never share a grid point. A slot left out keeps its place in the schedule with the memory's
enable low, so the latency and the lockstep of the banks are those of release 1.2. A word left unwritten is
written three cycles later, by a tap that the bank already holds, so every word is complete when the scatter
reports the frame done. A next pair that arrives later than ``t + 4``, after a stall of the frame-buffer read,
takes nothing over, and W2 writes as before. A row's first pixel shares nothing, and neither does a frame's
first, since a frame starts a row. A core reset aborts the burst and the grid is cleared before the next one
(*Microburst-SRE interface*, Resets), so a sum that it cuts off is never read out. BIST runs in reset with the
scatter idle.

The shared flag comes from the footprint's geometry and not from an address compare: the scatter marks a row's
first pixel, and each bank compares the base's ``bx mod 3`` with a constant. Every enable and operand select of
the bank port is registered, one cycle ahead of its slot, so the one-cycle path from the registered read data to
the write port keeps one 2:1 select, the 40-bit add and the write port. The carried sum passes the same select
and adder with nothing added, and adds no input to them.

Taps of weight 0 (phase -4 on either axis) are still read and written. They occur only in frames whose shift has
that phase, none of which falls in the peak window of the sustained workload (Power).

A full-rate frame at shift ``(0, 0)`` keeps 20,449 taps, of which 3,432 are shared within pairs and 3,289 across
pairs, so each bank group makes 13,728 reads and 13,728 writes instead of 20,449 each, 32.9% fewer. The frame
scattered in the peak window of the sustained workload keeps 20,164 taps and leaves out 33.1% of the accesses.

Readout
-------

The readout walks the grid in raster order (``hy`` outer, ``hx`` inner). Each point gives
``q = floor(4 * value sum / weight sum)``, the average pixel in unsigned 14.2 format (16 bits), or 0 where the weight
sum is 0. Every word is cleared as it is read, so the grid is empty for the next burst.

Timing of the work
------------------

With nine lanes the scatter accepts one ROI pixel every two cycles, 4,608 cycles a frame. From the acceptance of an
ROI pixel (it leaves the frame-buffer read register into the scatter) to the first bank write of its taps is at most
10 cycles without contention. Registration takes at most 3,516 cycles, from the cycle in which the last pixel of the
window is taken to the registered shift (1,058 for the reference frame), and its counters fix that length for any
image. At one input pixel a cycle, the window of frame ``n`` ends 10,345 cycles before the ROI of frame ``n + 1``
starts to overwrite the frame buffer, so registration and scatter of frame ``n`` fit with room to spare. When they do
not, the ingest holds ``pix_in_ready`` low rather than overwrite an unread word.

Power
-----

From release 2.1 on the block must draw at most 85 mW in the peak window of the sustained workload, the bench's
run ``test=workload`` on case ``tremor4`` (release 2.0: 100 mW). The window is the full-rate scatter of frame 2 while frame 3 streams in,
4,324 core cycles from the bench's ``window_start_ns`` to its ``window_end_ns``. The figure is sign-off's power of
the final netlist with its extracted parasitics, at the typical corner in mode ``func``, with the activity of that
run on the final netlist. The static analysis costs a memory's clock edge by the signal probabilities of its
enables, taken as independent, so a bank's figure follows the share of cycles with its enable high.

Release 1.2 drew 117.3 mW in that window (run R22, from the sign-off power run of R21):

.. list-table::
   :header-rows: 1

   * - kind
     - mW
   * - nine bank macros
     - 77.3
   * - scan flops (mostly their clock pins)
     - 21.8
   * - clock tree (leaf buffers 4.4, skew delays 2.5)
     - 10.4
   * - logic and repair buffers
     - 6.8
   * - other memories, spare flops, gates and ties
     - 1.0

Each bank was enabled in 98% to 100% of the window's cycles, for 19,188 reads and as many writes in all. The
words shared by neighbouring pixels (Bank schedule) leave out 33.1% of them. We predicted the banks at 77.3 x
0.669 = 51.7 mW and the block at about 91.7 mW, 25.6 mW less, with the rest unchanged. The counts of release 2.0's
RTL in the window are 12,837 reads and 12,837 writes, and the respin's layout draws 91.8 mW (run R24):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.2 (mW)
     - release 2.0 (mW)
   * - nine bank macros
     - 77.3
     - 52.3
   * - scan flops
     - 21.8
     - 21.8
   * - clock tree (skew delays)
     - 10.4 (2.5)
     - 10.4 (2.4)
   * - logic and repair buffers
     - 6.8
     - 6.5
   * - other memories, spare flops, gates and ties
     - 1.0
     - 0.8
   * - total
     - 117.3
     - 91.8

The release layout after the window change (Spines and channels) draws 91.6 mW in the same window, 52.6 mW of it in
the twelve memories (run R27).

The other measures that we weighed, with their figures from run R22:

- Taps of weight 0 left out: none in the window, whose frame has phase indices 7 (x) and 4 (y), so no saving
  against the target. The average over all shifts would be about 8% of the bank power.
- Enable-based gating of register groups that hold, such as the banks' pair registers (about 150 flops a bank,
  loaded one cycle in four): about 4.6 mW, at the price of 18 more gates on the scan enable and their trees. Not
  needed for release 2.0's target; release 2.1 takes it up for every such group (below).
- Memories idle in the window are already idle: the projection memory is not enabled, the transform memory's
  clock is gated and the frame buffer reads 540 times.
- The spare flops stay on clock leaves (0.5 mW), because a tied clock pin would cost a metal change at the next
  metal-only change, as release 1.2 showed.

In release 2.0 the banks' and the scatter's gates are open in every cycle of the window, so their 3,182 registers
are clocked in every cycle, whether they load or hold; a flop that holds still draws its clock pin's power (4.5 uW
at every edge). Release 2.1 puts each register group that loads in a quarter to a half of the window's cycles
behind a gate on its load condition (Clocks, resets and modes). The bench's probes count the share of edges at
which each group loads (run R28): 25% for each bank's first and second pair, 32.3% for the pending sum, 33.0% for
the memories' read registers, 50% for the lanes' and the crossbar's taps, and none for the BIST registers. We
predicted 9.6 mW less, 82.0 mW, and the first gated layout draws 81.4 mW (run R28):

.. list-table::
   :header-rows: 1

   * - kind
     - release 2.0 (mW)
     - first gated layout (mW)
   * - twelve memories
     - 52.6
     - 52.6
   * - scan flops
     - 21.9
     - 14.4
   * - clock tree and gates
     - 10.0
     - 9.0
   * - logic, repair and hold buffers
     - 6.6
     - 5.1
   * - spare flops and the rest
     - 0.5
     - 0.3
   * - total
     - 91.6
     - 81.4

The load enables' multiplexers go with the gates, which takes 1.5 mW of logic and repair buffers and 3,199 cells.

The release layout of 2.1 draws 80.0 mW in the window, 52.6 mW of it in the memories, 14.6 mW in the scan flops
and 7.4 mW in the clock tree with its 65 gates (run R40). Its tree, built on the kit's extraction rules (Clock
tree), needs no skew pad, where release 2.0's had 565 and the first release build of 2.1 270 (run R35, 80.9 mW).


Clocks, resets and modes
------------------------

``clk`` drives everything but the ring node. Release 2.0 gated it for four units (registration, scatter, banks,
readout). From release 2.1 on, the register groups of the banks, the memory wrappers, the lanes and the crossbar,
which load in a quarter to a half of the window's cycles, stand behind gates of their own, whose enable is the
unit's enable and the group's load condition (units document, Clock gates). There are 65 gates, each on ``clk``
itself, so that no clock passes two gates: four at the top on the units' enables and 61 inside the units. Every
gate is the kit's gating cell with its test enable on ``scan_en``, so every register shifts in mode ``shift`` and
the chains are those of an ungated design. The timer checks each enable's setup and hold at its gate (gating
checks) in every mode and corner. ``ring_clk`` drives the ring node. The two
clocks are asynchronous; every crossing ends on a two-flop synchronizer or on a held bundle qualified by one, and
the constraints bound each crossing to one core period. Each reset has its own synchronizer, bypassed by
``test_mode``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - held
   * - ``func``
     - 9.434 ns
     - 80 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0
   * - ``bist``
     - 9.434 ns
     - 80 ns
     - ``bist_mode`` 1, ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``test_mode`` 1, ``scan_en`` 1

Scan has eight chains, 0 to 6 on ``clk`` and 7 on ``ring_clk``, so no chain crosses a domain. Flops are swapped for
scan flops after the floorplan and stitched by location after global placement; a flop whose output feeds only one
flop of its domain is stitched just ahead of it, so every synchronizer stays together and no chain ends on a first
stage.

Clock tree
~~~~~~~~~~

``clk`` enters on the south edge at the mouth of the vertical channel, and its tree is built after
placement with buffers no more than 500 um apart on the builder's estimate. A branch that the router takes round
a macro is longer, and the slew limit at every pin of the tree (below) judges it. The tree reaches the free
registers, the memories outside the banks and the 65 clock gates, and behind each gate a tree of its own is
balanced against the rest. The builder
balances on its estimates, which the clock tree stage bases on the kit's extraction rules, and it spends no skew
on the data paths: on the platform's wire values alone the routed tree spread over 0.530 ns, with bank 1's read
register behind the longest way of the trunk the latest (run R35), and on the rules over 0.335 ns (run R36).

The ECO stage works in three rounds, each on the routed and extracted result of the one before, so each round
measures what the round before changed. The ECO does not guarantee the bounds below. The own clock check measures
the last round's result on the final layout against them, at every pin of the tree, and ``make signoff`` fails if
one is missed (it failed the skew of run R35). A round goes through these steps in order:

- Clock slew. The driver of a clock net whose loads see more than 0.27 ns at the slow corner becomes the largest
  clock buffer, because the builder joins some branches straight over a macro and the router takes them round it.
  A clock gate comes in one size, so where a gate's loads see such a slew the buffers that it drives are made one
  size smaller instead (run R37: 0.308 ns behind bank 3's BIST gate), and the late step leaves them at that size.
- Late leaves and branches. The leaf buffers of the pins within 0.03 ns of the latest, and the buffers of a branch
  whose every pin lies that close to the latest, are made one size larger. A larger cell takes room in its own row
  or in the two nearest rows on either side, where the cells beside it move into the gaps and decap cells within
  150 um. Only as many decap cells go as the room needs, nearest first, and a fixed cell ends the search. The
  lanes' and the readout's rows round the latest leaves had no room within 120 um (run R39). Where no row has room,
  the cell is legalized at once with every other cell locked, and takes its size and place back if it moved more
  than 20 um. Left overlapping, such a buffer had been moved by the repair's own legalization, which pushed a gate
  of a lane's sum into the place it left and, once the buffer came back, 258 um away (run R39). The round's larger
  buffers are then measured and given back their sizes unless they bring the latest pin 5 ps earlier, since in a
  tight tree each loads the buffer before it (run R36). A later round may make such a buffer larger again.
- Pads. Where the spread still exceeds 0.23 ns, pins that arrive over 0.20 ns before the latest get a pad, but only
  where a pad of 0.30 ns, the most that a pad was seen to add, cannot pass the latest pin. A local branch whose
  every pin is early gets one pad at its top, a copy of the buffer that drives it, and other early pins a pad on
  their leaf net. Each round first takes out the pads whose pins end up after the latest pin that no pad delays.
  In effect only pins more than 0.30 ns early are padded, and a spread between 0.23 ns and the bound can stay.
  Pads placed on the delays that pads mostly add left over a thousand router markers at the channel's mouth (run
  R36). Release 2.1's tree has no pad (run R40).
- Long nets. A buffer or inverter of the two smallest sizes that drives more than 2 mm of routed wire becomes the
  8x cell. The layout tool's extraction reads such a net's delay and the slew at its far pins short of sign-off:
  on 2.43 mm of wire from a buf_2 sign-off found 1.38 ns more on the path, 0.26 ns past the clock, and 2.59 ns of
  slew at a far pin against the cells' 2.51 ns, where the ECO's timer had 1.1 ns in hand (run R42). Each such net
  is routed again. Taken from 1.5 mm and for every size, the rule changed 123 drivers, and the new route of a
  3 mm net read 2.80 ns at its far pins where the old one had passed (run R42).
- Repair. Setup, hold at the fast corner and slew and capacitance are repaired on extracted wires after the clock
  changes. A cell that the repair makes wider takes room as a larger buffer does, and where it takes its size back
  the next round repairs what is left. The round's changes are then routed on the tracks (Spines and channels).

The fill stage runs after the last round, so the sites that the rounds free are filled with decap and filler
cells again. The own checks of decap and spare cells read the final layout (run R40: decap 39.18% of the
standard-cell area, spare cells 2.17% of the instances with the farthest flop 103.8 um from a group).

The readout's and the scatter's gates in spine A drive registers on both sides of the channel's mouth, and the
builder, which moves each gate towards the middle of its registers, put such gates into the vertical channel:
the clock climbed the channel to them and their branches came back down. The clock tree stage therefore sets
these two gates at the channel's mouth, 12 um below the strip kept free of logic and 20 um apart, next to the
root of ``clk``, and fixes them there. Every other gate serves registers on one side of the channel, and the
stage places it at the middle of the clock pins that it drives, where the builder puts the first buffer of its
branch. While the tree is built the channel's narrow part is closed to the tree's own buffers, so that only
trunks cross it. Repair may use it afterwards.

The tree's depth comes from the die and the gates. In run R33 the root buffer's trunk climbed the channel and
reached bank 6's gates, 1.2 mm away, after seven buffer stages and 1.30 ns at the slow corner; the gate added
0.28 ns and its branch two to three stages. The gated registers are therefore the latest, and the free registers
near the root are balanced to them by the builder and, where it falls short, by the ECO.

The bounds on the tree come from the tightest budget that it shares, the bank read. Release 2.1 puts a bank's
macro and its read register behind two gates (``u_cg_control`` and ``u_cg_read``) that hang on the same part of
the tree, so the branches that launch and capture the read share the tree down to the gates and part only there;
the derivation below still bounds the clock's cost by the whole insertion delay, and so holds for the new tree
unchanged. The macro's clock to
output of up to 7.6 ns, 7.98 ns with the 5% derate, the read register's setup of up to 0.34 ns and the setup
uncertainty leave 9.434 - 0.28 - 7.98 - 0.34 = 0.83 ns. The select gate and wire in front of the register
take 0.24 ns (run R12), so 0.59 ns is left for the clock. The clock costs a path its skew and the 5% OCV on the branches that
launch and capture do not share, 0.05 of each branch's delay below their common point, so at most 0.1 of the
insertion delay. We give each half:

.. list-table::
   :header-rows: 1

   * - bound, each clock, slow corner, extracted wires
     - value
   * - skew over the register and memory clock pins
     - 0.29 ns
   * - insertion delay, latest clock pin
     - 2.95 ns
   * - slew at every pin of the tree, gates included
     - 0.30 ns

Release 2.1's layout has ``clk``'s skew at 0.259 ns and its insertion delay at 2.674 ns (run R40), its tree built on
the extraction rules; the tree of the earlier flow left the skew at 0.392 ns (run R35; the runs of R29 to R39 give
the attempts). Sign-off's timing of the bank read and of every other path, with the real skew and OCV, passes.

Hold sets no tighter bound. It is repaired at the fast corner, where the tree's delays are about 0.42 of
the slow corner's, and the memories' input hold of up to 1.05 ns already asks about 0.7 ns of delay on the
write path, which has several nanoseconds to spare. ``ring_clk`` has no memory and an 80 ns period, and is
held to the same bounds.

Floorplan
---------

The floorplan script derives every size below from the netlist. The outline was sized from the netlist of
the first RTL freeze (run R11) and is held since, so later changes move the utilization and never the die.
Each run prints the results; the figures here are those of release 1.1 (run R16), with the gaps between
memories of release 2.1.1 (run R42).

The macros stand in four rows of three columns with their pin edges facing two horizontal spines. Pixels enter on
the west edge at spine A and leave on the east edge at spine B, below the keep-out. Ring, clock, reset and test
ports sit on the south edge, at the foot of the vertical channel.

.. list-table::
   :header-rows: 1

   * - row (from south)
     - orientation
     - column 1 (west)
     - column 2
     - column 3 (east)
   * - 4
     - R0, pins down to spine B
     - bank 7
     - bank 8
     - keep-out and spare cells
   * - 3
     - MX, pins up to spine B
     - transform memory over projection memory
     - bank 5
     - bank 6
   * - 2
     - R0, pins down to spine A
     - frame buffer
     - bank 3
     - bank 4
   * - 1
     - MX, pins up to spine A
     - bank 0
     - bank 1
     - bank 2

Spine A holds the ingest, the scatter with its lanes and crossbar, the bank units of banks 0 to 4, the
sequencer and the readout's read issue and selection of banks 0 to 4, whose word register stands at the mouth
of the vertical channel. The ring's core-clock side stands in spine A west of the crossbar. Spine B holds the
transform, cross-power and peak units, the bank units of banks 5 to 8 with the crossbar's copy of the pixel
controls and base that they share, and the readout's selection of banks 5 to 8, word register, divider, point
buffer and output stage, beside the output pins. The south stretch of the vertical channel, between banks 0
and 1 and above the south pins, holds the ring node and the BIST controller. The projection logic sits in its
channel, its reduction in spine B. Global placement fences each unit into its region, and a gate that feeds only
the data pins of registers in one region follows them, so no logic cone is split across the channel. The crossbar
is fenced to the mouth of the vertical channel, 250 um to each side, between the lanes and the taps of both
spines (run R9). Each bank unit lies along its macro's pin edge, because less than 1 ns is left after the read
data.

The assignment follows the nets that cross the channel (run R16). Release 1.0 counted 404, of which two groups
were outside this plan: the address and write logic of banks 5 to 8, driven from spine A because synthesis shared
it with the base registers there (38 nets), and the ring ports on the south edge, which ran to the ring node in
spine B (21). Banks 5 to 8 now take their pixel controls and base from a register copy of their own in spine B,
so the base crosses once, as the scatter's 16 result bits, and their address and pair logic follows their
registers. The ring node sits above its ports. Its core side sits in spine A, where the frame count, the scatter
cycles and the shifts already are, so only the registration's peak values cross to it, and the BIST controller
beside the node leaves only its bus and the flags of the six northern macros crossing. With the output stage in
spine B the quotient no longer crosses back, only the credit return. The count was 340 against the budget of
356 that the channel then gave (348 since the gap between columns 2 and 3, below): 126 taps and base bits of
banks 5 to 8, 99 of the readout's words, tags and bank requests, 64 status and result bits, 22 of the BIST bus
and flags, 9 of the bank units' address and write logic, 8 scan ports and 12 clocks, resets, constants and split
cones.

Two placements follow from the global route (run R16). Spine A is 3.78 um lower than in release 1.0 (Outline),
and its horizontal tracks east of the channel's mouth, already the tightest area then, ran over: with the
ring's core side beside the node, in the crossbar's region, 582 gcells were over capacity, and nets were pushed
into the macro rows. The core side moved west of the crossbar, and the word of banks 0 to 4 is registered at
the mouth, where it turns north, instead of under the word register in spine B, from where it ran back west
along the spine. The global route then left 22 gcells over capacity, as in release 1.0, and the detailed route
closed with no marker. After detailed placement spine A holds 72.9% of its rows, the crossbar's region 91.6%, its
west part 76.8%, the channel's south stretch 75.5% and spine B 66.1%.

The vertical channel is the only north-south path between the spines, since the bank macros block Metal2 and
Metal4 and Metal5 runs east-west. Its 110.88 um hold 230 tracks on each of Metal2 and Metal4 at 0.48 um, with the
spacing kept to both macro edges. The flow check counts the nets with pins in both spines. Their budget is derived
from the routed channel of run R12 at its busiest track row (563.22 um, beside the frame buffer), which every
north-south wire must cross. The count takes a net when it has pins south of a line 10 um inside macro row 2
and north of a line 10 um inside macro row 3, so the south stretch and the south pins count to the south. The
uses other than the crossing nets are those measured there. The core's margin
(Outline) took 0.96 um from each side of the channel and the gap between columns 2 and 3 (Gaps between memories)
1.92 um more, and with them 16 of the 476 tracks, which come out of the crossing nets:

.. list-table::
   :header-rows: 1

   * - use of the 460 tracks at that row
     - tracks
   * - via stacks of the grid under the TopMetal1 straps
     - 12
   * - clock tree
     - 11
   * - signal wires that the count does not see (into the projection channel, repeater branches, jogs)
     - 18
   * - left free, the least margin at which the channel has been seen to route
     - 31
   * - reserve for a metal-only ECO
     - 40
   * - nets with pins in both spines
     - 348

The 18 tracks are the 422 signal tracks of that row less the 404 nets that the flow check counts on the same
design. The ECO reserve assumes that a change across the channel takes its cells from the four spare groups that
stand within 75 um of the channel's ends, two in spine A's mouth and two at the north end, because the crossing
buses enter the channel there. Each of their 40 cells adds at most one net across, its output or one input brought
from the far side. The next groups stand 97 um or more away, inside the spines. Each group more or less in the
reserve moves the budget by 10 nets.

The routed channel of release 1.1 (run R18, 340 counted nets) was measured in the same way. At its busiest row
(676.62 um) 374 tracks carry signals, 14 the clock and 12 the grid's stacks, and 68 are free, where R12 left 31.
So the channel has 37 tracks more room than the least margin at which it has been seen to route, 3 fewer than the
reserve of 40. The difference lies in the wires that the count does not see, 34 at that row where R12 had 18,
and in 3 more clock tracks. The four spare groups within 75 um of the channel's ends stand two at spine A's mouth
and two at the north end, as the reserve assumes.

The routed channel of release 2.0 (run R25, 317 counted nets) keeps 65 free tracks at its busiest row (593.46 um:
375 signal, 16 clock, 12 supply), 6 short of the least margin and the reserve. The clock gates at the channel's
mouth (Clock tree) took the clock from 21 tracks to 16, and the counted nets stay 39 under their budget, but the
wires that the count does not see took 58 tracks there, and between 46 and 58 on other placements of the same
netlist. Most of them are the 39 nets from spine A to the projection unit in the projection channel, 29 of which
carry the window's pixels with their row, column and end from the ingest. The projection channel lies north of
the narrow part and is reached only through it. The rest are the router's jogs. The budget above counts 18
tracks for them, so it holds only on the best of those placements.
Of the 8 clock nets at that row, 3 are the roots of the gated trees, which the builder takes to a buffer north of
the narrow part, and 3 are branches from those buffers back down to spine A. A trial that gave each gate of spine A
a buffer of its own at the channel's north end for its registers of spine B took the clock at the busiest row
from 16 tracks to 12, but the signal wires there rose to 376 on its placement, so the routed channel kept 68 free
tracks before the ECO (run R25's record). It was not kept, and a second form of it failed the skew bound (run
R26).

Release 2.0 therefore takes the window's position off the channel. The ingest marks the first pixel of each
window, and the projection unit counts the row and column itself (units, Projection), so the pixel, its valid
flag and the mark cross, 16 nets where the window took 29 at the busiest row of R25. From R25's figures we
predicted 13 signal tracks more room, 78 free on a placement like R25's. The release layout (run R27, 317 counted
nets) keeps 82 free tracks at its busiest row (544.32 um, the foot of the narrow part: 360 signal, 14 clock, 12
supply), 11 over the least margin and the reserve. On the three placements of the changed netlist with the window
pixel's registers and their load enable in spine A, the count ran from 82 to 84 before the ECO (run R26).

Release 2.1's first build kept 85 free tracks (run R35), and the build with its clock tree on the kit's extraction
rules 69 (run R38, at 763.56 um: 384 signal, 3 clock, 12 supply), two short of the least margin and the reserve.
In both the global route, finding that the tracks could not carry its wires, had laid Metal4 off them at the
least pitch of the layer's rules, 0.415 um: at R38's busiest row 185 of its 187 Metal4 wires lay off the 0.48 um
grid and blocked 221 tracks, with gaps of one such step between them that no wire on the grid can take. The route
stage's global route and the ECO's incremental ones therefore keep to the tracks, and a metal-only change must
route the same way (run R39). Kept to them, the global route of release 2.1 ends 9 gcells over capacity, in the
lanes' rows of spine A east of the channel's mouth (tightest from 1,022 to 1,051 um east and 446 to 475 um north),
and detailed routing closes them with no marker (run R40). The own channel check counts the free tracks at every
track row of the routed channel's narrow part on the final layout and fails below 71, as it failed run R38's
layout at 69. The release layout keeps 96 free tracks at its busiest
row (run R40, at 551.88 um: 358 signal, 2 clock, 12 supply), 25 over the least margin and the reserve, with the
same 325 counted nets and 9 gcells over capacity at global route where R38 had 10.

Release 2.1.1's channel is 8 tracks narrower (Gaps between memories), so its budget is 348 nets, and the flow
check counts 354 on the stitched placement. The check reports that miss as open, since the open list names it.
The routed channel keeps 76 free tracks at its busiest row (run R43, at 544.32 um: 369 signal, 3 clock, 12
supply), 5 over the least margin and the reserve, with 327 connections with pins in both spines by the own
channel check and 94 gcells over capacity at global route.

Outline
~~~~~~~

Utilization is the cell area A of the synthesized netlist, every flop counted at the area of the scan flop
that replaces it, over the outline less the macros M and the keep-out K. M is ten 1024x64 macros of
784.48 x 336.46 um and two 256x32 macros of 702.83 x 136.97 um, 2,831,995 um2. K is a fifth of the width
by a quarter of the height, 5% of the outline. At 52%:

.. math::

   W H = \frac{A / 0.52 + M}{0.95}, \qquad W = 1.4\,H

H is rounded to a whole number of rows (3.78 um) and W then to a whole number of sites (0.48 um), so the
area and the utilization stay as derived while the aspect ratio moves by less than 0.1%. The netlist of the
first RTL freeze, A = 674,897 um2 (36,377 cells, 6,231 flops), gave 2,468.16 x 1,761.48 um at 51.98%, the
specification's die area. That outline is held: the netlist of release 1.1 has A = 679,453 um2 (36,796 cells,
synthesis placing the same logic in 0.7% more area), which is 52.34% of the outline.

Every shape of the block must lie inside the outline, since the chip abuts its rings, rails and neighbours to
it. The macros keep their layouts inside their boundary on the outer edges. Standard cells do not: measured
on the kit's cell layouts, NWell and pSD reach 0.30 um past a cell's east or west edge, and NWell 0.39 um, pSD
0.18 um and the Metal1 rails 0.22 um past its north or south edge. The core, which holds the rows and the
macros, therefore stands back from the outline by that reach plus half of the kit's NWell spacing (NW.b,
0.62 um), so that a neighbour with the same margin abuts cleanly:

.. list-table::
   :header-rows: 1

   * - edges
     - reach past the cell
     - plus half of NW.b
     - margin, rounded up
   * - west and east
     - 0.30 um
     - 0.61 um
     - 0.96 um, two sites
   * - south and north
     - 0.39 um
     - 0.70 um
     - 3.78 um, one row

The grid is drawn inside the core, so its straps and their vias end within it too. The margin leaves 53.15%
utilization of the core less the macros and the keep-out.

Spines and channels
~~~~~~~~~~~~~~~~~~~

Four rows of macros stand on the south and north edges and back to back in the middle, g = 2.52 um apart
(Gaps between memories). The two spines share what the rows leave of the height, spine B less the gap, and the
vertical channel takes what three columns and the 1.92 um between columns 2 and 3 leave of the width:

.. math::

   s_A = \frac{H - 2 \times 3.78 - 4 \times 336.46}{2} = 204.04\ \mu m, \qquad
   s_B = s_A - g = 201.52\ \mu m, \qquad
   c = W - 2 \times 0.96 - 3 \times 784.48 - 1.92 = 110.88\ \mu m

The arrangement fits when c is at least 100 um and each spine at least about 170 um, which holds. Spine A, which
carries the crossbar and is the tightest area of the global route, keeps its height. Column 1 holds the two
256x32 macros back to back in row 3, 2.52 um apart, and the projection memory faces a channel of
336.46 - 2 x 136.97 = 62.52 um above the frame buffer. The keep-out reaches down to 0.75 H, so spine B
keeps 101.39 um under it, which takes the output pins. The channel carries a soft placement blockage beside
rows 2 and 3, so the placer leaves it to repeaters. Beside row 1 it leads only to the south pins, and its
34,561 um2 of rows hold the ring node and the BIST controller.

The registers of each memory wrapper (read data, BIST request and compare) are held to a strip 20 um deep
along the macro's pin edge, 16 um of rows beyond the 4 um halo. A wrapper has about 88 flops, 5,400 um2,
about half of its strip. After global placement each read data register, and the gate before it, is set
under the data pin that it reads, so the wire from the macro's read data, which arrives 7.3 to 7.6 ns after the
clock at the slow corner, stays within the 0.9 ns that is left.

Gaps between memories
~~~~~~~~~~~~~~~~~~~~~

The kit's memories draw NWell up to their outline on every side but the pin edge, and Metal1 and Metal2 within
0.06 and 0.03 um of it. Two of them abutted break NW.b (0.62 um), M1.b (0.18 um) and M2.b (0.21 um) of the kit's
DRC, as release 2.1 did along all six edges where its memories met. Memories that face each other therefore stand
apart by the NWell space between different nets (NW.b1, 1.80 um), rounded up to whole routing pitches so that each
memory's pins keep their places on the tracks:

.. list-table::
   :header-rows: 1

   * - gap
     - width
     - taken from
   * - between columns 2 and 3, rows 1 to 3
     - 1.92 um, 4 x 0.48 um
     - the vertical channel, as column 2 moves west
   * - between rows 2 and 3, columns 2 and 3
     - 2.52 um, 6 x 0.42 um
     - spine B, as row 3 moves north
   * - between the projection and transform memories
     - 2.52 um
     - the projection channel's share of row 3

Spine B keeps its rows, since the halo had left 3.52 um between its lowest row and row 3. The gaps hold no rows
and are no spines for the grid, whose Metal5 straps cross them. The router takes a gap as a channel of a few
tracks and cannot clear the spacing violations that its wires leave there (run R42), so the floorplan closes each
gap, and the corner where four memories meet, to signal wires below Metal5. It closes Metal4 over the memories as
well. Their LEF obstructs Metal3 over the whole macro but Metal4 only along the supply stripes, and the wires that
detailed routing laid between the stripes, where the global route had sent them round the crowded pin rows, broke
the spacing to the macro's shapes and stayed (run R42). Release 2.1's route had no wire there, so signal wires
cross the memories on Metal5 alone.

The sign-off's DRC deck takes the kit's memories as black boxes and does not judge one memory's shapes against
another's; on release 2.1's layout it passed. The own gap check therefore cuts every gap between two memories
within 10 um of each other out of the final GDS, with 10 um of layout round it, runs the kit's main and extra
rules on each cut, flat and without the density rules, which the whole layout's run judges, and fails on any
marker that reaches into a gap. On release 2.1's GDS it fails six of the eight gaps on NW.b, M1.b and M2.b, and on
two of the kit's two-port memories abutted it fails on NW.b and M2.b, while it passes the same two 2.52 um apart.
It passes all eight gaps of release 2.1.1's GDS (run R43).

Power grid
~~~~~~~~~~

Every rail must carry its share east and west on Metal5, which needs straps over at least 11% of the
height for each net. A Metal5 strap 10 um wide would lie over rails of both nets (the rails of one net are
7.56 um apart), and a rail under a strap of the other net has no path to TopMetal1. So each Metal5 strap is
6.4 um wide, centred on a rail of its own net, and the straps of a net repeat every 22.68 um (three row
pairs), 28% of the height for each net where they run.

The straps run only over the macro rows, the vertical channel and the projection channel. Over the two spines
Metal5 is left to signals, because the spines carry the east-west buses of the banks, the crossbar and the
readout, and the first detailed route (run R8) failed on signal wires that met the straps there. A strap that
reaches into a spine at all is taken out with it. The spines' rails reach TopMetal1 through their own via
stacks, whose Metal5 pads (1.46 x 0.62 um, one every 30 um along each rail) block three of every nine Metal5
tracks at each TopMetal1 strap, so wires longer than 30 um have about two thirds of the spines' Metal5. TopMetal1
takes the spines' current north or south to the next strap of its net, at most 125 um away (VSS in spine B).
Over the whole height the straps cover 21% for each net, more than the 17% of a uniform grid, and more of it
lies over the banks, where the load is.

TopMetal1 spreads the feed north and south: straps every 60 um for each net, alternating every 30 um. The
power grid stage draws them 20 um wide, since TopMetal1 carries no signal; that is 67% of TopMetal1, inside the kit's global window of 25 to 70%. Adjacent
straps stand 10 um apart, far above TopMetal1's spacing of 1.64 um, and the kit has no wide-metal spacing
rule for TopMetal1. The block's only TopMetal2 is fill of 5 um squares (Fill), to which TM2.bR does not apply. The rails reach TopMetal1
through stacks of two cuts at each crossing of their own net, which leave Metal2 to Metal4 under the straps
open to signals. Metal5 crosses the memories' Metal4 supply stripes and is joined to them there. The block's
supply pins are the TopMetal1 straps.

Each net is fed at four TopMetal1 points: on its westmost strap over macro rows 1 and 3, and on its eastmost
strap over rows 1 and 2, below the keep-out. Feeds at a quarter of the height landed in the spines, where the
current first ran north or south on a single strap. The straps keep their places from the die's west edge, so
for this outline the feed points are VDD at x = 15 and 2,415 um and VSS at x = 45 and 2,445 um, at the middle
of the macro rows, y = 172.01 and 1,051.49 um (west) and 172.01 and 712.51 um (east). The grid stage prints them,
and the sign-off configuration takes them as the drop analysis's sources; a flow step fails when the two
differ.

An estimate with the grid's own solver on the database of run R11 after the tree and spares, at a vectorless
142 mW, gives the figures below; the sign-off drop at the workload's measured power decides.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - uniform Metal5 straps every 37.8 um, TopMetal1 10 um, feeds at a quarter height (placement of run R7)
     - 1.63%
     - 1.63%
   * - straps every 22.68 um, none over the spines, TopMetal1 10 um, same feeds
     - 1.54%
     - 1.49%
   * - the same with TopMetal1 at 20 um
     - 1.36%
     - 1.33%
   * - the same with the feeds over macro rows
     - 1.29%
     - 1.26%

A second estimate that puts the plan's 103 mW of memory power on the macros gave 2.1% for the grid of the
second row, so the margin rests on the measured power.

Fill
~~~~

The fill stage gives the rows' free sites to decap cells before the filler cells, and the GDS stage streams the
database and then draws Activ, Metal1 to Metal5 and TopMetal2 fill into the top cell in 50 um tiles. Each tile is
filled to its layer's target, and the tiles of an area are raised together wherever the kit's global density or
one of its 800 um windows would stay below the minimum. Nothing of the block below TopMetal1 lies in the keep-out,
fill included, so the windows that reach over it are filled more densely around it.

Activ is the tight layer. The keep-out is 5% of the die, and without its Activ fill the layout of run R12 held
33.6% Activ and 23.8% in the northeast window, under the kit's minimum of 35% and 25%. We recover it in four ways:

- Decap cells take every free site of the rows, in the mix of the 8- and 4-site cells that covers most of each
  gap. A decap cell is 50% Activ, a filler cell 24 to 37%. A site is skipped where routed Metal1 or a via's Metal1
  comes within the Metal1 spacing of 0.18 um (M1.b), since a decap placed after routing would short or crowd it.
- Where a stretch of at least 10 um is free of cells in both rows of an NWell pair, mostly in the vertical
  channel, both rows are cut there alike and the stretch is left to Activ fill, which is denser than any cell.
  Every cut starts on a grid of eight sites and ends four sites off it, so the cuts of neighbouring rows line up
  or end at least 1.92 um apart. Cuts a site or two apart left the NWell and pSD of their end cells closer than
  the kit allows (NW.b, pSD.b).
- Activ fill keeps the kit's own spacing to the device layers of the cells and to those along a macro's outline
  (1.1 um to GatPoly and Cont, 1.0 um to NWell), its pieces stand 0.42 um apart (AFil.b), and a tile may be filled
  up to 80%.
- Rows west of the keep-out end 48 um short of it. This apron holds no cells and is left to Activ fill.

The northeast window (x from 1,668.16 um, y from 961.48 um) must keep at least 26% Activ, one point over the
kit's minimum, and the GDS stage fails when its own estimate of the lowest window is below that. The window is
34.0% keep-out, 32.7% memory at 34.3% Activ, and 33.3% rows, halos and channel. Full rows hold about 42% Activ
whether their sites carry logic or decap cells, and the free sites there are too short to be left to fill. The
stretches free in both rows of an NWell pair add up to 13,000 um2, nearly all shorter than 8 um, where the fill's
spacing to the cells beside it leaves less Activ than decap cells give. Without the apron the rows and halos
hold 42.0%, no tile reaches the 80% ceiling, and the window ends at 25.2% by the kit's deck.

Fill in the apron reaches about 73%, and the rows that it replaces held 41%, so an apron of width a along the
keep-out's 436.6 um west edge adds about

.. math::

   \frac{a \times 436.6\ \mu m \times (0.73 - 0.41)}{800\ \mu m \times 800\ \mu m}

of the window, 1.0 point at 48 um. The apron takes 21,000 um2 of rows from spine B, whose logic moves into the
rows' decap sites.

The kit also asks for 25% TopMetal2 over the die (TM2.c), and the block routes nothing on TopMetal2, so the GDS
stage fills it with squares of 5 um, 3 um apart (TM2Fil.a and TM2Fil.b), 31% of the die. No square is wider than
5 um, so TM2.bR does not apply between them, and they keep 5 um from the die edge, so that a wide chip line just
outside it keeps TM2.bR as well.

TopMetal2 fill stays out of the keep-out and out of a landing band along the west and the east edge, where the
chip's TopMetal2 comes down on the feed points (Power grid). Each feed point lies on a TopMetal1 strap 20 um wide.
We allow the chip a feed strap of up to 25 um on it, centred on the TopMetal1 strap, which leaves the chip 2.5 um on
either side to align its own TopMetal2. The feed straps of VDD and VSS stand 30 um apart, so two such straps keep the
5 um that TM2.bR asks between them. Such a strap is wider than 5 um and runs along the edge for far more than
50 um, so TM2.bR asks 5 um to any TopMetal2 beside it, which is more than the 3 um of TM2Fil.c.

.. list-table::
   :header-rows: 1

   * - edge
     - landing straps (centre)
     - inner edge of the chip's feed strap
     - band from the die edge
   * - west
     - VDD at 15 um, VSS at 45 um
     - 45 + 12.5 = 57.5 um
     - 57.5 + 5 = 62.5 um
   * - east
     - VDD at 2,415 um, VSS at 2,445 um
     - 2,415 - 12.5 = 2,402.5 um
     - 2,468.16 - (2,402.5 - 5) = 70.66 um

The fill rules of the GDS stage hold the bands under ``landing_bands`` at 65 um and 73.16 um, as derived in
release 1.0 for a 30 um strap, which is wider than needed. The 30 um strap itself would have met its neighbour
of the other net.

Releases
--------

Release 1.2 built the short-frame flag into release 1.1's masks from the spare groups, as a metal-only change
(its commit keeps the ECO script, the spare cells taken and the masks that changed). Release 2.0 is a full-mask
respin: the flag is part of the RTL, its three registers are scan flops on the chains like every other
register, the banks write a shared word once (Bank schedule), and the projection unit counts the window's
position itself, so that the position no longer crosses the vertical channel (Spines and channels). The outline, the pins' edges, the macro
arrangement, the grid and the feed points are those of release 1.1.

Release 2.1 is a full-mask respin for power, with release 2.0's function at the ports, its bank schedule and its
bench. Register groups that hold in most cycles stand behind 61 new clock gates (Clocks, resets and modes), the
banks' unit gate becomes one gate per bank, and the ECO evens out the clock tree (Clock tree). The
outline, the pins, the macros, the grid and the feed points are those of release 2.0.

Release 2.1.1 corrects release 2.1's layout, whose memories abutted along six edges and broke NW.b, M1.b and M2.b
there. The memories stand apart (Gaps between memories), so column 2 lies 1.92 um further west and row 3 2.52 um
further north, the vertical channel is 1.92 um narrower and spine B 2.52 um lower. The RTL, the netlist's
function, the outline and the grid's straps are release 2.1's. The west feed points over row 3 move north with it,
to y = 1,051.49 um, and the pins take new places along their edges.
