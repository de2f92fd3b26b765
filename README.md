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

Release 1.1 is commit `fc77705` (run `runs/release-05-signoff.rst`). `make
signoff` on a clean checkout gave SIGNOFF PASS at `crs_lane`, also with `signoff
run --release`, and SIGNOFF OPEN at `crs_top`, whose only open item is a fault
of the sign-off command: at the top its DRC does not draw the pins of the
memories inside the hardened lane, so the lane's grid pads on those pins are
marked (`signoff/pending`, with `make memory-pads-check` standing in). The
long-net correlation target is missed at both levels. The design is **not signed
off**. Release 1.0 was commit `bee1b96` (`runs/release-02-signoff.rst`).

The RTL was frozen at commit `0da8fbc`. Two changes followed, each with its
reason in its commit: the reset synchronizers' scan bypass as kept cells
(`59ddaed`, from sign-off's crossing report) and the lane's converter built
without its unreachable program check (`88e987c`, from a surviving mutant).

## Targets and results

Figures are from the release run of commit `fc77705` (`runs/release-05-signoff.rst`),
at SS with the extracted parasitics unless stated. Paths that touch the SRAMs,
and the power and drop, rest on the SRAMs' typical-only views and are estimates.

| Target | Limit | crs_lane | crs_top | State |
|---|---|---|---|---|
| Core clock 1.0 GHz, setup at SS | 0 ps | +71.0 ps | +116.4 ps | met |
| Hold (FF) | 0 ps | +13.0 ps | +12.5 ps | met |
| Core skew through the hierarchy | 100 ps | | 85.2 ps (flat, SS) | met |
| Static IR drop, per rail | 0.5% partition, 2.5% top | 0.35% / 0.45%, fed at the strip's stacks | 0.55% / 0.44% | met |
| Stage slack against routed, worst 100 endpoints | 20 ps | -39.7 / -1.4 / -10.6 ps | -64.4 / -15.5 / 0.2 ps | met |
| Long nets within 20% of extraction | 95% | 88.78% | 85.35% | pending |
| Layer medians within 10% of extraction | 10% | worst -3.2% | worst 5.4% | met |
| SLVT share | 25% | 3.96% | 2.95% | met |
| Partition utilization, top channels | 52%, 12 um | 51.26% | 11.904 um | met |
| Top placement independent of the seed | 3 seeds within 20 ps | | 0.2 ps (`runs/top-28-hold-latency.rst`) | met |
| Sign-off | SIGNOFF PASS | PASS, also `--release` | OPEN: drc, a fault of the command (tool row); `--release` FAIL on that item alone | open |

Open items stand in `signoff/pending`. The stage margins and placement latencies
are derived from the routed layout (`make margins`, `runs/margins-01-derived.rst`),
and placement repairs hold at the tree's FF latencies
(`runs/top-28-hold-latency.rst`). The lane is fed where the strip feeds it
(`runs/lane-10-feeds.rst`).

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
| `make margins LEVEL=... MARGINS_RUN=...` | Stage margins, placement latencies and port skews derived from the level's routed layout and its stage slack, written to `flow/LEVEL/margins.mk` |
| `make memory-pads-check` | The M4 that the lane's GDS draws over its memories, held to the memories' pins (stands in for the top's DRC there) |
| `make feeds-check` | The lane's sign-off feed points against the strip's mesh and the lane's straps (`scripts/lane_feeds.py`) |
| `make scan-shift LEVEL=...` | Scan shift through every chain of a level's final netlist |
| `make four-state`, `make four-state-final LEVEL=...` | Four-state run after reset, of both levels' RTL and of a level's final netlist |
| `make bench`, `make rates` | The strip testbench's runs; bytes per cycle against record length |
| `make floorplan-check`, `make floorplan-check-outline` | Floorplan and scan targets on the placed DEF; both outlines against their area goals and the strip's aspect |
| `make equivalence` | The placed netlist against the RTL |
| `make handoff` | Hand-off views of both levels in `build/crs_lane/handoff` and `build/crs_top/handoff`: GDS, LEF abstract, Liberty at SS, TT and FF, final netlist, SPEF (one set of extraction rules serves all three corners) and the SDC of each mode |

Sign-off is the installed `signoff` command, configured in `signoff/` for each
level (`signoff run signoff/crs_lane.toml`, then `signoff/crs_top.toml`). Where
the command cannot serve the design, the item stands in `signoff/pending` with a
reason that starts with 'tool:', and the project's smallest own check stands in.
One such item is open in this release: the top's DRC of the memories' pins inside
the lane, for which `make memory-pads-check` stands in. The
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
