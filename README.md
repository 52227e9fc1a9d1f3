# Scone-TF helix finder

The helix finder is the conformal-mapping track finder of a drift-chamber
level-one trigger ASIC, on IHP SG13G2 at 115 MHz. It maps each hit about the
beam axis, so that a circle through the origin becomes a line, searches each
quadrant for line segments over 16 layers, joins the segments of one circle
across quadrants and sends a frame of tracks per time slice at a fixed delay.
It takes two 48-bit hit lanes at one hit each per cycle (230 Mhit/s). One
quadrant engine (`quad_engine`, four 256x64 SRAM macros) is hardened once and
placed four times under the top (`helix_finder`), which holds the distributor,
the segment collector with two 256x32 SRAM macros, chaining, the track output
and an APB register file.

![helix_finder routed](doc/images/helix_finder_small.png)

## Targets and results

Layout figures are from runs r7 (engine) and r9 (top) in `runs/runs.csv`,
built from the RTL at commit 12ce4b0 and recorded at commit cdcd4c3, with the
sign-off command's full runs excerpted in `runs/signoff_quad_engine.txt` and
`runs/signoff_helix_finder.txt`.

| Target | Limit | Engine | Top |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | OPEN, not signed off (see below) |
| clk_core setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns, slack >= 0 | +0.717 ns | +0.647 ns |
| hold, fast corner, 0.05 ns uncertainty | slack >= 0 | +0.088 ns | +0.151 ns |
| scan shift, 40 ns, slow corner | slack >= 0 | +4.081 ns | +0.219 ns |
| flat timing of the top with the engines' netlists and parasitics | slack >= 0 | | setup +0.775 ns, hold +0.115 ns (`runs/project_checks.txt`) |
| static IR drop, each rail | 1.5% a level | 0.07% | 0.78% |
| hit lane budgets (5.65 ns in and out), track output (3.9 ns), APB (12.5 ns) | as stated | | held by the sdc and slack checks |
| throughput, both lanes offered every cycle | 2000 hits / 1,000 cycles | | 2000 (top bench `+test=workload`) |
| cells after synthesis | ceiling 36,000 / 30,000 | 24,046 | 27,001 (`runs/cells_by_unit.rst`) |
| cells placed and routed | | 29,410 | 44,990 |
| outline | engine about 1.4:1 at 53% | 1,558.56 x 1,122.66 um, 53.1% | 6,314.88 x 1,731.24 um, 20 um channels |
| conformal map latency | 17 cycles | 17, RTL assertion in every run | |
| scan chains | at most 800 flops, none across an engine | 8 chains, longest 532 | 48 chains, longest 624 |
| withdrawn 512x64 macro in any netlist or GDS | none | none | none |
| power on the bench workload | | 23.1 mW | 129 mW |

## State

The engine is signed off: its full run gives SIGNOFF PASS. The top is not
signed off. Its full run at commit 3a6af85 gives SIGNOFF OPEN: 27 checks pass,
among them DRC, LVS, IR, slack, crossings and the levels check, and three are
open, each listed in `signoff/pending` with its figure:

* `antenna`: one net, the clock into `u_eng2`, has a Metal4 antenna ratio of
  226 against 200, because the engine's abstract gives its clock pin no gate
  area and the top's repair cannot see it.
* `clocks`: port skew of 0.506 ns against 0.5 ns on one register of the chaining
  unit.
* `mutants`: the top's bench catches 25 of 30 mutants over all modules, one
  short of the bar. Control logic meets its bar (15 of 20). Every survivor and
  its finding is in `doc/verification.rst`.

RTL is frozen at commit 12ce4b0. Later RTL changes need a reason from a
report, a review or a failing test.

## Closed and open

| Item | State | Where |
|---|---|---|
| specification, interface, floorplan, integration notes | written | `doc/` |
| design review DR-01 to DR-33 | 32 closed; DR-25 (five or six columns) run only outside sign-off | `doc/design_review.rst` |
| RTL of both levels at full size, `N_COL` = 3 | done, frozen | `rtl/` |
| benches of both levels against the model | 12 and 12 runs pass | `doc/verification.rst` |
| coverage | engine 98.9% lines, 97.3% branches; top 98.6%, 97.1% | `doc/verification.rst` |
| mutants | engine 29 of 30 and 19 of 20; top 25 of 30 and 15 of 20 | open at the top |
| flow, synthesis to GDS, both levels | done, no router violations, no overflow | `runs/routing.rst` |
| engine sign-off | SIGNOFF PASS | `runs/signoff_quad_engine.txt` |
| top sign-off | SIGNOFF OPEN: antenna, port skew and mutants open | `runs/signoff_helix_finder.txt` |
| project checks: scan flush, chains, four-state reset run, flat timing, withdrawn macro | pass | `runs/project_checks.txt` |
| kit's extra DRC rules | left out at both levels as at a release (over an hour at the top), run clean on the first engine layout only | `signoff/*.toml` |
| `make signoff` from a clean checkout in one go | not run end to end; the figures come from the stages rebuilt by content stamps | |

## Test command

    make ci

`.ci/run` calls it. Each step must pass: the lock check, the benches of both
levels with coverage and mutants under the sign-off command, the kit set-up test, the
withdrawn-macro test, the engine flow through global placement and scan stitch
with its stage checks, the equivalence proof of that netlist against the RTL,
the floorplan and scan target check, and the early sign-off of both levels.
It ends with a line `N passed, N failed`.

## Building

    make all          # both levels to GDS, the engine's views and the pictures
    make signoff      # every level, the sign-off runs and the project checks

`build/` should be a link to a folder with room. Tools needed: the `signoff`
command (the only sign-off), the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst` with the steps each runs, OpenROAD
(pictures), KLayout (GDS merge), Verilator and ImageMagick (the reduced
picture above).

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
| `doc/` | specification, interface, floorplan, verification, integration notes, design review |
| `runs/` | run table, run records, report excerpts |
