# Qena-MXU

Qena-MXU is the BF16 matrix-multiply unit of a RISC-V server core. A control
top (`mxu`) takes decoded operations from the core's vector issue over a
64-bit valid/ready link, sequences tile products with a register-by-register
scoreboard, and broadcasts blocks of B to sixteen identical lane tiles
(`mxu_tile`). Each tile holds a 32 x 32-bit register-file slice and two
four-term BF16 dot-product units with FP32 accumulation, so the unit does 128
multiply-accumulates a cycle at 1.0 GHz. It is built in ASAP7 from standard
cells alone, and the tile is hardened once and placed sixteen times.

## Release 1.4

Release 1.4 is commit `56065bc`. It changes one rule of the interface and
makes the change in the top's metal layers alone:

- A CONFIG whose lane enable mask enables none of the lanes present keeps
  the lane enable that it finds. It still replaces the k-quads and the C
  pairs and completes as before, and reset still enables every lane, so no
  tile product runs with every lane disabled. The specification, the
  interface document and the design review table (finding C1) state the
  rule, and the configuration decoder's RTL has it.
- The released top is release 1.3's routed top with a metal-only ECO
  (`eco/mxu/lane_enable_keep.eco`). Sixteen spare cells of three clusters
  next to the configuration registers hold the lane enable's load term low
  when every selected mask bit is zero, and two inverters move to the new
  term. Sign-off's `frozen` check holds the released top to release 1.3's
  routed top with `base_layers`: 0 cells added, removed, resized or moved,
  39 nets rerouted. The slack through the changed nets is +63.5 ps
  at SS, and the top's worst setup and hold slack did not move
  (`runs/release-1.4-eco.rst`).
- The tile is release 1.3's byte for byte. The top's layout is built from
  release 1.3's RTL (the changed file is kept in `eco/mxu/base/rtl`), and
  `make release-top` checks both levels' routed DEF, netlist and GDS against
  release 1.3's digests before it applies the ECO. Sign-off compares the
  released top with the current RTL, synthesized alone (`make
  synth-top-rtl`).
- The bench has a directed test of the rule, `config_keep`, which fails on
  release 1.3's RTL with 78 errors, and its count of multiply-accumulates
  follows the kept mask. The random cases were generated again from the new
  model, and every other test is unchanged.

Both levels are signed off on this commit: the installed `signoff` command
gives SIGNOFF PASS for the tile and the top with `--release` (tile 28 checks,
top 31 with `frozen`, nothing pending, the record within 2%). `make signoff`
in a fresh clone of `56065bc` rebuilds release 1.3's layouts of both levels
byte for byte from the committed files, applies the ECO, signs both levels
off and runs the own checks in 2 hours 7 minutes 31 seconds on a 15-core
machine, four threads a stage, beside both `--release` runs, a CI run and a
rebuild of release 1.3 (`runs/release-build.rst`). The released top's DEF,
netlist and GDS equal those that sign-off judged with `--record`. `make
handoff` passes on the two `--release` runs (84 files, the ECO's base and
file among them, every view within 0.98 ps of its routed level).
Release 1.3 still builds from its commit: a fresh clone of `cb03d98` rebuilt
its DEF, netlist and GDS files byte for byte.

## Release 1.3

Release 1.3 is commit `cb03d98`. It keeps release 1.2's RTL, constraints,
port budgets, clock, uncertainty, OCV and benches, and adds spare cells to
both levels with a flow that changes metal only:

- Both levels carry clusters of spare cells, each with one of every spare
  type of its level: inverters, buffers, NAND2, NOR2, AND-OR and OR-AND
  gates, XOR and XNOR, scan flops, clock gates and tie cells. The tile holds
  8 clusters (384 cells, 50.9 um2, 1.86% of its cell area) and the top 52
  (1,196 cells, 150.9 um2, 2.50%). Every register lies within 25 um of a
  whole cluster (tile 18.6 um, top 24.2 um), and every clock region of the
  top holds spare clock gates. The spares' inputs and clock pins are tied
  low, so they take no clock power, and they are locked and kept from every
  repair. The plan is in the specification, section Spare cells, and the
  cost in `runs/spare-cells.rst`.
- The tile's outline counts the spares at 60% utilization and grows to
  94.176 x 49.14 um (4,627.8 um2 against its goal of 4,675), and the top
  follows to 425.088 x 223.56 um (95,033 um2 against 95,100). The tile keeps
  its aims of release 1.1: 2.700 mW against 2.73 mW and 377 hold cells
  against 550.
- `make metal-eco-top ECO=NAME` (or `metal-eco-tile`) takes a routed level
  and a short ECO file that lists each spare to use and the nets of its pins,
  rewires the routed database, reroutes only the changed nets, and writes
  the level's files, timing and the slack of the changed nets. A trial on the
  top, a spare inverter pair in a net of `lane_enable_q[9]`, passed sign-off's
  `frozen` check with `base_layers` (0 cells added, removed, resized or
  moved, 4 nets rerouted) and failed it with a resized spare
  (`runs/metal-eco-trial.rst`).
- Every stage rebuilds when the content of its inputs changes, not their
  dates, and the top's synthesis waits for the tile's timing view, so one
  make call for both levels builds the same top as separate calls
  (`runs/make-order.rst`).
- The top's clock tree step sizes cells in its setup repair but adds and
  removes no buffers: on the placement's estimates it had rebuilt the bus
  buffers and left the load bus 692 ps short on global routes.

The top's own power at TT on the workload is 22.73 mW against release 1.2's
22.36 mW, of which the spares take 0.0002 mW. The rise is in the buses that
cross the larger die, the read-out from the tiles and the spines. The top
has 2,637 hold cells against 2,520, within the swing of its hold repair that
release 1.2's record shows (`runs/spare-cells.rst`).

Both levels are signed off on this commit: the installed `signoff` command
gives SIGNOFF PASS for the tile and the top with `--release` (tile 28 checks,
top 30, nothing pending, the record within 2%). `make signoff` in a fresh
clone of `cb03d98` builds both levels from the RTL, signs them off and runs
the own checks in 2 hours 2 minutes 13 seconds on a 15-core machine, four
threads a stage, while both `--release` runs shared the machine for its last
75 minutes, and gives the signed-off layouts byte for byte
(`runs/release-build.rst`). `make handoff` passes on the two `--release`
runs (80 files, every view within 0.98 ps of its routed level).
The first such build, of `8c7655b`, failed the own floorplan checks, which
counted the spare flops among the flops that the chains must hold; `cb03d98`
counts them apart. A fresh clone of `cb03d98` on a kept build remakes no
file, and release 1.2 still builds from its commit: a fresh clone of
`524c6d6` rebuilt its DEF, netlist and GDS files byte for byte.

## Release 1.2

Release 1.2 is commit `524c6d6`. It keeps release 1.1's RTL, constraints, port
budgets, clock, uncertainty and OCV, and the tile's layout byte for byte,
and rebuilds the top:

- The top is laid out on the tile's anchored views, the same views that
  synthesis, sign-off and the hand-off read, in place of the raw models.
- The cause of the top's swinging hold repair was found in its clock
  balance: it balanced the taps on the placement's estimates in whole pads
  of about 25 ps and aimed them at the latest tile pin, while the global
  routes made the clock wires some 30% heavier and left taps that are
  mostly trunk wire up to 66 ps later than those that are mostly pads. The
  flow now balances the taps again on the global routes, at the fast
  corner, each spine tap to its own tiles, with the last pad sized to its
  goal, and reads the constraints again there and on the routed repair's
  extraction, so that the port budgets count from the register at the mean.
- The registers at the data inputs and outputs have taps of their own,
  clocked before and after the mean within sign-off's 50 ps (44.8 ps at
  SS), and the data inputs' port buffers are delay cells where their
  registers need it.
- The placement and repairs time by the kit's tables alone, as sign-off
  does, the top's clock trees aim at 60 ps of slew, and setup repair gives
  spare slack to area and power on global routes.
- The top's own power at TT on the workload is 22.36 mW against 23.16 mW,
  with 2,520 hold cells against 2,672 and 35,166 placed cells against
  37,382; setup is +45.2 ps at SS and hold +7.6 ps at FF.

`runs/top-power-hold.rst` gives the top's power by group and its hold cells
by cause before and after, the clock's insertion delay by tap at SS and FF,
the cause of the swings, and the table of attempts.

Four aims of this release are not met (details under Status): the top's own
power (22.36 mW against 20.9 mW), its hold cells (2,520 against 800), its cell
area (5,964.7 um2 against 5,952.6 um2, 0.2% over) and a steady hold repair
(two layouts whose tile views differ by 0.4 ps came out with 2,520 and 3,873
hold cells).

Both levels are signed off on this commit: the installed `signoff` command
gives SIGNOFF PASS for the tile and the top with `--release` (tile 28 checks,
top 30, nothing pending, the record within 2%). `make signoff` in a fresh
clone of `524c6d6` builds both levels from the RTL, signs them off and runs
the own checks in 1 hour 1 minute 31 seconds on a 15-core machine, four
threads a stage, while both `--release` runs shared the machine, and gives
the signed-off layouts byte for byte (`runs/release-build.rst`). Release
1.1.1 still builds from its commit: a fresh clone of `6d6ac83` rebuilt its
DEF, netlist and GDS files byte for byte.

## Release 1.1.1

Release 1.1.1 is commit `6d6ac83`. It keeps release 1.1's RTL, constraints and
layouts: both levels' DEF and netlists are release 1.1's byte for byte, and
the top's GDS differs from release 1.1's only in its cleared dates. It
changes how the top is checked and built:

- The paired equivalence check reads the top's routed netlist. The clock
  tree copies 8 of the top's 57 clock gates into the regions they serve (47
  copies, 104 gates in all), so the check runs with the equivalence checker's
  setting that allows copies of clock gates: each copy is proved to act as
  its gate and mapped to it by name, and all 7,536 registers and gates of the
  RTL pair one to one, with the 1,184 broadcast, 77 stall and 136 select
  copies among them. Two bad netlists, a copy on another gate's enable and a
  register on another gate's copy, fail it (`runs/equivalence-pairing.rst`).
- The repair of the routed top is a stage of its own, with its own database
  and stamp, between detailed routing and the finish. Every target that reads
  the routed top (views, hand-off, pictures, the own checks and the files
  that sign-off reads) depends on it, so a stale build can no longer hand off
  an unrepaired top. After a comment change in `tools/tools.mk`, `make
  handoff` alone rebuilt both levels and gave the signed-off DEF, netlist and
  GDS byte for byte (`runs/release-build.rst`).
- The top's GDS has its dates cleared, as the tile's had, so a rebuild gives
  the file that sign-off judged.
- Sign-off's shift-mode port entries are ordered so that each binds, and the
  design review states its readings of the plan in impersonal terms.

Both levels are signed off on this commit: the installed `signoff` command
gives SIGNOFF PASS for the tile and the top with `--release` (tile 28 checks,
top 30, nothing pending, the record within 2%). `make signoff` in a fresh
clone of `6d6ac83` builds both levels from the RTL, signs them off and runs
the own checks in 49 minutes 11 seconds on a 15-core machine, four threads a
stage, and gives the signed-off layouts byte for byte
(`runs/release-build.rst`). Release 1.1 still builds from its commit: a fresh
clone of `186da60` rebuilt its DEF files byte for byte.

Open in this release (details under Status): the tile's area aim; the top's
2,672 hold cells against an aim of a few hundred; the top's equivalence pass
rests on the checker's setting for copies of clock gates; one mutant of the
top that cannot show at a port.

## Release 1.1

Release 1.1 is commit `186da60`, on the RTL of `b8d57b7`. It recovers
power and area in the lane tile, which the unit places sixteen times, and
rebuilds the top on the new tile:

- The tile's power at TT on the workload is 2.658 mW against 3.030 mW (12.3%
  less), its cell area 2,679.7 um2 against 2,844.9 um2 (5.8% less) and its
  outline 4,556.0 um2 against 4,670.3. It has 477 hold cells against 1,099.
- Hold repair uses the kit's delay cells, and the scan chains run through one
  clock gate's flops after another. The B operand inputs alone had carried
  387 hold buffers, 6% of the tile's power.
- The clock tree's leaves aim at 60 ps of slew (0.45 mW against 0.52 mW).
- The tile synthesizes at 850 ps, and a stage balance after routing moves
  cells of low threshold to regular threshold where a stage leads the
  slowest one by more than 35 ps: the routed DPU stages lie 36.6 ps apart.
- The top is 420.768 x 221.4 um (93,158 um2 against 95,033) and uses
  65.7 mW against 70.9 mW.

`runs/tile-power-area.rst` gives the power by group before and after, the
trials and the cause of the stage spread. The aim of 8% less tile area is not
met (5.8%), because synthesis, scan flops and port buffers alone come to
2,558 um2 of the 2,617 um2 aimed at.

Both levels are signed off on this commit: the installed `signoff` command
gives SIGNOFF PASS for the tile and the top with `--release` (tile 28 checks,
top 30, nothing pending, the record within 2%). `make signoff` in a fresh
clone of `186da60` builds both levels from the RTL, signs them off and runs
the own checks in 1 hour 0 minutes 31 seconds on a 15-core machine, four
threads a stage, while the two `--release` runs shared the machine, and gives
the signed-off layouts byte for byte (`runs/release-build.rst`).

Open in this release (details under Status): the tile's area aim; the top's
2,672 hold cells against an aim of a few hundred; one mutant of the top that
cannot show at a port.

## Releases

| Release | Commit | Tile power (mW, TT) | Top's own power (mW, TT) | Tile cell area (um2) | Top cell area (um2) | Placed cells, tile / top | Top hold cells | Tile setup / hold (ps) | Top setup / hold (ps) | Spare cells, tile / top | Spare area (um2), tile / top |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1.4 | `56065bc` | 2.700 | 22.73 | 2,730.1 | 6,027.1 | 17,050 / 36,890 | 2,637 | +108.4 / +11.2 | +33.0 / +11.4 | 384 / 1,196, 16 of the top's in use | 50.9 / 150.9 |
| 1.3 | `cb03d98` | 2.700 | 22.73 | 2,730.1 | 6,027.1 | 17,050 / 36,890 | 2,637 | +108.4 / +11.2 | +33.0 / +11.4 | 384 / 1,196 | 50.9 / 150.9 |
| 1.2 | `524c6d6` | 2.658 | 22.36 | 2,679.7 | 5,964.7 | 16,767 / 35,166 | 2,520 | +109.1 / +13.1 | +45.2 / +7.6 | none | none |
| 1.1.1 | `6d6ac83` | 2.658 | 23.16 | 2,679.7 | 5,952.6 | 16,767 / 37,382 | 2,672 | +109.1 / +13.1 | +32.5 / +6.0 | none | none |
| 1.1 | `186da60` | 2.658 | 23.16 | 2,679.7 | 5,952.6 | 16,767 / 37,382 | 2,672 | +109.1 / +13.1 | +32.5 / +6.0 | none | none |
| 1.0.1 | `b1b4ba5` | 3.030 | 22.4 | 2,844.9 | 5,817.7 | 18,118 / 37,486 | 2,715 | +109.2 / +13.4 | +22.2 / +7.0 | none | none |
| 1.0 | `c972e4c` | 3.030 | 22.4 | 2,844.9 | 5,817.7 | 18,118 / 37,486 | 2,715 | +109.2 / +13.4 | +22.2 / +7.0 | none | none |

Release 1.4 keeps every cell of release 1.3 in its place and changes 39 nets
of the top, with 16 of its spares, in metal alone. Release 1.3 adds spare
cells to both levels; the cell areas and placed cells include them, and the spares take 0.0001 mW in a tile and 0.0002 mW in the
top. Release 1.2 keeps the tile of release 1.1 and rebuilds the top on the tile's
anchored views, with the clock balanced again on global routes and the port
registers clocked apart. The top's own power is sign-off's power at TT on the
workload less the sixteen tiles (1.0 and 1.0.1: 70.9 mW less 48.5 mW).
Release 1.1.1 keeps release 1.1's layouts byte for byte; it checks the
routed top under paired equivalence and makes the repair of the routed top a
stage of the flow. Release 1.0.1 keeps release 1.0's layouts byte for byte and ships timing
views for each corner and mode, with every output arc indexed by the load
outside the block and every arc anchored to the sign-off timer's figure for
the routed block (`runs/handoff-views.rst`). Release 1.0 is the first signed-off
release. Each release builds from its own commit with `make signoff`
(`runs/release-build.rst`).

![Routed top](doc/images/mxu_routed.png)

The routed top of release 1.3 (425.088 x 223.56 um), which release 1.4
keeps in every cell and changes in 39 nets: the sixteen tiles, the
port register strip and control logic along the west edge, spines A and B, and
the fabric bus over the east column. Signal wiring is shown, the supply mesh is
not. The spare clusters are too small to show at this scale. The picture
comes from the release layout (`make pictures`).

## Targets and results

`signoff` is the installed sign-off command, and a level is signed off only
when it reports SIGNOFF PASS. Unless a row says otherwise, a figure of release
1.4 comes from the layouts that `make signoff` builds at `56065bc`, and a
figure of release 1.3 from those it builds at `cb03d98`. Runs are listed in `runs/runs.rst` and their records in
`runs/`.

| Target | Limit | Release 1.4 (`56065bc`) | Release 1.3 (`cb03d98`) | Run |
| --- | --- | --- | --- | --- |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks with `--release` | SIGNOFF PASS, 28 checks with `--release` | `signoff run signoff/mxu_tile.toml --record`, `--release` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks with `--release`, `frozen` among them | SIGNOFF PASS, 30 checks with `--release` | `signoff run signoff/mxu.toml --record`, `--release` |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | >= 0 | tile +108.4 ps, top +33.0 ps | tile +108.4 ps, top +33.0 ps | sign-off `slack` |
| Hold at FF, 8 ps | >= 0 | tile +11.2 ps, top +11.4 ps | tile +11.2 ps, top +11.4 ps | sign-off `slack` |
| Top's own power, workload at TT | recorded against 1.2; a rise beyond the spares' own explained | 22.73 mW, as release 1.3; the 16 used spares switch only at a CONFIG | 22.73 mW, of it 0.0002 mW in the spares; the rise is in the buses across the larger die (`runs/spare-cells.rst`) | sign-off `power` less the tiles, `runs/top-power-hold.rst` |
| Hold cells in the top | recorded against 1.2; a rise explained | 2,637, release 1.3's cells | 2,637, within the repair's swing (`runs/spare-cells.rst`) | `runs/top-power-hold.rst` |
| Top cell area | recorded | 6,027.1 um2, release 1.3's cells | 6,027.1 um2, 5,876.2 um2 without the spares | sign-off, `runs/top-power-hold.rst` |
| Top laid out on the views that sign-off reads | one set | met | met | `flow/mxu/config.mk` |
| Steady hold repair: two layouts with tile views 0.4 ps apart | within 10% (release 1.2's aim) | not tried again | not tried again | `runs/top-power-hold.rst` |
| Tile power, workload at TT | aim 2.73 mW (10% below 1.0) | 2.700 mW, 0.0001 mW of it in the spares | 2.700 mW, 0.0001 mW of it in the spares | sign-off `power`, `runs/tile-power-area.rst` |
| Tile cell area | aim 2,617 um2 (8% below 1.0) | 2,730.1 um2, 2,679.3 um2 without the spares (not met) | 2,730.1 um2, 2,679.3 um2 without the spares (not met) | sign-off, `runs/tile-power-area.rst` |
| Hold cells a tile | aim 550 | 377 | 377 | `runs/tile-power-area.rst` |
| Port registers near the mean clock arrival | 50 ps | tile 6.2 ps, top 31.1 ps | tile 6.2 ps, top 31.2 ps | sign-off `clocks` |
| Port budgets (op 450, ld 500, st 500, cpl 400, fab 550 ps) | as written | met in the constraints | met in the constraints | sign-off `sdc` |
| Outline | tile 4,675 um2, top 95,100 um2 | 4,627.8 um2, 95,033 um2 | 4,627.8 um2, 95,033 um2 | sign-off `goals` |
| Timing views against the routed levels: every port, both modes, SS, TT and FF | 2 ps | pass: largest 0.98 ps at 40 ps and 20 fF, 0.00 ps at 0 ps and 5 fF, the top's views written from the released top | pass: largest 0.98 ps at 40 ps and 20 fF, 0.00 ps at 0 ps and 5 fF | `make check-handoff` |
| Flat timing of both levels, every mode, SS and FF | >= 0 | setup +11.6 ps SS (at `fab_in[19]`), hold +11.4 ps FF, functional mode; shift mode passes | setup +14.1 ps SS (at a `fab_in` port), hold +11.4 ps FF, functional mode; shift mode passes | `make check-flat-timing` on both sign-off runs |
| Throughput, sustained workload (64 products) | >= 0.90 | 0.943 | 0.943 | bench `+test=workload`, sign-off `bench` |
| C read to C write-back | <= 8 cycles | 7 | 7 | pipeline, `doc/specification.rst` |
| Staging register to multiplier inputs | 3 cycles, every lane | 3 | 3 | pipeline, `doc/specification.rst` |
| DPU stage slack spread after routing | <= 60 ps | 41.2 ps (slowest stage D4 at 108.1 ps) | 41.2 ps (slowest stage D4 at 108.1 ps) | `make stage-slack-tile` |
| Flop fanout, broadcast, stall, select | <= 32 sinks | tile 25, top 25, routed | tile 25, top 25, routed | `make check-fanout` |
| Duplicate registers paired in equivalence | every one | tile as release 1.3; top 7,536 of 7,536 against the current RTL (the released netlist, 1,177 unused spares left out and listed, the 16 used spares and 3 of their tie cells compared as cells), 37 copies of clock gates, each mapped to its gate | tile 3,292 of 3,292 (routed, 384 unused spares left out and listed); top 7,536 of 7,536 (routed, 1,196 unused spares left out and listed), 37 copies of clock gates, each mapped to its gate, with the checker's setting that allows copies of clock gates | `make check-equivalence` |
| Scan chains, shifted through the routed netlists | every chain | 2 x 1,621 a tile, 1,870/1,870/1,870/1,869 in the top; the spare flops on no chain | 2 x 1,621 a tile, 1,870/1,870/1,870/1,869 in the top; the spare flops on no chain | `make check-scan` |
| Control outputs known after reset, four-state | no unknown | pass: top and tile RTL, synthesized tile | pass: top and tile RTL, synthesized tile | `make check-reset-sim` |
| SLVT share | <= 35% | tile 0%, top 0% | tile 0%, top 0% | `make check-slvt-tile check-slvt-top` |
| Tile utilization | 60% at start | 60% floorplan with the spares, 63% routed | 60% floorplan with the spares, 63% routed | `make check-floorplan-tile`, sign-off |
| Plain channels | <= 12 um | 5.4 um | 5.4 um | `make check-floorplan-top` |
| Static IR drop | 1% tile, 2% top | tile 0.24%, top 0.54% | tile 0.24%, top 0.54% | sign-off `ir` |
| Placed cells | about 430,000, spares not counted | 302,350 without the spares (16 x 16,666 in the tiles, 35,694 in the top); 309,690 with them | 302,350 without the spares (16 x 16,666 in the tiles, 35,694 in the top); 309,690 with them | sign-off `placement` |
| Power, workload at TT | recorded | top 65.9 mW, of it 43.2 in the tiles; tile 2.700 mW | top 65.9 mW, of it 43.2 in the tiles; tile 2.700 mW | sign-off `power` |
| Line and branch coverage | >= 90% | tile 100/100%, top 100/99.6% | tile 100/100%, top 100/99.6% | sign-off `coverage` |
| Mutants caught | 85% and 70% | tile 30/30, 20/20; top 29/30, 20/20 | tile 30/30, 20/20; top 29/30, 20/20 | sign-off `mutants` |
| Spare cells within reach of every register | 25 um to every cell of a whole cluster | tile 18.6 um, top 24.2 um; the check counts the used spares too | tile 18.6 um, top 24.2 um | `make check-spares` |
| Spare cells' share of the cell area | 1.5 to 3% | tile 1.86% (50.9 um2), top 2.50% (150.9 um2) | tile 1.86% (50.9 um2), top 2.50% (150.9 um2) | `make check-spares` |
| Spare clock gates in each clock region of the top | at least one | 1 to 15 in each of the 11 regions | 1 to 15 in each of the 11 regions | `make check-spares` |
| Metal-only ECO trial, sign-off `frozen` with `base_layers` | pass; fails on a bad ECO | not run again | pass (0 cells changed, 4 nets rerouted); fails on a resized spare | `runs/metal-eco-trial.rst` |
| CONFIG with no lane present keeps the lane enable | a directed test that fails on the old RTL | `config_keep` passes on the RTL and under `gatesim` on the released netlist; 78 errors on release 1.3's RTL | not in the rule | bench `+test=config_keep`, sign-off `bench` and `gatesim` |
| Release 1.4 in the top's metal alone: sign-off `frozen` with `base_layers` against release 1.3's routed top | pass | pass: 0 cells added, removed, resized or moved, 39 nets rerouted, 16 spares used | none | sign-off `frozen`, `runs/release-1.4-eco.rst` |
| Slack through the nets that the ECO changed | >= 0, setup at SS and hold at FF | setup +63.5 ps (+300.7 before the ECO), hold +31.7 ps (+26.1 before) | none | `build/mxu/release/reports/slack.txt` |
| Tile and base top against release 1.3 | byte for byte | met: both levels' DEF, netlist and GDS equal release 1.3's digests | none | `make release-top` |
| One make call builds the same top as separate calls | byte for byte | met | met | `runs/make-order.rst` |
| A fresh checkout on a kept build reruns nothing | no stage | met: a fresh clone of `cb03d98` on the build of `8c7655b` remade no file | met: a fresh clone of `cb03d98` on the build of `8c7655b` remade no file | `runs/make-order.rst` |

## Status

The RTL is frozen. After commit `f141b88`, an RTL change needs a reason from a
report, a review or a failing test, named in its commit message; commit
`b8d57b7` bounds two queue selects that the paired equivalence check could
not prove, and commit `68832fe` makes release 1.4's CONFIG rule (design
review, finding C1).

Closed:

- The specification, interface, integration notes and design review table
  are in `doc/`, and the reference model in `model/`.
- Both benches pass with full coverage of the tile and 100% of lines and
  99.6% of branches of the top. The bench checks `ld_ready`'s cycle and that
  alike lanes stay alike across a reset, prints its seed and a digest of each
  program, and answers two of the three top mutants that had survived and a
  mutant of the dot-product unit's sum sign that no case reached: both
  benches now hold sums that fill the window's headroom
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
- The equivalence check pairs every register one to one in the routed
  netlists of both levels, with every copy of the broadcast, stall and select
  registers among the pairs. At the top, each of the clock tree's 47 copies
  of clock gates is proved to act as its gate under the checker's setting
  that allows such copies, which a pass names (`runs/equivalence-pairing.rst`).
- The repair of the routed top is a stage with its own database and stamp,
  and every target that reads the routed top depends on it, so a stale build
  rebuilds through it (`runs/release-build.rst`).
- The top's hold cells fell from 11,591 to 2,715 in release 1.0: scan chains run through one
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
- The top is laid out on the tile's anchored views, which synthesis, sign-off
  and the hand-off read too, and its clock taps are balanced again on the
  global routes at the fast corner; the port registers have taps of their
  own within sign-off's 50 ps, and the data inputs' port buffers are delay
  cells where their registers need it (`runs/top-power-hold.rst`).
- The tile's power at TT on the workload fell by 12.3% and its hold cells
  from 1,099 to 477: hold repair uses delay cells, the scan chains run by
  clock gate, the clock tree's leaves aim at 60 ps of slew, synthesis runs at
  850 ps, and a stage balance after routing keeps the DPU stages within
  36.6 ps (`runs/tile-power-area.rst`).
- Both levels carry spare cells within 25 um of every register, at 1.5 to 3%
  of their cell area, and a metal-only ECO flow uses them; sign-off's
  `frozen` check passed a trial ECO of the top with `base_layers` and failed
  a bad one (`runs/spare-cells.rst`, `runs/metal-eco-trial.rst`).
- Every stage rebuilds by the content of its inputs, and one make call for
  both levels builds the same top as separate calls (`runs/make-order.rst`).
- Release 1.4's CONFIG rule is made in the top's metal alone, with 16 spare
  cells of release 1.3's layout. Sign-off's `frozen` check passes with
  `base_layers`, and the released top equals the current RTL under
  sign-off's `equiv` and `rtl` and the paired equivalence check. The bench's
  `config_keep` test fails on release 1.3's RTL and passes on the released
  top's netlist under sign-off's `gatesim` (`runs/release-1.4-eco.rst`).

Open:

- The tile's cell area is 2,679.3 um2 without its spares (2,730.1 um2 with
  them) against the aim of 2,617 um2 (8% below release 1.0). Synthesis gives
  2,302.8 um2 at any period from 850 ps on, and the scan flops and port
  buffers bring the tile to 2,558 um2 before placement
  (`runs/tile-power-area.rst`).
- The top's own power at TT on the workload is 22.73 mW against release
  1.2's aim of 20.9 mW. Most of it is the buses that cross the die at the
  workload's activity, mostly the switching of wires whose length the
  floorplan sets, and the larger tiles of release 1.3 made them longer
  (`runs/top-power-hold.rst`, `runs/spare-cells.rst`).
- The top keeps 2,637 hold cells against release 1.2's aim of 800, most of
  them on the load unit's inputs and the paths between the tiles and the
  store queue. Sign-off times an input's budget from the early clock of a
  register at the mean arrival and its capture from the late clock, with no
  common path, and the port registers may stand only 50 ps from the mean
  (`runs/top-power-hold.rst`).
- The top's hold repair is not steady within 10% between layouts that differ
  by a few picoseconds (`runs/top-power-hold.rst`). It was not tried again in
  release 1.3.
- The top's cell area is 5,876.2 um2 without its spares, below release 1.1's
  5,952.6 um2, and 6,027.1 um2 with them.
- The top's equivalence pass rests on the checker's setting that allows
  copies of clock gates: a copy is taken to power up as its gate does. With
  copies refused the checker gives no answer on the routed top.
- One top mutant survives: a lane's read-out leaf valid stuck at 1 shows only
  in the tile bench, whose `regfile` run catches it.
- The unit is about 302,000 placed cells without the spares against the
  430,000 estimate, with every unit at full size and nothing added.
- Sign-off times the top's shift mode with the tile's functional views, since
  its `[[macro]]` entry takes one Liberty file a corner. Flat timing covers
  shift mode across the levels.
- Release 1.4's ECO uses 16 NAND2, NOR2, OAI21, AO22 and OA22 spares of the
  top. No ECO has clocked a spare flop yet, no tile ECO has been signed off,
  and no make target carries a tile ECO into the top's GDS and timing views.
- `make check-spares` counts a cluster as whole when every spare type is
  placed in it, used or not. After release 1.4, cluster 08 has no NAND2,
  OAI21, AO22 or OA22 left, cluster 06 no NAND2, OAI21 or OA22, and cluster
  04 no AO22 (`runs/release-1.4-eco.rst`).
- The bench runs 16 lanes, so the CONFIG rule for 12 lanes (a mask with bits
  only at 12 to 15) was run only once by hand, outside the repository.
- The flat timing of release 1.4 gives +11.6 ps of setup at SS on
  `fab_in[19]` to `u_fabric.fabric_q[19]`, a path that the ECO does not
  touch, where release 1.3's record reads +14.1 ps at a `fab_in` port. Both
  builds of release 1.4 give +11.6 ps. The cause was not looked into.
- The top's farthest register lies 24.2 um from a whole spare cluster,
  against 25 um.

## Building

You need the installed `signoff` command, the tools named in
`tools/README.rst` (synthesis, place and route, simulation and equivalence),
OpenROAD, Yosys, Verilator, OpenROAD-flow-scripts at `$FLOW_HOME` with its
ASAP7 platform, and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, generated cases, both benches with coverage and mutants, the tile through global placement with its checks and equivalence, early sign-off runs of both levels |
| `make synth-tile place-tile final-tile views-tile` | the tile to GDS and its hand-off views |
| `make synth-top place-top cts-top route-top final-top` | the top to GDS from release 1.3's RTL, the base of the released top (see `flow/mxu/rules.mk`) |
| `make eco-top` | the repair of the routed top on its extraction, a stage that `final-top` also runs |
| `make release-top views-top` | the released top (the routed top with the release's metal-only ECO, in `build/mxu/release`), then its hand-off views |
| `make synth-top-rtl` | the current RTL of the top synthesized alone, which sign-off and the equivalence check compare the released top with |
| `make base-rtl base-digests` | write release 1.3's changed RTL files into `eco/mxu/base/rtl`, and the digests of a build's routed layouts into `eco/mxu/base/layout.sha256` (`eco/README.rst`) |
| `make analysis-top` | the routed top's power by group (from a sign-off run, `TOP_POWER_RUN`), hold cells by cause and clock insertion by tap, for `runs/top-power-hold.rst` |
| `make stage-slack-tile check-own` | the stage-slack report and the own checks: flop fanout, four-state reset, scan shift, flat timing, paired equivalence and the spare cells (for flat timing on a tile run kept in its own folder, add `FLAT_RUN_mxu_tile=FOLDER`) |
| `make handoff` | both levels' hand-off files with a manifest in `build/handoff`, and the cross-check of the views |
| `make check-spares` | the spare cells of both routed levels: every register within 25 um of a whole cluster, the spares' share of the cell area, a spare clock gate in each clock region of the top |
| `make metal-eco-top ECO=NAME` | a metal-only ECO of `eco/mxu/NAME.eco` on the routed top, with its files, timing and the slack of the changed nets in `build/metal_eco/mxu/NAME` (`metal-eco-tile` for the tile) |
| `make pictures` | the README's layout pictures from the routed levels |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |

`.ci/run` installs what CI needs and runs `make ci`. Build outputs go to
`build/`, which is never committed.

`make signoff` in a fresh clone, with an empty `build/`, took the times below
(wall time by `/usr/bin/time`). In every run the flow's stages ran four
threads each (`NUM_CORES` and the tools' `-threads`), and the sign-off
command ran its own tools beside one another: the runs on the 15-core
machine used 6.5 to 9.2 cores on average. Where a run shared the machine
with other work, the table says so.

| Commit | Wall time | Machine | Run |
|---|---|---|---|
| `56065bc` (release 1.4) | 2 h 7 min 31 s | 15 cores, 47 GB; shared with both `--release` runs, a CI run and a rebuild of release 1.3 (load near 30 in its second hour) | `runs/release-build.rst` |
| `cb03d98` (release 1.3) | 2 h 2 min 13 s | 15 cores, 47 GB, a newly laid machine of the same kind; alone for 47 minutes, then shared with both `--release` runs (load near 30) | `runs/release-build.rst` |
| `8c7655b` | 61 min 21 s (the own floorplan checks failed) | 15 cores, 47 GB, shared for its first 34 minutes with both `--release` runs | `runs/release-build.rst` |
| `524c6d6` (release 1.2) | 61 min 31 s | 15 cores, 47 GB, shared with both `--release` runs, a hand-off and a rebuild of release 1.1.1 | `runs/release-build.rst` |
| `6d6ac83` (release 1.1.1) | 49 min 11 s | 15 cores, 47 GB, shared for about 11 minutes with other runs | `runs/release-build.rst` |
| `186da60` (release 1.1) | 60 min 31 s | 15 cores, 47 GB, shared with both `--release` runs | `runs/release-build.rst` |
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
| `eco/` | metal-only ECO files and the base of the released top |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records and `signoff.csv` |
