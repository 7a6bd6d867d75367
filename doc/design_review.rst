Design review
=============

The plan was reviewed before design work by working concrete cases through it, and a second time by reading the
plan against the requirements. Each row below is a case that failed on the plan as it stood, with its severity
(S serious, M minor), the fix that the specification now carries, and the test or run that shows it. No requirement
was eased. Bench runs are named by their plusargs, as in ``tb/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 5 35 30

   * - failing case
     - sev
     - fix or reason
     - covered by
   * - The outline figures were wrong (2,470 x 1,765 um is 49.6%, not 52%), and the height of four macro rows with
       their spines was never checked.
     - S
     - Spines and the vertical channel take what the 52% outline leaves. The floorplan fits only if the core is at
       least 3 x 784.48 + 100 um wide and the spines about 170 um high.
     - The floorplan stage prints core size, spine heights and channel width; the floorplan check holds utilization.
   * - Sizing the lanes to the nearest 32,000 cells gave three or four lanes and a core narrower than three macro
       columns plus a channel.
     - S
     - Nine lanes are kept, as the throughput goal needs. The outline follows the netlist; utilization is never
       changed to rescue an arrangement.
     - Trial synthesis counts in ``runs/``.
   * - The vertical channel at 80 um carried 90 to 100% of its tracks.
     - S
     - The channel takes all spare width, holds no logic, banks form their own addresses from the grid base, and BIST
       sends a data background bit instead of data.
     - The flow check's count of nets across the channel (CI) and the route in ``make signoff``. The channel
       routes in run R12, with no marker after the ECO, but 395 nets still cross against the budget of 324, listed
       as open.
   * - Column 1 and the channel mouth were planned at 113% and 222% of their space.
     - S
     - Registration spreads east along spine B, BIST sits mid spine B, the ring node beside the channel in spine A.
     - The flow check's density of each spine (CI) and the route in ``make signoff``. Spine A is at 69% after
       global placement and 75% after repair, above the planned 65%, with the ring node and the divider moved to
       spine B; it routes in run R12 with the channel mouth kept free of logic.
   * - A toggle handshake breaks under a reset of one domain: the outcome depends on the number of earlier
       transfers, and a reset between request and capture tears the bundle.
     - S
     - Level handshakes, bundles without reset, each side sees the other's reset, the core holds a pending
       configuration and applies it at idle, and the reset outcomes of *Microburst-SRE interface*.
     - ``test=reset_sweep`` (odd and even transfers, every cycle of a transfer), ``test=core_reset``,
       ``test=ring_reset``, ``test=both_resets``.
   * - With data and valid only, a ring node released from reset late decodes data beats as a header.
     - S
     - ``ring_in_sof`` and ``ring_out_sof`` mark beat 0, truncated frames are dropped, and the ring serves frames only
       from the 34th ``ring_clk`` edge after the reset.
     - ``test=ring_reset`` (release mid-frame, a frame at the first served edge and one edge earlier).
   * - In BIST mode the unit clock gates are off, the kit's Liberty has no read arc from the BIST clock, and port B
       of the two-port memories was untested.
     - S
     - BIST clock pins tied to the functional clock, ``bist_mode`` forces the gates on, both ports tested.
     - ``test=bist`` and ``test=bist_fault`` on RTL and netlists.
   * - Points in flight are lost when ``pix_out_ready`` falls behind a two-entry buffer, since words are cleared
       when read.
     - M
     - The stall reaches the bank read issue.
     - ``test=stalls``.
   * - The latency start was undefined; counted from the frame-buffer request it is 11 cycles.
     - M
     - Acceptance is the frame-buffer read register.
     - Assertion in the bank unit.
   * - Ready ports were budgeted by the wrong partner.
     - M
     - 4.7 ns on both ready ports.
     - The specification's port budgets and sign-off's sdc check.
   * - A status update between the two data beats tears a ring read.
     - M
     - All 16 bits are latched at the address beat.
     - ``test=ring_regs`` (FRAME_COUNT read 405 times while it counts) and ``test=tremor16``.
   * - The scatter cycle count of a 16-frame burst overflows 16 bits.
     - M
     - The register holds the last frame's count.
     - ``test=workload`` prints it.
   * - Unit magnitude of a zero product and a fit with zero denominator were undefined.
     - M
     - Both are defined as zero.
     - ``test=cases`` on the flat case.
   * - A 16-bit input overflows the 20-bit sums.
     - M
     - Bits 15 and 14 are ignored.
     - ``test=cases`` on the high-bits case.
   * - The clock gate cell is dont_use.
     - M
     - Instantiated in its wrapper and allowed by name in synthesis.
     - Synthesis log and the gate count in the netlist.
   * - A registered ``bist_mode`` would change the BIST enable one cycle after reset.
     - M
     - Static pins drive the enables without a register.
     - ``test=bist`` and the early sign-off run in the ``bist`` mode.
   * - Budget figures were off (cell total, hold cells, derated SRAM read, wire lengths, scan-flop area, rails over
       macros, TopMetal1 width).
     - M
     - Corrected in the plan.
     - First placed timing report, the grid's drop analysis and the floorplan check.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 5 35 30

   * - failing case
     - sev
     - fix or reason
     - covered by
   * - A scene with a gradient locks registration to zero shift, because the jump between the ends of an untapered
       projection does not move with the scene.
     - S
     - A Hann taper after mean removal.
     - ``test=stalls`` on the gradient case, and the model's gradient check (untapered locks to zero, tapered finds
       the move).
   * - A ring reset during a configuration transfer can load a torn configuration into the core, and a request cut
       by the reset can start a false transfer.
     - S
     - Bundles without reset that change only while the handshake is idle, level handshakes, and a request
       synchronizer two stages longer than the one that carries the other side's reset.
     - ``test=reset_sweep``.
   * - With overlapping resets the two restore rules contradict each other and can lose a host write.
     - S
     - One rule: if the core is in reset at any time between the start of the ring reset and its return transfer,
       the ring registers win.
     - ``test=both_resets`` (both orders).
   * - After a ring reset the ring can report a configuration that is no longer in force.
     - S
     - A ring reset drops the pending configuration before the core returns the applied one; APPLIED shows what is
       in force.
     - ``test=ring_reset`` (reset between capture and application).
   * - The lane sizing rule selects four lanes, which breaks the floorplan, the throughput goal and the pair
       schedule.
     - S
     - Nine lanes.
     - ``test=workload`` (cycles per pixel) and the trial synthesis counts.
   * - The host can read shift x and shift y from different frames.
     - M
     - A read of SHIFT_X captures SHIFT_Y and both peaks from the same status transfer.
     - ``test=tremor16`` (SHIFT_X read alone, the other results read after the next registration).

Review of the floorplan and grid changes
----------------------------------------

The routed trials of runs R8 to R10 changed the plan: the grid's Metal5 straps left the spines and the
crossbar was fenced to the channel mouth. The change was reviewed again by working cases through the changed
specification and the placed databases of run R11.

.. list-table::
   :header-rows: 1
   :widths: 30 5 35 30

   * - failing case
     - sev
     - fix or reason
     - covered by
   * - The drop rose. Three of each net's four feeds landed in a spine, where the current ran 108 to 119 um on one
       TopMetal1 strap before it met Metal5; with the plan's 103 mW on the memories the estimate was 2.1%, with
       the spine straps kept 1.7%.
     - S
     - Feeds over macro rows 1 and 3 (west) and 1 and 2 (east), and TopMetal1 straps of 20 um, drawn by the ECO
       stage; the vectorless estimate fell from 1.54% to 1.29%. The margin rests on the measured power.
     - Sign-off's drop in ``make signoff`` (run R11).
   * - The crossbar's region lies inside spine A's region, and global placement spreads each group over its own
       region, so the channel mouth is counted twice: 88% of its rows after detailed placement against the plan's
       65%, and the flow's density report folds it into spine A.
     - S
     - R12 kept the crossbar's region inside spine A's and kept logic out of the 40 um of spine A below the
       mouth instead: a trial with the region cut out of spine A filled the rest of the spine to 81% and doubled
       the global overflow. The flow reports the region's density (89% after detailed placement in R12, spine A
       75%), above the plan's 65%.
     - Detailed route of R12 with no marker at the mouth; the density above plan stays a known weakness.
   * - The specification put the next strap at most 104 um from a spine rail; a strap that reaches 3.16 um into
       spine B is removed with the spine's, so VSS there is up to 125 um away.
     - M
     - Corrected in the specification.
     - The power grid stage's count of removed straps.
   * - The feed points in the specification belonged to the outline of run R2, not to the present one.
     - M
     - The specification quotes the present outline.
     - Sign-off's sources, which must lie on each net's straps.
   * - Metal5 in the spines is not all free: each rail's via stack to TopMetal1 leaves a Metal5 pad every 30 um,
       which blocks three of nine tracks for longer wires.
     - M
     - The specification states the capacity that is left.
     - Global route of run R11 (no adjustment, 21 gcells over capacity).

Cases that did not fail: the crossbar register to the farthest tap of bank 6 (at most 2,395 um, within the
plan's 2.5 mm), current density on the rails' via stacks (0.20 mA against 0.8 mA), Metal1 rails, Metal5 straps
and TopMetal1 at 151 mW, Metal5 density from the straps alone (26 to 47% in 800 um windows), and via
enclosure and spacing at the ends of the straps beside the keep-out.

Review of the closure changes
-----------------------------

The sign-off of run R12 left the clock tree, the fill and the mutant score open, and reading the landed work
against the requirements found the cases below. The fixes went into runs R13 and R14, and the release run R15 covers them all.

.. list-table::
   :header-rows: 1
   :widths: 30 5 35 30

   * - failing case
     - sev
     - fix or reason
     - covered by
   * - The pending reason for TM2.c was not true: the requirements keep signals and the grid off TopMetal2 but do
       not bar TopMetal2 fill, and they ask for a GDS filled to the density rules with no waiver.
     - S
     - The GDS stage draws TopMetal2 fill, 5 um squares 3 um apart (31% of the die), outside the keep-out and
       outside landing bands of 65 um (west) and 73.16 um (east) derived in the specification's Fill section. The
       own GDS check holds TopMetal2 to fill, out of the keep-out and the bands, with TM2.bR measured on every
       shape.
     - Sign-off's DRC with fill (TM2.c passes, runs R14 and R15); the own GDS check and its cases (landing band, wide pair,
       keep-out, no bands).
   * - The block drew Activ fill into the keep-out, which the chip's fuse bank needs empty below TopMetal1, and
       which supplied 3% of the die's Activ.
     - S
     - Nothing of the block below TopMetal1 is drawn in the keep-out, fill included. The Activ comes from decap
       cells in the free sites that no routed Metal1 crosses and from row stretches left open to Activ fill; the
       third attempt met the kit's Activ density (35.9% global, 25.3% in the worst window on R12's placement).
       The decap cells are physical only, so the spare share counts them no more than the fillers.
     - Sign-off's DRC and LVS with fill (runs R14 and R15); the own GDS check, which fails on R12's GDS (5,240 Activ fill
       shapes in the keep-out). The worst Activ window keeps a margin of a few tenths of a percent.
   * - The clock tree's skew bound of 0.30 ns was a flow setting that no document derived, and R12's tree took
       4.2 ns of insertion delay (45% of the period), so 5% OCV on unshared branches cost every core path a few
       hundred picoseconds. R12 measured 0.496 ns of skew on extracted wires.
     - S
     - The specification derives 0.29 ns of skew and 2.95 ns of insertion delay from the bank read's budget. The
       tree has buffers up to 500 um apart and no buf_2 (13 levels, where R12 had 26), and the ECO delays the
       clock pins that arrive early on extracted wires: 0.256 ns and 2.444 ns (run R15).
     - The own clock check in ``make signoff`` at every mode and corner, and its cases (runs R13 and R15).
   * - Six mutants of the general draw survived (24 of 30, the bar is 85%), among them an extra bank 0 read in
       readout row phases 1 and 2, which the memory models see.
     - M
     - The interface specification states the readout's memory accesses and the BIST's access counts, and the
       bench checks both through the memory models: mutant 4 and mutant 107 of the control draw are caught. The
       five others change no port and no memory access under a legal input sequence and stay listed: 25 of 30.
     - Sign-off's mutants check. The two faulty copies that ``tests/cases/memory_access_faults`` writes failed
       the bench when run by hand; make does not run them.
   * - The channel holds 404 crossing nets in the flow check against a budget of 324 that came from a 108 um
       channel, and at the busiest row the route uses 93.5% of the tracks, which leaves no room for a metal-only
       ECO.
     - M
     - The budget is derived again from the routed channel: 364 nets, after the grid, the clock, the least free
       margin seen and 40 tracks for an ECO through the four spare groups at the channel's ends. The count stays
       above it, listed with the groups that the plan did not count (bank 5 to 8 address logic, ring ports).
     - The flow check in CI; ``scripts/channel_tracks.tcl`` on the routed layout (R12).
   * - The ECO removed a rail's via stack to TopMetal1 wherever a south pin landed on it (test_mode on VSS in
       R12), editing the grid after routing.
     - M
     - The floorplan keeps the south pins 1 um clear of every TopMetal1 strap centre, where the stacks stand, and
       the grid stage stops on any pin that meets a supply shape. The ECO no longer edits the grid.
     - The grid stage of every run; it fails on the pins of R12.

Review of release 1.1
---------------------

Release 1.1 holds the outline and insets the core from it, sends the base of banks 5 to 8 across the channel
once from a register copy of their own, and moves the ring node and the BIST controller into the channel's south
stretch and the readout's output stage next to output pins at spine B (specification, Floorplan). The changed plan
was reviewed again from the requirements alone, with the cases below. Runs R16 and R18 cover them.

.. list-table::
   :header-rows: 1
   :widths: 30 5 35 30

   * - failing case
     - sev
     - fix or reason
     - covered by
   * - The two copies of the pixel controls and base have the same inputs, clock and reset, so synthesis could
       merge them, and the 38 shared nets of release 1.0 would return: 340 - 16 + 38 = 362 against 356.
     - M
     - Synthesis keeps every register of the RTL by its name, as the equivalence check pairs them, so both copies
       stand in the netlist (``spine_a_base`` and ``spine_b_base``, 14 flops each); the copy of ``pixel_last`` for
       banks 5 to 8 is removed, since nothing reads it. A merge would show at once in the crossing count.
     - The flow check's crossing count in CI (340 against 356, run R16).
   * - The count takes nets with pins in both spines, so nets between the channel's south stretch and spine B
       (the BIST bus and the flags of the northern memories) would pass the channel without being counted.
     - M
     - The count's lines lie inside macro rows 2 and 3, so the south stretch and the south pins count to the
       south and such nets are counted; the specification now says so. A BIST controller in the projection channel,
       tried in run R16, would have sent its bus to the southern memories through the narrow part uncounted, so it
       stands in the south stretch.
     - The flow check; the channel script's list of crossing nets by group (run R16).
   * - The south stretch holds flops more than 150 um from any spare group unless a group is placed there, and a
       group there would change the ECO reserve at the channel's ends.
     - M
     - Spare groups are placed by the flops' reach, wherever flops stand, so the stretch gets its own; the reserve
       is counted from the groups that stand within 75 um of the channel's narrow part on the routed layout.
     - The own spare-cell check (every flop within 150 um, the farthest at 100.9 um) and the channel script's list
       of groups, two within 75 um at each end of the channel (run R18).
   * - The plan quoted the drop at the workload's measured power against 2%, without the factor of 1.25 or the
       chip's share; scaled from an earlier estimate, the block could reach 2.2% at 1.25 times the power.
     - M
     - Sign-off holds the drop to 1.6% at the measured power, which is 2% at 1.25 times it, and the integration
       notes leave the chip's share on top. The measured drop is far below it (0.35% in release 1.0).
     - Sign-off's ir check with the feed points that the grid stage prints, 0.34% (run R18).
   * - The Fill section allowed the chip a feed strap of up to 30 um on each landing strap, but VDD and VSS land
       30 um apart, so two such straps would touch where TM2.bR asks 5 um.
     - S
     - The chip's feed strap is at most 25 um; the landing bands of 65 and 73.16 um stay and are now wider than
       needed.
     - The Fill section's table and the integration notes; a chip-level TopMetal2 landing was not drawn.
   * - Moving the readout's word paths across the channel could change their latency, so that two words reach
       the word register in one cycle and one of them, already cleared in its bank, is lost.
     - M
     - No register was added or removed on the readout's paths: the change places the registers, and the RTL of
       the readout is unchanged, so the credits and the divider's depth stand as before.
     - The bench's readout checks (every point, its order and the clear of every word) on RTL and on the final
       netlist.
   * - A chain cut to length could end between the two stages of a synchronizer, now that the ring's core side
       sits near the south scan pins.
     - M
     - The stitcher keeps a flop that feeds only one flop of its domain just ahead of it, so a chain never ends on
       a first stage, wherever the units stand.
     - Sign-off's crossings check after layout and the scan shift simulation on all eight chains (run R18).

Cases that did not fail: every new path across the channel or the south stretch keeps more than 3 ns of slack at
the slow corner by a wire estimate (base copy 1.58 mm, credit return 3.3 mm, BIST bus to bank 6 2.6 mm); 84 um of
east edge holds the 19 output pins on 200 Metal3 tracks; the two base copies cannot differ in the functional mode,
since both load on the same edge of the same gated clock from the same source; the margins, spine and channel
widths, track counts and the budget's arithmetic were recomputed and hold.

Review of release 1.2
---------------------

Release 1.2 adds SHORT_FRAME, STATUS bit 9, as a metal-only change through the spare groups (specification,
Short-frame flag; interface, Short frames). The changed specification was reviewed from the requirements alone,
with cuts at each frame of a burst, at the burst's first start of frame, one-pixel frames, bursts back to back
under ARM, ARM cleared within a burst, both resets, the status latency against the readout, and the flag's
crossing and reset. Run R19 covers the rows.

.. list-table::
   :header-rows: 1
   :widths: 30 5 35 30

   * - failing case
     - sev
     - fix or reason
     - covered by
   * - With ARM at 1 and pixels at full rate, the next burst's readout can begin about 0.76 ms after an image's
       last pixel. A host that reads STATUS later gets the next burst's flag, and BUSY and FRAME read the same
       either way, so a cut image passes as good. The text said a read after the last pixel always shows the
       image's flag.
     - S
     - The flag is held for the burst being read out or read out last, as defined, and the interface now gives
       its window, from at most 17 ``ring_clk`` cycles after the readout begins until the next readout begins,
       with the host's choice: read within it, or run with ARM at 0 and read once BUSY is 0.
     - Bench run ``short_frames``: reads during each readout, after its last pixel, and during the next burst
       (seven bursts back to back under ARM).
   * - "The cycle that begins a burst" reads as the cycle of its first start of frame, where the interface says
       a cut by that start of frame does not count.
     - M
     - The specification now names the cycle after the first start of frame.
     - ``short_frames``: a burst whose start cuts the frame before (flag 0) and a one-pixel first frame (flag 1).
   * - How long ``STATE_BURST`` lasts is not given, so a read between the last window and the readout has no
       stated value.
     - M
     - The specification gives it: from the cycle after the burst's first start of frame to the readout.
     - ``short_frames``: a read after the burst's last cut and before its first output pixel.
   * - A cut after a middle frame's window counts and the same cut of the last frame does not, so the flag does
       not mean what the purpose said (frames that are not consecutive).
     - M
     - The purpose now says that the flag reports a broken framing while the burst takes its frames, late cuts
       of the middle frames included. Counting only cuts before the window would need the same cells; the wider
       rule was kept because it also reports a cut that the window missed.
     - Model tests of ``burst_frames``; ``short_frames``: last frame cut two cycles after its window (counts)
       and three cycles after (does not).
   * - "Up to the second cycle after the last pixel" does not say whether that cycle counts.
     - M
     - "Up to and including".
     - As above.
   * - Under ARM the start of frame that begins the next burst is not tied to a port cycle, so a cut near the
       end of a readout can go to either burst.
     - M
     - Inherited from the burst's start, which the image shares. The bench keeps starts of frame clear of that
       window and checks that the filler frame between bursts is cut by the next burst's own start.
     - ``short_frames``.
   * - "About 16 ``ring_clk`` cycles" is no bound a bench can check.
     - M
     - The interface gives at most 17 cycles, and a read inside them may return either flag.
     - ``short_frames`` reads 24 ``ring_clk`` cycles after the first output pixel.
   * - The outcome after a ring reset and in BIST mode is missing.
     - M
     - Rows added: 0 until the first status transfer after a ring reset, then the held flag; 0 in BIST mode.
     - ``short_frames``: a ring reset while a burst takes its frames, the held flag read from the first served
       frame on and the core's flag unchanged; ``bist`` and ``bist_fault``: bit 9 read as 0 at the end of BIST.
       The 0 before the first transfer cannot be seen at the ports, since the node serves only after it.
   * - The STATUS table pointed to the Short frames section "below".
     - M
     - "Above".
     - None needed.

Cases that did not fail: cuts at the first, a middle and the last frame before its window; ARM cleared within a
burst; a core reset (0 until the next readout); a cut and the burst's start in one cycle (the cut wins); the
bundle bit, which loads only while the handshake is idle, so the ring never takes it while it changes; the latency
of 1.28 us against a readout of at least 86.9 us; three registers as the least for a flag held through the next
burst, and 13 to 17 gates by an independent count against the 18 of the plan.

Found in the model
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 5 35 30

   * - failing case
     - sev
     - fix or reason
     - covered by
   * - Rounding residue normalized to full magnitude pulls registration towards zero shift: 5.1 sixteenths rms on
       realistic tremor.
     - S
     - Products with ``|cr| + |ci| < 32`` normalize to zero, giving 1.2 sixteenths rms.
     - The model's accuracy check, and every bench case through the committed shifts.

Review of release 2.0
---------------------

Release 2.0 is a full-mask respin for power: the banks read and write a word that two neighbouring pixels share
once (specification, Bank schedule and Power). The changed specification was reviewed from the requirements
alone, with pairs back to back and with gaps, shared words within and across pairs, dropped taps beside a shared
word, a row's end, a frame's end, a core reset in mid-traffic, BIST, the saving in full-rate scatter and the one-cycle
path to the write port. The bank bench, the bench's runs and the layout runs of the respin cover the rows.

.. list-table::
   :header-rows: 1
   :widths: 30 5 35 30

   * - failing case
     - sev
     - fix or reason
     - covered by
   * - The specification gave no saving and no power target, so nothing showed that 100 mW is met. Sharing within
       pairs alone saves 16.8% of the bank accesses (about 104 mW in all), so the target rests on the sharing
       across pairs, which a late pair gives up.
     - S
     - The specification now states the target and the window, derives the saving (32.9% of the accesses at
       shift 0, 33.1% in the window's frame, which runs at full rate) and gives the measured figure.
     - Access counts of the workload's window (12,837 bank reads and writes against 19,188); the bench's
       throughput goal of 2.0 cycles a pixel; sign-off's ``power_mw`` goal.
   * - At a row's end the next pair follows at once, not after a gap as the text said. The tap of a row's first
       pixel just west of the grid is dropped and its computed address equals that of the last pixel's east tap,
       so an address compare alone would leave out the last pixel's write and lose its tap.
     - S
     - A tap is shared only when it is kept and its pixel is not a row's first; the scatter marks the row's first
       pixel and the bank tests its column against ``bx mod 3``, with no address compare. The slots left out also
       check that the tap before is kept. The text on row ends is corrected.
     - Bank assertion ``shared_word`` (flag against addresses) in every bench run; bank bench: rows back to back
       with edge drops, and its streams beyond the scatter.
   * - The decision for W2's enable is made from the next pair's tap in cycle ``t + 4``, a new path that the text
       did not place, and the compare was still named on the path from the read data.
     - M
     - The specification now says that every enable and select is registered a cycle ahead, that the shared
       flag is a 2-bit compare with a constant, and that the write path keeps one select, the add and the port.
     - Timing of the respin at every corner (runs R23 and R24).
   * - Handing a sum on to the W2 of the pair that took it over needs three neighbours on one grid point, which
       never happens, so that rule is untestable.
     - M
     - The clause is gone; the text states that each bank does at most one of the three per pair.
     - Bank assertion ``deferred_single``; bank bench's longest deferral, 3 cycles.
   * - How the grid is cleared after a core reset or BIST, and how long it takes, is not in the reviewed text.
     - M
     - The interface gives it (Resets, BIST); the Bank schedule now refers to it. A cut-off sum is never read
       out because the grid is cleared before the next burst.
     - Bench runs ``core_reset``, ``both_resets``, ``reset_sweep``, ``bist``; bank bench: seven core resets in
       mid-traffic.
   * - With three lanes a pair is not two cycles apart, and the schedule says nothing of it.
     - M
     - The schedule is that of the nine lanes that the design is built with, the only configuration of the RTL;
       the text says so.
     - Not applicable to the built design.
   * - A bench cannot tell from the images whether slots are left out, and the text gave no counts, no pairing
       and no word on taps of weight 0.
     - M
     - Pairs are columns ``2k`` and ``2k + 1``; the expected counts are given for shift 0 and for the window's
       frame; taps of weight 0 are still read and written.
     - Bank bench (every slot at the macro's pins, counts per pair and frame); access counts of the window.

Review of the window position
-----------------------------

Later in release 2.0 the projection unit counts the window's position itself, so that the position no longer
crosses the vertical channel (units, Projection; specification, Spines and channels). The changed documents
were reviewed from the requirements alone, with frames cut short before, in and after the window, core and ring
resets, BIST, stalls and bursts. The window bench, the bench's runs and the top's assertion cover the rows.

.. list-table::
   :header-rows: 1
   :widths: 30 5 35 30

   * - failing case
     - sev
     - fix or reason
     - covered by
   * - The text did not say whether the marked pixel itself is (0, 0). Read the other way, a window after a frame
       cut short inside the last one would start a pixel late, its end would never come and the reduction would
       take the last frame's sums.
     - S
     - The units document now says that the pixel with ``win_first`` is (0, 0) and each later window pixel the
       next in raster order.
     - Window bench: 21 to 31 cut windows a seed, cut in the window's first and last rows, every position
       compared; bench run ``short_frames`` with assertion ``window_end_agrees``.
   * - Nothing said how a frame's sums start in its half, so a cut frame's partial sums might carry into the
       next.
     - S
     - Unchanged from release 1.2 and now stated: the first window row writes its column sums without adding,
       and the row register restarts at column 0.
     - Bench run ``short_frames``, whose shifts and image are compared with the model.
   * - The last pixel's column write and row 63's sum land after the half has switched, and nothing said which
       half they take.
     - S
     - Each write keeps the half of its own pixel, as in release 1.2, since the end pulse comes in the same cycle
       as the ingest's; the text says so.
     - Assertion ``window_end_agrees`` in every bench run; every run's projections reach the compared shifts.
   * - The equality of the two window ends is checked only in simulation and was not defined in the documents.
     - M
     - The assertion is defined in the port table. No formal proof was made, and netlist runs do not hold the
       assertion, since ``window_end`` has no load there.
     - Window bench (both ends against the bench's own reference in every cycle); six faulty copies, each
       failing it.
   * - The count relies on exactly one valid cycle per window pixel, with the mark in the same stage.
     - M
     - Both come from one register stage of the ingest, loaded only when a pixel leaves its skid buffer.
     - Window bench with random gaps on every pixel; bench run ``stalls``.
   * - No reset values were given for the count, the end pulse and the half.
     - M
     - The count has none, because no window pixel comes before a marked one and every use is qualified by
       ``win_valid``; the end pulse and the half are reset. The text says so.
     - Own check ``reset-x`` (four-state simulation of the RTL and the netlist from reset); window bench with core
       resets inside windows.
   * - The specification gave 39 and 29 nets for the window, and its prediction counted a clock change that had
       not been kept.
     - M
     - 39 nets run into the projection unit, 29 of them for the window; the prediction now gives each change's
       share, and the routed channel is measured.
     - Own check ``final-channel`` on the release layout.
   * - The Releases section did not list the change.
     - M
     - It does now.
     - Not applicable.

Review of release 2.1
---------------------

Release 2.1 must draw at most 85 mW in the peak window with the function of release 2.0 at the ports, and puts
the register groups that hold in most cycles behind clock gates of their own, 65 gates on ``clk`` (specification,
Power and Clocks, resets and modes, and units, Clock gates). The changed documents were reviewed from the
requirements alone, without the RTL, the tests or the runs. Each gate and its enable was worked through stalls
at the input, the frame-buffer read and the output, a row's, a frame's and a burst's end, frames cut short, each
reset alone and both together, BIST and leaving it, and scan shift and capture. The clock tree, the gate counts
and names, the ports and the modes were checked against both documents and the requirements. Each row's fix and the
test or run that covers it are given.

.. list-table::
   :header-rows: 1
   :widths: 30 5 35 30

   * - failing case
     - sev
     - fix or reason
     - covered by
   * - Nothing shows that the 85 mW target is met. The release layout draws 91.6 mW (run R27), 6.6 mW over it,
       and the Power section's only figure for gating groups that hold is 4.6 mW for the banks' pair registers
       (run R22), which leaves 87.0 mW. That bullet still calls the measure not needed and prices it at 18 more
       gates, where the release adds 61, and it gives no saving for the other groups behind the new gates (lanes,
       crossbar, read and BIST registers) and no cost for their trees.
     - S
     - The Power section gives the measures of release 2.1 with their predicted and measured savings (runs R28 and
       R35), and the old bullet is replaced.
     - Sign-off's power goal of at most 85 mW on the release layout (run R35); power breakdown by clock gate.
   * - In BIST mode the read register ``dout`` of the nine banks and the frame buffer is behind ``u_cg_read``,
       whose enable is the unit's enable and ``read_issued``. ``bist_mode`` does not enter that enable, and no
       document says that a BIST read sets ``read_issued``. The compare three cycles after each BIST request then
       sees the last functional read, or an unknown word after power-up, so BIST fails good memories and can pass
       a bad one.
     - S
     - A BIST read sets ``read_issued`` at the edge after it is performed, like a functional read; the units
       document now says so.
     - Bench runs ``bist`` and ``bist_fault`` (March C- on every macro, an injected fault found); memory bench
       (three seeds) with its BIST marches and injected fault.
   * - The shadow copies that check the gated registers stand on the free clock in the RTL, and every run of the
       bench, on RTL and on netlists, is said to evaluate them. They reach a netlist only if synthesis keeps them,
       as up to 2,820 flops (the groups of the units table) clocked in every cycle, as many as the new gates stop.
       Left out of synthesis, they leave the netlist runs without these checks.
     - S
     - The assertions are left out of synthesis, so netlist runs check the function at the ports only; the units
       document says so.
     - Every RTL run of the bench; gate faults (eight copies with one wrong enable, each failing its assertion);
       memory bench's five faulty copies.
   * - ``pending_load`` is the next value of ``select_pending``, given as the carry in the first three slots of a
       pair and the forward in the first write, but the Bank schedule puts the forward in W2. Read as W1, a pair
       whose second pixel shares the first pixel's word loads the pending sum at the edge before W1, before
       ``dout`` holds R1's word, and keeps the gate shut before W2. W2 then writes R1's word plus the second tap,
       and the first pixel's tap is lost.
     - S
     - ``pending_load`` is the forward in the cycle of W1, so the pending sum holds the first pixel's sum when W2
       selects it; the units document now says which cycle.
     - Bank bench (three seeds, every sharing case); assertion ``pending_loaded``; gate fault
       ``pending_forward_only``; bank faults ``carry_lost`` and ``stale_read``.
   * - The pending sum is checked against the sum written at the edge before it is selected. In both cases that
       select it that write is left out (W1 within a pair, W2 across pairs), so the check has nothing to compare
       with where the gate matters.
     - M
     - The check compares with the adder's output at that edge, which exists whether or not the macro write of the
       slot was left out; the wording is corrected.
     - Assertion ``pending_loaded`` in every RTL run of the bench and the bank bench.
   * - No document says when ``cg_bank_enable`` is high. It enters all 36 bank gates and, as the banks' unit
       enable, their wrapper gates, and the banks must be clocked in the scatter, in the clear pass after every
       reset, in the readout and in BIST. An enable that follows the scatter phase leaves ``u_cg_control`` shut in
       the clear pass, so a burst cut by a core reset leaves its sums in the grid, and ``u_cg_read`` shut in the
       readout, so ``acc_data`` keeps stale words.
     - M
     - The Sequencer section now gives when each enable is on: the banks' for the scatter, the clear pass and the
       readout, and all of them in reset and BIST mode.
     - Bench runs ``core_reset``, ``both_resets`` and ``reset_sweep`` (a clear pass after each reset, every output
       compared) and ``workload`` (readout compared).
   * - The Bank schedule says that BIST runs in reset, and the units that it runs after the core reset ends. The
       sequencer's gate enables are registered and all on in BIST mode, but it is not said whether ``bist_mode``
       enters before or after the register. With BIST in reset and ``bist_mode`` before the register, the enables
       keep their reset value, and ``u_cg_control`` and ``u_cg_reg`` leave the bank macros and the transform
       memory unclocked through March C-. The first review required static pins to drive these enables without a
       register.
     - M
     - The enables are registers set by the core reset, and ``bist_mode`` enters their next value, so every gate is
       open through reset and BIST; the Sequencer section says so.
     - Bench runs ``bist`` and ``bist_fault`` on every macro.
   * - The units say that a register behind a gate loads at every edge of its gated clock and has no enable of
       its own. Behind the unit gates, which stay open for a whole phase, that is wrong. With ``pix_out_ready`` low
       the output stage and point buffer behind ``u_cg_readout_spine_b`` must keep their point, and the
       registration's results must hold from one ``done`` to the next.
     - M
     - Registers behind the unit gates keep their load enables; only those behind the gates inside the units load at
       every edge. The text is corrected.
     - Bench run ``stalls`` (output ready low, every point compared).
   * - ``u_cg_bist`` stays shut outside BIST mode only while the wrapper's BIST registers and the bus are all
       zero, and the documents give neither a reset for these registers nor an idle bus outside BIST mode. Leaving
       BIST mode without a core reset, with the controller's last address still on the bus, keeps the request
       register nonzero and the gate open in the functional mode. A register without reset makes the gate's
       enable unknown in the four-state simulation, so the register never loads and stays unknown.
     - M
     - Outside BIST mode the request register loads zero whatever the bus holds, every BIST register has an
       asynchronous reset, and the pipeline empties within three edges; the units document says so.
     - Memory bench: 25 exits from BIST mode without a reset, the registers at rest within three edges; own check
       ``reset-x``.
   * - The units count three unit gates at the top, the hierarchy lists four instances on three enables, and the
       sequencer drives four enables. The specification's 65 gates come out only with the readout's two gates
       counted apart (4 at the top, 2 lane, 3 crossbar, 36 bank and 20 wrapper gates).
     - M
     - Four gates at the top on three enables, 61 inside the units, 65 in all; both documents give the same count.
     - The synthesized netlist holds 65 gating cells (run R35).
   * - The Clock tree section still has the tree reach the memories and four clock gates, and fixes the bank,
       readout and scatter gates at the channel's mouth in spine A because they drive registers in both spines.
       In release 2.1 there is no bank gate, the bank macros are behind ``u_cg_control``, and 27 gates serve spine
       B alone (``u_cg_reg``, ``u_cg_readout_spine_b``, ``u_cg_spine_b``, 16 gates of banks 5 to 8 and 8 of their
       wrappers). Nothing places them or says that ``clk`` itself now crosses the channel to them, which changes
       the clock's share of the channel's tracks.
     - M
     - The Clock tree section is rewritten for the gates inside the units, the spines' gates and the ECO's pads.
     - Own checks ``final-clocks`` and ``final-channel`` on the release layout (run R40; the release runs R35 and R38
       each failed one of them).
   * - The specification says that every register group that holds in most cycles is behind a gate of its own,
       but the ring core side's applied and pending configuration and its status bundle hold in nearly every
       cycle on the free ``clk``, and the scatter's latched shift holds behind the open scatter gate.
     - M
     - The specification now names the groups that are gated, and the units document the ungated ones with their
       power in the window.
     - Power breakdown of the release run (run R35).
   * - The Releases section ends at release 2.0. It does not give release 2.1, that the function at the ports is
       that of release 2.0, or whether the 61 new gates come in a full-mask respin or a metal-only change.
     - M
     - The Releases section gives release 2.1: a full-mask respin with release 2.0's function, outline, pins and
       grid.
     - Bench on RTL and netlists; sign-off's lock against the bench of release 1.2.

Cases that did not fail: the pending sum in shares within and across pairs, after a frame-buffer stall that
delays the next pair, at a row's first pixel and at a frame's end, with W2 taken as the forward, the lane, tap
and copy gates through stalls, row and frame ends and cut frames, as each opens on the valid flag that feeds it
and a copy's valid flag falls in the cycle after a pixel, a core reset, a ring reset and both together, as every
register with a reset behind the new gates resets asynchronously and the ring node has no gate, every gate of the
units table on ``clk`` itself with no gated clock through a second gate, scan shift on all eight chains with every
test enable on ``scan_en``, and the bank read's clock budget with the macro and its read register behind two
gates (0.29 + 0.1 x 2.95 = 0.585 ns of the 0.59 ns).

Review of the closure of release 2.1
------------------------------------

After the release run of 2.1 missed the clock skew bound and then the channel's reserve, the clock tree stage, the
ECO and the route changed (specification, Power, Clock tree and Spines and channels). The changed text was reviewed
from the requirements and the specification alone, without the flow, the runs or the checks. The cases worked were
a larger buffer in a full row, a cell that the repair makes wider, a round whose larger buffers make the latest pin
later, a pad that overshoots, the slew repair behind a gate, a metal-only change that needs the channel's reserve, a
global route that cannot carry its wires on the tracks, the clock bounds and the bank read budget, hold at the fast
corner, and the spare cells, decap and Activ fill when the ECO removes decap cells. Several rows asked for a check
that the flow already has on the final layout, and there the fix is the text that names it.

.. list-table::
   :header-rows: 1
   :widths: 30 5 35 30

   * - failing case
     - sev
     - fix or reason
     - covered by
   * - A pin is padded only where a 0.30 ns pad cannot pass the latest pin, so the 0.23 ns and 0.20 ns thresholds
       decide nothing, and a tree with pins 0.29 to 0.30 ns early stays over the 0.29 ns bound.
     - S
     - The Clock tree section says that in effect only pins more than 0.30 ns early are padded, that the ECO does
       not guarantee the bounds, and that the own clock check holds the final layout to them and fails
       ``make signoff``.
     - Own check ``final-clocks`` on the release layout (run R40: 0.259 ns) and its case ``clock_skew``; it failed
       run R35's layout at 0.392 ns.
   * - A pad that overshoots makes its own pin the latest, so a rule that takes out pads whose pins come after the
       latest pin never takes it out.
     - S
     - The ECO compares padded pins with the latest pin that no pad delays, and the text now says so.
     - ECO rounds of run R40 (no pad placed); the rule's first form padded again after overshoot in run R23.
   * - The third round's changes are never measured, so nothing compares the final tree with the bounds.
     - S
     - Each round measures its own changes once they are routed, and the own clock check reads the final layout
       at every pin of the tree. The text gives the order of a round's steps.
     - ECO log of run R40 (``clk arrives ... after the change`` in each round); own check ``final-clocks``.
   * - Buffers made smaller behind a gate for its slew are later, fall within 0.03 ns of the latest, and the late
       step makes them larger again, which brings the slew back.
     - S
     - The late step now leaves the buffers that the slew step made smaller at that size.
     - Own check ``final-clocks``, clock slew at every pin of the tree (run R41).
   * - Decap cells removed and sizes given back leave empty sites, and nothing fills them, where gaps of a site or
       two break NW.b and pSD.b.
     - S
     - No fix needed: the fill stage runs after the last ECO round and fills every free site. The text says so.
     - Kit DRC with fill on the release layout (run R40, clean); own decap check on the final layout.
   * - A metal-only change could route off the tracks as the global route did in run R38, and 40 nets would then
       block about 47 tracks, more than the reserve.
     - S
     - The text says that every later route, the ECO's and a metal-only change's included, keeps to the tracks.
       The ECO's incremental routes already do.
     - Own check ``final-channel`` on the release layout (run R40: 96 free, every channel wire on the grid but one
       a layer), and its failure on run R38's layout at 69.
   * - The clock slew limit is not among the tree's bounds and is not said to be measured at every pin.
     - M
     - The bounds table gives 0.30 ns at every pin of the tree, gates included, as the constraints set it.
     - Own check ``final-clocks`` (run R40: 0.263 ns worst at slow over 9,731 pins); sign-off's clock slew.
   * - The decap share and the spare cells are not said to be checked after the ECO moves and removes cells.
     - M
     - The text names the own checks on the final layout, and that only as many decap cells go as the room
       needs.
     - Own checks of spare cells and decap on the release layout (run R40).
   * - A size taken back undoes a timing repair unseen, and fixed cells are not said to stay put.
     - M
     - A fixed cell ends the search for room. The next round repairs what is left, and sign-off times the final
       layout.
     - Sign-off setup and hold on the release layout (run R40: +0.582 ns and +0.074 ns).
   * - Hold at the fast corner is not said to be repaired after the clock changes.
     - M
     - The text gives the order: the clock changes first, then setup, hold and slew repair on extracted wires.
     - Sign-off hold at every corner and mode (run R40).
   * - A branch that the router takes round a macro can exceed the 500 um buffer spacing.
     - M
     - The 500 um is the builder's spacing on its estimate. The slew limit at every pin judges a longer branch.
     - Own check ``final-clocks`` clock slew (run R40).
   * - No check is said to hold the channel's free tracks on the final layout.
     - M
     - The text names the own channel check and its limit of 71.
     - Own check ``final-channel`` (run R40) and its failing case.
   * - The text does not say which stage keeps to the tracks, where the global route's overflow lies, or that the
       detailed route closes it.
     - M
     - It names the route stage and the ECO's routes, the 9 gcells in the lanes' rows east of the channel's mouth,
       and the detailed route with no marker.
     - Route stage of run R40; sign-off's routing check.
   * - The Releases section says the ECO pads the tree while the Power section says the tree has no pad, and two
       layouts are each called the first of release 2.1.
     - M
     - Releases and the tree's depth paragraph now say that the ECO evens out the tree, and the Power section
       calls run R35 the first release build.
     - Power breakdown of run R40 (no pad).

Cases that did not fail: the power of 80.0 mW adds up and stays under 85 mW, the bank read budget of 0.59 ns holds
with the bounds and with the release layout's figures (0.259 + 0.1 x 2.674 = 0.53 ns), the insertion delay of
2.674 ns is under 2.95 ns, the channel's counts add up for runs R38 and R40, and the static drop does not depend on
the removed decap cells.
