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

## Release 1.5

Release 1.5 is commit 36dd83b (`doc/release.rst`). It puts every pin of
the top back where release 1.3's abstract has it and holds it there for any
later layout (PN-2 in `doc/design_review.rst`): release 1.4's new placement
of the top had moved 212 of its 335 pins along their edges. RTL,
testbenches and constraints are release 1.4's; the engine's layout is
release 1.3's, and its GDS byte for byte release 1.3's. The top was laid
out again from its floorplan with release 1.3's outline, core, macros and
pins. Run r33 built and checked it from a clean checkout in an empty build
folder: `make THREADS=8 signoff` (31 min 34 s, beside CI), then
`make THREADS=8 handoff RUN=r33` (1 min 9 s), `make compare-release`
against a rebuild of release 1.3 (passes at both levels), and
`signoff run --release` on both levels (8 min 36 s and 14 min 47 s, side
by side). The run is recorded in
`runs/r33_release.rst`. Every figure below comes from r33 at commit
36dd83b but the metal-only row's, which comes from r33w. RTL freeze is declared at commit 4dfb982, the RTL of r30 to r33.
`make metal-eco`, the metal-only rehearsal on the engine, ran again on
the working build r33w of the same flow (SIGNOFF PASS with sign-off's
frozen check), outside `make signoff`, as before. The
commits after 36dd83b change documents, run records, report excerpts, the
pictures and the generated tables; none changes a flow stage's script,
setting or input.

**Both levels give SIGNOFF PASS** in the one `make signoff` run r33, with
the lock check and both goals on `die_area_um2`, and again under the
release bars. Every project check of that run passes but the
curling-track check, so the design is not signed off against every
requirement: `curl_check` is the one row of `signoff/pending`.
`make curl-check` finds none of 32 curling tracks (24 of 24 band tracks):
the 8 of D = 24,000 turn back before their 14th layer, which the rule of two
missing layers excludes, and the 24 of D = 28,000 to 30,000 spread their
first 14 layers over 48 to 72 bins against a window of seven (DR-34);
straight tracks above D = 330,000 lose hits to full bins (DR-39). DR-25
(five or six columns run only outside sign-off) stays open in
`doc/design_review.rst`.

| Target | Limit | Engine (r33) | Top (r33) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) |
| die area (goal) | engine 2,060,000 um2, top 12,900,000 um2 | 2,047,215 um2 | 12,726,935 um2 |
| outline | engine about 1.4:1, channels at most 30 um | 1,687.20 x 1,213.38 um (1.39:1) | 6,829.44 x 1,863.54 um, 20.16 um channels |
| outline and pins against release 1.3 | unchanged | same size, 137 pins, core and macros | same size, all 335 pins with their shapes and layers, core, rows and macros |
| starting utilisation, synthesized netlist with macros over the core | 53% | 53.0% (60.9% placed, 62.5% routed) |  |
| clk_core setup, slow corner, 5% OCV, 0.26 ns uncertainty | 8.695 ns, slack >= 0 | +0.518 ns | +0.413 ns |
| hold, fast corner, 0.05 ns uncertainty | slack >= 0 | +0.121 ns | +0.154 ns |
| scan shift, 40 ns, slow corner | slack >= 0 | +3.944 ns | +0.849 ns |
| flat timing of the top with the engines' netlists, sign-off's parasitics at each corner | slack >= 0 |  | func setup +0.518 ns, hold +0.130 ns (across engine edges +1.652 / +0.222 ns); shift setup +1.675 ns |
| static IR drop, each rail | 1.5% a level | 0.07% | 0.87% |
| port registers within 0.5 ns of their mean clock | 0.5 ns | 0.066 ns | 0.212 ns |
| hit bus registered at least every 1.5 mm | 1,500 um between registers |  | longest 1,390 um |
| spare cells, about 1 to 2% of the placed cells | every cell within 315 um of a spare of each kind | 780 in 52 clusters (1.51%), farthest 208.1 um | 810 in 54 clusters (1.59%), farthest 306.3 um |
| metal-only change on the routed engine | base layers, pins and outline unchanged | SIGNOFF PASS (31 checks) on r33w, frozen: 0 changes |  |
| throughput, both lanes offered every cycle, each lane's hits to the quadrants in turn | 2000 hits / 1,000 cycles |  | 2000 (top bench `+test=workload`) |
| tracks of the band found (`+test=band`) | 100% | 100% (engine `band`) | 100% |
| cells after synthesis | ceiling 54,000 / 45,000 (1.5 x 36,000 / 30,000) | 43,878 | 30,986 |
| cells placed and routed, spares and ties included |  | 52,521 | 50,897 |
| conformal map latency | 17 cycles | 17, RTL assertion in every run |  |
| scan chains | at most 800 flops, none across an engine | 10 chains, longest 645 | 56 chains, longest 668 |
| scan flush and chain check | 0 mismatches, 0 faults | 0, 0 | 0, 0 |
| four-state reset run | no unknown control output | 0 unknown | 0 unknown |
| withdrawn 512x64 macro in any netlist or GDS | none | none | none |
| coverage, lines / branches | 90% / 90% | 98.9% / 97.4% | 99.2% / 97.8% |
| mutants caught, all / control | 85% / 70% | 96.7% / 95.0% | 90.0% / 85.0% |
| power on the bench workload |  | 34.8 mW | 175.8 mW (engines by their Liberty) |
| hand-off views read back, timing models against the level's own timing | all, within 0.02 ns | within 0.003 ns | within 0.012 ns |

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

Release 1.5 holds every pin of the top at release 1.3's place. The
floorplan places each of the 333 signal ports with its layer and shape from
a table that `make pin-places` writes from a release's abstract, and stops
on a port without a held place, a held place for no port, and a pin off its
shape or edge; a CI step sees it stop on three bad tables (PN-2). Release
1.4's pin groups had let each new placement choose the pins' places.

Release 1.4 mends the APB crossing at core resets. The register file takes
its request as seen low only after both stages of its synchroniser hold
samples taken after the core reset, so a write that ended with
`apb_pslverr` during a short `rst_n` pulse is never carried out later
(AR-1). The bridge judges the core-in-reset flag at once rather than after
its `presetn` settle count, so an access that starts while the core is in
reset ends with `apb_pslverr` however the two resets are ordered (AR-2).
The top bench's `resets` run holds both with the tests `reset_pulse`,
`reset_order` and `reset_wait`, which fail on the earlier RTL or on a
mutant of the bridge. In test mode, the top's share of the one-period bound
on `rst_n` is what the engine leaves, 3.944 ns to the engines' pins (SB-1).
The new layout of the top stands the track output's frame queue in a band
beside the hit bus's last stage, since the placer had put it 1,598 um away
(HB-2), and its clock tree gives weak drivers on long wires the next drive
strength, which keeps the port registers within 0.5 ns of their mean.

Release 1.3 adds spare cells (SP-1, `doc/floorplan.rst`). A stage after the
scan stitch places clusters of fifteen spares (inverters, buffers, two-input
NAND, NOR, AND, OR, XOR and XNOR, a 2:1 mux and two reset flops) with four
ties, fixed in place, on a grid over the engine's core, its SRAM channels
included, and over the top's spine. Every input is tied low, and the spare
flops are on the `clk_core` tree, held in reset and outside the scan chains.
The pitch comes from the longest wire that the weakest kind may drive at the
slow corner within Liberty's slew limit, which bounds every standard cell to
315 um from a spare of each kind. The spare-cell check holds each spare to
its insertion and that bound and is seen to fail on seven bad inputs, and
`make metal-eco` wires a spare buffer into a net of the routed engine as a
repeater, which sign-off's frozen check finds with the base layers, pins and
outline unchanged.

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
rules, which sign-off leaves out above 10,000 cells, pass on the engine's
GDS, the same in releases 1.3 to 1.5, in a run of their own (4,807 s), and
on the top's release 1.5 GDS with the engines as black boxes (6,017 s;
`runs/extra_drc.txt`; `make extra-drc-helix_finder` writes the
configuration). Density was not checked.

## Closed and open

| Item | State | Where |
|---|---|---|
| specification, interface, floorplan, integration notes, release notes | done for release 1.5 | `doc/` |
| design review DR-01 to DR-46, LS-1 to LS-5, OL-1, RL-1, HB-1, SP-1, LC-1, PN-1, AR-1, AR-2, SB-1, HB-2, PN-2 | closed but DR-25 (five or six columns run only outside sign-off), DR-34 and DR-39 (curling and straight tracks) | `doc/design_review.rst` |
| RTL of both levels at full size, `N_COL` = 4 | frozen at 4dfb982 | `rtl/` |
| benches of both levels against the model, physical tracks, ready against the FIFO room rule | 12 runs each, 15 and 16 items pass, the top's reset tests included; band 100% | `doc/verification.rst` |
| white-box store and counter-carry checks | 13 of 13 runs pass; the four listed survivors applied to copies of the RTL are caught | `make whitebox`, `make test-whitebox` |
| coverage, both levels | above 97% of lines and branches | `doc/verification.rst` |
| engine mutants | 29 of 30, control 19 of 20 | `doc/verification.rst` |
| top mutants | 27 of 30, control 17 of 20 | `doc/verification.rst` |
| curling-track check | fails: 0 of 32 curling tracks found, 24 of 24 band tracks found | `make curl-check`, `signoff/pending` |
| engine outline at 53% starting utilisation, top narrowed with it | done: 53.0%, die goals met at both levels; outline and pins as in releases 1.2 and 1.3 | `doc/floorplan.rst`, `make compare-release` |
| spare cells in both levels, spare-cell check | done: 52 and 54 clusters, check passes and fails on seven bad inputs | `doc/floorplan.rst`, `make check-spares-LEVEL` |
| metal-only rehearsal on the engine | SIGNOFF PASS with frozen base layers, pins and outline, on r33w (flow of 36dd83b; first at 43cfea0, r29) | `make metal-eco`, `runs/r33_release.rst` |
| flow, synthesis to GDS with spare insertion and functional and scan-shift engineering-change stages, both levels | done, no router violations | `runs/r33_release.rst` |
| `make signoff` from a clean checkout | on the release commit 36dd83b (r33): engine SIGNOFF PASS, top SIGNOFF PASS | `runs/r33_release.rst` |
| `signoff run --release` | engine SIGNOFF PASS, top SIGNOFF PASS, on r33 | `runs/r33_release.rst` |
| project checks: floorplans of both levels, feed points, spare cells, scan flush, chains, four-state reset run, flat timing, withdrawn macro, white-box checks | pass, r33 | `runs/project_checks.txt` |
| hand-off views and their checks, spare tables | built and read back, r33 | `doc/integration.rst`, `doc/handoff_tables.rst`, `doc/spare_tables.rst` |
| kit's extra DRC rules | pass: engine on its GDS, the same in releases 1.3 to 1.5 (4,807 s); top on release 1.5's GDS, engines as black boxes (6,017 s, r33); density not checked | `runs/extra_drc.txt` |
| test-mode `rst_n` budget across the hierarchy | the top's share is the 8.695 ns bound less the engine's worst path, 3.944 ns (SB-1); top shift +0.849 ns, flat shift +1.675 ns | `constraints/helix_finder.shift.sdc`, `doc/integration.rst` |
| top's pins against release 1.3 | done: all 335 in place, every pin held from a table in the floorplan (PN-2) | `make compare-release`, `make test-pin-places`, `runs/r33_release.rst` |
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
to 54.0%) with the spare-cell check's test on the placed engine, and the
early sign-off of both levels, and the held pin places of the top: the
table's generator on small abstracts and the top's floorplan on the
committed table and three bad ones. It ends with a line `N passed, N
failed`. It passed (11 passed, 0 failed, 22 min 5 s) on 36dd83b, the commit
of the release run r33, beside that run, in a clean work tree with an empty
home folder and a new empty build folder, and again on dfd907d, the commit
of the release documents (11 passed, 0 failed, 19 min 39 s).

## Building

    make all          # both levels to GDS, the engine's views and the pictures
    make signoff      # every level, the sign-off runs and the project checks
    make handoff RUN=rNN   # each level's hand-off views from the final databases, read back
                           # and checked against sign-off, after make signoff (doc/integration.rst)
    make feed-points  # both levels' IR-drop feed points from the top's layout, into signoff/*.toml
    make metal-eco    # metal-only rehearsal on the routed engine and its sign-off
    make compare-release RELEASE_BUILD=DIR   # abstracts and floorplans against an earlier build
    make pin-places RELEASE_BUILD=DIR PIN_SOURCE="..."   # the top's held pin places from its abstract
    make extra-drc-LEVEL   # the kit's extra DRC rules on a copy of a level's GDS (hours at the top)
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
