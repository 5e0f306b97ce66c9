# Qena-MXU

Qena-MXU is the BF16 matrix-multiply unit of a RISC-V server core. A control
top (`mxu`) takes decoded operations from the core's vector issue over a
64-bit valid/ready link, sequences tile products with a register-by-register
scoreboard, and broadcasts blocks of B to sixteen identical lane tiles
(`mxu_tile`). Each tile holds a 32 x 32-bit register-file slice and two
four-term BF16 dot-product units with FP32 accumulation, so the unit does 128
multiply-accumulates a cycle at 1.0 GHz. It is built in ASAP7 from standard
cells alone, and the tile is hardened once and placed sixteen times.

![Routed top](doc/images/mxu_routed.png)

The routed top (425.088 x 223.56 um): the sixteen tiles, the port register
strip and control logic along the west edge, spines A and B, and the fabric
bus over the east column. Signal wiring is shown, the supply mesh is not.

![Routed lane tile](doc/images/mxu_tile_routed.png)

The routed lane tile (95.04 x 49.14 um). Both pictures come from the layouts
that signed off (`make pictures`).

## Targets and results

The figures come from the runs named in the last column, and the records in
`runs/` give their details. They were made on the RTL of commit `f141b88`,
which is frozen (see Status), with the flow of commit `6597e81`. `signoff` is
the installed sign-off command, and a level is signed off only when it reports
SIGNOFF PASS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `signoff run signoff/mxu_tile.toml --record` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `signoff run signoff/mxu.toml --record` |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | >= 0 | tile +109.2 ps, top +20.8 ps | sign-off `slack` |
| Hold at FF, 8 ps | >= 0 | tile +13.4 ps, top +10.7 ps | sign-off `slack` |
| Port registers near the mean clock arrival | 50 ps | tile 9.4 ps, top 37.9 ps | sign-off `clocks` |
| Port budgets (op 450, ld 500, st 500, cpl 400, fab 550 ps) | as written | met in the constraints | sign-off `sdc` |
| Flat timing of both levels, every mode, SS and FF | >= 0 | setup +14.1 ps SS, hold +10.7 ps FF, on both sign-off extractions | `make check-flat-timing` |
| Throughput, sustained workload | >= 0.90 | 0.943 | bench `+test=workload` |
| C read to C write-back | <= 8 cycles | 7 | pipeline, `doc/specification.rst` |
| Staging register to multiplier inputs | 3 cycles, every lane | 3 | pipeline, `doc/specification.rst` |
| DPU stage slack spread after routing | <= 60 ps | 41.6 ps | `make stage-slack-tile` |
| Flop fanout, broadcast, stall, select | <= 32 sinks | tile 25, top 25, both routed | `make check-fanout` |
| Scan chains, shifted through the routed netlists | every chain | 2 x 1,621 a tile, 1,870/1,870/1,870/1,869 in the top | `make check-scan` |
| Control outputs known after reset, four-state | no unknown | pass: top and tile RTL, synthesized tile | `make check-reset-sim` |
| SLVT share | <= 35% | tile 0%, top 0% | `make check-slvt-tile check-slvt-top` |
| Tile utilization | 60% at start | 60% floorplan, 65.3% routed | `make check-floorplan-tile`, sign-off |
| Plain channels | <= 12 um | 5.4 um | `make check-floorplan-top` |
| Static IR drop | 1% tile, 2% top | tile 0.12%, top 0.63% | sign-off `ir` |
| Placed cells | about 430,000 | 335,900 (16 x 18,118 in the tiles, 46,023 in the top); 272,394 logic cells | sign-off `placement` |
| Power, workload at TT | recorded | top 71.5 mW, of it 48.5 mW in the tiles; tile 3.0 mW | sign-off `power` |
| Line and branch coverage | >= 90% | tile 100/100%, top 100/99.6% | sign-off `coverage` |
| Mutants caught | 85% and 70% | tile 30/30, 20/20; top 29/30, 18/20 | sign-off `mutants` |

## Status

Both levels are routed to GDS by the `make` targets and signed off by the
whole sign-off command. `make signoff` runs every stage from a clean
checkout. The layouts above were made by the same targets on a kept build
folder, whose stages rerun when their inputs' content changes, and a build
of both levels from a fresh clone gave the same layouts byte for byte, GDS
time stamps aside (`runs/top-floorplan.rst`).

The RTL is frozen at commit `f141b88`. After it, an RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

Closed:

- The specification, interface, integration notes and design review table
  are in `doc/`, and the reference model in `model/`. The design review lists
  the cases of both readings of the plan (R1 to R8, S1 to S3) with the tests
  that cover them.
- The full-size RTL of both levels passes both benches, with 100% of lines
  and branches covered in the tile and 100% and 99.6% in the top. The
  sustained workload reaches 0.943 of the peak rate.
- Both levels are scan-swapped and stitched by location, clocked, routed,
  merged to GDS and written as hand-off views (GDS, LEF, Liberty for each
  corner in a session of its own, netlist, SPEF and SDC) by `make`. The top's
  last slew repair runs on sign-off's own extraction (`make eco-top`).
- Both whole sign-off runs pass and are recorded in `runs/signoff.csv`.
- The own checks pass on the routed layouts: flat timing across both levels
  on the sign-off extractions, scan shift through every chain, flop fanout,
  four-state reset, DPU stage slack, SLVT share and the floorplan targets.

Open:

- The top carries about 11,600 hold buffers, on the paths from the spines
  into the tiles and on the fabric bus. A clock tree or placement that needs
  fewer was not tried (`runs/top-floorplan.rst`).
- The flow's own extraction reads one net of the top at 0.35 ns of slew
  against the library's 0.32 ns, which sign-off passes. On the same wires
  sign-off reads slews up to 40% above the flow's, which is why the last slew
  repair runs on sign-off's extraction. The cause of the difference was not
  found.
- The tile's equivalence check proves the netlist equal with registers free,
  not paired one to one, so it does not show that each duplicate register
  maps. The fanout check counts the duplicates in the netlist instead.
- Three top-level mutants survive because no port can show them (one shows
  only in the tile bench, one only in what the register file holds after a
  reset, one only delays `ld_ready`). `runs/mutants-first.rst` lists the
  first survivors and the tests that answered them.
- The unit is about 336,000 placed cells against the 430,000 estimate, with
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
| `make synth-top place-top cts-top route-top final-top` | the top to GDS (see `flow/mxu/rules.mk`) |
| `make eco-top views-top` | the top's repair on sign-off's extraction of it, then its hand-off views |
| `make stage-slack-tile check-own` | the stage-slack report and the own checks (for flat timing on a tile run kept in its own folder, add `FLAT_RUN_mxu_tile=FOLDER`) |
| `make pictures` | the README's layout pictures from the routed levels |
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
