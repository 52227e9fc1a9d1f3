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

## Release 1.0

Release 1.0 is commit 708997a, marked by the annotated tag `v1.0`
(`doc/release.rst`). Run r20 built and checked it from a clean checkout in an
empty build folder: `make THREADS=8 signoff` (35 min 22 s) and then
`make THREADS=8 handoff RUN=r20` (1 min 10 s), and `signoff run --release` on
both levels (`runs/r20_release.rst`). Every figure below comes from r20 at
commit 708997a; its layouts are those of runs r17 and r18. The commits after
708997a change documents, run records and the Makefile line that names the
commit in the hand-off manifests. RTL freeze is declared at commit bd10d40,
the RTL of r17 to r20.

**The design is not signed off.** The engine gives SIGNOFF PASS, under the
release bars too. The top passes every check of the sign-off command but its
mutants (25 of 30 caught, 26 needed), so it gives SIGNOFF OPEN, and SIGNOFF
FAIL under the release bars, where a pending item is not excused. Two items stand in `signoff/pending`:

* `helix_finder:mutants:all`: five survivors, each examined in
  `doc/verification.rst` (the hit index that reaches no port, the bin
  divider's first row and the APB bridge's capture, which change no output,
  a 32-bit counter's top byte after 2^24 events, and one engine FIFO's room
  check, which 1,450 probe runs could not show at a port);
* `curl_check`: `make curl-check` finds none of 32 curling tracks (24 of 24
  band tracks), because the requirement's rule of two missing layers
  excludes them before the search (DR-34); straight tracks above
  D = 330,000 lose hits to full bins (DR-39).

| Target | Limit | Engine (r20) | Top (r20) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 checks; release bars too) | SIGNOFF OPEN (30 checks pass, mutants listed) |
| clk_core setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns, slack >= 0 | +0.325 ns | +0.272 ns |
| hold, fast corner, 0.05 ns uncertainty | slack >= 0 | +0.110 ns | +0.154 ns |
| scan shift, 40 ns, slow corner | slack >= 0 | +4.576 ns | +0.654 ns |
| flat timing of the top with the engines' netlists, sign-off's parasitics at each corner | slack >= 0 |  | func setup +0.324 ns, hold +0.110 ns (across engine edges +1.559 / +0.225 ns); shift setup +1.166 ns |
| static IR drop, each rail | 1.5% a level | 0.07% | 0.92% |
| port registers within 0.5 ns of their mean clock | 0.5 ns | 0.080 ns | 0.266 ns |
| throughput, both lanes offered every cycle | 2000 hits / 1,000 cycles |  | 2000 (top bench `+test=workload`) |
| tracks of the band found (`+test=band`) | 100% | 100% (engine `band`) | 100% |
| cells after synthesis | ceiling 54,000 / 45,000 (1.5 x 36,000 / 30,000) | 43,878 | 30,953 |
| cells placed and routed |  | 51,729 | 50,137 |
| outline | engine about 1.4:1 at 53% | 1,841.76 x 1,323.00 um, 51.8% | 7,447.68 x 1,935.36 um, 20 um channels |
| conformal map latency | 17 cycles | 17, RTL assertion in every run |  |
| scan chains | at most 800 flops, none across an engine | 10 chains, longest 645 | 56 chains, longest 667 |
| scan flush and chain check | 0 mismatches, 0 faults | 0, 0 | 0, 0 |
| four-state reset run | no unknown control output | 0 unknown | 0 unknown |
| withdrawn 512x64 macro in any netlist or GDS | none | none | none |
| coverage, lines / branches | 90% / 90% | 98.9% / 97.4% | 98.8% / 97.6% |
| mutants caught, all / control | 85% / 70% | 96.7% / 95.0% | 83.3% / 85.0% |
| power on the bench workload |  | 33.7 mW | 171.5 mW (engines by their Liberty) |
| hand-off views read back, timing models against the level's own timing | all, within 0.02 ns | within 0.010 ns | within 0.010 ns |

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

The hand-off (`make handoff`, `doc/integration.rst`) writes each level's GDS,
LEF, netlist, Liberty and SPEF at three corners and stand-alone SDC of both
modes at three corners, reads each back with the open tools and holds each
timing model against its level's own timing and sign-off's. Writing it found
that the router's extraction reads 8.2% more capacitance than the parasitics
sign-off reads, so flat timing now reads sign-off's at each corner (DR-44:
hold +0.110 ns, was +0.136), and that the engine's views the top was closed
with were written on the router's (DR-45, open: within 0.164 ns of the
engine's own timing, while every engine edge keeps +1.559 ns of setup and
+0.225 ns of hold flat). The kit's extra DRC rules, which the release run
leaves out above 10,000 cells, passed in runs of their own on the final
layouts of both levels (engine 4,758 s, top 9,255 s; `runs/extra_drc.txt`).

## Closed and open

| Item | State | Where |
|---|---|---|
| specification, interface, floorplan, integration notes, release notes | done for release 1.0 | `doc/` |
| design review DR-01 to DR-46, LS-1 to LS-5 | closed but DR-25 (five or six columns run only outside sign-off), DR-34 and DR-39 (curling and straight tracks) and DR-45 (the engine's views at the top) | `doc/design_review.rst` |
| RTL of both levels at full size, `N_COL` = 4 | frozen at bd10d40 | `rtl/` |
| benches of both levels against the model, physical tracks | 15 and 16 runs pass; band 100% | `doc/verification.rst` |
| coverage, both levels | above 97% of lines and branches | `doc/verification.rst` |
| engine mutants | 29 of 30, control 19 of 20 | `doc/verification.rst` |
| top mutants | 25 of 30 (26 needed), control 17 of 20 | `signoff/pending`, `doc/verification.rst` |
| curling-track check | fails: 0 of 32 curling tracks found, 24 of 24 band tracks found | `make curl-check`, `signoff/pending` |
| flow, synthesis to GDS with an engineering-change stage, both levels | done, no router violations, no overflow | `runs/r16_bin_relative_columns.rst` |
| `make signoff` from a clean checkout | run on 4cbc3f8 (r19) and on the release commit 708997a (r20): engine PASS, top OPEN for its mutants | `runs/r19_clean_build.rst`, `runs/r20_release.rst` |
| `signoff run --release` | engine SIGNOFF PASS; top SIGNOFF FAIL, for its mutants alone | `runs/r20_release.rst` |
| project checks: scan flush, chains, four-state reset run, flat timing, withdrawn macro | pass, r20 | `runs/project_checks.txt` |
| hand-off views and their checks | built and read back, r20 | `doc/integration.rst`, `doc/handoff_tables.rst` |
| kit's extra DRC rules | pass on the final layouts: engine (r17), top (r19, the same GDS as r20) | `runs/extra_drc.txt` |
| hit ids | stored, reach no port, so no bench checks them | `doc/verification.rst` |
| segments dropped in a flood of more than 15 from one engine | which ones is left free | DR-26 |

## Test command

    make ci

`.ci/run` calls it in a build folder of its own, created empty for the run
under /var/cache and removed when the run passes. Each step must pass: the
lock check, the benches of both levels with coverage and mutants under the
sign-off command, the kit set-up test, the withdrawn-macro test, the engine
flow through global placement and scan stitch with its stage checks, the
equivalence proof of that netlist against the RTL, the floorplan and scan
target check, and the early sign-off of both levels. It ends with a line
`N passed, N failed`. It passed (9 passed, 0 failed, 20 minutes 33 seconds
of steps) on commit f6971fc, in a clean work tree with an empty home folder
and a new empty build folder; the commits after it change documents and run
records only.

## Building

    make all          # both levels to GDS, the engine's views and the pictures
    make signoff      # every level, the sign-off runs and the project checks
    make handoff RUN=rNN   # each level's hand-off views from the final databases, read back
                           # and checked against sign-off, after make signoff (doc/integration.rst)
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
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, engineering-change and view scripts by stage |
| `tools/` | everything that names a particular tool, with their versions |
| `scripts/` | kit set-up, generated tables, band scan, project checks, hand-off views and their checks, reports |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, floorplan, verification, integration notes, design review |
| `runs/` | run table, run records, report excerpts |
