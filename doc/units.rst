Microburst-SRE units
====================

The engine is split into units that each own their memories and registers. Every macro input is driven from a flop
of the unit that owns the macro, and every macro output is registered in its wrapper before any logic. This document
gives each unit's job, its ports towards the other units and the timing that they rely on. The arithmetic is in
*Microburst-SRE specification*, the ports of the block and the ring registers in *Microburst-SRE interface*.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - contains
   * - ``u_rst_core``, ``u_rst_ring``
     - ``mb_reset_sync``
     - ``clk``, ``ring_clk``
     -
   * - ``u_cg_reg``, ``u_cg_scatter``, ``u_cg_readout``, ``u_cg_readout_spine_b``
     - ``mb_clock_gate``
     - ``clk``
     - the kit's gating cell
   * - ``u_ingest``
     - ``mb_ingest``
     - ``clk``
     - frame buffer ``u_fbmem``
   * - ``u_project``
     - ``mb_project``
     - ``clk``
     - projection memory ``u_projmem``
   * - ``u_register``
     - ``mb_register``
     - gated ``reg``
     - ``u_fft``, ``u_xpower``, ``u_peak``, transform memory ``u_fftmem``
   * - ``u_accum``
     - ``mb_accum``
     - gated ``scatter``, and ``clk`` behind the gates of the lanes, the crossbar and the banks
     - ``u_scatter`` with ``g_lane[l].u_lane``, ``u_xbar``, ``g_bank[i].u_bank`` with ``u_mem``
   * - ``u_readout``
     - ``mb_readout``
     - gated ``readout``, in spine A and in spine B
     - divider and output buffer
   * - ``u_seq``
     - ``mb_seq``
     - ``clk``
     - burst sequencer
   * - ``u_ring``
     - ``mb_ring``
     - ``ring_clk`` and ``clk``
     - ring node, registers, configuration and status transfers
   * - ``u_bist``
     - ``mb_bist``
     - ``clk``
     - March C- controller

All resets inside the core are ``core_rst_n`` from ``u_rst_core``; those of the ring node are ``ring_core_rst_n``
from ``u_rst_ring``. Both are asynchronous in assertion. Pulses below are one cycle long.

Clock gates
-----------

Every gate is an ``mb_clock_gate``, the kit's gating cell with its test enable on ``scan_en``, so that every
register shifts in mode shift and the chains are those of an ungated design. Four gates at the top, on three
enables that the sequencer registers, open a unit for the whole of its phase, and the registers behind them keep
their own load enables. The 61 gates inside the units serve register groups that load in few cycles of the
window. Each takes ``clk`` itself and the unit's enable together with the cycles in which its group loads, so that
no clock passes two gates, and a register behind it loads at every edge of its gated clock with no enable of its
own. The banks' unit gate of release 2.0 is split into one gate per bank (``u_cg_control``), and no gate drives
registers on both sides of the vertical channel: the readout's registers in spine B and the crossbar's copy of
the pixel controls for banks 5 to 8 have gates of their own. In all there are 65 gates: 4 at the top, 2 for the
lanes, 3 in the crossbar, 4 in each bank and 2 in each of the ten single-port wrappers.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - registers behind it
   * - ``u_cg_reg``, ``u_cg_scatter``
     - ``cg_reg_enable``, ``cg_scatter_enable`` of ``mb_seq``
     - registration, and the scatter with the crossbar's tap flags
   * - ``u_cg_readout``, ``u_cg_readout_spine_b``
     - ``cg_readout_enable``
     - the readout in spine A (grid walk, read issue, credits, word of banks 0 to 4), and in spine B (word of
       banks 5 to 8, word register, divider, point buffer, output stage)
   * - ``u_accum.u_scatter.u_cg_lane_weight``
     - ``cg_scatter_enable & valid1``
     - every lane's weight product (72)
   * - ``u_accum.u_scatter.u_cg_lane_tap``
     - ``cg_scatter_enable & valid2``
     - every lane's tap weight and value (270)
   * - ``u_accum.u_xbar.u_cg_tap``
     - ``cg_scatter_enable & pixel_valid``
     - the banks' tap weights and values (270)
   * - ``u_accum.u_xbar.u_cg_spine_a``, ``u_cg_spine_b``
     - ``cg_scatter_enable & (pixel_valid | spine_a_pixel_valid)``, and ``spine_b_`` alike
     - each copy of the pixel controls and base with its valid flag (18)
   * - ``g_bank[i].u_bank.u_cg_control``
     - ``cg_bank_enable``
     - the bank's schedule, port registers and address, and the macro with the wrapper's read flag
   * - ``g_bank[i].u_bank.u_cg_first``
     - ``cg_bank_enable & pixel_valid & ~pixel_slot``
     - ``first_*`` (41)
   * - ``g_bank[i].u_bank.u_cg_second``
     - ``cg_bank_enable & pixel_valid & pixel_slot``
     - ``second_*`` (43)
   * - ``g_bank[i].u_bank.u_cg_pending``
     - ``cg_bank_enable & pending_load``
     - the pending sum (64)
   * - ``u_cg_read`` of each single-port wrapper
     - the unit's enable and ``read_issued``
     - ``dout`` (64)
   * - ``u_cg_bist`` of each single-port wrapper
     - the unit's enable and BIST activity
     - the BIST request register, compare pipeline and ``bist_fail`` (20)

The wrappers are ``u_mem`` in each bank and ``u_ingest.u_fbmem``, the frame buffer's, whose unit enable is tied
high. ``read_issued`` is set at the edge after a read is performed: a functional read outside BIST mode, a BIST
read request of the wrapper's port in BIST mode. The read register therefore loads exactly where the compare or
the bank's select reads it next.

``pending_load`` is the next value of ``select_pending``. It is the carry in the cycles of a pair's second
pixel, first read and second read, and the forward in the cycle of the first write (W1), so that the pending sum
holds the first pixel's sum when W2 selects it. The pending sum is therefore loaded exactly at the edges after
which it is selected, with the adder's output of that edge, whether the macro write of that slot was made or left
out.

BIST activity is ``bist_mode`` or any of the wrapper's BIST registers (request register, compare pipeline) that is
not zero. Each has an asynchronous reset. Outside BIST mode the request register loads zero whatever the bus
holds, and the compare pipeline empties behind it within three edges, after which every next value equals the
value held, so the gate stays shut until the next test. ``bist_fail`` changes only on a compare or a clear, both
of which need the pipeline or the request register.

A copy of the crossbar's pixel controls stays open for the cycle after a pixel, so that its valid flag falls.
A closed gate must never withhold a load, in any mode. The lane and tap gates open on the valid flag of the stage
that feeds them, so a stall, a row's or frame's end or a reset leaves them shut with nothing lost. All registers
with a reset behind the new gates reset asynchronously, so a shut gate never keeps one out of reset. In RTL
simulation (the assertions are left out of synthesis), shadow copies on the free clock, loaded under the
conditions above, are compared with the gated registers wherever these are read, and the pending sum with the
adder's output at the edge before it is selected. Every RTL run of the bench evaluates them. Netlist runs check
the function at the ports only.

Registers that still load in nearly every cycle of the window stay behind their unit's gate or on ``clk``: the
ingest, the projection, the sequencer, the ring's core side and BIST controller, and the scatter's pipeline
stages. Together they draw 5.8 mW in the window (run R28: 4.3 mW on ``clk``, 1.5 mW behind the scatter's gate),
and the target holds without gating them further.

Memory wrappers
---------------

``mb_sram_1p1024x64`` and ``mb_sram_2p256x32`` hold the macro, its read register and its BIST port logic. A read
presented on the wrapper's inputs before clock edge ``t`` is performed at ``t``, and its data appears on ``dout``
after edge ``t + 1``. ``dout`` is loaded only after a read and holds its value otherwise. ``A_DLY`` is tied to 1,
bit masks to all ones, and the BIST clock pin to the functional clock.

The BIST bus of ``mb_pkg`` is broadcast by ``mb_bist`` and registered in each wrapper. It carries an address of 10
bits, a request, a write flag, a data background bit, a port B flag and a clear flag. A wrapper compares the word read
with the background three cycles after the request and keeps a sticky ``bist_fail``. A two-port wrapper takes the
addresses below 256 on the port that the port B flag names; a single-port wrapper ignores requests for port B.

Ingest (``mb_ingest``)
----------------------

Owns the pixel input, the frame counters and the frame buffer. Input pixels enter a two-entry skid buffer, so
``pix_in_ready`` comes from a flop. The pixel with ``pix_in_sof`` starts a frame at row 0, column 0. Pixels before the
first start of frame, and pixels after the 19,200th of a frame, are accepted and dropped.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``win_valid``, ``win_data[13:0]``
     - out
     - a window pixel, registered; a frame's window pixels come in raster order, row by row
   * - ``win_first``
     - out
     - release 2.0: with ``win_valid``, the window's first pixel (0, 0) of a frame
   * - ``win_end``
     - out
     - pulse after the last window pixel (63, 63) of a frame, to ``mb_seq``
   * - ``frame_start``
     - out
     - pulse when a start of frame is accepted
   * - ``frame_cut``
     - out
     - release 1.2: a start of frame taken before the 19,200th pixel of the frame in progress (not registered)
   * - ``roi_end``
     - out
     - pulse when the last ROI word of a frame is written
   * - ``fb_write_enable``
     - in
     - from ``mb_seq``: write this frame's ROI into the frame buffer (level, sampled at ``frame_start``)
   * - ``fb_free_words[9:0]``
     - in
     - ROI word ``w`` may be written only while ``w < fb_free_words``; otherwise the pixel waits and
       ``pix_in_ready`` falls
   * - ``fb_rd_req``, ``fb_rd_addr[9:0]``
     - in
     - a read request of the scatter
   * - ``fb_rd_gnt``
     - out
     - the request is taken this cycle (combinational from ``fb_rd_req``; reads have priority over ingest writes)
   * - ``fb_rd_valid``, ``fb_rd_data[63:0]``
     - out
     - the word, three cycles after the grant (request flop, macro read, read register); ``fb_rd_data`` holds until
       the next read

Projection (``mb_project``)
---------------------------

Accumulates the row sums in a register per window row and the column sums by read-add-write in ``u_projmem``, in
the half of the memory that belongs to the frame (half ``h`` holds row sums at ``128 h`` to ``128 h + 63`` and
column sums at ``128 h + 64`` upwards). On ``reduce_start`` it reduces the last completed frame's sums as the
specification says and streams the 128 tapered samples to ``mb_register``, rows (y) first.

From release 2.0 the unit counts the window position of each pixel itself. The pixel that comes with
``win_first`` is (0, 0), and each later window pixel is the next one in raster order, column 63 being followed by
column 0 of the next row. A frame cut short inside the window leaves the count where it stopped, and the next
frame's marked pixel is (0, 0) again. The count has no reset, because no window pixel comes before a marked one.
One cycle after the pixel (63, 63) the unit's own end pulse switches the memory half, in the same cycle as the
ingest's ``win_end``, so the last pixel's column write and row 63's sum keep the half of their frame. So only the
pixel and two flags come from the ingest in spine A, 16 nets where the row, column and end took 29 through the
vertical channel (Spines and channels in the specification).

As before, the first row of a window writes its column sums without adding the old word, and the row register
starts again at column 0, so a frame cut short leaves nothing in the sums of the next one.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``win_valid``, ``win_first``, ``win_data[13:0]``
     - in
     - from ``mb_ingest``
   * - ``window_end``
     - out
     - the unit's end pulse, one cycle after the window's last pixel; outside the unit only the assertion
       ``window_end_agrees`` of ``microburst`` reads it, which requires it to equal ``mb_ingest``'s ``win_end`` in
       every cycle out of reset
   * - ``reduce_start``
     - in
     - pulse from ``mb_seq``
   * - ``prep_valid``, ``prep_axis``, ``prep_index[5:0]``, ``prep_data[11:0]``
     - out
     - one sample; axis 0 is y (row sums), 1 is x (column sums)
   * - ``reduce_done``
     - out
     - pulse after the last sample

Registration (``mb_register``)
------------------------------

Loads the samples into ``u_fftmem`` at bit-reversed addresses, transforms both axes, and then either stores the
spectra as the reference (frame 0) or forms the normalized cross-power spectrum, inverse transforms it and fits the
peak. The transform memory holds the work row axis at 0 to 63, the work column axis at 64 to 127, the reference row
axis at 128 to 191 and the reference column axis at 192 to 255, each word ``{imaginary[11:0], real[11:0]}`` in the
low 24 bits.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``start``, ``is_reference``
     - in
     - pulse from ``mb_seq`` together with ``reduce_start``
   * - ``prep_*``
     - in
     - from ``mb_project``
   * - ``done``
     - out
     - pulse when the shifts are valid
   * - ``shift_x[10:0]``, ``shift_y[10:0]``, ``peak_x[11:0]``, ``peak_y[11:0]``
     - out
     - registered results of the last registration, held until the next ``done``

Accumulation (``mb_accum``)
---------------------------

Holds the scatter, the nine lanes, the crossbar and the nine bank units. On ``scatter_start`` it latches the shift,
reads the ROI words 0 to 575 through the frame buffer read port and scatters one pixel every two cycles. Each bank
unit performs the paired read-add-write of the specification's bank schedule, with forwarding within a pair and
the words that neighbouring pixels share written once. The scatter marks the first pixel of each ROI row
(``pixel_row_start``), which the crossbar passes on with the pixel controls, and each bank names the shared word
from it and from the base's ``bx mod 3``. The crossbar registers the pixel controls and base twice, once for banks 0 to 4 (``spine_a_*``) and once for banks 5 to 8
(``spine_b_*``), so that each copy stands beside its banks on its side of the vertical channel. Both copies load on
the same edge from the same source, so the nine banks stay in lockstep.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``scatter_start``, ``shift_x[10:0]``, ``shift_y[10:0]``
     - in
     - from ``mb_seq``
   * - ``scatter_done``
     - out
     - pulse after the last bank write of the frame
   * - ``scatter_cycles[15:0]``
     - out
     - cycles from the acceptance of the first ROI pixel to that of the last, plus 2; saturates; held
   * - ``fb_read_count[9:0]``
     - out
     - number of ROI words read in this frame (for the overwrite interlock)
   * - ``fb_rd_*``
     - out, in
     - frame buffer read port of ``mb_ingest``
   * - ``acc_sel[8:0]``, ``acc_read``, ``acc_clear``, ``acc_addr[9:0]``
     - in
     - from ``mb_readout``: read and clear, or clear only, the word at ``acc_addr`` of every selected bank
   * - ``acc_data[575:0]``
     - out
     - bank ``i``'s last word read, at bits ``64 i`` upwards; it appears 3 cycles after ``acc_read`` and holds
       until the next read of that bank

A bank takes a read and clear at most every other cycle, and a clear alone in every cycle. The readout, the clear
pass and the scatter never run at the same time.

Readout (``mb_readout``)
------------------------

On ``clear_start`` it writes zero to all 1,024 words of every bank and pulses ``clear_done``. On ``readout_start`` it
walks the grid, reads and clears each word, divides, and sends the results on the output stream with ``pix_out_sof``
on point (0, 0). A low ``pix_out_ready`` stalls the whole path back to the read issue, so no point is lost. It pulses
``readout_done`` when the last point has been taken by the output.

Sequencer (``mb_seq``)
----------------------

Runs the burst from the applied configuration: it takes ``N`` consecutive frames from the next start of frame after
the burst begins, starts reduction and registration at each ``win_end``, the scatter of a frame once its registration
is done and the previous scatter has finished, and the readout after the last scatter. It drives
``fb_write_enable`` and ``fb_free_words`` (576 when no scatter is pending, the scatter's ``fb_read_count`` while the
frame buffer holds an unread ROI), the four clock gate enables (registered, set by the core reset, so all on in reset and in BIST mode: registration for its run, scatter for the scatter, banks for the scatter, the clear pass and the readout, readout for the clear pass and the readout) and ``idle``, under
which the applied configuration may change. After reset it runs the clear pass once before the first burst.
In release 1.2 it also collects ``frame_cut`` into ``short_frame`` for the burst in progress and gives ``in_burst``
(``STATE_BURST``) to the ring core, which holds its status bundle's ``status_short_frame`` while a burst runs.

Ring (``mb_ring``)
------------------

The ring node in the ``ring_clk`` domain, the ring registers, and the configuration and status transfers to and from
the core, with their synchronizers. Its core side holds the applied and pending configuration and gives
``cfg_arm`` and ``cfg_burst_len[4:0]`` to ``mb_seq``. The transfers are described in *Microburst-SRE interface*.

BIST (``mb_bist``)
------------------

In BIST mode, after the core reset ends, runs March C- over all twelve memories through the BIST bus, first with
port A of every memory over 1,024 addresses, then with port B of the two-port memories over 256. It collects the
twelve ``bist_fail`` flags, and drives ``bist_done`` and ``bist_fail`` from flops.

.. list-table::
   :header-rows: 1

   * - flag bit
     - memory
   * - 0 to 8
     - banks 0 to 8
   * - 9
     - frame buffer
   * - 10
     - projection memory
   * - 11
     - transform memory
