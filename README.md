# Microburst-SRE

Microburst-SRE is the thermal super-resolution engine of a handheld imager. It takes bursts of 4 to 16 frames of
160x120 14-bit radiometric counts, registers each frame against the first by phase correlation on row and column
projections (to 1/16 pixel), and accumulates a 48x48 region of interest of every frame onto a 96x96 grid at twice
the resolution through nine accumulator banks. After the burst it divides each grid point by its weight and streams
the image out. It is one flat block, `microburst`, in IHP SG13G2 at 106 MHz, with twelve SRAM macros.

![Final layout](doc/routed.png)

*Final layout of release 2.0 (run R27, `make final-picture`): nine bank macros, frame buffer, projection and
transform memories in four rows around two horizontal spines and one vertical channel; the fuse-bank keep-out in
the northeast corner with the Activ apron west of it; output pins on the east edge at the upper spine. The supply
grid and fill are not drawn.*

This is release 2.0, the design of commit 1729449; later commits change documents and records, not the design or
the flow. Release 2.0 is a full-mask respin of release 1.2 for power: at most 100 mW in the workload's peak window,
where release 1.2 took 117.3 mW. Its function at the ports is release 1.2's. Inside, each accumulator bank writes a
word that two neighbouring pixels share once and reads it once (`doc/specification.rst`, Bank schedule), which
leaves out a third of the banks' accesses, and the projection unit counts the window's position itself, so that the
position no longer crosses the vertical channel (Spines and channels). SHORT_FRAME's three registers are scan flops
on the chains, and the release folds in a one-point margin on the worst Activ window and the channel's ECO reserve.
It is **not signed off**: `make signoff` ends SIGNOFF OPEN on the mutant score, which stands in `tb/pending`
(below); every own check passes.

The RTL of release 2.0 was frozen at its first full pass, commit 47c925e (run R25). One RTL change came after it,
the window position (commit dc96e4e), which the own channel check asked for: R25 left 65 free tracks at the
channel's busiest row against 71.

| release | design commit | built by |
|---|---|---|
| 2.0 | 1729449 | `make signoff` at that commit or later |
| 1.2 | 04e6db9 | `make signoff` at 04e6db9: release 1.1 rebuilt and held to its layer digest, then the metal-only change |
| 1.1 | 364d09e | `make signoff` at 364d09e |
| 1.0 | 8ec99d3 (README at 4dd0627) | `make signoff` at 8ec99d3 |

The bench of release 1.2 is now locked. An earlier commit built beside today's locked files keeps its own bench,
so the sign-off command's lock check fails there: `signoff lock` at each of the three commits reports
`tb/microburst_tb.sv` as changed. A full `make signoff` there would therefore end SIGNOFF FAIL on the lock, since
no open list of those commits names it; its other figures should be those that its own README records, as its
sources and scripts are unchanged, but no such full run was made beside today's lock.

## Targets and results

Every figure comes from run R27, one `make signoff` from a fresh clone of commit 1729449 with `build/` empty and
the locked limits beside it (`runs/r27_release.rst`; the sign-off command's figures are in `runs/signoff.csv`).
Release 1.2's figures are those of its release run R21, and its power breakdown is run R22.

| target | specification | measured | run |
|---|---|---|---|
| power in the peak window | at most 100 mW (the specification's target of release 2.0) | 91.6 mW, memories 52.6 mW (release 1.2: 117.3 mW, banks 77.3 mW); predicted 91.7 mW from the access counts | R27 sign-off goal `power_mw`, R22 |
| bank accesses in the window | a shared word written once and read once | 12,837 reads and 12,837 writes in the nine banks, 33.1% fewer than release 1.2's 19,188 | `make access-counts` |
| function at the ports | release 1.2's | the locked bench of release 1.2 passes 16 of 16 runs on the RTL, and 24 of 24 on the synthesized and final netlists with BIST | R27 sign-off |
| core clock, slow corner with OCV | 9.434 ns (106 MHz) | setup slack +0.346 ns in func and bist, +16.04 ns in shift, extracted | R27 sign-off |
| hold, fast corner | 50 ps uncertainty | hold slack +0.042 ns (fast), +0.129 ns (typical), +0.240 ns (slow) | R27 sign-off |
| scatter throughput | at most 2.0 cycles per ROI pixel | 2.000 | R27 bench `test=workload` |
| scatter latency | at most 10 cycles | 9, asserted in the RTL; the slots left out keep their place in the bank schedule | every bench run |
| one-cycle write path | compare, 40-bit add and write-data select from the registered read data | unchanged: every enable and select is registered a cycle ahead, the shared flag is a 2-bit compare with a constant | specification, Bank schedule |
| cell count | about 32,000 (estimate) | 36,804 cells and 6,272 registers (15% over, reported, not cut); the first synthesis of the changed bank RTL, with address compares, gave 37,002, and the window change added 111 cells | R27 sign-off, R23 |
| macros | twelve | twelve, 2,831,995 um2 | R27 |
| outline, utilization | 1.4:1, 52% at the start | 2,468.16 x 1,761.48 um (4,347,614 um2), held from release 1.1; 52.50% of it | R27 |
| shapes inside the outline | the chip abuts at the outline | every shape of all 41 layers inside, fill included | R27 own GDS and abstract checks |
| keep-out | northeast, a fifth by a quarter, no cell and no Metal1 to Metal5 | nothing of the block below TopMetal1 there, fill included; open in the LEF | R27 own checks |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | R27 sign-off |
| scan | eight chains, every register on a chain | 6,272 scan flops on eight chains (861 x 6, 858, 248), SHORT_FRAME's three included; all shift on the final netlist | R27 own checks |
| clock skew and insertion, slow, extracted | at most 0.29 ns and 2.95 ns (specification, Clock tree) | clk 0.260 ns and 2.704 ns; ring_clk 0.013 ns and 0.504 ns | R27 own check |
| clock slew | 0.30 ns on clock paths | worst 0.255 ns at slow, in every mode | R27 own check |
| routing | Metal1 to Metal5, no marker | 0 router markers, 3.71 m of wire, 419,521 vias | R27 sign-off |
| channel's ECO reserve | 71 free tracks at the busiest row (specification, Spines and channels) | 82 free: 317 crossing nets against 356, clock 14 tracks where it took 21 | R27 own check |
| antennas | none | none | R27 sign-off |
| IR drop | 2% at 1.25 times the peak window's power | 0.36% (4.3 mV) of VDD, 0.28% of VSS at the measured power, fed at the four points per rail that the grid stage prints | R27 sign-off, own feed point check |
| spare cells | 2% of instances, every flop within 150 um | 2.11% (1,030 of 48,708), farthest flop 92.6 um from a group | R27 own check |
| decap | 4% of standard-cell area | 35.6% (28,571 cells) | R27 own check |
| fill and density | the kit's density rules, fill in place; worst Activ window one point over the kit's 25% | every rule; worst Activ window 26.4% by the GDS stage's estimate, which its own check holds to 26% | R27 sign-off, GDS stage |
| DRC with fill | the kit's main and extra rules, no waiver | clean | R27 sign-off |
| LVS with fill | sign-off | pass | R27 sign-off |
| equivalence | sign-off | equiv: pass; rtl: pass, with the note that 182 of 22,325 compare points (the lanes' `tap_value` products) rest on 20,000 random cycles, not on a proof | R27 sign-off |
| structure, crossings, size, coverage | sign-off | pass | R27 sign-off |
| mutants | 85% | **25 of 30** general (the same five survivors, listed miss), 16 of 20 control | R27 sign-off |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the mutant score open; every own check passes | R27 `make signoff` |

## Closed and open

Closed: the power target, with the banks' shared words written once (specification, Bank schedule and Power; the
design review of the change in `doc/design_review.rst`, Review of release 2.0), the sources of release 1.2 as the
project's, with its locked bench passing on the RTL and both netlists, the full flow from synthesis to a filled
GDS that passes the kit's DRC and LVS with fill in place, timing met at every corner and mode, the grid with its
drop, antennas, spares and decap, every register on a scan chain, the clock bounds, a one-point margin on the
worst Activ window, the channel's ECO reserve (82 free tracks against 71, after the projection unit took over the
window's position; design review, Review of the window position), and the hand-off views: LEF abstract with the
keep-out open, Liberty and SPEF per corner, SDC per mode, the final netlist and the GDS. The project's own checks
(scan shift, four-state reset, floorplan and chains, spare cells and decap, clocks, GDS inside the outline with its
keep-out and TopMetal2, abstract, channel, feed points, the GDS stage's Activ window) pass on the release layout,
and each fails on its cases. The bank bench (`tests/bank`) checks every bank slot at the macro's pins against the
specification and fails on five faulty copies of the bank; the window bench (`tests/window`) checks the position
that the projection counts against its own reference through cut frames, stalls and resets, and fails on six
faulty copies of the ingest or the projection.

Open, listed in `tb/pending` with its figure and cause:

- The mutant score of the general draw, 25 of 30 against the bar of 26, with release 1.2's five survivors, which
  change no port and no memory access under any legal input sequence.

Weak points: the global route hands detailed routing up to 256 gcells over capacity, west of the channel's mouth
where the ring's status bus turns into spine A and under single nets taken over a macro; detailed routing closed
every placement of it with no violation, but the flow's guard had to be raised from 100 to 300 gcells (run R26).
The corner beside bank 0's north-east edge is the tightest of the layout: ECO changes there left router markers
until the ECO was made to repair only the side that fails. The clock's insertion delay, 2.70 ns, is 0.24 ns above
the first release 2.0 layout's, for a cause not traced, inside its bound of 2.95 ns. The equality of the two window
ends is checked in simulation (an RTL assertion and the window bench), not proved. Taps of weight 0 are still read
and written (none fall in the window). The two control survivors of the bank change are caught by the bank bench,
not by the locked bench. The equivalence of 182 compare points rests on simulation. The views are timed with the
kit's Liberty revision and sign-off with the flow platform's older copy. What the chip team must check is listed in
`doc/integration.rst`.

## Building

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs the model's self-test, the
sign-off command on the lock, the design description and the bench with coverage and mutants, the flow through
global placement with its own checks (among them the feed point check), the equivalence of that netlist with the
RTL, the early sign-off run on the placed layout, the bank and window benches with their faulty copies, and the
power breakdown's cases. `make place`, `make route`, `make fill`, `make gds` and `make views` run the flow in `build/flow`.
`make signoff` builds every stage from a clean checkout, runs the sign-off command in full on
`signoff/microburst.toml` with `--record`, and then every own check; it fails if any of them fails. `make
access-counts` counts the memory accesses in the workload's peak window, and `make power-breakdown
POWER_RUN=build/signoff/microburst` takes sign-off's power apart by unit and kind.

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
