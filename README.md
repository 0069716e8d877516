# Dumaguete-PME

Dumaguete-PME (`pme`) is a four-lane block-skip multi-pattern matcher, one of
ten scan engines of a 400 Gb/s inline content-security processor. Each lane
scans one packet at a time for signatures of 8 to 32 bytes: a hash of the
last three bytes of an 8-byte window selects a shift of up to six bytes, and a
zero shift walks a bucket of candidates whose prefix tags are compared in full
against a shared 1,024-pattern store. Packets enter as 128-bit beats paced by
credits, match records and packet completions leave on a 64-bit AXI4-Stream
port, and the tables are loaded over AXI4-Lite at half the core clock. The
block is implemented flat on ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with twelve
SRAM macros.

![routed layout](runs/layout.png)

The specification is in `doc/` (reStructuredText): `spec.rst` (design,
pipeline, clocking, floorplan and the derived sizes), `interface.rst` (ports,
records, tables and registers, enough to verify from), `design_review.rst`
and `integration.rst`.

## Status

The design is **not signed off**, and release 1.0 has not been made. The
base database (fix run f07) misses two limits by a few picoseconds: hold
by 7.6 ps at FF on 6 endpoints and the 150 ps transition limit on 5 pins at
SS (worst 162.8 ps), both on nets of the post-route clock split. Every
other check of the whole `signoff` run so06 passes, among them routing,
DRC, LVS, setup, the clock pin slew and IR drop. The tapeout ECO was
started on this base, and its detailed route stood at one short when the
session ended, so the tapeout database has not been made
(`runs/eco.rst`, section 5). The `clk` insertion delay and skew at SS
miss their own targets (365.8 ps and 94.6 ps against 350 and 80 ps).

The routing, DRC and LVS misses that blocked so05 are solved. OpenROAD's
`extract_parasitics` rewrites the wires of the database it reads and drops
all of the detailed router's minimum-area patches (129,430 on r03), and
the post-route and fix stages had written their databases after
extracting (`runs/route.rst`, section 7). The route is now extracted in a
session of its own, the later stages write their databases before any
extraction, and they route only the nets they change while every other
net keeps its wires and its extraction. A repaired path therefore no
longer moves with a new route of the whole design.

**RTL freeze.** The RTL is frozen as it stands in commit 2358c6a and has not
changed since. The outline of 309.74 x 194.94 um and the pin order are
frozen with it.

Figures come from commit 0e20d23 and the runs of `runs/README.rst`: the
tree c07 (commit d913212), the route r03 (route stage of commit 9685ff1),
the post-route run r05 (commit a58b292), the fix run f07 (commit ce6ab7a),
the sign-off run so06 on f07 and the own checks on f07. The testbench,
coverage and mutant figures come from so06.

Closed:
- Specification, interface specification, design review (R1 to R29) and
  integration notes (`doc/`). The revised clock tree was reviewed again
  against the requirements (design review, section 3).
- Reference model, testbench of twelve runs, coverage (99.70% of lines,
  99.57% of branches).
- Every stage from the RTL to the GDS by `make`, on the frozen outline, with
  the ingress pins in bus order along the west edge.
- Routing, DRC and LVS of the repaired database (so06), with setup met at
  +23.0 ps at SS.
- Clock tree by region (`runs/clock_tree.rst`, section 5), with slow clock
  nets split by place after routing (design specification, section 4.3):
  the clock pin slew check passes (so06), and equivalence holds with every
  gate copy.
- Scan chains stitched again after the tree by clock domain and branch:
  seven `clk` chains and one `ctrl_clk` chain, 341 lock-up latches on the
  hops between branches, no hop between domains (`runs/scan.rst`). A lock-up
  latch now stays on the gate copy of the flop that launches into it when a
  clock net is split, and the shift simulation passes on f07 with the
  resets released and held low.
- Power grid with wider M5 straps and 2 um M8 and M9 straps at 12.5 um, and
  bumps modelled as 16 um pads on a 50 um staggered array that reaches every
  edge with both rails (design specification, section 7.4).
- Fanout, utilization (52.04% at 1.602:1), SLVT share, hold buffer area,
  static IR drop and the die area goal are met.
- No macro write can happen during a core reset, shown by the four-state
  check, which also sees every idle lane's clock stop.
- Each own check is seen to fail on its bad input (`make check-scripts-fail`
  passes on commit e6a47fd, with the new table, idle-gate and lock-up latch
  cases).
- CI (`.ci/run`, the test command `make ci`) passes from a fresh clone with
  an empty HOME in about 7 minutes on commit 0e20d23.

Open, each with its figure in `signoff/pending` and the run records:
- **Hold**: -7.6 ps at FF on 6 of 25,231 endpoints (so06). A second fix
  pass that repairs them without splitting clock nets (`make fix2`) stalled
  twice on one M6 short in its detailed route (f08, f09), so it is kept out
  of the chain to the GDS.
- **Transition**: 5 pins over 150 ps at SS, worst 162.8 ps, on the input of
  a split leaf buffer in lane 0 (so06).
- **Clock insertion and skew**: `clk` 365.8 ps and 94.6 ps of skew at SS on
  f07, against 350 and 80 ps, after three tree structures
  (`runs/clock_tree.rst`, section 5). FF passes (256.9 and 68.3 ps), and
  `ctrl_clk` passes at both corners.
- **Tapeout ECO, views and release 1.0**: the ECO's repair ran on this
  base (56 hold buffers, 15 repeaters, four clock drivers resized), and its
  detailed route of the changes stood at one M6 short, as the second fix
  pass had (`runs/eco.rst`, section 5). Its sign-off run, the views of
  both databases and the release have not been made.
- The placed count is 59,013 (69,589 after the fix stage) against a planned
  50,000, with four lanes kept.
- The control port takes 4,344 cells against 2,500 planned.
- Mutants: the default draw catches 29 of 30, and 18 of 20 in control
  logic (commit db8929e). The completion marker that delayed the next job
  by a cycle when it waited for queue room is now caught by
  `test=directed`, which sends the `handoff` case on each lane alone and
  expects the next packet's match record exactly 7 cycles after the held
  completion. A lane clock-gate enable held open changes power only and
  survives in `signoff`, and `check-xprop` fails on it. Two mutants change
  no output, for the reasons given in the design specification, sections
  2.2 and 2.3.
- A further M5 strap pair at each row end by a macro was modelled to lower
  the drop by about a third; it has not been built.
- The M6 short that stalled the second fix pass between nets `_35566_` and
  `net39465` was not analysed.

## Sign-off

The last whole run is so06 (`runs/signoff.rst`, section 8) on the fix run
f07: **SIGNOFF FAIL**, 26 checks passed; failed slack (hold, and the setup
row of `signoff/pending`, which so06 showed to be met and which was then
removed); open electrical. `--record` wrote its figures to
`runs/signoff.csv`. DRC runs on a sample of 124 of the die's 620 windows.

| Check | Verdict | Figure |
|---|---|---|
| lock, size, placement, structure, design, grid, bench, coverage, crossings, macros, parasitics, corners, gatesim, power, equiv, exceptions, constrained, sdc, rtl, mutants, ir, goals, clocks, routing, drc, lvs | pass | power 59.2 mW; IR 2.41%; clock pin slew 57.6 ps at TT; equivalence with every gate copy |
| slack | fail | setup +25.2 ps; hold -7.6 ps FF on 6 endpoints (pending); the stale setup row |
| electrical | open | 5 pins over 150 ps at SS, worst 162.8 ps; fanout met |
| record | N/A | figures written by `--record` |
| antenna, frozen, rebuilt, levels, faults | N/A | no antenna rules in the kit; nothing listed |

## Targets and measured results

The targets of the requirements are listed below against the measured
figures of the base database. "f07" is the fix run, "so06" the whole
sign-off run on it, and the own checks are the `make` targets of the last
table. The tapeout database's figures are in `runs/eco.rst`.

| Target | Limit | Base database | Run | State |
|---|---|---|---|---|
| Core clock | 900 MHz (1,111 ps) | setup WNS +25.2 ps, extracted | so06 | met |
| Control clock | 450 MHz | timed in the same run | so06 | met |
| Scan shift | 100 MHz | setup WNS +797.9 ps at SS | f07 final timing | met |
| Hold | 5 ps uncertainty (10 ps in the ECO) | -7.6 ps FF on 6 endpoints | so06 | open |
| Max transition | 150 ps (100 ps in the ECO) | 5 pins over at SS, worst 162.8 ps | so06 | open |
| Max fanout | 24 | met | so06 | met |
| Clock pin slew | 60 ps at TT | 57.6 ps | so06 | met |
| Routing, DRC, LVS | clean | pass | so06 | met |
| Port budgets | 450 / 500 / 550 / 1,000 ps | sdc and constrained checks pass | so06 | met |
| Clock skew | 80 ps | 94.6 ps SS, 68.3 ps FF | f07, `check-clock-tree` | open |
| Insertion delay | 350 ps (420 ps `ctrl_clk`) | 365.8 ps SS, 256.9 ps FF; `ctrl_clk` 310.5 / 218.2 ps | f07, `check-clock-tree` | open on `clk` |
| Utilization, shape | 52% at 1.6:1 | 52.04% at 1.602:1 | f07, `check-utilization` | met |
| Die area goal | 59,000 to 60,400 um2 | 60,381 um2 | so06 | met |
| Placed cells | about 50,000 (3 to 5 lanes) | 59,013 placed, 69,589 after the fix stage | p05, f07 | above, see record |
| SLVT share | at most 28% | 3.10% of cells | f07, `check-vt` | met |
| Hold buffers | under 8% of cell area | 4.94% (6,985 buffers) | f07, `check-hold-buffers` | met |
| Static IR drop | 3% per rail | 2.38% VDD, 2.41% VSS | so06 | met |
| Throughput | 1.5 bytes per cycle per lane | 2.013 (lowest lane) | so06 bench | met |
| Power | workload figure | 59.2 mW | so06 | reported |

The own checks cover the targets that `signoff` does not measure. Each is
seen to fail on its bad input (`make check-scripts-fail`, run on commit
e6a47fd). Their results on the fix run f07 (`make own-checks` on the
final database of commit 0e20d23) are listed below.

| Check | Script | Result on f07 | State |
|---|---|---|---|
| `check-utilization` | `scripts/utilization.tcl` | 52.04% at 1.602:1 | pass, within its band of 1 point |
| `check-vt` | `scripts/vt_share.tcl` | SLVT 3.10% of cells | pass |
| `check-hold-buffers` | `scripts/hold_buffers.tcl` | 4.94% of cell area (6,985 buffers) | pass |
| `check-clock-tree` | `scripts/clock_tree.tcl` | `clk` 365.8 ps, skew 94.6 ps, clock slew 74.1 ps at SS; 256.9 ps, 68.3 ps at FF; `ctrl_clk` 310.5 / 218.2 ps | fail at SS |
| `check-xprop` | `scripts/xprop.sh` | no unknown output after reset, tables unchanged across core resets, idle lane clocks stopped | pass |
| `scan-sim` | `scripts/scan_sim.sh` | 11,316 flops and 341 lock-up latches on eight chains, no mismatch with the resets released or held low | pass |
| `check-power-sources` | `scripts/bump_sources.tcl` | 24 VDD and 28 VSS bumps, 210 and 245 feed points, file equal to the grid's | pass |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronisers behind wrappers |
| `tb/` | the self-checking testbench `pme_tb`, twelve runs |
| `model/` | reference model: table builder, scan model, workload, case generator |
| `tests/` | test inputs written by the model (`python3 model/make_cases.py`), the four-state and scan benches, and the bad inputs of the own checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, driven by the Makefile |
| `scripts/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, `signoff.csv`, placement and routed pictures, and the scripts of one-off trials (`runs/trials/`) |

## Tools

The sign-off command `signoff` (installed on the machine) is required: only
its SIGNOFF PASS counts as signed off. The flow needs Yosys with `read_slang`,
OpenROAD, Verilator and Icarus Verilog, and reads the ASAP7 platform of
OpenROAD-flow-scripts in place under `$FLOW_HOME/platforms/asap7`. The model
needs Python 3.11 with its standard library only.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and `signoff run signoff/pme.toml --only lock,design,bench,coverage,mutants`, beside the flow through global placement (in `build/ci`, without timing-driven placement) with its constraint, macro, supply and floorplan checks; then `signoff run --early` on that placed database |
| `make signoff` | every stage from the RTL to the GDS in `build/pme/`, the whole `signoff run signoff/pme.toml` and every own check, then the tapeout ECO with `signoff run signoff/pme_eco.toml` and its disturbance check, and the views of both databases; it fails if any part fails |
| `make place`, `make cts`, `make route`, `make post-route`, `make fix`, `make fix2`, `make final` | the flow up to that stage; `post-route` repairs on the route's extraction (made in a session of its own, `flow/extract.tcl`) and routes the nets it changed while every other net keeps its wires; `fix` and `fix2` repair twice more on the extraction of the stage before and route their changes the same way, `fix2` without splitting clock nets; `final` writes `final.odb`, `final.def`, `final.v`, `final.spef` and `final.gds` |
| `make eco`, `make signoff-eco` | the tapeout ECO on the routed base into `build/pme_eco/`, and its sign-off run with the disturbance check |
| `make views` | the hand-off views of both databases: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and the SDC of each mode |
| `make runs/layout.png` | the routed picture |
| `make own-checks` | the own checks listed above, each run even when another fails |
| `make power-sources` | rewrites `signoff/pme.power.toml` from the power grid |
| `make check-scripts-fail` | shows each own check failing on its bad input |
| `make model` | regenerates `tests/cases/` from the reference model |

A whole sign-off run takes about 40 minutes (so06, beside the ECO), and the
flow to the GDS about three and a half hours on eight threads: the route
stage's repair takes about 25 minutes and its detailed routing 34 to 42
minutes and 18 GB (r02, r03); the post-route stage took 49 minutes (r05)
and the fix stage about 30 (f07), most of it in pin access and the first
pass of the detailed router, which visit the whole design even when few
nets changed. `signoff run signoff/pme.toml --record` rewrites
`runs/signoff.csv`.

`build/` is a link made by hand to a folder under `/var/cache`; a fresh
checkout builds into a plain `build/` folder.
