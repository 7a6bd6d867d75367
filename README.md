# Microburst-SRE

Microburst-SRE is the thermal super-resolution engine of a handheld imager. It takes bursts of 4 to 16 frames of
160x120 14-bit radiometric counts, registers each frame against the first by phase correlation on row and column
projections (to 1/16 pixel), and accumulates a 48x48 region of interest of every frame onto a 96x96 grid at twice
the resolution through nine accumulator banks. After the burst it divides each grid point by its weight and streams
the image out. It is one flat block, `microburst`, in IHP SG13G2 at 106 MHz, with twelve SRAM macros.

![Final layout](doc/routed.png)

*Final layout of release 2.1.1 (run R43, `make final-picture`): nine bank macros, frame buffer, projection and
transform memories in four rows around two horizontal spines and one vertical channel, each memory apart from the
next; the fuse-bank keep-out in the northeast corner with the Activ apron west of it; output pins on the east edge
at the upper spine. The supply grid and fill are not drawn.*

This is release 2.1.1, the design of commit 360a011; later commits change the flow check's reading of the open list,
the open list, documents and records, not the design or the layout. Release 2.1.1 corrects release 2.1's layout,
whose memories abutted along six edges: there one memory's NWell, Metal1 and Metal2 stood closer to the next memory's
than the kit's rules allow (NW.b, M1.b, M2.b). The sign-off command's DRC takes the kit's memories as black boxes and
passed that GDS (run record R42). The memories now stand 1.92 um apart between columns 2 and 3 and 2.52 um apart
between rows 2 and 3 and between the two-port memories (specification, Gaps between memories), and an own check cuts
every gap between memories out of the final GDS and runs the kit's main and extra rules on it. Column 2 moves into
the vertical channel and row 3 into spine B, so the west feed points over row 3 and the pins along the east and south
edges move; the RTL, the function at the ports, the outline and the TopMetal1 straps are release 2.1's. The new
placement needed two changes to close: Metal4 is closed to signal wires over the memories, whose LEF leaves it open
between their supply stripes, and the ECO makes the weakest buffers and inverters of nets over 2 mm the 8x cell,
since the layout tool reads such nets short of sign-off (run record R42). `make signoff` from a fresh clone ends with
status 0: the sign-off command ends **SIGNOFF PASS** with all 29 checks, the power goal of 85 mW among them (80.2
mW), and every own check passes, the gap check among them. The open list `tb/pending` names the sign-off deck's
black-box view of the memories, for which the gap check stands in, and one miss of the flow check, the count of nets
across the narrower channel.

Release 2.1 is a full-mask respin of release 2.0 for power: at most 85 mW in the workload's peak window, where
release 2.0 took 91.6 mW. Its function at the ports, its bank schedule and its bench are release 2.0's. Inside,
every register group of the banks, the memory wrappers, the lanes and the crossbar that loads in a quarter to a half
of the window's cycles stands behind a clock gate of its own, on the unit's enable and the group's load condition
(units, Clock gates): 65 gates in all, each with its test enable on `scan_en`. Its RTL was frozen at its first full
pass, run R33 on commit ca83ead, whose RTL is that of commit 860424a; no RTL change came after it. Its flow changed
for sign-off's timing and electrical checks (run record R29 to R34), for the clock skew bound (commits ccf0332 and
3277064, run records R36 and R37) and for the channel, whose routes now keep to the tracks (commit c7dcc64, run
record R39); its release run R41 of commit 6e33adc ended SIGNOFF PASS, but its GDS breaks the kit's rules between
the memories.

| release | design commit | built by |
|---|---|---|
| 2.1.1 | 360a011 | `make signoff` at that commit or later (run R43) |
| 2.1 | 6e33adc | `make signoff` at that commit (run R41); its memories abut and break NW.b, M1.b and M2.b between them |
| 2.0 | 1729449 | `make signoff` at 1729449 |
| 1.2 | 04e6db9 | `make signoff` at 04e6db9: release 1.1 rebuilt and held to its layer digest, then the metal-only change |
| 1.1 | 364d09e | `make signoff` at 364d09e |
| 1.0 | 8ec99d3 (README at 4dd0627) | `make signoff` at 8ec99d3 |

Releases 1.0 to 2.0 place the memories as release 2.1 does, abutted, so their GDS files break the same rules; that
follows from their floorplan scripts, and no check was run on them.

The bench of release 1.2 is locked. Release 2.0 was built with it (run R27). An earlier commit built beside
today's locked files keeps its own bench, so the sign-off command's lock check fails there: `signoff lock` at
each of 04e6db9, 364d09e and 8ec99d3 reports `tb/microburst_tb.sv` as changed. A full `make signoff` there would
therefore end SIGNOFF FAIL on the lock, since no open list of those commits names it; its other figures should be
those that its own README records, as its sources and scripts are unchanged, but no such full run was made beside
today's lock. Release 2.0's power goal was 100 mW; `make signoff` at 1729449 holds it to that.

## Targets and results

Every figure comes from run R43, one `make signoff` from a fresh clone of commit 360a011 with `build/` empty and
the locked limits beside it (run record R43; the sign-off command's figures are in the runs folder's sign-off
table). Its final DEF is the same to the byte as that of the trial that run record R42 kept. Run R44 repeated
`make signoff` from a fresh clone of commit 20b6bc7 on a new machine: SIGNOFF PASS, every own check passing, the
same final DEF and the same sign-off figures to the last digit. Release 2.1's figures are those of its release
runs R40 and R41, release 2.0's those of R27, and the power breakdown and measures are run R28's.

| target | specification | measured | run |
|---|---|---|---|
| the kit's rules between memories | no marker in any gap | 8 gaps of 1.92 to 3.17 um, no marker (release 2.1: 6 of 8 gaps fail, NW.b, M1.b, M2.b) | R43 own gap check, R42 |
| power in the peak window | at most 85 mW (the specification's target of release 2.1) | 80.2 mW, memories 52.6 mW, clock tree 7.5 mW (release 2.1: 80.0 mW, release 2.0: 91.6 mW) | R43 sign-off goal `power_mw` |
| register groups behind their own gates | each group's load condition | first and second pair 25%, pending sum 32.3%, read registers 33.0%, lanes and crossbar taps 50% of the window's edges, BIST registers none | `make load-shares` |
| function at the ports | release 2.0's | the locked bench passes 16 of 16 runs on the RTL, and 24 of 24 on the synthesized and final netlists with BIST | R43 sign-off |
| a closed gate never withholds a load | every mode | shadow and pending-sum assertions in every RTL run; eight faulty copies each fail the bench, five more the memory wrapper's bench | `make gate-faults`, `make memory-bench` |
| core clock, slow corner with OCV | 9.434 ns (106 MHz) | setup slack +0.108 ns in func and bist, extracted; gating checks included (release 2.1: +0.582 ns) | R43 sign-off |
| hold, fast corner | 50 ps uncertainty | hold slack +0.081 (fast), +0.161 (typical), +0.242 (slow) ns | R43 sign-off |
| scatter throughput | at most 2.0 cycles per ROI pixel | 2.000 | R43 bench `test=workload` |
| scatter latency | at most 10 cycles | 9, asserted in the RTL | every bench run |
| cell count | about 32,000 (estimate) | 33,329 cells at synthesis (4% over, reported, not cut), 31,892 logic cells by the sign-off command's count | R43 sign-off |
| macros | twelve | twelve, 2,831,995 um2 | R43 |
| outline | 1.4:1 | 2,468.16 x 1,761.48 um (4,347,614 um2), held from release 1.1 | R43 |
| shapes inside the outline, keep-out, layers | as release 2.0 | every shape inside, nothing below TopMetal1 in the keep-out, signals on Metal1 to Metal5 | R43 own checks |
| scan | eight chains, every register on a chain | 6,272 scan flops on eight chains; all shift on the final netlist (2,412 shift cycles) | R43 own check |
| clock skew and insertion, slow, extracted | at most 0.29 ns and 2.95 ns (specification, Clock tree) | clk 0.273 ns and 2.577 ns; ring_clk 0.023 ns and 0.500 ns (release 2.1: clk 0.259 ns) | R43 own check |
| clock slew | 0.30 ns on clock paths, gates included | worst 0.282 ns at slow | R43 own check |
| global route | at most 100 gcells over capacity (the flow's guard of release 1.2) | 94 (release 2.1: 9) | R43 |
| routing | Metal1 to Metal5, no marker | 0 router markers | R43 sign-off |
| channel's ECO reserve | 71 free tracks at the busiest row | 76 free (release 2.1: 96, with 8 tracks more) | R43 own check |
| crossings of the channel | the flow check's budget, 348 nets since the gap between columns 2 and 3 | 354 on the stitched placement, **missed** and listed | CI flow check |
| IR drop | 2% at 1.25 times the peak window's power | 0.26% (3.14 mV) of VDD and 0.25% (3.00 mV) of VSS at the measured power, fed at the four points per rail | R43 sign-off |
| spare cells | 2% of instances, every flop within 150 um | 2.17% (970 of 44,699), farthest flop 108.2 um | R43 own check |
| decap | 4% of standard-cell area | 38.67% | R43 own check |
| fill, DRC and LVS with fill | the kit's rules, no waiver | the sign-off command's DRC with the main and extra rules and its LVS pass; its DRC leaves the memories' insides out, which the gap check covers between memories | R43 sign-off, own gap check |
| equivalence, structure, crossings, size, coverage | sign-off | pass | R43 sign-off |
| mutants | 85% general, 70% control | 26 of 30 general, 16 of 20 control | R43 sign-off |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** (29 checks); every own check passes | R43 `make signoff` |

## Closed and open

Closed: the kit's rules between the memories, which stand apart, with the own gap check passing on every gap of
the final GDS and failing release 2.1's GDS on six of its eight; the power target, with 65 clock gates on the
register groups' load conditions (specification, Clocks and Power; units, Clock gates; the design review of the
change, Review of release 2.1), the locked bench on the RTL and both netlists, the full flow from synthesis to a
filled GDS that passes the kit's DRC and LVS with fill in place, timing met at every corner and mode with the
gating checks, the grid with its drop, antennas, spares and decap, every register on a scan chain, the clock
tree's skew, insertion delay and slew bounds, the global route within the flow's guard of 100 gcells, the channel's
least margin and ECO reserve, and the hand-off views. The own checks (scan shift, four-state reset, floorplan and
chains, spare cells and decap, clocks, GDS inside the outline with its keep-out and TopMetal2, gaps between
memories, abstract, feed points, the GDS stage's Activ window, channel) pass on the release layout and each fails
on its cases; the bank, window and memory wrapper benches pass and fail on their faulty copies.

Open: `tb/pending` holds two rows. `microburst:drc`, whose reason starts with 'tool:': the sign-off command's DRC
checks nothing inside the kit's memories, so it cannot judge one memory's NWell, Metal1 and Metal2 against the memory
beside it; it passed release 2.1's GDS in run R42 and again at version 1.6d in run R44. The own gap check (`make
final-macro-gaps`) runs the kit's main and extra rules on every gap between two memories and stands in for that part.
The sign-off command notes that nothing fails under the row, since its own DRC passes. `channel_crossings` is the
flow check's count of nets with pins in both spines, which misses the narrower channel's budget (Targets and results,
crossings of the channel) while the routed channel keeps its ECO reserve (Targets and results, channel's ECO
reserve); no attempt to bring the count down was made.

Weak points: the global route's overflow moves far with any change of the memories' places, from 9 gcells over
capacity on release 2.1's floorplan to between 21 and 209 on seven others with the same netlist (run record R42). The
release is at 94, under the guard of 100, and detailed routing took 41 iterations to close, where release 2.1 took 9,
so a later change of the floorplan or the netlist may need another look at spine A's pin rows. The long-net rule
makes up for the layout tool's short reading of long wires on the weakest drivers only; a net of a larger driver or a
register can still read worse in sign-off, which judges them all. Setup slack is +0.108 ns, on the readout's
accumulator clear to bank 3's address, against release 2.1's +0.582 ns. The gap check judges the gaps between
memories only; a memory's edge against standard cells, fill and wires is left to the sign-off command's DRC, which
checks spacing to the memories' metal. The ECO makes clock buffers of late branches one size larger, and cells that
its repair makes wider take room too, by moving the cells beside them up to 150 um along their row or the two rows
either side and removing decap cells; a cell that grows with no room is legalized with every other cell locked and
taken back if it moves over 20 um. The ECO guarantees none of the clock bounds by itself, and the own clock check
holds the final layout to them. The layout tool's timer leaves the slew of nets that the constraints hold constant
unjudged, so the ECO lifts the scan enable's case while it repairs slew; any other constant net would go unseen
there, while sign-off judges them all. The ECO's setup repair works to a margin of 0.20 ns on its own extraction (run
R34). The readout's word flag is clocked in spine A while the spine rules place it in spine B. The equality of the
two window ends is checked in simulation, not proved. Leaving BIST mode in the cycle after a read request still lets
the compare three cycles later run against the last word read (the memory bench keeps that word equal to the
background), as in release 2.0; the bench enters and leaves BIST only in reset. The power figure counts a flop's
clock pin at 4.5 uW where the placement estimate's timer reads 2.2 uW for the same Liberty (run R28); sign-off's is
the figure held to the goal. What the chip team must check is listed in the integration notes.

## Building

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs the model's self-test, the
sign-off command on the lock, the design description and the bench with coverage and mutants, the flow through global
placement with its own checks (among them the feed point check), the equivalence of that netlist with the RTL, the
early sign-off run on the placed layout, the bank, window and memory wrapper benches with their faulty copies, the
gate faults under the bench, the cases of the power breakdown and the load shares, and the cases of the gap check on
two of the kit's two-port memories. `make place`, `make route`, `make fill`, `make gds` and `make views` run the flow
in `build/flow`. `make signoff` builds every stage from a clean checkout, runs the sign-off command in full on
`signoff/microburst.toml` with `--record`, and then every own check; it fails if any of them fails. `make
access-counts` counts the memory accesses in the workload's peak window, `make load-shares` the edges at which each
gated register group loads there, `make power-breakdown POWER_RUN=build/signoff/microburst` takes sign-off's power
apart by unit, kind and clock gate, and `make power-estimate` estimates a placed layout's power with the RTL bench's
activity.

The project needs the machine's `signoff` command (the project's sign-off), the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, Verilator and Python 3 with KLayout's module. The synthesis, layout, simulation and equivalence tools,
their versions and the step each runs are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: function, arithmetic, bank schedule, power, floorplan, clock tree, power grid and fill
- `doc/interface.rst`: ports, ring frames and registers, resets, memory accesses, where requests meet
- `doc/units.rst`: units and their internal interfaces
- `doc/integration.rst`: what the chip top must provide and may rely on, the views, what was not checked
- `doc/design_review.rst`: review findings and the test or run that covers each
- `runs/`: the runs table and a record of each run that decided something
