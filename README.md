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

Release 1.4 is commit `7e81727` (run `runs/release-08-signoff.rst`). It is release
1.3 with one functional change, made as an ECO on release 1.3's routed lane: an
8-byte UBIN whose top bit is set is now an overflow. A clean clone, with the locked
files beside it, rebuilt release 1.3 with SIGNOFF PASS at `crs_lane` and `crs_top`
and the same figures as its own release run, then applied the ECO: SIGNOFF PASS at
`crs_lane` and at `crs_top` with the changed lane, and both also passed `signoff run
--release`. The changed lane is proved equal to the changed RTL, and the testbench
now catches the mutant of the ring reset synchronizer that release 1.3 left
(`runs/tb-01-ring-replay.rst`). One of the project's own targets is still missed and
stands in `signoff/pending`: the long-net correlation at both levels. Since that
script of `make signoff` fails, the design is **not signed off**. Release 1.3 was
commit `8d982e1` (`runs/release-07-signoff.rst`), release 1.2 commit `3ff73aa`
(`runs/release-06-signoff.rst`), release 1.1 commit `fc77705`
(`runs/release-05-signoff.rst`) and release 1.0 commit `bee1b96`
(`runs/release-02-signoff.rst`).

The RTL was frozen at commit `0da8fbc`. Two changes followed, each with its
reason in its commit: the reset synchronizers' scan bypass as kept cells
(`59ddaed`, from sign-off's crossing report) and the lane's converter built
without its unreachable program check (`88e987c`, from a surviving mutant).

After release 1.3 the rule for 8-byte UBIN fields changed: one whose top bit is
set is now an overflow (`doc/interface.rst`, Conversion). The change is made as
an ECO on release 1.3's routed lane, so both designs build from one checkout:

| Layout | RTL | Built by | Sign-off configuration |
|---|---|---|---|
| `crs_lane`, release 1.3 | `rtl/` | `make final views LEVEL=crs_lane` | `signoff/crs_lane.toml` |
| `crs_top`, release 1.3 | `rtl/` | `make final LEVEL=crs_top` | `signoff/crs_top.toml` |
| `crs_lane` with the ECO | `rtl/` with `eco/ubin_overflow/change.patch` | `make eco-layout`, four gates added to the routed lane of release 1.3 | `signoff/crs_lane_ubin_overflow.toml` |
| `crs_top` with the ECO's lanes | as above for the lanes | `make eco-top`, release 1.3's strip with a GDS that merges the changed lane | `signoff/crs_top_ubin_overflow.toml` |

The patch holds the change's RTL, model, generator, cases and testbench checks,
and `make eco-source` applies it to a copy in `build/eco/ubin_overflow/source/`.
The ECO's scripts find their registers and nets by name, put the new cells in
free sites beside their logic and route only their nets
(`runs/eco-01-ubin-overflow.rst`).

## Targets and results

Figures are from the release run of release 1.4 (`runs/release-08-signoff.rst`), the
design with the ECO, at SS with the extracted parasitics unless stated. The stage
slack is that of release 1.3's full layout, on which the ECO adds no stage. Paths
that touch the SRAMs, and the power and drop, rest on the SRAMs' typical-only views
and are estimates.

| Target | Limit | crs_lane | crs_top | State |
|---|---|---|---|---|
| Core clock 1.0 GHz, setup at SS | 0 ps | +81.3 ps | +134.3 ps | met |
| Hold (FF) | 0 ps | +13.3 ps | +12.3 ps | met |
| Core skew through the hierarchy | 100 ps | | 70.3 ps (flat, SS) | met |
| Static IR drop, per rail | 0.5% partition, 2.5% top | 0.35% / 0.45%, fed at the strip's stacks | 0.52% / 0.51% | met |
| Stage slack against routed, worst 100 endpoints | 20 ps | -32.4 / 5.1 / 8.3 ps | -6.2 / -63.8 / -35.0 ps | met |
| Long nets within 20% of extraction | 95% | 89.05% | 85.85% | pending |
| Layer medians within 10% of extraction | 10% | worst -3.6% | worst 4.9% | met |
| SLVT share | 25% | 4.59% | 4.70% | met |
| Partition utilization, top channels | 52%, 12 um | 49.09% | 11.904 um | met |
| Top placement independent of the seed | 3 seeds within 20 ps | | 0.2 ps (`runs/top-28-hold-latency.rst`) | met |
| Sign-off | SIGNOFF PASS | PASS, also `--release` | PASS, also `--release` | met |

Release 1.3 against release 1.4, from the same run (release 1.3's figures equal
those of its own release run):

| Figure | Lane, 1.3 | Lane, 1.4 | Top, 1.3 | Top, 1.4 |
|---|---|---|---|---|
| Cells added, resized, removed, moved by the ECO | | 4, 0, 0, 0 | | none |
| Nets rerouted by the ECO | | 14 | | none |
| Setup at SS | +81.2 ps | +81.3 ps | +134.3 ps | +134.3 ps |
| Hold at FF | +13.3 ps | +13.3 ps | +12.3 ps | +12.3 ps |
| Cell area | 4,935.4 um² | 4,936.0 um² | 13,484.8 um² | 13,484.8 um² |
| Power at SS, memories and the top's lanes included | 50.23 mW | 50.19 mW | 371.14 mW | 370.63 mW |
| Layout time at 8 threads | 99 s | 28 s (ECO steps) | 156 s | 25 s (GDS merge) |

The two designs' power comes from different workload runs, since the changed cases
make some of the workload's words null; it is no measure of the four cells. The
top's leakage rose in release 1.3 with its larger placement margin, which made more
cells SLVT; it is not recovered. Release 1.2 against 1.3 is in
`runs/release-07-signoff.rst`.

Open items stand in `signoff/pending`. The stage margins and placement latencies
are derived from the routed layout (`make margins`, `runs/margins-01-derived.rst`),
and placement repairs hold at the tree's FF latencies
(`runs/top-28-hold-latency.rst`). The lane is fed where the strip feeds it
(`runs/lane-10-feeds.rst`).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: unit benches, sign-off's function checks and coverage at both levels, the lane flow through global placement with its checks and equivalence, sign-off's early checks, and the self-tests of the project's own scripts |
| `make signoff` | Rebuilds both levels to GDS, runs the sign-off command on each and the project's measurements and simulations, then the ECO's steps on those layouts |
| `make signoff-eco` | The ECO's steps of `make signoff` alone, on the layouts that an earlier run left |
| `make eco-source`, `make eco-bench`, `make eco-bench-released` | The changed copy of the sources, its testbench runs, and the same runs on release 1.3's RTL, which must fail on the changed 8-byte UBIN words |
| `make eco-layout`, `make eco-synth`, `make eco-top` | The ECO on the routed lane (edit, route, repair, final stage, GDS, views, a make target each), the changed RTL synthesized, and the strip's GDS with the changed lane |
| `make eco-handoff` | Hand-off views of the changed lane and of the strip with it in `build/eco/ubin_overflow/handoff`, as `make handoff` writes them |
| `make eco-equivalence-released` | Sign-off's equivalence of the changed lane against release 1.3's netlist, which must fail on the overflow enable alone |
| `make eco-measure`, `make eco-rc-correlation`, `make eco-flat-timing`, `make eco-scan-shift`, `make eco-four-state` | The project's measurements and simulations on the changed lane and the strip with it |
| `make final LEVEL=crs_lane` | Synthesis to GDS of a level (`crs_lane`, `crs_top`); `place`, `cts`, `grt`, `route` stop earlier |
| `make views LEVEL=crs_lane` | The partition's abstract and its Liberty views, one corner a session |
| `make measure LEVEL=...` | Utilization, channels, SLVT share and stage slack against routed |
| `make rc-derive`, `make rc-correlation`, `make rc-split` | Per-layer RC fitted to extraction, the global-route estimate against it, and its misses split by cause |
| `make flat-timing`, `make skew` | Flat timing of the strip in both modes and three corners, and core skew across the hierarchy |
| `make margins LEVEL=... MARGINS_RUN=...` | Stage margins, placement latencies and port skews derived from the level's routed layout and its stage slack, written to `flow/LEVEL/margins.mk` |
| `make memory-pads-check` | The M4 that the lane's GDS draws over its memories, held to the memories' pins, which the top's DRC does not draw |
| `make feeds-check` | The lane's sign-off feed points against the strip's mesh and the lane's straps (`scripts/lane_feeds.py`) |
| `make scan-shift LEVEL=...` | Scan shift through every chain of a level's final netlist, each chain's order held to the chain file that the flow wrote |
| `make measure-hold-hops LEVEL=...` | Hold of every scan shift hop at FF split into its parts, and the hold buffers by what they drive, against sign-off's area and power (after a sign-off run) |
| `make four-state`, `make four-state-final LEVEL=...` | Four-state run after reset, of both levels' RTL and of a level's final netlist |
| `make bench`, `make rates` | The strip testbench's runs; bytes per cycle against record length |
| `make floorplan-check`, `make floorplan-check-outline` | Floorplan and scan targets on the placed DEF; both outlines against their area goals and the strip's aspect |
| `make equivalence` | The placed netlist against the RTL |
| `make handoff` | Hand-off views of both levels in `build/crs_lane/handoff` and `build/crs_top/handoff`: GDS, LEF abstract, Liberty at SS, TT and FF, final netlist, SPEF (one set of extraction rules serves all three corners) and the SDC of each mode |

Sign-off is the installed `signoff` command, configured in `signoff/` for each
level (`signoff run signoff/crs_lane.toml`, then `signoff/crs_top.toml`). Where
the command cannot serve the design, the item stands in `signoff/pending` with a
reason that starts with 'tool:', and the project's smallest own check stands in.
No such item is open in this release. The top's DRC does not draw the pins of the
memories inside the lane, so `make memory-pads-check` holds every M4 shape that
the lane draws over its memories to their pins. The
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
| `signoff/` | Sign-off configurations, locked limits, the settings that both configurations of a level share (`settings/`) and pending items |
| `eco/` | The ECO after release 1.3: its patch of the sources, its layout scripts and make rules |
| `designs/` | Design descriptions read by sign-off |
| `runs/` | Run table, run records and layout pictures |
| `scripts/` | CI, bench, rate and floorplan-check scripts |
