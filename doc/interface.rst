Microburst-SRE interface
========================

This document gives what is seen at the ports and the ring registers of ``microburst``, fully enough to verify the
block from outside. The function behind it is in *Microburst-SRE specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     -
     - south
     - core clock, 106 MHz (9.434 ns)
   * - ``rst_n``
     - in
     - async
     - south
     - core reset, active low
   * - ``ring_clk``
     - in
     -
     - south
     - ring clock, 12.5 MHz (80 ns), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - south
     - ring reset, active low
   * - ``pix_in_data[15:0]``, ``pix_in_valid``, ``pix_in_sof``
     - in
     - ``clk``
     - west
     - input pixel stream; bits 15 and 14 are ignored
   * - ``pix_in_ready``
     - out
     - ``clk``
     - west
     - the engine takes a pixel in every cycle where valid and ready are high
   * - ``pix_out_data[15:0]``, ``pix_out_valid``, ``pix_out_sof``
     - out
     - ``clk``
     - east
     - output image stream, unsigned 14.2
   * - ``pix_out_ready``
     - in
     - ``clk``
     - east
     - the receiver takes a pixel in every cycle where valid and ready are high
   * - ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_in_sof``
     - in
     - ``ring_clk``
     - south
     - ring beats from the previous node
   * - ``ring_out_data[7:0]``, ``ring_out_valid``, ``ring_out_sof``
     - out
     - ``ring_clk``
     - south
     - ring beats to the next node
   * - ``test_mode``
     - in
     - static
     - south
     - 1 in scan; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - ``clk``
     - south
     - 1 while shifting; also the test enable of the clock gates
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk``, chain 7 ``ring_clk``
     - south
     - eight scan chains
   * - ``bist_mode``
     - in
     - static
     - south
     - memory BIST mode; changes only while ``rst_n`` is low
   * - ``bist_done``, ``bist_fail``
     - out
     - ``clk``
     - south
     - BIST finished, and any memory failed

Every data output comes from a flop, and every data input goes to a flop first. The ring ports are the one
exception on the input side: a beat passes from ``ring_in_*`` to ``ring_out_*`` through a single register, with the
node's substitution logic in front of it, so that it leaves one ``ring_clk`` cycle later. ``pix_out_ready`` reaches
only the load enables of the output register and its spare entry. Both streams follow the usual valid and ready
rules: valid and data hold until a transfer, and ready may change at any time.

Pixel input
-----------

Frames are 160 by 120 pixels in raster order. The pixel with ``pix_in_sof`` high is row 0, column 0 of a new frame.
Pixels before the first ``pix_in_sof`` after reset, and pixels after the 19,200th of a frame, are taken and
dropped. A start of frame in the middle of a frame abandons the rest of the old one. The engine takes pixels at up
to one a cycle while it is idle or between bursts. During a burst it holds ``pix_in_ready`` low only when the ROI of
the next frame would overwrite a frame-buffer word that the scatter has not read yet, and for one or two cycles when
a start of frame follows at once the pixel that completes a frame-buffer word of the frame that it cuts. The start
of frame then waits until that word is written. No pixel is lost in either case.

Short frames
~~~~~~~~~~~~

A frame is cut short when a start of frame is taken before its 19,200th pixel. Inside a burst, a frame cut short
before the end of its projection window does not count as one of the burst's frames: the next frame takes its
place and writes the ROI again. The burst then holds frames that are not consecutive frames of the sensor. STATUS
bit 9, SHORT_FRAME, tells the host that the input's framing broke while the burst took its frames, whether or not
the cut frame had passed its window.

SHORT_FRAME is 1 when the burst whose image is being read out, or was read out last, saw a cut. A cut counts for a
burst when its start of frame is taken from the cycle after the burst's first start of frame up to and including the
second cycle after the last pixel of the last frame's projection window, that is, while the burst takes its frames.
The start of frame that begins a burst does not count, even if it cuts the frame before short, since that frame is
not one of the burst's. A later cut does not count either, because the image no longer depends on that frame. The
cycles here are those in which the engine takes the pixels at full rate. The input buffer holds a pixel back only
while a frame-buffer word waits to be written, which is the case only where Pixel input lets ``pix_in_ready`` fall.

.. list-table::
   :header-rows: 1

   * - event
     - SHORT_FRAME
   * - core reset
     - 0, and 0 until the first readout after the reset begins
   * - a burst begins
     - unchanged; the flag of the new burst starts at 0 and is collected out of sight
   * - a cut that counts for the burst
     - unchanged until the burst's readout begins
   * - the readout begins
     - the flag of this burst, 1 if any cut counted for it
   * - after the readout, up to the next readout
     - held, also while the next burst takes its frames
   * - a start of frame taken in the cycle after the burst's first one
     - counts: it cuts the first frame short after one pixel, and this cut wins over the start of the flag at 0
       in the same cycle
   * - ring reset
     - 0 until the first status transfer after the reset, then the held flag; the core's flag is not touched. The
       transfer reaches the ring before the node serves its first frame, so every read shows the held flag
   * - BIST mode
     - 0, since no pixel is taken and no burst runs

The flag of an image therefore stands in STATUS from at most 17 ``ring_clk`` cycles (1.36 us) after its readout
begins until the next burst's readout begins; a read within those first 17 cycles returns the old flag or the new
one. A readout lasts at least 9,216 ``clk`` cycles (87 us), so a read of STATUS made from 17 ``ring_clk`` cycles
after the first point until right after the last shows the flag of that image. With ARM held at 1 the next burst
starts at the next start of frame after the readout (Configuration and status transfers), and its readout can begin
as early as about 81,000 ``clk`` cycles (0.76 ms) later when pixels come at full rate, or about 63 ms later at 60
frames a second. A host that reads the flag of each image reads it within that time, or runs with ARM at 0 and reads
it once BUSY is 0. While the ring sees the core in reset, SHORT_FRAME reads 0 with the rest of STATUS.

Pixel output
------------

After the last frame of a burst, the 9,216 points of the grid come out in raster order, ``pix_out_sof`` on the first.
Each point is ``floor(4 * value sum / weight sum)``, or 0 where no tap reached it. A low ``pix_out_ready`` holds the
stream for as long as it lasts, and no point is lost.

Ring
----

The ring carries frames of four beats, each beat one ``ring_clk`` cycle with ``ring_in_valid`` high. Gaps between
beats are allowed. ``ring_in_sof`` marks beat 0.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - ``[7:4]``, ``[3:0]``
     - node number, command: 1 write, 2 read
   * - 1
     - ``[7:0]``
     - register address
   * - 2
     - ``[7:0]``
     - data bits 15 to 8
   * - 3
     - ``[7:0]``
     - data bits 7 to 0

The node of this block has number 5. It forwards every beat one ``ring_clk`` cycle later, with valid and sof, and
changes only frames of its own number:

* a write (command 1) is forwarded with command 9 and takes effect when beat 3 arrives,
* a read (command 2) is forwarded with command 10, and beats 2 and 3 carry the register's value as it stood when
  beat 1 (the address) arrived, so a read is never torn.

Frames for other nodes, and frames with other commands, pass unchanged. A frame is served only if the node is ready
when its first beat arrives; otherwise all its beats pass unchanged. A frame that a new ``ring_in_sof`` cuts short is
dropped: the beats that came are forwarded as those of a served frame, a write in it takes no effect, and a read cut
short captures nothing. Beats that arrive without a start of frame since the node became ready are passed unchanged.
A write to an unknown or read-only address is still forwarded with command 9 and does nothing, and a read of an
unknown address is answered with command 10 and the value 0. Write frames keep their data beats. ``ring_out_sof`` is
high only with ``ring_out_valid``, and ``ring_out_data`` holds between beats.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - CTRL
     - read, write
     - ``[15]`` ARM, ``[4:0]`` BURST_LEN
     - ARM 0, BURST_LEN 4
   * - 0x01
     - STATUS
     - read
     - ``[9]`` SHORT_FRAME, ``[8]`` PENDING, ``[7:4]`` FRAME, ``[3]`` BIST_FAIL, ``[2]`` BIST_DONE, ``[1]`` READY,
       ``[0]`` BUSY
     - 0
   * - 0x02
     - SHIFT_X
     - read
     - horizontal shift of the last registered frame, sixteenths of a pixel, 11 bits signed, sign-extended
     - 0
   * - 0x03
     - SHIFT_Y
     - read
     - vertical shift, as captured by the last read of SHIFT_X
     - 0
   * - 0x04
     - PEAK_X
     - read
     - correlation peak of the x axis, 12 bits signed, sign-extended, as captured by the last read of SHIFT_X
     - 0
   * - 0x05
     - PEAK_Y
     - read
     - correlation peak of the y axis, as captured by the last read of SHIFT_X
     - 0
   * - 0x06
     - SCATTER_CYCLES
     - read
     - cycles of the last frame's scatter, from its first ROI pixel to its last, plus 2; saturates at 0xFFFF
     - 0
   * - 0x07
     - BIST_FLAGS
     - read
     - ``[11:0]`` per-memory BIST failure: banks 0 to 8, frame buffer, projection memory, transform memory
     - 0
   * - 0x08
     - APPLIED
     - read
     - the configuration in force in the core, laid out as CTRL
     - ARM 0, BURST_LEN 4
   * - 0x09
     - FRAME_COUNT
     - read
     - starts of frame taken since the core reset, 16 bits, wrapping
     - 0

A BURST_LEN written below 4 becomes 4, and one above 16 becomes 16. Bits that the table does not name read 0, and
writes to them are ignored.

STATUS bits: BUSY is high while a burst or its readout runs, READY once the clear pass after reset is done, FRAME is
the index within the burst of the last registered frame, PENDING while a written configuration waits in the core,
SHORT_FRAME as given under Short frames above. The clear pass ends on the 1,032nd rising edge of ``clk`` after
``rst_n`` rises, and a start of frame taken up to that edge begins no burst. At an idle core PENDING can read 1 for
one status transfer, the one loaded in the cycle in which a configuration that waited through a burst is applied. A
configuration written to an idle core never shows as PENDING, because the core applies it in the cycle after it
takes it, and no status transfer is loaded in that cycle.

The x and y results of one frame take two reads, so a read of SHIFT_X captures SHIFT_Y, PEAK_X and PEAK_Y from the
same status transfer, and 0 while the ring sees the core in reset. The reads of 0x03 to 0x05 return those captured
values. The host reads SHIFT_X first.

Configuration and status transfers
----------------------------------

The ring registers live in the ``ring_clk`` domain. Writes to CTRL are sent to the core as a held bundle with a
request, and the core takes them into a pending register at once and applies them only while it is idle, that is
between bursts. The last configuration written before the core becomes idle is the one applied. The core sends its
status, results and applied configuration back the same way, continuously, so a read shows a change in the core when
its address beat comes at least 16 ``ring_clk`` cycles (1.28 us) after the change. ARM set to 1 makes the engine
start a burst of BURST_LEN frames at the next start of frame, and again after each readout while ARM stays 1. A start
of frame taken in the cycle in which the last point is taken, or up to three ``clk`` cycles after it, begins no
burst. ARM set to 0 lets the burst in progress finish.

Resets
------

Each reset is asynchronous in assertion and released on the second edge of its clock by its own synchronizer.
``pix_in_ready`` rises on the third ``clk`` edge after ``rst_n`` rises (outside BIST mode), so a pixel offered from
the release on is taken at the fourth edge. Both
clocks must run while either reset is low. Each reset must stay low for at least 4 ``ring_clk`` cycles (320 ns),
long enough for the other domain to see it through two synchronizer stages. While a domain is in reset, its ports
take no transfer: ``pix_in_ready`` and ``pix_out_valid`` are low during the core reset, and ``ring_out_valid`` is low
during the ring reset.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` alone
     - The burst is aborted and the grid is cleared again. The pending configuration is dropped. When the reset ends
       the core takes the configuration from CTRL, which the ring sends as soon as it sees the reset end. The ring
       registers keep their values, and status reads show the core's reset state until then.
   * - ``ring_rst_n`` alone
     - CTRL returns to its reset value and ``ring_out_valid`` falls. The core keeps its applied configuration and its
       burst, drops any configuration pending from the ring, and when the ring reset ends sends its applied
       configuration back into CTRL. Beats are forwarded from the third rising edge of ``ring_clk`` after
       ``ring_rst_n`` rises. A frame that starts before the 34th such edge is passed on unchanged, and from that
       edge on, frames are served. These edges hold when ``ring_rst_n`` meets the recovery time of its
       synchronizer, and a release inside that window can move each of them one edge later.
   * - both, overlapping
     - If the core is in reset at any time between the start of the ring reset and the core's return of its
       configuration, the ring registers win: CTRL keeps the value that the ring holds (its reset value, or a value
       written after the ring became ready), and the core takes it when its own reset ends.

None of these outcomes depends on the number of transfers that came before. The bundles carry no reset and change
only while their handshake is idle, and each side sees the other side's reset through a synchronizer that is two
stages shorter than the request's. A request that a reset cuts short is therefore either taken whole or not at all,
never torn, and the rules above then bring CTRL, APPLIED and the core into agreement. The reset value of CTRL equals
the core's reset configuration, so when both resets end close together and neither side sends anything, both sides
still agree.

The ring decides the overlap by order of events: the ring registers win if the ring sees the core reset before it
takes the core's return, which it does on the seventh rising edge of ``ring_clk`` after ``ring_rst_n`` rises. It
sees a core reset two edges after ``rst_n`` falls. A core reset that starts before the fifth edge therefore ends with
the reset values, and one that starts after it keeps the core's configuration. In time, a core reset that starts
within 4 ``ring_clk`` cycles (320 ns) after ``ring_rst_n`` rises always ends with the reset values, and one that
starts more than 5 cycles (400 ns) after always keeps the core's configuration. These edges hold when ``ring_rst_n``
meets the recovery time of its synchronizer, a core reset that starts within the recovery time of the fifth edge can
give either outcome, and CTRL, APPLIED and the core always agree.

While the ring sees the core in reset, STATUS, SHIFT_X, SCATTER_CYCLES, BIST_FLAGS, FRAME_COUNT and APPLIED read their
reset values. A ring reset clears the values captured by a read of SHIFT_X, and a core reset leaves them as they
are. After every core reset that the ring sees end, the ring sends CTRL again, even if it is unchanged. A
configuration written reaches an idle core at most 3 ``ring_clk`` cycles after the frame's last beat, or at most 9
when the transfer of an earlier write is still under way. A read of APPLIED, or of PENDING at a busy core, shows it
when its address beat comes at least 16 cycles after that.

Memory BIST
-----------

``bist_mode`` is set while ``rst_n`` is low and held. When the reset ends, the controller runs March C- at speed over
every memory (both ports of the two-port memories). It raises ``bist_done`` on the 12,808th rising edge of ``clk``
after ``rst_n`` rises and, if any word read back wrong, ``bist_fail``. BIST_FLAGS tells which memory failed. In BIST
mode the clear pass runs as after any reset, so READY rises, and APPLIED follows CTRL. The pixel ports take no
transfer in BIST mode. The core reset clears ``bist_done``, ``bist_fail`` and BIST_FLAGS.

Memory accesses
---------------

The accesses at the pins of the twelve memory macros are specified as far as a testbench's memory models can see
them, which they do in RTL and netlist runs alike.

The readout reads each grid point from the bank word that holds it (*Microburst-SRE specification*, Accumulation),
in raster order, and writes zero to the same word in the next cycle. It reads at most one bank word a cycle, and
from its first read to its last clearing write no other bank access is made. Every readout therefore reads and
clears each of the 1,024 words of every bank exactly once, however long ``pix_out_ready`` is held low.

While the scatter runs, each bank reads and writes the words of its taps in the four-slot schedule of each pixel
pair (*Microburst-SRE specification*, Bank schedule). From release 2.0 on, a word that two neighbouring pixels of
a row share is read once, by the earlier tap, and written once, by the later one, so a bank's scatter accesses are
fewer than two per tap. In the slot left out the memory is not enabled. No port shows the difference, since
the readout starts only after the scatter's last write, and its accesses are those of release 1.2.

In BIST mode every memory runs March C- once on each of its ports, which makes five reads and five writes of every
word. A single-port memory is not accessed while port B of the two-port memories is tested.

.. list-table::
   :header-rows: 1

   * - memory
     - port
     - reads in BIST
     - writes in BIST
   * - banks 0 to 8, frame buffer
     - A
     - 5,120
     - 5,120
   * - projection memory, transform memory
     - A
     - 1,280
     - 1,280
   * - projection memory, transform memory
     - B
     - 1,280
     - 1,280

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - case
     - outcome
   * - bank word
     - two pixels of a pair hit one grid point
     - the second adds to the first's pending sum, so both taps count
   * - frame-buffer word
     - the next frame's ROI reaches a word the scatter has not read
     - the read comes first and ``pix_in_ready`` falls until it has
   * - frame-buffer word
     - a start of frame in the cycle after the pixel that completes a word
     - the start of frame waits until the word is written, and ``pix_in_ready`` falls for one or two cycles
   * - frame-buffer port
     - a scatter read and an ingest write in one cycle
     - the read comes first and the write waits
   * - burst start
     - a start of frame taken in the cycle in which a readout's last point is taken, or up to three ``clk`` cycles
       after it
     - no burst begins, and the next start of frame begins it
   * - CTRL
     - a write during a burst
     - pending until the burst and its readout end, then applied; a later write replaces it
   * - CTRL
     - a write during the core reset
     - held by the ring and sent to the core when its reset ends
   * - status registers
     - a read while the core updates them
     - the value is latched at the address beat; SHIFT_X captures the other results of the same frame
   * - output stream
     - ``pix_out_ready`` low in the middle of the readout
     - the readout stalls back to its memory reads
