# Qena-MXU

Qena-MXU is the BF16 matrix-multiply unit of a RISC-V server core. A control
top (`mxu`) takes decoded operations from the core's vector issue over a
64-bit valid/ready link, sequences tile products with a register-by-register
scoreboard, and broadcasts blocks of B to sixteen identical lane tiles
(`mxu_tile`). Each tile holds a 32 x 32-bit register-file slice and two
four-term BF16 dot-product units with FP32 accumulation, so the unit does 128
multiply-accumulates a cycle at 1.0 GHz. It is built in ASAP7 from standard
cells alone, and the tile is hardened once and placed sixteen times.

## Release 1.0.1

Release 1.0.1 is commit `b1b4ba5`. It keeps the layouts of release 1.0 byte
for byte (the tile's and the top's DEF and netlist, on the RTL of `b8d57b7`)
and hands them off with new timing views. Each level has a view for each
corner and mode (functional and shift); each output arc is indexed by the
load outside the block, with the block's own wire inside the arc; and every
setup, hold and clock-to-output arc is anchored to the sign-off timer's
figure for the routed block. `make check-handoff` times every port of both
levels' views, read by a timer as the level above reads them, against the
routed levels in both modes at SS, TT and FF, and passes: the views agree
within 0.90 ps at 40 ps of input slew and 20 fF, and exactly at the point
where they are anchored. On release 1.0's views the same check fails: the
hold of the top's `ld_valid` was 4.35 ps high at SS, and there were no shift
views (`runs/handoff-views.rst`).

Both levels are signed off on this commit: the installed `signoff` command
gives SIGNOFF PASS for the tile and the top with `--release` (tile 28 checks,
top 30, nothing pending, the record of release 1.0 within 2%). `make signoff`
in a fresh clone of `b1b4ba5` builds both levels from the RTL, signs them off
and runs the own checks in 52 minutes on a 15-core machine, four threads a
stage, and gives the release layouts byte for byte (`runs/release-build.rst`).

Open in this release (details under Status): the top keeps 2,715 hold cells
against an aim of a few hundred, because each input port's register needs 25
to 40 ps of data delay at the fast corner; one mutant of the top cannot show
at a port.

## Release 1.0

Release 1.0 is commit `c972e4c`: the RTL of `b8d57b7` and the flow of
`c972e4c`, signed off at both levels with `--record` and `--release`. Its
layouts are those of release 1.0.1. Its timing views were the layout tool's
models as it wrote them, with no shift-mode views, and the
integration notes of that release told the integrator to time the top's
outputs around them.

![Routed top](doc/images/mxu_routed.png)

The routed top (425.088 x 223.56 um): the sixteen tiles, the port register
strip and control logic along the west edge, spines A and B, and the fabric
bus over the east column. Signal wiring is shown, the supply mesh is not. The
picture comes from the release layout (`make pictures`).

## Targets and results

`signoff` is the installed sign-off command, and a level is signed off only
when it reports SIGNOFF PASS. Unless a row says otherwise, a figure comes from
the release layouts, which `make signoff` builds at `b1b4ba5` (release 1.0.1)
and at `c972e4c` (release 1.0) alike: the tile (the same layout as at
`6a8e964`) and the top (RTL `b8d57b7`; the same layout as built at `2ce07ab`
with a second round of the routed repair). The column of release 1.0.1 gives
the runs on `b1b4ba5`, that of release 1.0 the runs on `c972e4c`. Runs are
listed in `runs/runs.rst` and their records in `runs/`.

| Target | Limit | Release 1.0.1 (`b1b4ba5`) | Release 1.0 (`c972e4c`) | Run |
|---|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks with `--release` | SIGNOFF PASS, 28 checks with `--release` | `signoff run signoff/mxu_tile.toml --record`, `--release` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--release` | SIGNOFF PASS, 30 checks with `--release` | `signoff run signoff/mxu.toml --record`, `--release` |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | >= 0 | tile +109.2 ps, top +22.2 ps | tile +109.2 ps, top +22.2 ps | sign-off `slack` |
| Hold at FF, 8 ps | >= 0 | tile +13.4 ps, top +7.0 ps | tile +13.4 ps, top +7.0 ps | sign-off `slack` |
| Port registers near the mean clock arrival | 50 ps | tile 9.4 ps, top 18.9 ps | tile 9.4 ps, top 18.9 ps | sign-off `clocks` |
| Port budgets (op 450, ld 500, st 500, cpl 400, fab 550 ps) | as written | met in the constraints | met in the constraints | sign-off `sdc` |
| Outline | tile 4,675 um2, top 95,100 um2 | 4,670.3 um2, 95,033 um2 | 4,670.3 um2, 95,033 um2 | sign-off `goals` |
| Timing views against the routed levels: every port, both modes, SS, TT and FF | 2 ps | pass: largest 0.90 ps at 40 ps and 20 fF, 0.00 ps at 0 ps and 5 fF | fails: top `ld_valid` hold 4.35 ps at SS; no shift-mode views | `make check-handoff` |
| Flat timing of both levels, every mode, SS and FF | >= 0 | setup +16.2 ps SS, hold +6.5 ps FF, functional mode; shift mode passes | setup +16.2 ps SS, hold +6.5 ps FF, functional mode; shift mode passes | `make check-flat-timing` on both sign-off runs |
| Throughput, sustained workload | >= 0.90 | 0.943 | 0.943 | bench `+test=workload`, sign-off `bench` |
| C read to C write-back | <= 8 cycles | 7 | 7 | pipeline, `doc/specification.rst` |
| Staging register to multiplier inputs | 3 cycles, every lane | 3 | 3 | pipeline, `doc/specification.rst` |
| DPU stage slack spread after routing | <= 60 ps | 40.9 ps | 40.9 ps | `make stage-slack-tile` |
| Flop fanout, broadcast, stall, select | <= 32 sinks | tile 25, top 23, routed | tile 25, top 23, routed | `make check-fanout` |
| Duplicate registers paired in equivalence | every one | tile 3,292 of 3,292 (routed), top 7,536 of 7,536 (placed) | tile 3,292 of 3,292 (routed), top 7,536 of 7,536 (placed) | `make check-equivalence` |
| Scan chains, shifted through the routed netlists | every chain | 2 x 1,621 a tile, 1,870/1,870/1,870/1,869 in the top | 2 x 1,621 a tile, 1,870/1,870/1,870/1,869 in the top | `make check-scan` |
| Control outputs known after reset, four-state | no unknown | pass: top and tile RTL, synthesized tile | pass: top and tile RTL, synthesized tile | `make check-reset-sim` |
| SLVT share | <= 35% | tile 0%, top 0% | tile 0%, top 0% | `make check-slvt-tile check-slvt-top` |
| Tile utilization | 60% at start | 60% floorplan, 65% routed | 60% floorplan, 65% routed | `make check-floorplan-tile`, sign-off |
| Plain channels | <= 12 um | 5.4 um | 5.4 um | `make check-floorplan-top` |
| Static IR drop | 1% tile, 2% top | tile 0.12%, top 0.67% | tile 0.12%, top 0.67% | sign-off `ir` |
| Placed cells | about 430,000 | 327,374 (16 x 18,118 in the tiles, 37,486 in the top); 272,535 logic cells | 327,374 (16 x 18,118 in the tiles, 37,486 in the top); 272,535 logic cells | sign-off `placement` |
| Hold cells in the top | a few hundred (aim) | 2,715 (11,591 at `6a8e964`) | 2,715 (11,591 at `6a8e964`) | `runs/top-hold-buffers.rst` |
| Power, workload at TT | recorded | top 70.9, of it 48.5 in the tiles mW; tile 3.0 mW | top 70.9, of it 48.5 in the tiles mW; tile 3.0 mW | sign-off `power` |
| Line and branch coverage | >= 90% | tile 100/100%, top 100/99.6% | tile 100/100%, top 100/99.6% | sign-off `coverage` |
| Mutants caught | 85% and 70% | tile 30/30, 20/20; top 29/30, 20/20 | tile 30/30, 20/20; top 29/30, 20/20 | sign-off `mutants` |

## Status

The RTL is frozen. After commit `f141b88`, an RTL change needs a reason from a
report, a review or a failing test, named in its commit message; commit
`b8d57b7` bounds two queue selects that the paired equivalence check could
not prove.

Closed:

- The specification, interface, integration notes and design review table
  are in `doc/`, and the reference model in `model/`.
- Both benches pass with full coverage of the tile and 100% of lines and
  99.6% of branches of the top. The bench checks `ld_ready`'s cycle and that
  alike lanes stay alike across a reset, prints its seed and a digest of each
  program, and answers two of the three top mutants that had survived
  (`runs/mutants-closure.rst`).
- Both levels are built to GDS and hand-off views by `make`, and `make
  handoff` copies what integration takes into `build/handoff` with a manifest
  and checks the views against each other (`runs/handoff-views.rst`).
- The final parasitics of both levels come from OpenROAD's extractor, which
  gives the same RC per net as sign-off's; the router's own extraction read 8%
  more capacitance, and its timer gave the scan enable's constant branches no
  slew. The flow's final report now reads slew and slack within a few
  picoseconds of sign-off's, and the repair of the routed top runs on it
  (`runs/flow-vs-signoff-timing.rst`).
- The equivalence check pairs every register one to one: the routed tile and
  the top's netlist at the end of placement, with every copy of the
  broadcast, stall and select registers among the pairs
  (`runs/equivalence-pairing.rst`).
- The top's hold cells fell from 11,591 to 2,715: scan chains run through one
  clock gate's flops before the next, clock gates are copied into each clock
  region they serve, the control region's clock branch is built like the
  spines', and hold repair may use delay cells (`runs/top-hold-buffers.rst`).
- `make signoff` from a fresh clone of the release passed end to end and
  rebuilt the signed-off layouts byte for byte (`runs/release-build.rst`).
- Each level's timing views (a view for each corner and mode) agree with the
  routed level at every port as a timer reads them, and `make check-handoff`
  checks it on both levels (`runs/handoff-views.rst`).
- Every reStructuredText file under `doc/` and `runs/` parses without a
  warning, and `make ci` checks it (`runs/checks-docs.rst`).

Open:

- The top keeps 2,715 hold cells, 1,888 of them on the inputs of the load
  unit and the fabric stage. Sign-off times an input's budget from the early
  clock of a register at the mean arrival and its capture from the late
  clock, with no common path, so each input needs 25 to 40 ps of data delay
  at the fast corner. Fewer would need a shorter clock latency (the tile's
  own tree and the trunk to the tile pins), which was not tried.
- The top's layout is sensitive to small changes of its inputs. Rebuilt on
  the tile's anchored views, which differ from the tile's models by at most
  0.4 ps, the top came out with 4,686 hold cells instead of 2,715 (setup
  +27.4 ps, hold +5.1 ps, 38,732 cells; it passed sign-off). The top's layout
  therefore reads the tile's models as the layout tool writes them, and
  sign-off, the top's views and the hand-off read the anchored views
  (`runs/handoff-views.rst`, `flow/mxu/config.mk`).
- The top's routed netlist holds 48 clock gate copies that have no partner in
  the RTL, so the paired equivalence check reads the top's netlist at the end
  of placement, before the clock tree.
- One top mutant survives: a lane's read-out leaf valid stuck at 1 shows only
  in the tile bench, whose `regfile` run catches it.
- The tile keeps its scan chains by place (1,099 hold cells a tile); chains
  by clock gate halved them but left the routed DPU stages 65 ps apart.
- The unit is about 327,000 placed cells against the 430,000 estimate, with
  every unit at full size and nothing added.

## Building

You need the installed `signoff` command, the tools named in
`tools/README.rst` (synthesis, place and route, simulation and equivalence),
OpenROAD, Yosys, Verilator, OpenROAD-flow-scripts at `$FLOW_HOME` with its
ASAP7 platform, and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, generated cases, both benches with coverage and mutants, the tile through global placement with its checks and equivalence, early sign-off runs of both levels |
| `make synth-tile place-tile final-tile views-tile` | the tile to GDS and its hand-off views |
| `make synth-top place-top cts-top route-top final-top` | the top to GDS (see `flow/mxu/rules.mk`) |
| `make eco-top views-top` | the repair of the routed top on its extraction, then its hand-off views |
| `make stage-slack-tile check-own` | the stage-slack report and the own checks: flop fanout, four-state reset, scan shift, flat timing and paired equivalence (for flat timing on a tile run kept in its own folder, add `FLAT_RUN_mxu_tile=FOLDER`) |
| `make handoff` | both levels' hand-off files with a manifest in `build/handoff`, and the cross-check of the views |
| `make pictures` | the README's layout pictures from the routed levels |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |

`.ci/run` installs what CI needs and runs `make ci`. Build outputs go to
`build/`, which is never committed.

`make signoff` in a fresh clone, with an empty `build/`, took the times below
(wall time by `/usr/bin/time`). In every run the flow's stages ran four
threads each (`NUM_CORES` and the tools' `-threads`), and the sign-off
command ran its own tools beside one another: the two runs on the 15-core
machine used 7.8 and 9.2 cores on average. Where a run shared the machine
with other work, the table says so.

| Commit | Wall time | Machine | Run |
|---|---|---|---|
| `b1b4ba5` (release 1.0.1) | 52 min 9 s | 15 cores, 47 GB, shared for 11 minutes with a sign-off run | `runs/release-build.rst` |
| `79f9e65` | 38 min 9 s | 15 cores, 47 GB, shared with one other layout build | `runs/release-build.rst` |
| `c972e4c` (release 1.0) | 35 min 55 s | core count not recorded | `runs/release-build.rst` |
| `6a8e964` | 59 min 23 s | core count not recorded | `runs/release-build.rst` |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/`, `tests/` | top and tile testbenches, the case generator and its generated cases |
| `model/` | bit-exact arithmetic and operation-level reference model |
| `constraints/` | functional and shift-mode constraints of each level |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing scripts by level |
| `tools/` | everything that names the team's tools: synthesis script, make include, versions |
| `scripts/checks/` | own checks that the sign-off command does not make |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records and `signoff.csv` |
