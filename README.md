# Acerola-DEMOD

Acerola-DEMOD is the four-carrier 1xEV-DO Rev. B forward-link demodulator of a fixed-wireless terminal modem, built
on IHP SG13G2 with the fab's approved cell list at 117.96 MHz. Four copies of one hardened carrier partition
(`carrier_demod`) despread, channel-weight and combine the chips of their carrier and hold each slot in a ping-pong
slot buffer. The shared top (`demod_top`) tests every slot against preamble hypotheses in two Walsh-Hadamard banks,
decovers the data of each detected packet and streams it to the turbo decoder. Control is through an AHB-Lite
register port. The design has 14 SRAMs: three in each partition and two at the top.

<img src="runs/img/make_signoff_10_top.png" alt="demod_top, final layout of run make-signoff-10" width="560">

The picture shows the final top of run `make-signoff-10` (four partitions west, the top column east with the two
elastic-buffer SRAMs at its south-east, the trim-fuse keep-out at the north-east corner).

**Status.** The figures below come from run `make-signoff-10`: `make signoff` from an empty `build/` in a clean clone
of commit `f2406a9`. Both levels gave SIGNOFF PASS (`carrier_demod: 28 passed`, `demod_top: 29 passed`, with
`--record`; the clean clone has no specification lock beside it, so `lock` is not applicable there), and every
project check and every check's test passed but `compare-views` and its test: the partition's model pair is up to
0.027 ns optimistic on 9 to 20 arcs a corner, most of them late clock-to-output (`compare_views` in
`signoff/pending`). The other open items in `signoff/pending` are the placed-cell count against the estimate and the
cell table's hierarchical synthesis against the flat one. The tool did not check metal density at either level.
Release 1.2 (`d2f8b4d`, run `make-signoff-11`, below) is the current release, with the same layouts. Flat timing over both levels is the hold sign-off across the partition boundary.

**RTL freeze.** The RTL is frozen at commit `e2bffc5`; the specification, section RTL freeze, gives the rule for
changes after it and the commits that made them.

## Targets

Figures name the run that gave them; the run table and the run records are in `runs/`. Slow corner is 1.08 V, 125 C
with 5% OCV; hold is at the fast corner, 1.32 V, -40 C.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Demod clock | 117.96 MHz (8.477 ns) | partition: setup +0.560 ns; top: +0.443 ns; flat over both levels: +0.161 ns | make-signoff-10 |
| Hold | 0 | partition: +0.053 ns at the fast corner; top: +0.076 ns; flat over both levels: +0.031 ns | make-signoff-10 |
| Partition clock insertion | 3.0 ns at slow | 1.80 ns mean, 0.39 ns skew | make-signoff-10 |
| Transforms of both banks per 1,000 cycles | at least 1,000 | 1000 | make-signoff-10 (top bench, workload run) |
| Sample overruns at 1.2288 Mcps | 0 | 0 at both levels | make-signoff-10 (workload runs) |
| Placed cells over all levels | about 79,000 | 102,989 placed (4 x 16,281 + 37,865), 118,099 in the final layouts (4 x 18,412 + 44,451) | make-signoff-10 |
| Starting utilization | 52% partition, 54% top | 52.3% (partition), 53.2% (top column) | make-signoff-10 |
| Die aspect | 1.3:1 | 1.3017 (3,119.5 x 2,396.5 um); die area 1,346,376 um2 (partition) and 7,475,992 um2 (top) against 1,355,000 and 7,500,000 | make-signoff-10 |
| Banned cells | 0 | 0 in both final netlists and GDS | make-signoff-10 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.084%, top 0.160%, 0.243% added over the levels | make-signoff-10 |
| Hold buffers | under 10% of cell area | partition 4.20%, top 4.42% | make-signoff-10 |
| Routing, DRC, LVS | clean | partition: 0 router violations, DRC 0, LVS clean; top: 0 router violations, DRC 0, LVS clean (density not checked) | make-signoff-10 |
| Scan chains | every chain shifts | both final netlists: all ten chains, 0 mismatches | make-signoff-10 |
| Coverage | 90% lines and branches | partition 99.4% / 98.9%, top 98.1% / 96.0% | make-signoff-10 |
| Mutants | 85% of 30, 70% of 20 | partition 30 / 30 and 18 / 20, top 28 / 30 and 18 / 20 | make-signoff-10 |
| Clock balance between the levels | within 0.1 ns | partitions' registers within +0.048 ns of the top's mean (slow) and +0.028 ns (fast) | make-signoff-10 |
| Fuse keep-out | no cells, no routing below TopMetal2 | 0 cells or shapes below TopMetal2, every layer below TopMetal2 blocked there | make-signoff-10 |

## Release 1.0

Release 1.0 is commit `f671f18`, run `make-signoff-2`: `make release` from a clean clone of that commit, with the
hand-off views (`make handoff`) and the integrator's read check in it. Verdicts: `SIGNOFF PASS carrier_demod: 29
passed` and `SIGNOFF PASS demod_top: 30 passed`, both with `--release`; every project check and every check's test
passed. Open in the release: the three rows of `signoff/pending` (placed cells against the estimate, the cell table's
two syntheses, the partition's timing views against flat timing), and metal density, which the tool did not check.
Commits after the release change only `runs/` and the documentation.

## Release 1.1

Release 1.1 is commit `2eeb12d`, run `make-signoff-4`: `make release` from a clean clone of that commit. It adds to
release 1.0 an early and a late timing model of each level at each corner (`LEVEL_CORNER_early.lib`,
`LEVEL_CORNER_late.lib`), characterized from the final netlists and scaled parasitics with the derating rule written
in each file and in the integration notes; `make compare-views` and `make integrator-check`, which hold every arc of
the partition's and the top's pair to -0.100 to +0.010 ns of slack against flat timing; `make model-pair-test` for
the readers named in the notes; and flat timing that grounds the partition's port coupling, which OpenSTA drops in a
hierarchical read. Its layouts equal release 1.0's: final netlists, DEF and SPEF of both levels, and the partition's
flow views, compared with a rebuild of commit `f671f18` on the same machine. Its `make release` gave `SIGNOFF PASS
carrier_demod: 29 passed` and `SIGNOFF PASS demod_top: 30 passed` with every figure within the record of release
1.0, and passed every project check but `integrator-check`, `compare-views` and their tests. Open: both model pairs
are up to 0.043 ns optimistic (`compare_views` and `integrator_check` in `signoff/pending`), so the hand-off still
needed a waiver of 0.045 ns on hold and late clock-to-output, which the integration notes of that release gave; and the two rows kept
from release 1.0 (placed cells, cell table). Flat timing over both levels stays the hold sign-off across the
partition boundary. Release 1.0 stays buildable at commit `f671f18`.

## Release 1.2

Release 1.2 is commit `d2f8b4d`, run `make-signoff-11`: `make release` from a clean clone of that commit. Against
release 1.1 it has the Q short-PN generator on the air interface's polynomial (release 1.1 despread a real forward
link to noise), the read-to-energy assertion that leaves out reads issued before a short demod reset, the finger
engine's tap assertion that leaves out the overrun case, the partition bench tests `short_pn` and `long_burst` and the
top bench run `demod_reset_short`, the bank-throughput bar at 1,000 transforms per 1,000 cycles, the partition's
routed ECO by query, the top's routed ECO in two passes with a setup margin of 0.15 ns (the second timed from the
extraction of the first pass's routes), and hand-off models characterized from pins driven by reference drivers.
Verdicts: `SIGNOFF PASS carrier_demod: 29 passed` and `SIGNOFF PASS demod_top: 30 passed`, both with `--release`,
whose bars compare every figure with the record of run `make-signoff-10`; both final DEFs equal those of that run.
Every project check and every check's test passed but `compare-views` and its test. Open in the release: the three
rows of `signoff/pending` (placed cells against the estimate, the cell table's two syntheses, and the partition's
model pair against flat timing, up to 0.027 ns optimistic on late clock-to-output), and metal density, which the tool
did not check. Commits after the release change only `runs/` and the documentation.

Release 1.1 stays buildable at commit `2eeb12d` and release 1.0 at `f671f18`. The routed ECOs of those releases,
which the current layouts no longer need, are kept outside the build and CI as `eco/release-1/carrier_eco.tcl` and
`eco/release-1/top_eco.tcl`; they run at commit `2eeb12d`, as `flow/scripts/carrier_eco.tcl` and
`flow/scripts/top_eco.tcl`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package and wrappers), `carrier/` (partition), `top/` |
| `tb/` | self-checking testbenches of both levels |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | generated bench cases, the four-state reset check, the energy-sum test, make files of the project's checks, and their fixtures |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and the floorplan, pin, macro, power-grid, scan, clock-tree and antenna hooks |
| `scripts/` | restricted-view writer, `make signoff` driver, banned-cell, floorplan, scan-shift, flat-timing, hold-share, IR-share, antenna and four-state checks, cell table, hand-off writer (`handoff/`) and the integrator's read check |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, verification, integration notes |
| `runs/` | run table, run records, layout pictures and the recorded sign-off figures (`signoff.csv`) |
| `eco/` | ECO scripts of earlier releases that the current layouts no longer need, outside the build and CI |

## Tools

The project needs the machine's EDA tools: `signoff` (the project's sign-off; only its verdict SIGNOFF PASS from a
whole run counts as signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA (`sta`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Python 3 with NumPy runs the model. `.ci/run` installs the Debian packages that the checks use
beyond these tools.

## Commands

The test command is `make test`, which `.ci/run` calls.

| Command | What it does |
|---|---|
| `make test` | everything CI runs: views, banned-cell check self-test, model self-test, cases regenerated and compared, the exhaustive energy-sum test, `signoff run --only lock,design,bench` at both levels, `signoff run --early` at both levels, the partition through global placement with the flow and floorplan checks, the four-state check, and mutants with coverage at both levels |
| `make signoff` | from an empty `build/`: both levels to GDS with their ECOs, `signoff run --record` at the partition and then at the top, and every project check (scan shift, four-state, flat timing with the clock balance, hold-buffer share, banned cells and floorplan targets, IR-drop share, stricter antenna deck, hand-off views with the integrator's read check and the comparison of the partition's models with flat timing, and each check's test on bad inputs), one result line each; steps that do not depend on each other run side by side in lanes of fixed thread counts (8 flow threads, 15 at most in all), so that a run repeats; it took 78 minutes on 15 cores (run make-signoff-10) and runs outside CI |
| `make release` | `make signoff` with `signoff run --release` at both levels in place of `--record`: the release bars, and every figure compared with the committed `runs/signoff.csv` |
| `make handoff`, `make integrator-check` | the hand-off views of both levels into `build/handoff` (GDS, abstract LEF, an early and a late timing model at each of three corners, netlists, SPEF at three corners, stand-alone SDC of each mode), and fresh OpenROAD and OpenSTA sessions that read them as the modem top would and compare the `demod_top` model pair's port arcs with the block timed from its netlists and parasitics, within -0.100 to +0.010 ns of slack |
| `make compare-views`, `make model-pair-test` | the partition's model pair against flat timing, arc by arc at every pin of all four instances and at every top endpoint whose worst path crosses a partition pin, at three corners and within the same bounds; and each named reader (OpenSTA and OpenROAD, with `read_liberty -min/-max` and with `define_scene`) checked to take a pair's early arcs for minimum analysis |
| `make layout` | every layout result from the committed files: the partition through GDS, its routed ECO and three timing views (`carrier_demod-eco`), then the top through GDS and its routed ECO (`demod_top-eco`) |
| `make carrier_demod-final`, `make carrier_demod-eco`, `make demod_top-final` | single levels and stages: the partition to GDS, its ECO variant with its views (one corner a session), the top to GDS before its ECO |
| `make carrier_demod-layout-checks`, `make demod_top-layout-checks` | banned cells in the final netlist and GDS, floorplan, keep-out, pin, channel, layer and scan targets on the final layout |
| `make scan-shift`, `make flat-timing`, `make hold-share-carrier`, `make hold-share-top` | scan-shift simulation of every chain, flat timing of both levels, hold-buffer share |
| `make ir-share`, `make antenna-strict-carrier`, `make antenna-strict-top`, `make cell-table` | IR drop of both levels added against the 3% rail budget, the kit's antenna deck made stricter on each final GDS, the cells by unit of the specification |
| `make scan-shift-test`, `make flat-timing-test`, `make hold-share-test`, `make ir-share-test`, `make antenna-strict-test`, `make handoff-check-test`, `make integrator-check-test`, `make compare-views-test` | each of those checks on bad inputs, which must fail |
| `signoff run signoff/carrier_demod.toml`, then `signoff run signoff/demod_top.toml` | whole sign-off, partition first |
| `make layout-figures` | placements, pin spans, top-metal straps and clock gates of both final layouts, for the integration notes |
| `make bench`, `make mutants`, `make early`, `make four-state`, `make energy-sum-test` | single steps |

A layout stage starts again when the content of its level's flow settings, hooks or constraints changes (a digest in
the results folder), not when only their dates do. An ECO variant runs again when its script or the routed layout it
starts from changes. The partition's sign-off, the top's layout and the checks of both final layouts read the ECO
variants (`results/.../eco`). `build/` holds every generated file; make it a link to a folder
outside the checkout if results should survive a new checkout.
