# Scone-TF helix finder

The helix finder is the conformal-mapping track finder of a drift-chamber
level-one trigger ASIC, on IHP SG13G2 at 115 MHz. It maps each hit about the
beam axis, so that a circle through the origin becomes a line, searches each
quadrant for line segments over 16 layers with angle columns that follow each
window's azimuth bin, joins the segments of one track across windows, columns
and quadrants and sends a frame of tracks per time slice at a fixed delay. It
takes two 48-bit hit lanes at one hit each per cycle (230 Mhit/s). One
quadrant engine (`quad_engine`, four 256x64 SRAM macros) is hardened once and
placed four times under the top (`helix_finder`), which holds the distributor,
the segment collector with two 256x32 SRAM macros, chaining, the track output
and an APB register file.

![helix_finder routed](doc/images/helix_finder_small.png)

## Release 1.2

Release 1.2 is commit a64576a (`doc/release.rst`). It puts the engine at the
requirement's starting utilisation of 53%: the core is the synthesized cells
and macros over 0.53, 16% smaller than in release 1.1, and the top is 618 um
narrower. Run r25 built and checked it from a clean checkout in an empty
build folder: `make THREADS=8 signoff` (42 min 53 s), then
`make THREADS=8 handoff RUN=r25` (1 min 13 s) and `signoff run --release`
on both levels (9 min 7 s and 18 min 23 s). The run is recorded in
`runs/r25_release.rst`. Every figure below
comes from r25 at commit a64576a. The commits after it change documents, run
records and two comments, and rebuild the same GDS files. RTL freeze is declared at commit bd10d40, the RTL of r17 to r25.

**Both levels give SIGNOFF PASS** in the one `make signoff` run r25, with the
lock check and both goals on `die_area_um2`, and again under the release
bars. Every project check of that run passes but the curling-track check,
so the design is not signed off against every requirement: `curl_check` is
the one row of `signoff/pending`. `make curl-check` finds none of 32 curling
tracks (24 of 24 band tracks), because the requirement's rule of two missing
layers excludes them before the search (DR-34); straight tracks above
D = 330,000 lose hits to full bins (DR-39). DR-25 (five or six columns run
only outside sign-off) stays open in `doc/design_review.rst`.

| Target | Limit | Engine (r25) | Top (r25) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) |
| die area (goal) | engine 2,060,000 um2, top 12,900,000 um2 | 2,047,215 um2 | 12,726,935 um2 |
| outline | engine about 1.4:1, channels at most 30 um | 1,687.20 x 1,213.38 um (1.39:1) | 6,829.44 x 1,863.54 um, 20.16 um channels |
| starting utilisation, synthesized netlist with macros over the core | 53% | 53.0% (61.6% routed) |  |
| clk_core setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns, slack >= 0 | +0.518 ns | +0.393 ns |
| hold, fast corner, 0.05 ns uncertainty | slack >= 0 | +0.124 ns | +0.160 ns |
| scan shift, 40 ns, slow corner | slack >= 0 | +4.585 ns | +1.210 ns |
| flat timing of the top with the engines' netlists, sign-off's parasitics at each corner | slack >= 0 |  | func setup +0.455 ns, hold +0.127 ns (across engine edges +1.540 / +0.234 ns); shift setup +1.528 ns |
| static IR drop, each rail | 1.5% a level | 0.07% | 0.84% |
| port registers within 0.5 ns of their mean clock | 0.5 ns | 0.043 ns | 0.221 ns |
| hit bus registered at least every 1.5 mm | 1,500 um between registers |  | longest 1,437 um |
| throughput, both lanes offered every cycle | 2000 hits / 1,000 cycles |  | 2000 (top bench `+test=workload`) |
| tracks of the band found (`+test=band`) | 100% | 100% (engine `band`) | 100% |
| cells after synthesis | ceiling 54,000 / 45,000 (1.5 x 36,000 / 30,000) | 43,878 | 30,953 |
| cells placed and routed |  | 51,272 | 49,925 |
| conformal map latency | 17 cycles | 17, RTL assertion in every run |  |
| scan chains | at most 800 flops, none across an engine | 10 chains, longest 645 | 56 chains, longest 668 |
| scan flush and chain check | 0 mismatches, 0 faults | 0, 0 | 0, 0 |
| four-state reset run | no unknown control output | 0 unknown | 0 unknown |
| withdrawn 512x64 macro in any netlist or GDS | none | none | none |
| coverage, lines / branches | 90% / 90% | 98.9% / 97.4% | 98.8% / 97.6% |
| mutants caught, all / control | 85% / 70% | 96.7% / 95.0% | 86.7% / 85.0% |
| power on the bench workload |  | 33.6 mW | 170.0 mW (engines by their Liberty) |
| hand-off views read back, timing models against the level's own timing | all, within 0.02 ns | within 0.003 ns | within 0.008 ns |

Excerpts: `runs/signoff_quad_engine.txt`, `runs/signoff_helix_finder.txt`,
`runs/project_checks.txt`; the run table is `runs/runs.csv`, the recorded
figures `runs/signoff.csv`.

## State

The line search follows each window's bin: bins are of equal angle, the angle
columns stand for the line normal relative to the window's bin, a window
holds its bin and three on each side, each column judges pairs of d-bins, and
chaining compares d-bins brought to a common angle (DR-40, LS-1 to LS-5 and
DR-41 to DR-43 in `doc/design_review.rst`). The top's band run puts one track
a slice anywhere on the circle across the stated band and finds every one as
exactly one track word. The band is D = 200,000 to 270,000 hit units for
tracks with up to two layers missing, and 180,000 to 320,000 for complete
tracks ("Track acceptance" in `doc/specification.rst`).

Release 1.2 puts the engine at the requirement's starting utilisation
(OL-1, `doc/floorplan.rst`). Its core is the synthesized cells and macros
over 0.53, 1,667.04 x 1,190.70 um, with the hit-store stack of two facing
pairs in the south-west, and it routes clean at 61.6% once scan, the clock
tree and repair are in. The top's four engines stand 20.16 um apart and its
spine, set by its east end, is 619.9 um high. The hit bus is registered at
least every 1.5 mm, as the plan says. Its stage registers had stood in no
region, up to 3,977 um from their loads in release 1.1. They now stand in
bands 1.1 to 1.25 mm apart with the distributor's bus and head registers,
and no bus register is more than 1,437 um from the registers that launch
and capture its bits (HB-1). The engine's views for the top are written
on its sign-off-grade parasitics (DR-45), and a scan-shift engineering
change after the functional one sizes up the shift paths under its margin,
such as the test-mode resets. The
floorplan checks bar the engine's starting utilisation at 52.5% to 54.0%
and the hit bus at 1,500 um, and each is seen to fail on bad inputs.

Release 1.1 signed off the top with the `room` test, which judges
`hitN_ready` against the FIFO room rule of `doc/interface.rst`. Two
white-box checks run beside the sign-off command, whose bench may not reach
inside the design: every hit-store write of every engine is compared with
the model, hit id included, and every register-file counter is preset below
2^8, 2^16, 2^24 and 2^32 and carried past it by port events
(`make whitebox`, `make test-whitebox`). They catch the hit-index and counter
survivors of the sign-off draw on copies of the RTL, which the sign-off
command's own score does not count (`doc/verification.rst`).

The hand-off (`make handoff`, `doc/integration.rst`) writes each level's GDS,
LEF, netlist, Liberty and SPEF at three corners and stand-alone SDC of both
modes at three corners, reads each back with the open tools and holds each
timing model against its level's own timing and sign-off's. Flat timing
reads sign-off's parasitics at each corner (DR-44). The kit's extra DRC
rules, which sign-off leaves out above 10,000 cells, passed on the engine's
new GDS in a run of their own (4,445 s), and on the top's final GDS, with
the engines as black boxes, in 9,448 s (`runs/extra_drc.txt`).

## Closed and open

| Item | State | Where |
|---|---|---|
| specification, interface, floorplan, integration notes, release notes | done for release 1.2 | `doc/` |
| design review DR-01 to DR-46, LS-1 to LS-5, OL-1, RL-1, HB-1 | closed but DR-25 (five or six columns run only outside sign-off), DR-34 and DR-39 (curling and straight tracks) | `doc/design_review.rst` |
| RTL of both levels at full size, `N_COL` = 4 | frozen at bd10d40 | `rtl/` |
| benches of both levels against the model, physical tracks, ready against the FIFO room rule | 15 and 16 runs pass; band 100% | `doc/verification.rst` |
| white-box store and counter-carry checks | 13 of 13 runs pass; the four listed survivors applied to copies of the RTL are caught | `make whitebox`, `make test-whitebox` |
| coverage, both levels | above 97% of lines and branches | `doc/verification.rst` |
| engine mutants | 29 of 30, control 19 of 20 | `doc/verification.rst` |
| top mutants | 26 of 30, control 17 of 20 | `doc/verification.rst` |
| curling-track check | fails: 0 of 32 curling tracks found, 24 of 24 band tracks found | `make curl-check`, `signoff/pending` |
| engine outline at 53% starting utilisation, top narrowed with it | done: 53.0%, die goals met at both levels | `doc/floorplan.rst`, `runs/r22_outline.rst` |
| flow, synthesis to GDS with functional and scan-shift engineering-change stages, both levels | done, no router violations | `runs/r22_outline.rst` |
| `make signoff` from a clean checkout | on the release commit a64576a (r25): engine SIGNOFF PASS, top SIGNOFF PASS | `runs/r25_release.rst` |
| `signoff run --release` | engine SIGNOFF PASS, top SIGNOFF PASS | `runs/r25_release.rst` |
| project checks: floorplans of both levels, feed points, scan flush, chains, four-state reset run, flat timing, withdrawn macro, white-box checks | pass, r25 | `runs/project_checks.txt` |
| hand-off views and their checks | built and read back, r25 | `doc/integration.rst`, `doc/handoff_tables.rst` |
| kit's extra DRC rules | pass on the release GDS of both levels (engine 4,445 s, top 9,448 s with the engines as black boxes); density not checked | `runs/extra_drc.txt` |
| hit ids | stored, reach no port; the white-box store check compares them in every write | `doc/verification.rst` |
| segments dropped in a flood of more than 15 from one engine | which ones is left free | DR-26 |

## Test command

    make ci

`.ci/run` calls it in a build folder of its own, created empty for the run
under /var/cache and removed when the run passes. Each step must pass: the
lock check, the benches of both levels with coverage and mutants under the
sign-off command, the kit set-up test, the withdrawn-macro test, the
white-box store and carry checks with their mutant test, the engine flow
through global placement and scan stitch with its stage checks, the
equivalence proof of that netlist against the RTL, the floorplan and scan
target check (which also bars the engine's starting utilisation at 52.5%
to 54.0%), and the early sign-off of both levels. It ends with a line
`N passed, N failed`. It passed (10 passed, 0 failed, 29 minutes 3 seconds)
on the release commit a64576a, beside the release run r25, in a clean work
tree with an empty home folder and a new empty build folder.

## Building

    make all          # both levels to GDS, the engine's views and the pictures
    make signoff      # every level, the sign-off runs and the project checks
    make handoff RUN=rNN   # each level's hand-off views from the final databases, read back
                           # and checked against sign-off, after make signoff (doc/integration.rst)
    make feed-points  # both levels' IR-drop feed points from the top's layout, into signoff/*.toml
    make whitebox     # white-box store and counter-carry checks (make test-whitebox: on mutants)
    make curl-check   # curling tracks on the engine's RTL and the model
    python3 scripts/band_scan.py --missing 2   # acceptance band of the search

`build/` should be a link to a folder with room. Tools needed: the `signoff`
command (the only sign-off), the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst` with the steps each runs, OpenROAD
(pictures, the parasitics of flat timing and the hand-off, and the views'
read-back), KLayout (GDS merge and read-back), Verilator and ImageMagick (the
reduced picture above).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers for SRAMs, clock gates and synchronisers), `engine/`, `top/` |
| `model/` | reference model of the whole finder |
| `tb/` | self-checking testbenches of both levels, and the curling-track bench of the engine |
| `tests/` | bad inputs for the project's checks (`cases/`), and the white-box checks (`whitebox/`) |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, engineering-change and view scripts by stage |
| `tools/` | everything that names a particular tool, with their versions |
| `scripts/` | kit set-up, generated tables, band scan, project checks, hand-off views and their checks, reports |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, floorplan, verification, integration notes, design review |
| `runs/` | run table, run records, report excerpts |
