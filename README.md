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

The figures come from run r15 in `runs/runs.csv`, which was `make signoff`
from a clean checkout of commit 800de8e: both levels rebuilt from RTL to GDS,
the sign-off command's full run on each, and the project checks. Excerpts are
in `runs/signoff_quad_engine.txt`, `runs/signoff_helix_finder.txt` and
`runs/project_checks.txt`.

| Target | Limit | Engine | Top |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (30 checks) |
| clk_core setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns, slack >= 0 | +0.717 ns | +0.126 ns |
| hold, fast corner, 0.05 ns uncertainty | slack >= 0 | +0.088 ns | +0.157 ns |
| scan shift, 40 ns, slow corner | slack >= 0 | +4.081 ns | +0.115 ns (test-mode reset) |
| flat timing of the top with the engines' netlists and parasitics | slack >= 0 | | func setup +0.372 ns, hold +0.115 ns; shift setup +0.713 ns |
| static IR drop, each rail | 1.5% a level | 0.07% | 0.79% |
| hit lane budgets (5.65 ns in and out), track output (3.9 ns), APB (12.5 ns) | as stated | | held by the sdc and slack checks; `hit0_ready` +1.708 ns, `hit1_ready` +1.771 ns |
| port registers within 0.5 ns of their mean clock | 0.5 ns | 0.108 ns | 0.370 ns |
| throughput, both lanes offered every cycle | 2000 hits / 1,000 cycles | | 2000 (top bench `+test=workload`) |
| cells after synthesis | ceiling 36,000 / 30,000 | 24,006 | 27,626 (`runs/cells_by_unit.rst`) |
| cells placed and routed | | 29,410 | 46,158 |
| outline | engine about 1.4:1 at 53% | 1,558.56 x 1,122.66 um, 53.1% | 6,314.88 x 1,735.02 um, 20 um channels |
| conformal map latency | 17 cycles | 17, RTL assertion in every run | |
| scan chains | at most 800 flops, none across an engine | 8 chains, longest 532 | 48 chains, longest 637 |
| withdrawn 512x64 macro in any netlist or GDS | none | none | none |
| curling tracks found (`make curl-check`) | the trigger's purpose | 0 of 4, see below | |
| power on the bench workload | | 23.1 mW | 127 mW |

## State

The design is not signed off. Both levels pass the sign-off command, but the
project's curling-track check fails: the line search judges windows of five
azimuth bins, and a track that curls inside the chamber spreads its 14 inner
layers over 37 to 62 bins, so no segment is ever emitted for it. Straight
tracks are lost too, because a bin keeps four hits. Tracks are found only for
diameters of about 5 to 18 times the chamber's outer radius. This is an
architecture limit of the plan (DR-34, DR-39 in `doc/design_review.rst`,
"Track acceptance" in `doc/specification.rst`), listed in `signoff/pending`,
and it needs a new search architecture.

Both levels give SIGNOFF PASS in the same clean run (r15). The top's three
misses of the last state are closed: antenna diodes now stay beside the
engine pins (r10), chains end on ungated registers, which brought the port
skew under 0.5 ns (r10), and the top's bench catches 26 of 30 mutants. The
first clean run (r12) found the flat shift timing of the test-mode reset
failing by 0.737 ns, and a shift budget at the engines' reset pins fixed it
(r13, `runs/r12_clean_signoff.rst`). The top's slow-corner setup margin on the
lane inputs is about 0.1 ns.

The second review of the plan added DR-34 to DR-39. Two were fixed in the RTL:
a lane that resumed after two time-out closes with its old hits was held for
ever (DR-35, tags are now compared modulo 2048 and stale words dropped), and
which hits a full bin kept depended on the merge of the lane FIFOs, which the
model could not know (DR-37, merged in hit-bus order, and every such frame is
now compared exactly). Two were already handled by the plan (DR-36, DR-38).

## Closed and open

| Item | State | Where |
|---|---|---|
| specification, interface, floorplan, integration notes | written | `doc/` |
| design review DR-01 to DR-39 | 36 closed; DR-25 (five or six columns) run only outside sign-off; DR-34 and DR-39 (curling and straight tracks) open | `doc/design_review.rst` |
| RTL of both levels at full size, `N_COL` = 3 | done; top changed after the freeze for DR-35 and DR-37 | `rtl/` |
| benches of both levels against the model | 12 and 12 runs pass | `doc/verification.rst` |
| coverage | engine 98.9% lines, 97.3% branches; top 98.7%, 97.5% | `doc/verification.rst` |
| mutants | engine 29 of 30 and 19 of 20; top 26 of 30 and 17 of 20 | `doc/verification.rst` |
| curling-track check | fails: 0 of 4 curling tracks found, straight tracks beyond 18 times the outer radius lost | `make curl-check`, `signoff/pending` |
| flow, synthesis to GDS, both levels | done, no router violations, no overflow | `runs/routing.rst` |
| engine sign-off | SIGNOFF PASS (28 checks) | `runs/signoff_quad_engine.txt` |
| top sign-off | SIGNOFF PASS (30 checks) | `runs/signoff_helix_finder.txt` |
| project checks: scan flush, chains, four-state reset run, flat timing, withdrawn macro | pass | `runs/project_checks.txt` |
| `make signoff` from a clean checkout | run in r15; fails only on the curling-track check | `runs/r12_clean_signoff.rst` |
| kit's extra DRC rules | left out at both levels as at a release (over an hour at the top), run clean on the first engine layout only | `signoff/*.toml` |
| hit ids | reach no port, so no bench checks them | `doc/verification.rst` |
| segments dropped in a flood of more than 15 from one engine | which ones is left free, so those frames are compared only in header, timing and counts | DR-26 |

## Test command

    make ci

`.ci/run` calls it. Each step must pass: the lock check, the benches of both
levels with coverage and mutants under the sign-off command, the kit set-up test, the
withdrawn-macro test, the engine flow through global placement and scan stitch
with its stage checks, the equivalence proof of that netlist against the RTL,
the floorplan and scan target check, and the early sign-off of both levels.
It ends with a line `N passed, N failed`. It passed (9 passed, 0 failed) in a fresh clone of commit 800de8e.

## Building

    make all          # both levels to GDS, the engine's views and the pictures
    make signoff      # every level, the sign-off runs and the project checks
    make curl-check   # curling tracks on the engine's RTL and the model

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
| `tb/` | self-checking testbenches of both levels, and the curling-track bench of the engine |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and view scripts by stage |
| `tools/` | everything that names a particular tool, with their versions |
| `scripts/` | kit set-up, project checks, reports |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, floorplan, verification, integration notes, design review |
| `runs/` | run table, run records, report excerpts |
