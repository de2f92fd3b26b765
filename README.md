# Coari-CRS

Coari-CRS is the copybook record shredder of the transaction-archive offload
processor, for ASAP7 at 1.0 GHz. A strip takes EBCDIC archive records (fixed
length, or variable with a record descriptor word) on a 512-bit AXI4-Stream
input and turns each field into a typed 64-bit column value with a null flag,
under a compiled layout program. The strip `crs_top` holds the framer, the two
lane buses, the gatherer and the register-ring master, and LANES = 7 copies of
the hardened partition `crs_lane`, each with a record buffer, program store,
field walker, extractor, decimal converter and column writer around seven SRAMs.

![Placed strip](runs/top_placed.png)

The design is **not signed off**: this revision reaches placement at both
levels. Routing, GDS and the whole sign-off run are the next work.

## Targets and results

Figures name the run in `runs/runs.csv` that made them; the flow runs are those
of commit `43a8787` (lane `lane-04-current-rtl`, top `top-19-center-192-spreading-off-seed1`), the
testbench figures those of commit `f4ae289` and later. Placement figures are at SS with
ideal clocks, before routing; they rest on the SRAMs' typical-only timing views,
derated 10%, and are estimates in that respect.

| Target | Limit | crs_lane | crs_top | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 30 ps setup and 8 ps hold uncertainty, 5% OCV | 1.0 GHz | placed WNS +47.4 ps; +21.0 ps after the clock tree | placed WNS +20.0 ps | met at placement; not routed |
| Hold (FF) | 0 ps | +15.0 ps after the clock tree | +3.3 ps, ideal clocks | top not yet through its tree |
| Port budgets: records 400 ps in, columns 450 ps out, ring 5 ns | as limits | partition's own 600 ps each way | in the SDC; sign-off's early check PARTIAL, nothing failing | met at placement |
| Core skew through the hierarchy | 100 ps | not measured | not measured | open: the top has no clock tree yet |
| SLVT share | 25% | 1.9% | 6.1% (`top-12`, eight lanes) | met at placement |
| Partition utilization | 52% at the final layout | 46.3% placed, 50.2% after the tree | | open until routing |
| Top channels | 12 um | | 11.904 um | met |
| Static IR drop, per rail | 3% in all (0.5% partition, 2.5% top) | not run | not run | open |
| Global-route capacitance against extraction | 10% median, 20% on 95% of nets over 20 um | not run | not run | open |
| Stage slack against routed, worst 100 endpoints | no more than 20 ps better | not run | not run | open |
| Throughput, 296-byte workload | 63.0 B/cycle (set for 8 lanes; 55.1 for 7) | | 56.00 B/cycle | pending: the locked figure assumes eight lanes |
| Testbench, 12 runs | all pass | 12 of 12 as an instance of the strip | 12 of 12 | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 29 of 30, 18 of 20 (commit `be2f548`) | met; four survivors listed in `runs/ci-01-clean-checkout.rst` |
| Cells at synthesis | plan 25,000 and 18,000 | 26,329 | 49,265 (7 lanes, 16-beat staging) | 233,600 in all; LANES set to 7 from the first counts |

What is closed: the specification, interface and review table; the whole RTL at
full size; the reference model and the strip testbench; constraints by mode;
the generated technology set-up; the flow of both levels through placement at
1.0 GHz; and CI. What is open: the top's clock tree, routing and GDS of both
levels, the hand-off views, a whole sign-off run of each level, and the targets
that need a routed layout (skew, IR drop, correlation and stage margins). The
throughput goal stays pending because the locked figure of 63.0 bytes per cycle
was set for eight lanes, while the lane count of seven follows from the first
synthesis and the requirement scales throughput with it.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: unit benches, sign-off's function checks at both levels, the lane flow through global placement with its checks and equivalence, and sign-off's early checks |
| `make bench` | Builds the strip testbench and runs its twelve runs |
| `make rates` | Measures bytes per cycle against record length and lane count |
| `make place LEVEL=crs_lane` | Synthesis, floorplan and placement of a level (`crs_lane`, `crs_top`) |
| `make floorplan-check LEVEL=crs_lane` | Holds the placed DEF to the floorplan and scan targets |
| `make equivalence LEVEL=crs_lane` | Proves the placed netlist equal to the RTL |

Sign-off is the installed `signoff` command, configured in `signoff/` for each
level (`signoff run signoff/crs_lane.toml`, then `signoff/crs_top.toml`). The
project also needs OpenROAD-flow-scripts with its asap7 platform, Verilator,
Python 3, and the team's synthesis, place-and-route, simulation and
equivalence tools, which are named only in `tools/` (see `tools/README.rst`
for their versions and the step each one runs).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers and package, `lane/`, `top/` |
| `sim/` | Simulation models of the SRAM macros and the clock-gate cell |
| `model/` | Reference model |
| `tb/` | Strip testbench, rate testbench, unit testbenches |
| `tests/cases/` | Generated test inputs and expected outputs, with their generator, and bad inputs of the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Per-level flow configuration, hook scripts and the technology set-up generator |
| `tools/` | Everything specific to the team's tools |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `designs/` | Design descriptions read by sign-off |
| `runs/` | Run table, run records and layout pictures |
| `scripts/` | CI, bench, rate and floorplan-check scripts |
