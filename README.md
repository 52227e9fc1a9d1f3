# Scone-TF helix finder

The helix finder is the conformal-mapping track finder of a drift-chamber
level-one trigger ASIC, on IHP SG13G2 at 115 MHz. It maps each hit about the
beam axis, so that a circle through the origin becomes a line, searches each
quadrant for line segments over 16 layers, joins the segments of one circle
across quadrants and sends a frame of tracks per time slice at a fixed delay.
It takes two 48-bit hit lanes at one hit each per cycle (230 Mhit/s). One
quadrant engine (`quad_engine`, four SRAM macros) is hardened once and placed
four times under the top (`helix_finder`), which holds the distributor, the
segment collector with two SRAM macros, chaining, the track output and an APB
register file.

![helix_finder placed](doc/images/helix_finder_placed.png)

## Targets and results

Figures are from the runs named, on the RTL commit given in `runs/runs.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core, slow corner, OCV 5%, 0.26 ns uncertainty | 8.695 ns | to be filled | |
| throughput, both lanes offered every cycle | 2000 hits / 1,000 cycles | 2000 | top bench `+test=workload` |
| engine cells | 36,000 (estimate 18,000) | 24,046 synthesized | `runs/cells_by_unit.rst` |
| top cells | 30,000 (estimate 15,000) | 27,001 synthesized | `runs/cells_by_unit.rst` |
| conformal map latency | 17 cycles | 17 (RTL assertion) | engine bench |
| static IR drop, each level | 1.5% | not measured yet | |
| withdrawn 512x64 macro in any netlist or GDS | none | none | `make test-withdrawn`, `make ci-flow` |

## State

Not signed off. See "Closed and open" below.

## Test command

    make ci

`.ci/run` calls it. It runs, each as a step that must pass: the lock check,
the benches of both levels with mutants under the sign-off command, the kit
set-up test, the withdrawn-macro test, the engine flow through global
placement and scan stitch with its stage checks, the equivalence proof of that
netlist against the RTL, the floorplan and scan target check, and the early
sign-off of both levels. It ends with a line `N passed, N failed`.

## Building

    make all          # both levels through the flow, views and pictures
    make signoff      # every level from a clean checkout, then the sign-off runs

`build/` should be a link to a folder with room (the flow writes about a
gigabyte). Tools needed: the `signoff` command (sign-off of each level, the
only sign-off), the synthesis, layout, simulation and equivalence tools listed
in `tools/README.rst`, OpenROAD (pictures), KLayout (GDS merge) and Verilator.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers for SRAMs, clock gates and synchronisers), `engine/`, `top/` |
| `model/` | reference model of the whole finder |
| `tb/` | self-checking testbenches of both levels |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and view scripts by stage |
| `tools/` | everything that names a particular tool, with their versions |
| `scripts/` | kit set-up, project checks, reports |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | run table, run records, report excerpts |

## Closed and open

To be filled at landing.
