# Coari-CRS

Coari-CRS is the copybook record shredder of the transaction-archive offload
processor, for ASAP7 at 1.0 GHz. A strip takes EBCDIC archive records (fixed
length, or variable with a record descriptor word) on a 512-bit AXI4-Stream
input and turns each field into a typed 64-bit column value with a null flag,
under a compiled layout program. The strip `crs_top` holds the framer, the two
lane buses, the gatherer and the register-ring master, and LANES = 7 copies of
the hardened partition `crs_lane`, each with a record buffer, program store,
field walker, extractor, decimal converter and column writer around seven SRAMs.

![Routed strip](runs/top_routed.png)

This is release 1.0 of Coari-CRS. It rests on commit `bee1b96`, and its figures
come from one run of `make signoff` on a clean checkout of that commit (run
record `runs/release-02-signoff.rst`) and from `signoff run --release` on each
level of the same build.

The design is **not signed off**. The partition `crs_lane` gives SIGNOFF PASS,
also at the release bars. The top `crs_top` gives SIGNOFF OPEN in the recorded
run and SIGNOFF FAIL at the release bars, which allow no open item. Every
other check passes there, and only the static IR drop is open, as a fault of
the sign-off command's drop check, which draws each hardened lane's whole current at one point in the middle of its pins and so reads
6.10% whatever the mesh above it. The project's own analysis with each lane's
current drawn at the stacks that feed it (`make ir-partitions`) stands in for
that check and reads 1.00% against the top's 2.5% (`runs/top-26-ir.rst`). Two
targets that the project's own scripts measure are missed at that commit and
stand in `signoff/pending` with their best figures and causes: the stage slack
of both levels and the long-net capacitance correlation of both levels.

The RTL was frozen at commit `0da8fbc`. Two changes followed, each with its
reason in its commit: the reset synchronizers' scan bypass as kept cells
(`59ddaed`, from sign-off's crossing report) and the lane's converter built
without its unreachable program check (`88e987c`, from a surviving mutant).

## Targets and results

Figures are from the release run of commit `bee1b96`
(`runs/release-02-signoff.rst`; its sign-off record is `runs/signoff.csv` as
committed in `b682e84`), at SS with the extracted
parasitics unless stated. Paths that touch the SRAMs, and the power and drop,
rest on the SRAMs' typical-only views and are estimates in that respect.

| Target | Limit | crs_lane | crs_top | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 30 ps setup and 8 ps hold uncertainty, 5% OCV | 1.0 GHz | sign-off setup +62.6 ps | sign-off setup +131.8 ps (lanes by their views); flat timing of the strip +57.2 ps | met |
| Hold (FF) | 0 ps | sign-off +6.3 ps | sign-off +7.1 ps; flat timing +8.5 ps | met |
| Port budgets: records 400 ps in, columns 450 ps out, ring 5 ns | as limits | partition's own 600 ps each way, met | met (sign-off slack) | met |
| Core skew through the hierarchy | 100 ps | | 77.3 ps at SS, 64.7 at FF, 68.4 at TT (`make skew`) | met |
| SLVT share | 25% | 4.13% | 3.17% | met |
| Partition utilization | 52% at the final layout | 50.97% | | met |
| Top channels | 12 um | | 11.904 um | met |
| Outline | 17,750 and 163,000 um²; strip about 8 to 1 | 17,670 um² | 161,007 um², 7.69 to 1 | met |
| Static IR drop, per rail | 0.5% partition, 2.5% top | sign-off 0.37% VDD, 0.37% VSS | `make ir-partitions` 1.00% VDD, 0.92% VSS; sign-off's check 6.10%, 4.74% (fault of the check) | met by the stand-in; sign-off item open |
| Global-route capacitance against extraction | 10% median per layer; 20% on 95% of nets over 20 um | medians within 1.7%; 86.43% | medians within 4.5%; 86.24% | medians met; the 95% pending |
| Stage slack against routed, worst 100 endpoints | no more than 20 ps better | place 99.8, tree 47.7, global route 32.5 ps | place 68.2, tree -28.5, global route 6.8 ps | pending at both levels |
| Throughput, 296-byte workload | 55.1 B/cycle for 7 lanes | | 56.00 B/cycle | met |
| Power of the workload at SS | | 50.1 mW | 370.5 mW, lanes included | |
| Testbench, coverage, mutants | all pass; sign-off's bars | passed | passed | met |
| Scan shift through every chain | all chains | 4 of 4 chains of 1,740 flops | 33 of 33 chains, routed netlists | met |
| Four-state run, no unknown control output after reset | none | none (RTL and final netlist) | none (RTL and final netlist) | met |
| Top placement independent of the seed | 3 seeds within 20 ps | | 16.5 ps at placement (`runs/top-27-regions.rst`) | met |
| Cells at synthesis | plan 25,000 and 50,000 | 26,423 | 49,281 | |

What is closed: timing in both modes at every corner, port budgets, skew, the
SLVT share, utilization, channels and outline, throughput, the testbench with
its coverage and mutants, equivalence, crossings, DRC and LVS at both levels,
the lane's drop, the scan and four-state simulations, and a top placement that
does not rest on its seed.

What is open:

| Item | Best figure | Cause | Record |
|---|---|---|---|
| Sign-off's drop check of the top | 6.10% VDD, 4.74% VSS (stand-in 1.00%, 0.92%) | the check draws each lane's current at one point in the middle of its pins | `runs/top-26-ir.rst` |
| Stage slack of the lane | 99.8, 47.7, 32.5 ps | hold buffers on the record bus capture paths and the bus's coupling | `runs/slack-02-release.rst` |
| Stage slack of the top | 68.2 ps at placement, on 3 endpoints | hold buffers on the record input paths, unseen with ideal clocks | `runs/slack-02-release.rst` |
| Long nets within 20% | 86.43% (lane), 86.24% (top) | coupling to neighbours that one value per layer cannot follow | `runs/rc-02-release.rst` |

## Since release 1.0

Commit `2c4a0fd` times placement against the routed tree's insertion delay and
the ports' reference edges, and repairs the input paths' hold there, so that
their hold buffers exist from placement on (`runs/slack-03-port-latency.rst`).
`make signoff` on a clean checkout of commit `17a4f4f`, which carries that flow
(`runs/signoff-03-after-release.rst`), gives SIGNOFF PASS at `crs_lane` (setup
+54.0 ps, hold +14.0 ps) and SIGNOFF OPEN at `crs_top` with only the drop check
open as before (setup +112.2 ps, hold +11.9 ps; `make ir-partitions` 1.00% and
0.92%). The top's stage slack now meets the target (-49.1, -30.4 and -21.2 ps),
and so do the lane's placement and tree stages (11.6 and -1.1 ps); the lane's
global route misses by 45.4 ps on the bus capture flops, and the long nets
within 20% read 86.70% (lane) and 85.63% (top). `signoff run --release` was not
run on that commit, and the release's figures above stay those of `bee1b96`.
`signoff/pending` and `runs/signoff.csv` now follow that run.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: unit benches, sign-off's function checks and coverage at both levels, the lane flow through global placement with its checks and equivalence, sign-off's early checks, and the self-tests of the project's own scripts |
| `make signoff` | Rebuilds both levels to GDS, runs the sign-off command on each and the project's measurements and simulations |
| `make final LEVEL=crs_lane` | Synthesis to GDS of a level (`crs_lane`, `crs_top`); `place`, `cts`, `grt`, `route` stop earlier |
| `make views LEVEL=crs_lane` | The partition's abstract and its Liberty views, one corner a session |
| `make measure LEVEL=...` | Utilization, channels, SLVT share and stage slack against routed |
| `make rc-derive`, `make rc-correlation`, `make rc-split` | Per-layer RC fitted to extraction, the global-route estimate against it, and its misses split by cause |
| `make flat-timing`, `make skew` | Flat timing of the strip in both modes and three corners, and core skew across the hierarchy |
| `make ir-partitions` | Static drop of the strip with each lane's current drawn at the stacks that feed it, at the power of both levels' sign-off runs; it stands in for sign-off's drop check of the top |
| `make scan-shift LEVEL=...` | Scan shift through every chain of a level's final netlist |
| `make four-state`, `make four-state-final LEVEL=...` | Four-state run after reset, of both levels' RTL and of a level's final netlist |
| `make bench`, `make rates` | The strip testbench's runs; bytes per cycle against record length |
| `make floorplan-check`, `make floorplan-check-outline` | Floorplan and scan targets on the placed DEF; both outlines against their area goals and the strip's aspect |
| `make equivalence` | The placed netlist against the RTL |
| `make handoff` | Hand-off views of both levels in `build/crs_lane/handoff` and `build/crs_top/handoff`: GDS, LEF abstract, Liberty at SS, TT and FF, final netlist, SPEF (one set of extraction rules serves all three corners) and the SDC of each mode |

Sign-off is the installed `signoff` command, configured in `signoff/` for each
level (`signoff run signoff/crs_lane.toml`, then `signoff/crs_top.toml`). Where
the command cannot serve the design, the item stands in `signoff/pending` with a
reason that starts with 'tool:', and the project's smallest own check stands in:
this is the case for the top's drop check, for which `make ir-partitions`
stands in. The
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
