# Microburst-SRE

Microburst-SRE is the thermal super-resolution engine of a handheld imager. It takes bursts of 4 to 16 frames of
160x120 14-bit radiometric counts, registers each frame against the first by phase correlation on row and column
projections (to 1/16 pixel), and accumulates a 48x48 region of interest of every frame onto a 96x96 grid at twice
the resolution through nine accumulator banks. After the burst it divides each grid point by its weight and streams
the image out. It is one flat block, `microburst`, in IHP SG13G2 at 106 MHz, with twelve SRAM macros.

![Placed layout](doc/placed.png)

*Placed layout (run R2): nine bank macros, frame buffer, projection and transform memories in four rows around two
horizontal spines and one vertical channel; the fuse-bank keep-out in the northeast corner.*

## Targets and results

Figures come from commit FIGURES_COMMIT unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 9.434 ns (106 MHz) | WNS +0.51 ns after detailed placement, ideal clocks | R2 |
| scatter throughput | at most 2.0 cycles per ROI pixel | 2.000 | bench `test=workload` |
| scatter latency | at most 10 cycles | 9 (asserted in the RTL) | bench, every run |
| registration time | fits before the next ROI | 3,514 cycles (1,056 for frame 0) | unit measurement |
| cell count | about 32,000 (estimate) | 36,318 cells, 6,339 registers | R1 |
| macros | twelve, 2,831,000 um2 at least | twelve, 2,831,995 um2 | R2 |
| utilization | 52% at the start | 51.99% | R2 floorplan |
| scan | eight chains | eight: 7 x 866 to 871 on clk, 247 on ring_clk | R2, scan shift check |
| bench | every run passes | 12 of 12 | `signoff --only bench` |
| coverage | 90% lines and branches | passes | `signoff --only coverage` |
| mutants | 26 of 30 general, 14 of 20 control | 25 of 30 (listed miss), 16 of 20 | `signoff --only mutants` |
| timing with extracted parasitics, IR, DRC, LVS | sign-off | not run yet | |

## Closed and open

Closed: the specification and interface, the reference model and its cases, the full RTL at nine lanes, the
self-checking bench, constraints for the three modes, the flow through detailed placement on the designed
floorplan with eight scan chains, and the project's own scan shift and four-state reset checks.

Open: the mutant score of the general draw (25 of 30, the five survivors cannot reach a port; see `tb/pending`),
and everything from the clock tree on: routing, fill, GDS, hand-off views and the full sign-off. The design is
not signed off. RTL freeze is not declared yet.

## Building

`make ci` is the test command; `.ci/run` installs what it needs and calls it. It runs the model's self-test, the
sign-off command on the lock, the design description and the bench with mutants and coverage, the flow through
global placement with its own checks, the equivalence of that netlist with the RTL, the early sign-off run on the
placed layout, and the floorplan and scan check. `make place` runs the flow through detailed placement,
`make picture` draws it, `make scan-shift` and `make reset-x` run the project's own simulations.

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
