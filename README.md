# Microburst-SRE

Microburst-SRE is the thermal super-resolution engine of a handheld imager. It takes bursts of 4 to 16 frames of
160x120 14-bit radiometric counts, registers each frame against the first by phase correlation on row and column
projections (to 1/16 pixel), and accumulates a 48x48 region of interest of every frame onto a 96x96 grid at twice
the resolution through nine accumulator banks. After the burst it divides each grid point by its weight and streams
the image out. It is one flat block, `microburst`, in IHP SG13G2 at 106 MHz, with twelve SRAM macros.

![Final layout](doc/routed.png)

*Final layout of release 2.1 (run R40, `make final-picture`; run R41's is the same): nine bank macros, frame
buffer, projection and transform memories in four rows around two horizontal spines and one vertical channel; the
fuse-bank keep-out in the northeast corner with the Activ apron west of it; output pins on the east edge at the
upper spine. The supply grid and fill are not drawn.*

This is release 2.1, the design of commit 6e33adc; later commits change documents and records, not the design or
the flow. Release 2.1 is a full-mask respin of release 2.0 for power: at
most 85 mW in the workload's peak window, where release 2.0 took 91.6 mW. Its function at the ports, its bank
schedule and its bench are release 2.0's. Inside, every register group of the banks, the memory wrappers, the
lanes and the crossbar that loads in a quarter to a half of the window's cycles stands behind a clock gate of its
own, on the unit's enable and the group's load condition (units, Clock gates): 65 gates in all, each
with its test enable on `scan_en`. The sign-off command ends **SIGNOFF PASS** with all 29 checks, the power goal
of 85 mW among them (80.0 mW), and every own check passes: the clock tree meets the specification's bounds (skew
0.259 ns against 0.29 ns) and the channel keeps 96 free tracks at its busiest row against 71. `make signoff` from a
fresh clone ends with status 0, and the open list `tb/pending` is empty.

The RTL of release 2.1 was frozen at its first full pass, run R33 on commit ca83ead, whose RTL is that of commit
860424a; no RTL change came after it. The flow changed twice after R33, for sign-off's timing and electrical
checks, which R33 failed (run record R29 to R34), and twice after the release run R35 of commit 5a1165d,
which missed the clock skew bound (0.392 ns): the clock tree is built on the kit's extraction rules and the ECO
makes late branches' buffers larger (commit ccf0332, run record R36), and the ECO repairs the scan
enable's slew and the edge behind a gate (commit 3277064, run record R37). The release run R38 of
that commit left the channel two tracks short (69 against 71), since the global route had laid Metal4 off its
tracks; routes now keep to the tracks, and the ECO legalizes the cells that it makes larger with the rest locked
(commit c7dcc64, run record R39). The last flow commit, 6e33adc, takes the layout tool's own options from
`tools/` and answers a row of the design review of these changes, with the same final layout to the byte.

| release | design commit | built by |
|---|---|---|
| 2.1 | 6e33adc | `make signoff` at that commit or later (c7dcc64: the same layout, run R40; 3277064: the build of run R38, with 69 free channel tracks; 5a1165d: that of run R35, with the skew at 0.392 ns) |
| 2.0 | 1729449 | `make signoff` at 1729449 |
| 1.2 | 04e6db9 | `make signoff` at 04e6db9: release 1.1 rebuilt and held to its layer digest, then the metal-only change |
| 1.1 | 364d09e | `make signoff` at 364d09e |
| 1.0 | 8ec99d3 (README at 4dd0627) | `make signoff` at 8ec99d3 |

The bench of release 1.2 is locked. Release 2.0 was built with it (run R27). An earlier commit built beside
today's locked files keeps its own bench, so the sign-off command's lock check fails there: `signoff lock` at
each of 04e6db9, 364d09e and 8ec99d3 reports `tb/microburst_tb.sv` as changed. A full `make signoff` there would
therefore end SIGNOFF FAIL on the lock, since no open list of those commits names it; its other figures should be
those that its own README records, as its sources and scripts are unchanged, but no such full run was made beside
today's lock. Release 2.0's power goal was 100 mW; `make signoff` at 1729449 holds it to that.

## Targets and results

Every figure comes from run R41, one `make signoff` from a fresh clone of commit 6e33adc with `build/` empty and
the locked limits beside it, which repeated run R40 at commit c7dcc64 to the byte (run records R40 and R41; the sign-off command's figures are in the runs folder's sign-off table).
Release 2.0's figures are those of its release run R27, and the power breakdown and measures are run R28.

| target | specification | measured | run |
|---|---|---|---|
| power in the peak window | at most 85 mW (the specification's target of release 2.1) | 80.0 mW, memories 52.6 mW, clock tree 7.1 mW with no skew pad (release 2.0: 91.6 mW); predicted 82.0 mW from release 2.0's figures | R41 sign-off goal `power_mw`, R28 |
| register groups behind their own gates | each group's load condition | first and second pair 25%, pending sum 32.3%, read registers 33.0%, lanes and crossbar taps 50% of the window's edges, BIST registers none | `make load-shares` |
| function at the ports | release 2.0's | the locked bench passes 16 of 16 runs on the RTL, and 24 of 24 on the synthesized and final netlists with BIST | R41 sign-off |
| a closed gate never withholds a load | every mode | shadow and pending-sum assertions in every RTL run; eight faulty copies each fail the bench, five more the memory wrapper's bench | `make gate-faults`, `make memory-bench` |
| core clock, slow corner with OCV | 9.434 ns (106 MHz) | setup slack +0.582 ns in func and bist, extracted; gating checks included | R41 sign-off |
| hold, fast corner | 50 ps uncertainty | hold slack +0.074 (fast), +0.144 (typical), +0.252 (slow) ns | R41 sign-off |
| scatter throughput | at most 2.0 cycles per ROI pixel | 2.000 | R41 bench `test=workload` |
| scatter latency | at most 10 cycles | 9, asserted in the RTL | every bench run |
| cell count | about 32,000 (estimate) | 33,617 cells at the first synthesis of the gated RTL (5% over, reported, not cut), 33,329 at the release; release 2.0 had 36,804 | synthesis, R40 sign-off |
| macros | twelve | twelve, 2,831,995 um2 | R41 |
| outline | 1.4:1 | 2,468.16 x 1,761.48 um (4,347,614 um2), held from release 1.1 | R41 |
| shapes inside the outline, keep-out, layers | as release 2.0 | every shape inside, nothing below TopMetal1 in the keep-out, signals on Metal1 to Metal5 | R41 own checks |
| scan | eight chains, every register on a chain | 6,272 scan flops on eight chains; all shift on the final netlist (2,412 shift cycles) | R41 own check |
| clock skew and insertion, slow, extracted | at most 0.29 ns and 2.95 ns (specification, Clock tree) | clk 0.259 ns and 2.674 ns; ring_clk 0.011 ns and 0.455 ns (R35: clk 0.392 ns) | R41 own check |
| clock slew | 0.30 ns on clock paths, gates included | worst 0.263 ns at slow | R41 own check |
| global route | at most 100 gcells over capacity (the flow's guard of release 1.2) | 9 | R41 |
| routing | Metal1 to Metal5, no marker | 0 router markers | R41 sign-off |
| channel's ECO reserve | 71 free tracks at the busiest row | 96 free (R38: 69, with Metal4 off its tracks) | R41 own check |
| IR drop | 2% at 1.25 times the peak window's power | 0.24% (2.85 mV) of VDD and 0.25% (3.03 mV) of VSS at the measured power, fed at the four points per rail | R41 sign-off |
| spare cells | 2% of instances, every flop within 150 um | 2.17% (970 of 44,651), farthest flop 103.8 um | R41 own check |
| decap | 4% of standard-cell area | 39.18% | R41 own check |
| fill, DRC and LVS with fill | the kit's rules, no waiver | DRC clean with the main and extra rules, LVS passes | R41 sign-off |
| equivalence, structure, crossings, size, coverage | sign-off | pass | R41 sign-off |
| mutants | 85% general, 70% control | 26 of 30 general, 16 of 20 control | R41 sign-off |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** (29 checks); every own check passes | R41 `make signoff` |

## Closed and open

Closed: the power target, with 65 clock gates on the register groups' load conditions (specification, Clocks and
Power; units, Clock gates; the design review of the change, Review of release 2.1), the
locked bench on the RTL and both netlists, the full flow from synthesis to a filled GDS that passes the kit's DRC
and LVS with fill in place, timing met at every corner and mode with the gating checks, the grid with its drop,
antennas, spares and decap, every register on a scan chain, the clock tree's skew, insertion delay and slew bounds
(the tree is built on the kit's extraction rules, run record R36), the global route within the
flow's original guard of 100 gcells, the channel's least margin and ECO reserve (routes kept to the tracks,
run record R39), and the hand-off views. The own checks (scan shift, four-state reset,
floorplan and chains, spare cells and decap, clocks, GDS inside the outline with its keep-out and TopMetal2,
abstract, feed points, the GDS stage's Activ window, channel) pass on the release layout and each fails on its
cases; the bank, window and memory wrapper benches pass and fail on their faulty copies.

Open: nothing stands in `tb/pending`.

Weak points: the ECO makes clock buffers of late branches one size larger, and cells that its repair makes wider
take room too, by moving the cells beside them up to 150 um along their row or the two rows either side and
removing decap cells (9 in runs R40 and R41); a cell that grows with no room is legalized with every other cell
locked and taken back if it moves over 20 um, and a round's larger buffers are taken back if they do not bring the
latest pin earlier. Without that, the repair's own legalization had thrown a gate of a lane's sum 258 um away (run
R39). The latest pins of `clk` are the readout's word registers behind a branch that the tree builder lengthened
east and west four times; the late step works round it. The skew of 0.259 ns leaves 0.031 ns to its bound. The
layout tool's timer leaves the slew of nets that the constraints hold constant unjudged, so the ECO lifts the scan
enable's case while it repairs slew; any other constant net would go unseen there, while sign-off judges them all.
The clock tree stage's, the ECO's and the route's changes after the design review of release 2.1 (runs R36 to R39)
were reviewed from the requirements and the specification (design review, Review of the closure of release 2.1): of
its six serious rows, one changed the flow (the late step leaves buffers made smaller behind a gate at that size),
and the others are answered by checks that the flow already made on the final layout, now named in the
specification. The ECO guarantees none of the clock bounds by itself, and a spread between 0.23 ns and the bound is
left in place; the own clock check holds the final layout to them. The ECO's setup repair works to a margin of 0.20
ns on its own extraction, because sign-off's slow corner read a lane's product up to 0.09 ns worse (run R34). The
readout's word flag is clocked in spine A while the spine rules place it in spine B. The equality of the two window
ends is checked in simulation, not proved. Leaving BIST mode in the cycle after a read request still lets the
compare three cycles later run against the last word read (the memory bench keeps that word equal to the
background), as in release 2.0; the bench enters and leaves BIST only in reset. Release 2.1's power figure counts a
flop's clock pin at 4.5 uW where the placement estimate's timer reads 2.2 uW for the same Liberty (run R28);
sign-off's is the figure held to the goal. What the chip team must check is listed in the integration notes.

## Building

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs the model's self-test, the
sign-off command on the lock, the design description and the bench with coverage and mutants, the flow through
global placement with its own checks (among them the feed point check), the equivalence of that netlist with the
RTL, the early sign-off run on the placed layout, the bank, window and memory wrapper benches with their faulty
copies, the gate faults under the bench, and the cases of the power breakdown and the load shares. `make place`, `make route`, `make fill`, `make gds` and `make views` run the flow in `build/flow`.
`make signoff` builds every stage from a clean checkout, runs the sign-off command in full on
`signoff/microburst.toml` with `--record`, and then every own check; it fails if any of them fails. `make
access-counts` counts the memory accesses in the workload's peak window, `make load-shares` the edges at which each
gated register group loads there, `make power-breakdown POWER_RUN=build/signoff/microburst` takes sign-off's power
apart by unit, kind and clock gate, and `make power-estimate` estimates a placed layout's power with the RTL
bench's activity.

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
