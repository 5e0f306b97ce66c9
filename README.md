# Qena-MXU

Qena-MXU is the BF16 matrix-multiply unit of a RISC-V server core. A control
top (`mxu`) takes decoded operations from the core's vector issue over a
64-bit valid/ready link, sequences tile products with a register-by-register
scoreboard, and broadcasts blocks of B to sixteen identical lane tiles
(`mxu_tile`). Each tile holds a 32 x 32-bit register-file slice and two
four-term BF16 dot-product units with FP32 accumulation, so the unit does 128
multiply-accumulates a cycle at 1.0 GHz. It is built in ASAP7 from standard
cells alone, and the tile is hardened once and placed sixteen times.

![Routed lane tile](doc/images/mxu_tile_routed.png)

The routed lane tile (95.04 x 49.14 um), drawn from the layout that signed off.

## Targets and results

Figures come from the runs named in the last column, made on the RTL of
commit `a9250e0` (unchanged since) with the flow of commit `0d3a115`, and the
records in `runs/` give their details. `signoff` is the installed sign-off
command, and a level is signed off only when it reports SIGNOFF PASS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS | `signoff run signoff/mxu_tile.toml` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass, 5 items open in `signoff/pending` | `signoff run signoff/mxu.toml` |
| Port registers near the mean clock arrival | 50 ps at SS | tile 9.4 ps, top 57 ps at one of 1,625 | sign-off `clocks` |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | >= 0 | tile +109 ps, top +21.7 ps | sign-off `slack` |
| Hold at FF, 8 ps | >= 0 | tile +13 ps, top +5.0 ps | sign-off `slack` |
| Port budgets (op 450, ld 500, st 500, cpl 400, fab 550 ps) | as written | met in the constraints | sign-off `sdc` |
| Throughput, sustained workload | >= 0.90 | 0.943 | bench `+test=workload` |
| C read to C write-back | <= 8 cycles | 7 | pipeline, `doc/specification.rst` |
| Staging register to multiplier inputs | 3 cycles, every lane | 3 | pipeline, `doc/specification.rst` |
| DPU stage slack spread after routing | <= 60 ps | 41.6 ps | `make stage-slack-tile` |
| Flop fanout, broadcast, stall, select | <= 32 sinks | tile 25, top 25, both routed | `make check-fanout` |
| SLVT share | <= 35% | tile 0%, top 0% | `make check-slvt-tile check-slvt-top` |
| Tile utilization | 60% at start | 60% floorplan, 65.3% routed | `make check-floorplan-tile`, sign-off |
| Plain channels | <= 12 um | 5.4 um | `make check-floorplan-top` |
| Static IR drop | 1% tile, 2% top | tile 0.12%, top 0.72% | sign-off `ir` |
| Placed cells | about 430,000 | 330,549 (16 x 18,118 in the tiles, 40,661 in the top) | sign-off `placement` |
| Line and branch coverage | >= 90% | tile 100/100%, top 100/99.6% | sign-off `coverage` |
| Mutants caught | 85% and 70% | tile 30/30, 20/20; top 29/30, 18/20 | sign-off `mutants` |

## Status

The lane tile is signed off. The top is not: its whole sign-off run fails on
the open items below, which stand in `signoff/pending` with their figures.

Closed:

- The specification, interface, integration notes and design review table are
  in `doc/`, and the reference model in `model/`.
- The full-size RTL of both levels passes both benches, with 100% of lines and
  branches covered in the tile and 100% and 99.6% in the top. The sustained
  workload reaches 0.943 of the peak rate.
- The lane tile is routed to GDS by `make` and signs off with SIGNOFF PASS,
  with its DPU stage slacks within 41.6 ps of one another.
- The top is placed, clocked, routed and merged to GDS by `make`, and meets
  setup and hold at every corner, drc, the static drop and its floorplan
  targets.
- CI runs the benches with coverage and mutants, the tile through global
  placement with equivalence, the top through global placement with its
  floorplan check, and early sign-off runs of both levels.

Open:

- Ten shorts are left in the top after detailed routing and two repair
  rounds: seven at the south-west corner of the control region, where the
  links of lanes 0 to 3 meet the east edge of its register fence, and three
  between fabric bus bits at the north and south die edges. LVS sees the same
  shorts.
- One of the top's 1,625 port registers is clocked 57 ps after the mean, over
  the 50 ps that ASAP7 allows.
- From one random start, the register file's write check in the tile RTL
  fires during reset when the top runs as its synthesized netlist. The final
  netlist's runs pass.
- No whole run of the top is recorded in `runs/signoff.csv`, since the top does
  not pass yet.
- Flat timing across both levels, the scan shift through the routed top and
  the four-state reset check have run on earlier layouts only
  (`runs/checks-*.rst`).
- The tile's equivalence check proves the netlist equal with registers free,
  not paired one to one, so it does not show that each duplicate register
  maps. The fanout check counts the duplicates in the netlist instead.
- Three top-level mutants survive because no port can show them (one shows
  only in the tile bench, one only in what the register file holds after a
  reset, one only delays `ld_ready`). `runs/mutants-first.rst` lists the
  first survivors and the tests that answered them.
- The unit is about 330,000 placed cells against the 430,000 estimate, with
  every unit at full size.

## Building

You need the installed `signoff` command, the tools named in
`tools/README.rst` (synthesis, place and route, simulation and equivalence),
OpenROAD, Yosys, Verilator, OpenROAD-flow-scripts at `$FLOW_HOME` with its
ASAP7 platform, and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, generated cases, both benches with coverage and mutants, the tile through global placement with its checks and equivalence, early sign-off runs of both levels |
| `make synth-tile place-tile final-tile views-tile` | the tile to GDS and its hand-off views |
| `make synth-top place-top` and the top's later stages | the top (see `flow/mxu/rules.mk`) |
| `make stage-slack-tile check-own` | the stage-slack report and the own checks |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |

`.ci/run` installs what CI needs and runs `make ci`. Build outputs go to
`build/`, which is never committed.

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
