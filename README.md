# Microburst-SRE

Microburst-SRE is the thermal super-resolution engine of a handheld imager. It takes bursts of 4 to 16 frames of
160x120 14-bit radiometric counts, registers each frame against the first by phase correlation on row and column
projections (to 1/16 pixel), and accumulates a 48x48 region of interest of every frame onto a 96x96 grid at twice
the resolution through nine accumulator banks. After the burst it divides each grid point by its weight and streams
the image out. It is one flat block, `microburst`, in IHP SG13G2 at 106 MHz, with twelve SRAM macros.

![Final layout](doc/routed.png)

*Final layout (run R18, `make final-picture`): nine bank macros, frame buffer, projection and transform memories
in four rows around two horizontal spines and one vertical channel; the fuse-bank keep-out in the northeast corner;
output pins on the east edge at the upper spine. The supply grid and fill are not drawn.*

This is release 1.1, the design of commit 364d09e; later commits change documents only. Release 1.0 was the
design of commit 8ec99d3 (README at 4dd0627) and still builds from it. Release 1.1 keeps every shape inside the
outline, brings the nets across the vertical channel under their budget, and makes the power grid's feed points
the sign-off's drop sources. It is **not signed off**: `make signoff` ends SIGNOFF OPEN, with the mutant score the
only item listed in `signoff/pending` (below).

## Targets and results

Every figure comes from run R18, one `make signoff` from a fresh clone of commit 364d09e with `build/` empty and
the locked limits beside it (`runs/r18_release.rst`; the sign-off command's figures are in `runs/signoff.csv`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 9.434 ns (106 MHz) | setup slack +0.633 ns in func and bist, +14.13 ns in shift, extracted | R18 sign-off |
| hold, fast corner | 50 ps uncertainty | hold slack +0.062 ns (fast), +0.123 ns (typical), +0.178 ns (slow) | R18 sign-off |
| scatter throughput | at most 2.0 cycles per ROI pixel | 2.000 | R18 bench `test=workload` |
| scatter latency | at most 10 cycles | 9 (asserted in the RTL) | every bench run |
| registration time | fits before the next ROI | 3,514 cycles (1,056 for frame 0) | unit measurement |
| cell count | about 32,000 (estimate) | 36,784 cells, 6,231 registers (15% over, reported, not cut) | R18 synthesis |
| macros | twelve | twelve, 2,831,995 um2 | R18 |
| outline, utilization | 1.4:1, 52% at the start | 2,468.16 x 1,761.48 um (4,347,614 um2), sized at 52% for the netlist of the first RTL freeze and held; 52.34% of it, 53.15% of the core | R18 floorplan |
| shapes inside the outline | the chip abuts at the outline | every shape of every layer inside, fill included; core 0.96 um in at west and east, 3.78 um at south and north | R18 own GDS and abstract checks |
| keep-out | northeast, a fifth by a quarter, no cell and no Metal1 to Metal5 | nothing of the block below TopMetal1 there, fill included; open in the LEF | R18 own GDS and abstract checks |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified; TopMetal2 only as fill, out of the keep-out and the landing bands | R18 own GDS check |
| scan | eight chains | six of 855 and one of 854 flops on clk, one of 247 on ring_clk; all eight shift on the final netlist | R18 own check |
| clock skew and insertion, slow, extracted | at most 0.29 ns and 2.95 ns (specification, Clock tree) | clk 0.233 ns and 2.389 ns; ring_clk 0.011 ns and 0.472 ns | R18 own check |
| clock slew | 0.30 ns on clock paths | worst 0.224 ns at slow, in every mode | R18 own check |
| routing | Metal1 to Metal5, no marker | 0 router markers, 3.73 m of wire, 416,813 vias | R18 sign-off |
| channel crossings | the channel budget (specification, Spines and channels) | 340 nets against 356; the routed channel keeps 68 free tracks at its busiest row, 3 short of the least routed margin and the ECO reserve together | CI flow check, R18 |
| antennas | none | none | R18 sign-off |
| power | at the workload's peak window | 117.3 mW (macros 77.6 mW, clock 10.5 mW) | R18 sign-off |
| IR drop | 2% at 1.25 times the peak window's power | 0.34% (4.1 mV) at the measured power, fed at the four points per rail that the grid stage prints | R18 sign-off, own feed point check |
| spare cells | 2% of instances, every flop within 150 um | 2.13% (1,030 of 48,418, fillers and decap not counted), farthest flop 100.9 um | R18 own check |
| decap | 4% of standard-cell area | 38.5% (30,985 cells, most in free sites after routing) | R18 own check |
| fill and density | the kit's density rules, fill in place | every rule; Activ 35.4% (worst window 25.0%), TopMetal2 31.2% | R18 sign-off |
| DRC with fill | the kit's main and extra rules, no waiver | clean | R18 sign-off |
| LVS with fill | sign-off | pass | R18 sign-off |
| bench, gate simulation with BIST | every run on RTL and both netlists | 16 of 16, 24 of 24 | R18 sign-off |
| equivalence | sign-off | pass, with the note that 183 of 22,202 compare points (the lanes' `tap_value` products) rest on 20,000 random cycles, not on a proof | R18 sign-off |
| structure, crossings, size, coverage | sign-off | pass | R18 sign-off |
| mutants | 85% | 25 of 30 general (listed miss), 17 of 20 control | R18 sign-off |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the mutant score open; every own check passes | R18 `make signoff` |

## Closed and open

Closed: the specification and interface, the reference model and its cases, the full RTL at nine lanes, the
self-checking bench with coverage in CI, constraints for the three modes, and the flow from synthesis to a filled
GDS that passes the kit's DRC and LVS with fill in place, timing met at every corner and mode, the grid with its
drop, antennas, spares and decap, and the hand-off views: LEF abstract with the keep-out open, Liberty and SPEF per
corner, SDC per mode, the final netlist and the GDS. The clock tree meets the skew and insertion bounds that the
specification derives. Every shape lies inside the outline, the channel's crossing nets are under their budget,
and sign-off's drop sources are the feed points that the grid stage prints, which a flow step holds them to. The
project's own checks (scan shift, four-state reset, floorplan with the core margin, spare cells and decap, clocks,
GDS inside the outline with its keep-out and TopMetal2, abstract, feed points) pass on the release layout, and each
fails on its cases.

RTL freeze is declared again at commit 0c6aaa6, the last change to `rtl/`: the crossbar's copies of the pixel
controls and base for the two groups of banks became named registers, so that the layout places each beside its
banks. The design review of that change and of the floorplan that goes with it is in `doc/design_review.rst`.

Open, listed in `signoff/pending` with its figure and cause: the mutant score of the general draw, 25 of 30
against the bar of 26. The five survivors, the same as in release 1.0, change no port and no memory access under
any legal input sequence; better tests were sought for each in three rounds of test work.

Weak points: the worst Activ window keeps a few tenths of a percent over the kit's minimum, so a change of
placement near the keep-out can break it. The routed channel keeps 68 free tracks at its busiest row, 37 more than
the least margin at which it has been seen to route but 3 short of that margin and the 40 tracks kept for a
metal-only ECO together (specification, Spines and channels), because the wires that the crossing count does not
see grew from 18 to 34. The equivalence of 183 compare points rests on simulation, not on a proof; the mutant survivors' reasons rest on reasoning about legal inputs; the views
are timed with the kit's Liberty revision and sign-off with the flow platform's older copy (the slow view is the
more pessimistic). What the chip team must check is listed in `doc/integration.rst`.

## Building

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs the model's self-test, the
sign-off command on the lock, the design description and the bench with mutants and coverage, the flow through
global placement with its own checks (among them the feed point check, which fails when sign-off's drop sources
differ from the points that the grid stage prints), the equivalence of that netlist with the RTL, the early
sign-off run on the placed layout, and the floorplan and scan check. `make place` runs the flow through detailed placement,
`make picture` draws it, `make scan-shift` and `make reset-x` run the project's own simulations. `make clock-tree`,
`make spares`, `make route`, `make eco`, `make fill`, `make gds` and `make views` continue the flow to the filled
GDS and the hand-off views (LEF abstract, Liberty per corner, final netlist, SPEF per corner and SDC per mode).
`make signoff` builds all of it from a clean checkout, runs the sign-off command in full with `--record`, and then
every own check of the final layout; it fails if any of them fails.

The project needs the machine's `signoff` command (the project's sign-off), the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, Verilator and Python 3 with KLayout's module. The synthesis, layout, simulation and equivalence tools,
their versions and the step each runs are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: function, arithmetic, floorplan, clock tree, power grid and fill
- `doc/interface.rst`: ports, ring frames and registers, resets, memory accesses, where requests meet
- `doc/units.rst`: units and their internal interfaces
- `doc/integration.rst`: what the chip top must provide and may rely on, the views, what was not checked
- `doc/design_review.rst`: review findings and the test or run that covers each
- `runs/`: the runs table and a record of each run that decided something
