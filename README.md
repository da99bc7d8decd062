# Acerola-DEMOD

Acerola-DEMOD is the four-carrier 1xEV-DO Rev. B forward-link demodulator of a fixed-wireless terminal modem, built
on IHP SG13G2 with the fab's approved cell list at 117.96 MHz. Four copies of one hardened carrier partition
(`carrier_demod`) despread, channel-weight and combine the chips of their carrier and hold each slot in a ping-pong
slot buffer. The shared top (`demod_top`) tests every slot against preamble hypotheses in two Walsh-Hadamard banks,
decovers the data of each detected packet and streams it to the turbo decoder. Control is through an AHB-Lite
register port. The design has 14 SRAMs: three in each partition and two at the top.

<img src="runs/img/demod_top_place.png" alt="demod_top after placement" width="480">

The picture shows the top after placement in run `top-place-4` (four partition abstracts west, the top column east,
the trim-fuse keep-out at the north-east corner).

**Status.** The design is not signed off. Both levels are synthesized and placed at the real clock, the benches,
coverage, mutants and early constraint checks pass at both levels, and the top's placed setup is still 0.74 ns
short. Clock trees, routing, GDS and the full sign-off run are not done yet; every open item stands in
`signoff/pending` with its figure.

## Targets

Figures name the run that gave them; the run table and the run records are in `runs/`. Slow corner is 1.08 V, 125 C with 5% OCV.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Demod clock | 117.96 MHz (8.477 ns) | WNS after placement: partition +0.524 ns, top -0.735 ns (energy stage and partition reset, runs/top-place-4.rst) | carrier-place-f6, top-place-4 |
| Fabric clock | 75 MHz (13.333 ns) | WNS after placement +2.21 ns | top-place-4 |
| Transforms of both banks per 1,000 cycles | at least 999 | 1000 | bench, workload run |
| Sample overruns at 1.2288 Mcps | 0 | 0 at both levels | bench, workload runs |
| Placed cells over all levels | about 79,000 | 105,998 (4 x 16,354 + 40,582) | carrier-place-f6, top-place-4 |
| Starting utilization | 52% partition, 54% top | 52.3% (partition, at the floorplan), 53.8% (top column, at the floorplan) | carrier-place-f6, top-place-4 |
| Die aspect | 1.3:1 | 1.3000 (3,120.5 x 2,400.3 um) | top-place-4 |
| Banned cells in any netlist | 0 | 0 in the synthesized and placed netlists of both levels | carrier-place-f6, top-place-4 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | not measured yet | |
| Hold buffers | under 10% of cell area | not measured yet (no hold repair before the clock tree) | |
| Routing, DRC, LVS | clean | not run yet | |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package and wrappers), `carrier/` (partition), `top/` |
| `tb/` | self-checking testbenches of both levels |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | generated bench cases, the four-state reset check and the banned-cell fixture |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and the floorplan, pin, macro, power-grid and scan hooks |
| `scripts/` | restricted-view writer, banned-cell check, floorplan check, four-state check |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's EDA tools: `signoff` (the project's sign-off; only its verdict SIGNOFF PASS from a
whole run counts as signed off), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, and the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Python 3 with NumPy runs the model. `.ci/run` installs the Debian packages
that the checks use beyond these tools.

## Commands

The test command is `make test`, which `.ci/run` calls.

| Command | What it does |
|---|---|
| `make test` | everything CI runs: views, banned-cell check self-test, model self-test, cases regenerated and compared, `signoff run --only lock,design,bench` at both levels, `signoff run --early` at both levels, the partition through global placement with the flow and floorplan checks, the four-state check, and mutants with coverage at both levels |
| `make views` | approved-cell Liberty (three corners), LEF and Verilog into `build/views` |
| `make cases` | regenerate `tests/cases/` from the model |
| `make carrier_demod-place`, `make carrier_demod-abstract` | partition through placement, then its abstract and one timing view per corner |
| `make demod_top-place` | top through placement with four partition abstracts |
| `make bench`, `make mutants`, `make early`, `make four-state` | single steps |

`build/` holds every generated file. Make it a link to a folder outside the checkout if you want results to survive
a new checkout.
