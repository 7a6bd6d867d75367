# Microburst-SRE

Microburst-SRE is the thermal super-resolution engine of a handheld imager. It takes bursts of 4 to 16 frames of
160x120 14-bit radiometric counts, registers each frame against the first by phase correlation on row and column
projections (to 1/16 pixel), and accumulates a 48x48 region of interest of every frame onto a 96x96 grid at twice
the resolution through nine accumulator banks. After the burst it divides each grid point by its weight and streams
the image out. It is one flat block, `microburst`, in IHP SG13G2 at 106 MHz, with twelve SRAM macros.

![Final layout](doc/routed.png)

*Final layout (run R15, `make final-picture`): nine bank macros, frame buffer, projection and transform memories
in four rows around two horizontal spines and one vertical channel; the fuse-bank keep-out in the northeast corner.
The supply grid and fill are not drawn.*

This is release 1.0, the design of commit 8ec99d3; later commits change documents only. Release 1.0 is **not
signed off**: `make signoff` ends SIGNOFF OPEN, with two items listed in `signoff/pending` (the mutant score and
the channel budget, below).

## Targets and results

Every figure comes from run R15, one `make signoff` from a fresh clone of commit 8ec99d3 with `build/` empty
(`runs/r15_release.rst`; the sign-off command's figures are in `runs/signoff.csv`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 9.434 ns (106 MHz) | setup slack +0.540 ns in func and bist, +13.96 ns in shift, extracted | R15 sign-off |
| hold, fast corner | 50 ps uncertainty | hold slack +0.065 ns (fast), +0.164 ns (typical), +0.334 ns (slow) | R15 sign-off |
| scatter throughput | at most 2.0 cycles per ROI pixel | 2.000 | R15 bench `test=workload` |
| scatter latency | at most 10 cycles | 9 (asserted in the RTL) | every bench run |
| registration time | fits before the next ROI | 3,514 cycles (1,056 for frame 0) | unit measurement |
| cell count | about 32,000 (estimate) | 36,365 cells, 6,231 registers (14% over, reported, not cut) | R15 synthesis |
| macros | twelve | twelve, 2,831,995 um2 | R15 |
| outline, utilization | 1.4:1, 52% at the start | 2,468.16 x 1,761.48 um (4,347,614 um2), core inset 0, 51.99% | R15 floorplan |
| keep-out | northeast, a fifth by a quarter, no cell and no Metal1 to Metal5 | nothing of the block below TopMetal1 there, fill included; open in the LEF | R15 own GDS and abstract checks |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified; TopMetal2 only as fill, out of the keep-out and the landing bands | R15 own GDS check |
| scan | eight chains | seven of 853 to 856 flops on clk, one of 247 on ring_clk; all eight shift on the final netlist | R15 own check |
| clock skew and insertion, slow, extracted | at most 0.29 ns and 2.95 ns (specification, Clock tree) | clk 0.256 ns and 2.444 ns; ring_clk 0.058 ns and 1.233 ns | R15 own check |
| clock slew | 0.30 ns on clock paths | worst 0.238 ns at slow, in every mode | R15 own check |
| routing | Metal1 to Metal5, no marker | 0 router markers, 3.87 m of wire | R15 sign-off |
| antennas | none | none | R15 sign-off |
| power | at the workload's peak window | 116.6 mW (macros 77.6 mW, clock 9.5 mW) | R15 sign-off |
| IR drop | 2% at 1.25 times the peak window's power | 0.35% (4.2 mV) at the measured power | R15 sign-off |
| spare cells | 2% of instances, every flop within 150 um | 2.13% (1,030 of 48,410, fillers and decap not counted), farthest flop 103.9 um | R15 own check |
| decap | 4% of standard-cell area | 33% (27,333 cells, most in free sites after routing) | R15 own check |
| fill and density | the kit's density rules, fill in place | every rule; Activ 35.9% (worst window 25.1%), TopMetal2 31.2% | R15 sign-off |
| DRC with fill | the kit's main and extra rules, no waiver | clean | R15 sign-off |
| LVS with fill | sign-off | pass | R15 sign-off |
| bench, gate simulation with BIST | every run on RTL and both netlists | 16 of 16, 24 of 24 | R15 sign-off |
| equivalence, structure, crossings, size, coverage | sign-off | pass | R15 sign-off |
| mutants | 85% | 25 of 30 general (listed miss), 17 of 20 control | R15 sign-off |
| channel crossings | the channel budget (specification, Spines and channels) | 404 nets against 364 (listed miss); the channel routes | CI flow check |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, the mutant score open; every own check passes | R15 `make signoff` |

## Closed and open

Closed: the specification and interface, the reference model and its cases, the full RTL at nine lanes, the
self-checking bench with coverage in CI, constraints for the three modes, and the flow from synthesis to a filled
GDS that passes the kit's DRC and LVS with fill in place, timing met at every corner and mode, the grid with its
drop, antennas, spares and decap, and the hand-off views: LEF abstract with the keep-out open, Liberty and SPEF per
corner, SDC per mode, the final netlist and the GDS. The clock tree meets the skew and insertion bounds that the
specification derives. The project's own checks (scan shift, four-state reset, floorplan, spare cells and decap,
clocks, GDS keep-out and TopMetal2, abstract) pass on the release layout, and each fails on its cases.

RTL freeze is declared at commit a52eead, the last change to `rtl/`; the closure work called for no RTL change.

Open, each listed in `signoff/pending` with its figure and cause:

- The mutant score of the general draw, 25 of 30 against the bar of 26. The five survivors change no port and no
  memory access under any legal input sequence; better tests were sought for each in three rounds of test work.
- The channel budget of the flow check: 404 crossing nets against 364, derived from the routed channel with 40
  tracks kept for a metal-only ECO. The channel routes with no marker, but an ECO across it has less room than
  planned. The extra nets are bank 5 to 8 address logic driven from spine A and the ring ports, outside the plan's
  list; fewer would need an RTL or floorplan change.

Weak points: the worst Activ window keeps 0.1% over the kit's minimum, so a change of placement near the keep-out
can break it; the mutant survivors' reasons rest on reasoning about legal inputs; the views are timed with the
kit's Liberty revision and sign-off with the flow platform's older copy (the slow view is the more pessimistic).
What the chip team must check is listed in `doc/integration.rst`.

## Building

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs the model's self-test, the
sign-off command on the lock, the design description and the bench with mutants and coverage, the flow through
global placement with its own checks, the equivalence of that netlist with the RTL, the early sign-off run on the
placed layout, and the floorplan and scan check. `make place` runs the flow through detailed placement,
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
