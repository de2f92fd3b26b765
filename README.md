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

Release 1.6 is commit `17aa98c` (run `runs/release-10-signoff.rst`, whose layouts and
sign-off ran on `cd1ece8`; the commits between change only run records and the hand-off
constraint writer). Its strip
is laid out anew from release 1.5's RTL over the same lane: the flow now repairs the strip's
input hold against the mean clock arrival of all its registers, lanes included, as flat timing
takes it, fits its per-layer wire values to the strip's own last extraction, derives its stage
margins again and balances the lanes' clock pins after the tree. A clean clone, with the locked
files beside it, rebuilt both levels and gave SIGNOFF PASS at `crs_lane`,
`crs_lane_ubin_overflow` and `crs_top_ubin_overflow`, and `signoff run --release` passed on
the changed lane and on the strip (30 passed each). One of the project's
own targets is missed and stands in `signoff/pending`: the long-net correlation at both levels
(89.05% and 86.66% against 95%). Since that script of `make signoff` fails, the design is **not
signed off**. Release 1.5 was commit `597b5b1` (`runs/release-09-signoff.rst`), release 1.4
`7e81727`, release 1.3 `8d982e1`, release 1.2 `3ff73aa`, 1.1 `fc77705` and 1.0 `bee1b96`.

The RTL was frozen at commit `0da8fbc`. Three changes followed, each with its reason in its
commit: the reset synchronizers' scan bypass as kept cells (`59ddaed`, from sign-off's
crossing report), the lane's converter built without its unreachable program check
(`88e987c`, from a surviving mutant) and the framer's repairs (`f70f9dc`, from fault
reports, with the testbench's `framing` run). The rule that an 8-byte UBIN whose top bit is
set is an overflow is made as an ECO on release 1.3's routed lane; the lane laid out anew
from RTL with the rule routed worse in four of four layouts (`runs/lane-12-chain-end.rst`),
so the ECO stays:

| Layout | RTL | Built by | Sign-off configuration |
|---|---|---|---|
| `crs_lane`, release 1.3 | `rtl/` | `make final views LEVEL=crs_lane` | `signoff/crs_lane.toml` |
| `crs_lane` with the ECO, in the strip | `rtl/` with `eco/ubin_overflow/change.patch` | `make eco-layout`, four gates added to the routed lane above | `signoff/crs_lane_ubin_overflow.toml` |
| `crs_top` | `rtl/`, over the lane with the ECO | `make final LEVEL=crs_top` | `signoff/crs_top_ubin_overflow.toml` |

The patch holds the change's RTL, model, generator, cases and testbench checks, and `make
eco-source` applies it to a copy in `build/eco/ubin_overflow/source/`. The ECO's scripts find
their registers and nets by name, put the new cells in free sites beside their logic and
route only their nets (`runs/eco-01-ubin-overflow.rst`). `signoff/crs_top.toml` holds the
strip's RTL with release 1.3's lane, for the function and early checks of every landing.
Release 1.4 kept release 1.3's strip and merged the changed lane into its GDS; those steps
are in `eco/ubin_overflow/strip.mk`, which make no longer includes and which runs at commit
`7e81727`.

## Targets and results

Figures are from the release run of release 1.6 (`runs/release-10-signoff.rst`), at SS with
the extracted parasitics unless stated; the lane's are those of the lane with the ECO, and
its stage slack is that of release 1.3's full layout, on which the ECO adds no stage. Paths
that touch the SRAMs, and the power and drop, rest on the SRAMs' typical-only views and are
estimates.

| Target | Limit | crs_lane | crs_top | State |
|---|---|---|---|---|
| Core clock 1.0 GHz, setup at SS | 0 ps | +81.3 ps | +101.3 ps | met |
| Hold (FF) | 0 ps | +13.3 ps | +10.8 ps | met |
| Flat timing of the strip, setup (SS) and hold (FF) | 0 ps | | +70.81 ps, +12.84 ps | met |
| Core skew through the hierarchy | 100 ps | | 79.3 ps (flat, SS) | met |
| Static IR drop, per rail | 0.5% partition, 2.5% top | 0.35% / 0.45%, fed at the strip's stacks | 0.49% / 0.50% | met |
| Stage slack against routed, worst 100 endpoints | 20 ps | -32.4 / 5.1 / 8.3 ps | -1.4 / -34.4 / -11.6 ps | met |
| Long nets within 20% of extraction | 95% | 89.05% | 86.66% | pending |
| Layer medians within 10% of extraction | 10% | worst -3.6% | worst +1.2% | met |
| SLVT share | 25% | 4.59% | 5.90% | met |
| Partition utilization, top channels | 52%, 12 um | 49.09% | 11.904 um | met |
| Throughput, workload | 55.1 bytes per cycle | | 56.00 | met |
| Sign-off | SIGNOFF PASS | PASS, also `--release` | PASS, also `--release` | met |

Release 1.5 against release 1.6, the lane and the RTL being the same:

| Figure | Top, 1.5 | Top, 1.6 |
|---|---|---|
| Setup at SS | +109.1 ps | +101.3 ps |
| Hold at FF | +11.8 ps | +10.8 ps |
| Flat setup (SS), flat hold (FF) | +70.81 ps, -1.16 ps | +70.81 ps, +12.84 ps |
| Core skew at SS | 84.6 ps | 79.3 ps |
| Cell area | 13,368.7 um² | 13,645.1 um² |
| Power at SS, lanes included | 371.24 mW | 371.52 mW |
| Long nets within 20% | 84.84% | 86.66% |

Open items stand in `signoff/pending`. The stage margins and placement latencies are
derived from the routed layout (`make margins`, `runs/margins-01-derived.rst`), and placement
repairs hold at the tree's FF latencies (`runs/top-28-hold-latency.rst`). The strip's tree
stage balances the lanes' clock pins and holds the inputs against the strip's mean arrival
(`runs/top-32-lane-balance.rst`, `runs/top-30-strip-reference.rst`). The lane is fed
where the strip feeds it (`runs/lane-10-feeds.rst`).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: unit benches, sign-off's function checks and coverage at both levels, the lane flow through global placement with its checks and equivalence, sign-off's early checks, and the self-tests of the project's own scripts |
| `make signoff` | Rebuilds release 1.3's lane, the ECO on it and the strip over it to GDS, runs the sign-off command on each and the project's measurements and simulations |
| `make eco-source`, `make eco-bench`, `make eco-bench-released` | The changed copy of the sources, its testbench runs, and the same runs on release 1.3's RTL, which must fail on the changed 8-byte UBIN words |
| `make eco-layout`, `make eco-synth` | The ECO on the routed lane (edit, route, repair, final stage, GDS, views, a make target each) and the changed RTL synthesized |
| `make eco-equivalence-released` | Sign-off's equivalence of the changed lane against release 1.3's netlist, which must fail on the overflow enable alone |
| `make eco-measure`, `make eco-rc-correlation`, `make eco-scan-shift`, `make eco-four-state` | The project's measurements and simulations on the changed lane; the strip's targets read the changed lane |
| `make final LEVEL=crs_lane` | Synthesis to GDS of a level (`crs_lane`, `crs_top`); `place`, `cts`, `grt`, `route` stop earlier |
| `make views LEVEL=crs_lane` | The partition's abstract and its Liberty views, one corner a session |
| `make measure LEVEL=...` | Utilization, channels, SLVT share and stage slack against routed |
| `make rc-derive`, `make rc-correlation`, `make rc-split` | Per-layer RC fitted to extraction, the global-route estimate against it, and its misses split by cause |
| `make flat-timing`, `make skew` | Flat timing of the strip in both modes and three corners, and core skew across the hierarchy |
| `make register-latency LEVEL=crs_lane` | The lane's registers and their mean clock latency at SS and FF on the layout that the strip holds, which `flow/crs_top/config.mk` gives the strip's tree stage |
| `make margins LEVEL=... MARGINS_RUN=...` | Stage margins, placement latencies and port skews derived from the level's routed layout and its stage slack, written to `flow/LEVEL/margins.mk` |
| `make memory-pads-check` | The M4 that the lane's GDS draws over its memories, held to the memories' pins, which the top's DRC does not draw |
| `make feeds-check` | The lane's sign-off feed points against the strip's mesh and the lane's straps (`scripts/lane_feeds.py`) |
| `make scan-shift LEVEL=...` | Scan shift through every chain of a level's final netlist, each chain's order held to the chain file that the flow wrote |
| `make measure-hold-hops LEVEL=...` | Hold of every scan shift hop at FF split into its parts, and the hold buffers by what they drive, against sign-off's area and power (after a sign-off run) |
| `make four-state`, `make four-state-final LEVEL=...` | Four-state run after reset, of both levels' RTL and of a level's final netlist |
| `make bench`, `make rates` | The strip testbench's runs; bytes per cycle against record length |
| `make floorplan-check`, `make floorplan-check-outline` | Floorplan and scan targets on the placed DEF; both outlines against their area goals and the strip's aspect |
| `make equivalence` | The placed netlist against the RTL |
| `make handoff` | Hand-off views in `build/crs_lane/handoff` (the lane with the ECO) and `build/crs_top/handoff`: GDS, LEF abstract, Liberty at SS, TT and FF, final netlist, SPEF (one set of extraction rules serves all three corners) and the SDC of each mode, with each port budget's reference pin named so that it reads alone |
| `make handoff-sdc-check LEVEL=...`, `make handoff-sdc-check-bad` | Each hand-off SDC read alone in sta against the flow's as sign-off reads it, port group by port group within 2 ps; the bad input counts the budgets from the clock's pin and must fail |

Sign-off is the installed `signoff` command, configured in `signoff/` for each
level (`signoff run signoff/crs_lane_ubin_overflow.toml`, then `signoff/crs_top_ubin_overflow.toml`). Where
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
| `eco/` | The ECO after release 1.3: its patch of the sources, its layout scripts and make rules, and release 1.4's steps for the strip (`strip.mk`, not included) |
| `designs/` | Design descriptions read by sign-off |
| `runs/` | Run table, run records and layout pictures |
| `scripts/` | CI, bench, rate and floorplan-check scripts |
