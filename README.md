# Microburst-SRE

Microburst-SRE is the thermal super-resolution engine of a handheld imager. It takes bursts of 4 to 16 frames of
160x120 14-bit radiometric counts, registers each frame against the first by phase correlation on row and column
projections (to 1/16 pixel), and accumulates a 48x48 region of interest of every frame onto a 96x96 grid at twice
the resolution through nine accumulator banks. After the burst it divides each grid point by its weight and streams
the image out. It is one flat block, `microburst`, in IHP SG13G2 at 106 MHz, with twelve SRAM macros.

![Final layout](doc/routed.png)

*Final layout (run R20, `make final-picture`; R21 builds the same layout): nine bank macros, frame buffer, projection and transform memories
in four rows around two horizontal spines and one vertical channel; the fuse-bank keep-out in the northeast corner;
output pins on the east edge at the upper spine. The supply grid and fill are not drawn.*

This is release 1.2, the design of commit 04e6db9; later commits change documents only. Release 1.2 is
release 1.1 with STATUS bit 9, SHORT_FRAME (`doc/interface.rst`, Short frames), added after tapeout as a
metal-only change from the spare groups: 21 spare cells of four groups, three of them flops, wired by Metal1 to
Metal5 and their vias alone. Its RTL, bench and model change is the patch `eco/short_frame.patch` on a copy of
release 1.1's sources, which stay frozen. It is **not signed off**: `make signoff` ends SIGNOFF OPEN, with the
mutant score the only item listed in `signoff/pending` (below).

| release | design commit | built by |
|---|---|---|
| 1.2 | 04e6db9 | `make signoff`: release 1.1's layout from the frozen sources, held to `eco/release_1.1.digest`, then the change (`flow/eco_short_frame.tcl`) |
| 1.1 | 364d09e | `make signoff` at 364d09e; the same layout is the start of 1.2 and its GDS equals the committed digest |
| 1.0 | 8ec99d3 (README at 4dd0627) | `make signoff` at 8ec99d3 |

## Targets and results

Every figure comes from run R21, one `make signoff` from a fresh clone of commit 04e6db9 with `build/`
empty and the locked limits beside it (`runs/r21_release.rst`, which repeats R20, `runs/r20_release.rst`, with the
bench's ring reset and BIST checks added; the sign-off command's figures are in `runs/signoff.csv`). The change itself is recorded in `runs/r19_short_frame_eco.rst`.

| target | specification | measured | run |
|---|---|---|---|
| metal-only change | no instance added, moved, resized or removed; base layers, placement, pins and outline kept | cells added, removed, resized, moved: 0, 0, 0, 0; 397 nets rerouted; sign-off's frozen check passes with ports, placement, base layers (fill included), pins, pin order and outline kept | R21 sign-off |
| start of the change | release 1.1 as released | the rebuilt GDS equals the digest of release run R18's GDS on 40 layers | R21 own digest check |
| SHORT_FRAME | the interface's Short frames | bench run `short_frames` (cuts at each frame of a burst, bursts back to back under ARM, a core and a ring reset) passes on the changed RTL and fails on release 1.1's (24 misses); the BIST runs read it as 0; gate simulation with BIST on the changed netlist passes | R21 sign-off |
| core clock, slow corner with OCV | 9.434 ns (106 MHz) | setup slack +0.633 ns in func and bist, +14.10 ns in shift, extracted; the new paths keep at least +4.79 ns | R21 sign-off, R19 |
| hold, fast corner | 50 ps uncertainty | hold slack +0.062 ns (fast), +0.123 ns (typical), +0.178 ns (slow) | R21 sign-off |
| scatter throughput | at most 2.0 cycles per ROI pixel | 2.000 | R21 bench `test=workload` |
| scatter latency | at most 10 cycles | 9 (asserted in the RTL) | every bench run |
| registration time | fits before the next ROI | 3,514 cycles (1,056 for frame 0) | unit measurement |
| cell count | about 32,000 (estimate) | 36,784 cells in release 1.1's netlist; a fresh synthesis of the changed RTL gives 36,281 cells and 6,234 registers (13% over, reported, not cut) | R21 synthesis |
| macros | twelve | twelve, 2,831,995 um2 | R21 |
| outline, utilization | 1.4:1, 52% at the start | 2,468.16 x 1,761.48 um (4,347,614 um2), held from release 1.1; 52.34% of it, 53.15% of the core | R21 |
| shapes inside the outline | the chip abuts at the outline | every shape of every layer inside, fill included | R21 own GDS and abstract checks |
| keep-out | northeast, a fifth by a quarter, no cell and no Metal1 to Metal5 | nothing of the block below TopMetal1 there, fill included; open in the LEF | R21 own GDS and abstract checks |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified; the change touches Metal1 to Metal5 and Via1 to Via4 alone | R21 own GDS check, fill stage |
| scan | eight chains | unchanged from release 1.1, all eight shift on the changed netlist; the change's three registers stand outside the chains, named by the own scan check | R21 own checks |
| clock skew and insertion, slow, extracted | at most 0.29 ns and 2.95 ns (specification, Clock tree) | clk 0.234 ns and 2.390 ns; ring_clk 0.071 ns and 0.532 ns, with the moved spare flop as its latest pin | R21 own check |
| clock slew | 0.30 ns on clock paths | worst 0.224 ns at slow, in every mode | R21 own check |
| routing | Metal1 to Metal5, no marker | 0 router markers, 3.73 m of wire, 417,033 vias | R21 sign-off |
| channel crossings | the channel budget (specification, Spines and channels) | the change lies south of the channel: 313 routed crossing nets and 68 free tracks at its busiest row, as in release 1.1 | R19 channel script |
| antennas | none | none | R21 sign-off |
| power | at the workload's peak window | 117.3 mW (macros 77.6 mW, clock 10.5 mW) | R21 sign-off |
| IR drop | 2% at 1.25 times the peak window's power | 0.34% (4.1 mV) at the measured power, fed at the four points per rail that the grid stage prints | R21 sign-off, own feed point check |
| spare cells | 2% of instances, every flop within 150 um | 2.08% (1,009 unused of 48,418; the 21 used cells leave the share), farthest flop 102.2 um from a group that still has its flop | R21 own check |
| decap | 4% of standard-cell area | 38.5% (30,985 cells) | R21 own check |
| fill and density | the kit's density rules, fill in place | every rule; Activ and TopMetal2 fill as in release 1.1, metal fill redrawn only near the new wires (557 pieces dropped, 350 drawn) | R21 sign-off, fill stage |
| DRC with fill | the kit's main and extra rules, no waiver | clean, every rule of the kit's main and extra decks, with the redrawn metal fill | R21 sign-off |
| LVS with fill | sign-off | pass | R21 sign-off |
| bench, gate simulation with BIST | every run on RTL and both netlists | 16 of 16, 24 of 24 | R21 sign-off |
| equivalence | sign-off | equiv against a fresh synthesis of the changed RTL: pass; rtl against the changed RTL: pass, with the note that 182 of 22,211 compare points (the lanes' `tap_value` products) rest on 20,000 random cycles, not on a proof | R21 sign-off |
| structure, crossings, size, coverage | sign-off | pass | R21 sign-off |
| mutants | 85% | 25 of 30 general (the same five survivors, listed miss), 17 of 20 control | R21 sign-off |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass (lock, frozen, equiv, rtl, goals among them), the mutant score open; every own check passes | R21 `make signoff` |

## Closed and open

Closed: the specification and interface, the reference model and its cases, the full RTL at nine lanes, the
self-checking bench with coverage in CI, constraints for the three modes, and the flow from synthesis to a filled
GDS that passes the kit's DRC and LVS with fill in place, timing met at every corner and mode, the grid with its
drop, antennas, spares and decap, and the hand-off views: LEF abstract with the keep-out open, Liberty and SPEF per
corner, SDC per mode, the final netlist and the GDS. Release 1.2 carries its functional change in release 1.1's
masks: the rebuilt start equals the released GDS by its layer digest, sign-off's frozen check keeps the base
layers, placement, pins and outline, the changed layout is equal to a fresh synthesis of the changed RTL and to
the changed RTL, and the new bench run passes on the RTL and the changed netlist. The project's own checks (scan
shift, four-state reset of the changed RTL and its synthesis, floorplan with the core margin and the change's
registers outside the chains, spare cells and decap, clocks, GDS inside the outline with its keep-out and
TopMetal2, abstract, feed points, layer digest) pass on the release layout, and each fails on its cases.

The frozen RTL of release 1.1 is at commit 0c6aaa6, the last change to `rtl/`; release 1.2's RTL is that RTL with
`eco/short_frame.patch`. The design review of the change is in `doc/design_review.rst` (Review of release 1.2).

Open, listed in `signoff/pending` with its figure and cause: the mutant score of the general draw, 25 of 30
against the bar of 26, on the changed RTL as on release 1.1's. The five survivors change no port and no memory
access under any legal input sequence; better tests were sought for each in three rounds of test work.

Weak points: the worst Activ window keeps a few tenths of a percent over the kit's minimum. The routed channel
keeps 68 free tracks at its busiest row, 3 short of the least routed margin and the 40 tracks kept for a metal-only
ECO together (specification, Spines and channels). 91 of the 103 spare flops hang on leaves behind a clock gate,
so a change that needs an ungated register moves the flop's clock pin by metal, as release 1.2 did twice. The
router moved 397 nets for the change's 51, so the new metal masks differ from release 1.1's well beyond the new
wires, all within Metal1 to Metal5 and their vias. The change's three registers are outside the scan chains. The
0 that SHORT_FRAME reads after a ring reset until the first status transfer cannot be seen at the ports. The equivalence of 182 compare points rests on
simulation, not on a proof; the mutant survivors' reasons rest on reasoning about legal inputs; the views are timed
with the kit's Liberty revision and sign-off with the flow platform's older copy (the slow view is the more
pessimistic). What the chip team must check is listed in `doc/integration.rst`.

## Building

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs the model's self-test on the
changed model, the sign-off command on the lock, the design description and the bench with mutants and coverage of
release 1.2's changed RTL, the flow through global placement of that RTL in `build/respin` with its own checks
(among them the feed point check), the equivalence of that netlist with the changed RTL, the early sign-off run on
its placed layout, and the layer digest's cases. `make place`, `make route`, `make fill`, `make gds` run release
1.1's frozen flow in `build/flow`; `make eco-sources` makes the patched copy of the sources in `build/eco/src`.
`make signoff` builds release 1.1 from a clean checkout, compares its GDS with the committed digest, applies the
change in `build/eco`, builds the hand-off views of the changed layout (LEF abstract, Liberty per corner, final
netlist, SPEF per corner and SDC per mode), runs the sign-off command in full on `signoff/microburst_eco.toml` with
`--record`, and then every own check; it fails if any of them fails. `signoff/microburst.toml` is release 1.1's
configuration and is kept for its layout.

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
