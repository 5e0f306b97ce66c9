# Qena-MXU

Qena-MXU is the BF16 matrix-multiply unit of a RISC-V server core. A control
top (`mxu`) takes decoded operations from the core's vector issue over a
64-bit valid/ready link, sequences tile products with a register-by-register
scoreboard, and broadcasts blocks of B to sixteen identical lane tiles
(`mxu_tile`). Each tile holds a 32 x 32-bit register-file slice and two
four-term BF16 dot-product units with FP32 accumulation, so the unit does 128
multiply-accumulates a cycle at 1.0 GHz. It is built in ASAP7 with no macros,
and the tile is hardened once and placed sixteen times.

![Routed lane tile](doc/images/mxu_tile_routed.png)

The routed lane tile (95.04 x 49.14 um), drawn from the layout that signed off.

## Targets and results

Figures come from the runs named in the last column, on the RTL of commit
`a9250e0` and the flow of this commit, and the records in `runs/` give their
details. `signoff` is the installed sign-off command, and a level is signed
off only when it reports SIGNOFF PASS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS | `signoff run signoff/mxu_tile.toml` |
| Sign-off, top | SIGNOFF PASS | not run: the top is not routed clean on the current RTL | `make final-top` |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | >= 0 | tile +109 ps; top +38 ps on the previous RTL (flow's extraction) | sign-off `slack`, `runs/top-clock-route.rst` |
| Hold at FF, 8 ps | >= 0 | tile +13 ps; top +8 ps on the previous RTL (flow's extraction) | sign-off `slack`, `runs/top-clock-route.rst` |
| Port budgets (op 450, ld 500, st 500, cpl 400, fab 550 ps) | as written | met in the constraints | sign-off `sdc` |
| Throughput, sustained workload | >= 0.90 | 0.943 | bench `+test=workload` |
| C read to C write-back | <= 8 cycles | 7 | pipeline, `doc/specification.rst` |
| Staging register to multiplier inputs | 3 cycles, every lane | 3 | pipeline, `doc/specification.rst` |
| DPU stage slack spread after routing | <= 60 ps | 41.6 ps | `make stage-slack-tile` |
| Flop fanout, broadcast, stall, select | <= 32 sinks | tile 25 routed; top 24 synthesized (stall) | `make check-fanout` |
| SLVT share | <= 35% | tile 0%, top 0% | `make check-slvt-tile check-slvt-top` |
| Tile utilization | 60% at start | 60% floorplan, 65.3% routed | `make check-floorplan-tile`, sign-off |
| Plain channels | <= 12 um | 5.4 um | `make check-floorplan-top` |
| Static IR drop | 1% tile, 2% top | tile 0.12%; top 0.97% VDD, 1.30% VSS estimated at placement | sign-off `ir`, `make place-top` |
| Placed cells | about 430,000 | about 330,000 (16 x 18,118 tile, 40,321 top) | sign-off `placement`, `runs/top-clock-route.rst` |
| Line and branch coverage | >= 90% | tile 100/100%, top 100/99.6% | sign-off `coverage` |
| Mutants caught | 85% and 70% | tile 30/30, 20/20; top 29/30, 18/20 | sign-off `mutants` |

## Status

Closed:

- The specification, interface, integration notes and design review table are
  in `doc/`, and the reference model in `model/`.
- The full-size RTL of both levels passes both benches, with 100% of lines and
  branches covered in the tile and 100% and 99.6% in the top. The sustained
  workload reaches 0.943 of the peak rate.
- The lane tile is routed to GDS by `make` and signs off with SIGNOFF PASS,
  with its DPU stage slacks within 41.6 ps of one another.
- The top is placed at 1.0 GHz and holds to its floorplan targets, and a route
  of the RTL before its last path fixes reached GDS with positive setup and
  hold in the flow's own extraction.
- CI runs the benches with coverage and mutants, the tile through global
  placement with equivalence, the top through global placement with its
  floorplan check, and early sign-off runs of both levels.

Open:

- The top on the current RTL leaves about ten shorts after detailed routing
  and marker repair, all at the east edge of the control region's register
  fence, where the load, store and read-out wires cross the fence edge. Its
  whole sign-off run has not been made, so the top is not signed off.
- The flat timing, scan shift and four-state checks have run on the placed
  top and the routed tile, and wait for the routed top.
- The equivalence check of the tile proves the netlist equal with registers
  free, not paired one to one, so the mapping of each duplicate register is
  not shown by it. The fanout check counts the duplicates in the netlist.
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
