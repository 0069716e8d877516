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
base database (fix run f13) misses one limit: three pins of one clock net
are over the 150 ps transition limit (worst 179.2 ps at SS). Every other
check of the whole `signoff` run so07 passes, among them hold at every
corner (+7.3 ps at FF), setup (+14.8 ps at SS), routing, DRC, LVS, the
clock pin slew and IR drop. The `clk` insertion delay and skew at SS miss
their own targets (371.4 ps and 91.1 ps against 350 and 80 ps). The
tapeout ECO has been run only as trials on the earlier base f07
(`runs/eco.rst`, section 6); it has not been run on f13, so the tapeout
database, its sign-off run, the views and the release have not been made.

The three misses are the inputs of three leaf copies that one gate copy
of lane 0, already the kit's strongest clock gate, drives over about
100 um of wire. The third fix pass buffers such far loads, but in f13 it
looked for them after the design repair, in whose session the net read
100 ps; it now looks first (commit db2db03). That run, f14, buffered the
net; its final timing shows no pin over 150 ps at any corner (worst
123.5 ps) and hold +0.7 ps at FF, so the transition row of
`signoff/pending` was removed. Its whole sign-off run had not ended when
these figures were written, and the figures below are still f13's.

The M6 short that stalled the second fix pass (f08 to f11) was never
cleared by redrawing the shorted nets, with their old guides or with new
ones that kept off M6 near it (`runs/route.rst`, section 8). The second
pass therefore routes every net again, which moved hold by up to 23 ps
(f12), and a third pass repairs on its extraction and routes only its own
changes, which held the repaired paths within 1 ps (f13).

**RTL freeze.** The RTL is frozen as it stands in commit 2358c6a and has not
changed since. The outline of 309.74 x 194.94 um and the pin order are
frozen with it.

Figures come from commit 43c368f and the runs of `runs/README.rst`: the
tree c07 (commit d913212), the route r03 (route stage of commit 9685ff1),
the post-route run r05 (commit a58b292), the fix runs f07 (commit ce6ab7a),
f12 and f13 (commit 43c368f), the sign-off run so07 on f13 and the own
checks on f13. The testbench, coverage and mutant figures come from so07.

Closed:
- Specification, interface specification, design review (R1 to R29) and
  integration notes (`doc/`). The revised clock tree was reviewed again
  against the requirements (design review, section 3).
- Reference model, testbench of twelve runs, coverage (99.70% of lines,
  99.57% of branches).
- Every stage from the RTL to the GDS by `make`, on the frozen outline, with
  the ingress pins in bus order along the west edge.
- Routing, DRC and LVS of the repaired database (so07).
- Setup at SS (+14.8 ps) and hold at SS, TT and FF in both modes (+7.3 ps
  at FF), so07; the hold row of `signoff/pending` was removed.
- Clock tree by region (`runs/clock_tree.rst`, section 5), with slow clock
  nets split by place after routing (design specification, section 4.3):
  the clock pin slew check passes (57.0 ps at TT, so07), and equivalence
  holds with every gate copy.
- Scan chains stitched again after the tree by clock domain and branch:
  seven `clk` chains and one `ctrl_clk` chain, 341 lock-up latches on the
  hops between branches, no hop between domains (`runs/scan.rst`). The
  shift simulation passes on f13 with the resets released and held low.
- Power grid with wider M5 straps and 2 um M8 and M9 straps at 12.5 um, and
  bumps modelled as 16 um pads on a 50 um staggered array that reaches every
  edge with both rails (design specification, section 7.4).
- Fanout, utilization (52.10% at 1.602:1), SLVT share, hold buffer area,
  static IR drop and the die area goal are met.
- No macro write can happen during a core reset, shown by the four-state
  check, which also sees every idle lane's clock stop.
- Each own check is seen to fail on its bad input (`make check-scripts-fail`
  passes on commit e6a47fd, with the new table, idle-gate and lock-up latch
  cases).
- CI (`.ci/run`, the test command `make ci`) passes from a fresh clone with
  an empty HOME in about 7 minutes on commit 0e20d23; the later commits
  change only stages after global placement, which CI does not run.

Open, each with its figure in `signoff/pending` and the run records:
- **Transition**: 3 pins over 150 ps at every corner, worst 179.2 ps at
  SS, on the net of gate copy `u_cell_region5_split2` of lane 0 (so07).
- **Clock insertion and skew**: `clk` 371.4 ps and 91.1 ps of skew at SS
  on f13, against 350 and 80 ps, after three tree structures
  (`runs/clock_tree.rst`, section 5). FF passes (266.4 and 74.2 ps), and
  `ctrl_clk` passes at both corners (333.7 and 241.4 ps).
- **Tapeout ECO, views and release 1.0**: the ECO has run only as trials
  on f07. A route of every net (e04) was clean but moved 694 pins over the
  tapeout's 100 ps limit, so the ECO must keep the base's wires
  (`runs/eco.rst`, section 6). It has not been run on f13; its sign-off
  run, the views of both databases and the release have not been made.
- The whole `make signoff` has not been run from a clean checkout: the
  flow to the GDS now takes about five hours on eight threads. Stage
  stamps were brought up to date by hand after edits that leave the
  results of the earlier stages unchanged (the route-change retry and the
  third pass's code run only when a route keeps misses or in the third
  pass).
- The placed count is 59,013 (69,865 after the fix stages) against a
  planned 50,000, with four lanes kept.
- The control port takes 4,344 cells against 2,500 planned.
- Mutants: the default draw catches 29 of 30, and 18 of 20 in control
  logic (commit db8929e). A lane clock-gate enable held open changes power
  only and survives in `signoff`, and `check-xprop` fails on it. Two
  mutants change no output, for the reasons given in the design
  specification, sections 2.2 and 2.3.
- A further M5 strap pair at each row end by a macro was modelled to lower
  the drop by about a third; it has not been built.
- The cause of the M6 short inside the detailed router was not found: the
  stage writes no database when its route fails.

## Sign-off

The last whole run is so07 (`runs/signoff.rst`, section 9) on the fix run
f13: **SIGNOFF FAIL**, 27 checks passed; failed slack (only on the hold
row of `signoff/pending`, which so07 showed to be met and which was then
removed); open electrical. `runs/signoff.csv` holds the figures that so06
recorded, and so07's `record` check passed against them. DRC runs on a
sample of 124 of the die's 620 windows.

| Check | Verdict | Figure |
|---|---|---|
| lock, size, placement, structure, design, grid, bench, coverage, crossings, macros, parasitics, corners, gatesim, power, equiv, exceptions, constrained, sdc, rtl, mutants, ir, goals, clocks, routing, drc, lvs, record | pass | power 59.3 mW; IR 2.41%; clock pin slew 57.0 ps at TT; equivalence with every gate copy |
| slack | fail | setup +14.8 ps SS; hold +7.3 ps FF; the stale hold row |
| electrical | open | 3 pins over 150 ps, worst 179.2 ps at SS; fanout met |
| antenna, frozen, rebuilt, levels, faults | N/A | no antenna rules in the kit; nothing listed |

## Targets and measured results

The targets of the requirements are listed below against the measured
figures of the base database. "f13" is the third fix run, "so07" the whole
sign-off run on it, and the own checks are the `make` targets of the last
table. The tapeout database has not been made (`runs/eco.rst`).

| Target | Limit | Base database | Run | State |
|---|---|---|---|---|
| Core clock | 900 MHz (1,111 ps) | setup WNS +14.8 ps, extracted | so07 | met |
| Control clock | 450 MHz | timed in the same run | so07 | met |
| Scan shift | 100 MHz | setup WNS +797.5 ps at SS | so07 | met |
| Hold | 5 ps uncertainty (10 ps in the ECO) | +7.3 ps FF, +21.7 ps SS | so07 | met |
| Max transition | 150 ps (100 ps in the ECO) | 3 pins over, worst 179.2 ps at SS | so07 | open |
| Max fanout | 24 | met | so07 | met |
| Clock pin slew | 60 ps at TT | 57.0 ps | so07 | met |
| Routing, DRC, LVS | clean | pass | so07 | met |
| Port budgets | 450 / 500 / 550 / 1,000 ps | sdc and constrained checks pass | so07 | met |
| Clock skew | 80 ps | 91.1 ps SS, 74.2 ps FF | f13, `check-clock-tree` | open |
| Insertion delay | 350 ps (420 ps `ctrl_clk`) | 371.4 ps SS, 266.4 ps FF; `ctrl_clk` 333.7 / 241.4 ps | f13, `check-clock-tree` | open on `clk` |
| Utilization, shape | 52% at 1.6:1 | 52.10% at 1.602:1 | f13, `check-utilization` | met |
| Die area goal | 59,000 to 60,400 um2 | 60,381 um2 | so07 | met |
| Placed cells | about 50,000 (3 to 5 lanes) | 59,013 placed, 69,865 after the fix stages | p05, f13 | above, see record |
| SLVT share | at most 28% | 3.14% of cells | f13, `check-vt` | met |
| Hold buffers | under 8% of cell area | 4.96% (7,039 buffers) | f13, `check-hold-buffers` | met |
| Static IR drop | 3% per rail | 2.41% | so07 | met |
| Throughput | 1.5 bytes per cycle per lane | 2.013 (lowest lane) | so07 bench | met |
| Power | workload figure | 59.3 mW | so07 | reported |

The own checks cover the targets that `signoff` does not measure. Each is
seen to fail on its bad input (`make check-scripts-fail`, run on commit
e6a47fd). Their results on the fix run f13 (`make own-checks` on the
final database of commit 43c368f) are listed below.

| Check | Script | Result on f13 | State |
|---|---|---|---|
| `check-utilization` | `scripts/utilization.tcl` | 52.10% at 1.602:1 | pass, within its band of 1 point |
| `check-vt` | `scripts/vt_share.tcl` | SLVT 3.14% of cells | pass |
| `check-hold-buffers` | `scripts/hold_buffers.tcl` | 4.96% of cell area (7,039 buffers) | pass |
| `check-clock-tree` | `scripts/clock_tree.tcl` | `clk` 371.4 ps, skew 91.1 ps, clock slew 60.1 ps at SS; 266.4 ps, 74.2 ps at FF; `ctrl_clk` 333.7 / 241.4 ps | fail at SS |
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
