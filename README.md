# Microburst-SRE

Microburst-SRE is the thermal super-resolution engine of a handheld imager. It takes bursts of 4 to 16 frames of
160x120 14-bit radiometric counts, registers each frame against the first by phase correlation on row and column
projections (to 1/16 pixel), and accumulates a 48x48 region of interest of every frame onto a 96x96 grid at twice
the resolution through nine accumulator banks. After the burst it divides each grid point by its weight and streams
the image out. It is one flat block, `microburst`, in IHP SG13G2 at 106 MHz, with twelve SRAM macros.

![Placed layout](doc/placed.png)

*Placed layout (run R7): nine bank macros, frame buffer, projection and transform memories in four rows around two
horizontal spines and one vertical channel; the fuse-bank keep-out in the northeast corner.*

## Targets and results

Layout figures come from commit efb804d (run R7; R4 and R5 from 17bbf15), bench and logic figures from commit a52eead. Runs are described in
`runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 9.434 ns (106 MHz) | WNS +0.83 ns, TNS 0 after detailed placement, ideal clocks; +0.47 ns after the clock tree | R7 |
| scatter throughput | at most 2.0 cycles per ROI pixel | 2.000 | bench `test=workload` |
| scatter latency | at most 10 cycles | 9 (asserted in the RTL) | every bench run |
| registration time | fits before the next ROI | 3,514 cycles (1,056 for frame 0) | unit measurement |
| cell count | about 32,000 (estimate) | 36,377 cells, 6,231 registers | R4 synthesis |
| macros | twelve, at least 2,831,000 um2 | twelve, 2,831,995 um2 | R4 |
| utilization | 52% at the start | 52.0% | R4 floorplan |
| scan | eight chains | seven of 853 to 856 flops on clk, one of 247 on ring_clk; all eight shift | R4, `make scan-shift` |
| channel crossings | within the channel's tracks | 404 nets against 324 (listed miss) | R7 |
| global route | no overflow | 17,285 overflow after the tree (1,635 with no adjustment) | R7 |
| detailed route | no violation | trial with no adjustment: timing met at global route, 21,156 violations after 10 iterations, stopped (mostly Metal5 against the grid in spine A) | R8 |
| bench | every run passes | 12 of 12 | `signoff --only bench` |
| gate simulation, BIST on the netlist | every run on both netlists | 24 of 24 on the synthesized and placed netlists, four starts each | R6 |
| equivalence, RTL comparison, structure, crossings | sign-off | pass | R6 |
| coverage | 90% lines and branches | passes | `signoff --only coverage` |
| mutants | 26 of 30 general, 14 of 20 control | 24 of 30 (listed miss), 16 of 20 | `signoff --only mutants` |
| clock tree, hold, spare cells, decap | sign-off; spares 2% within 150 um, decap 4% | clk skew 208 ps; setup +0.22 ns and hold +0.10 ns in every mode and corner (estimated wires); spares 2.21%, worst 120 um; decap 4.50% | R5 |
| timing with parasitics, IR, antennas, DRC, LVS | sign-off | not reached | |

## Closed and open

Closed: the specification and interface, the reference model and its cases, the full RTL at nine lanes, the
self-checking bench, constraints for the three modes, the flow through detailed placement on the designed
floorplan with eight scan chains and unit fences, the early sign-off run of the constraints, equivalence of the
placed netlist with the RTL, and the project's own scan shift, four-state reset and floorplan checks.

Open, each listed in `signoff/pending`: the vertical channel between the spines carries more nets than it has
tracks, and spine A is too full for its pin edges and the Metal5 straps, so routing does not close
(`runs/r03_channel_congestion.rst` to `runs/r08_detailed_route_trial.rst`); and the mutant score of the general draw
(24 of 30; the six survivors cannot reach a port). Routing, fill, GDS, hand-off views and the full sign-off are
not reached. The design is not signed off. RTL freeze is not declared.

## Building

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs the model's self-test, the
sign-off command on the lock, the design description and the bench with mutants and coverage, the flow through
global placement with its own checks, the equivalence of that netlist with the RTL, the early sign-off run on the
placed layout, and the floorplan and scan check. `make place` runs the flow through detailed placement,
`make picture` draws it, `make scan-shift` and `make reset-x` run the project's own simulations. `make clock-tree`,
`make spares` and `make route` continue the flow; routing stops at global route while it overflows.

The project needs the machine's `signoff` command (the project's sign-off), the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, Verilator and Python 3. The synthesis, layout, simulation and equivalence tools, their versions and the
step each runs are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: function, arithmetic, floorplan and clocking
- `doc/interface.rst`: ports, ring frames and registers, resets, where requests meet
- `doc/units.rst`: units and their internal interfaces
- `doc/integration.rst`: what the chip top must provide
- `doc/design_review.rst`: review findings and the test or run that covers each
- `runs/`: the runs table and a record of each run that decided something
