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

The **base database is signed off**: the whole `signoff run
signoff/pme.toml` gives SIGNOFF PASS on the fix run f14 (run so09, 28
checks passed, `signoff/pending` empty). Setup is met by +16.8 ps at SS,
hold by +0.7 ps at FF, the worst transition is 123.5 ps, and routing, DRC,
LVS, clock pin slew and IR drop pass. It was not built by one `make
signoff` from a clean checkout, and one own target misses: the `clk`
insertion delay and skew at SS (374.3 ps and 93.7 ps against 350 and
80 ps), which `signoff` does not measure.

The **design as a whole is not signed off**, and release 1.0 has not been
made. The tapeout ECO (run e05 on f14) closes hold at the tapeout's 10 ps
uncertainty with 37 added cells (0.05% of the base), keeps setup at SS,
and passes the `frozen` check, but 44 pins stay over the tapeout's 100 ps
transition limit at SS (worst 123.6 ps): its sign-off run soe01 fails
`electrical`, as does soe02, which recorded its figures in
`runs/signoff.csv` (`runs/eco.rst`, sections 7 and 8). The hand-off views of
both databases are built (`make views`). No `--release` run was made.

The M6 short that stalled the second fix pass (f08 to f11) was never
cleared by redrawing the shorted nets, with their old guides or with new
ones that kept off M6 near it (`runs/route.rst`, section 8). The second
pass therefore routes every net again, which moved hold by up to 23 ps
(f12), and a third pass repairs on its extraction, buffers the far loads
of a gate copy that had no stronger cell, and routes only its own
changes (f13, f14). The third pass first looked for far loads after the
design repair, in whose session the net read 100 ps instead of 180 ps
(f13, so07); it now looks first.

**RTL freeze.** The RTL is frozen as it stands in commit 2358c6a and has not
changed since. The outline of 309.74 x 194.94 um and the pin order are
frozen with it.

Figures come from commit 67065b2 and the runs of `runs/README.rst`: the
tree c07 (commit d913212), the route r03 (route stage of commit 9685ff1),
the post-route run r05 (commit a58b292), the fix runs f07 (commit ce6ab7a),
f12 (commit 43c368f) and f14 (commit db2db03), the sign-off run so09 on
f14 and the own checks on f14. The testbench, coverage and mutant figures
come from so09. The tapeout figures come from the ECO run e05 and its
sign-off run soe01 (commit 3cdcc6e) and soe02 (commit 19758ed).

Closed:
- Specification, interface specification, design review (R1 to R29) and
  integration notes (`doc/`). The revised clock tree was reviewed again
  against the requirements (design review, section 3).
- Reference model, testbench of twelve runs, coverage (99.70% of lines,
  99.57% of branches).
- Every stage from the RTL to the GDS by `make`, on the frozen outline, with
  the ingress pins in bus order along the west edge.
- The base database: SIGNOFF PASS in so09 on f14, with routing, DRC and
  LVS clean, setup +16.8 ps at SS, hold at SS, TT and FF in both modes
  (+0.7 ps at FF), no pin over 150 ps (worst 123.5 ps) and fanout met.
- Clock tree by region (`runs/clock_tree.rst`, section 5), with slow clock
  nets split by place after routing (design specification, section 4.3):
  the clock pin slew check passes (55.5 ps at TT, so09), and equivalence
  holds with every gate copy.
- Scan chains stitched again after the tree by clock domain and branch:
  seven `clk` chains and one `ctrl_clk` chain, 341 lock-up latches on the
  hops between branches, no hop between domains (`runs/scan.rst`). The
  shift simulation passes on f14 with the resets released and held low.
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
  an empty HOME in about 10 minutes on commit 19758ed, run beside a
  sign-off run.

Open:
- **Clock insertion and skew**: `clk` 374.3 ps and 93.7 ps of skew at SS
  on f14, against 350 and 80 ps, after three tree structures
  (`runs/clock_tree.rst`, section 5). FF passes (258.3 and 66.0 ps), and
  `ctrl_clk` passes at both corners (325.5 and 232.2 ps). The latest pin
  is a flop behind the new far-load buffers of lane 0 (f14); on f13 it
  was a reset synchroniser (371.4 ps).
- **Tapeout transition**: 44 pins over 100 ps at SS, 13 at TT and 9 at
  FF on the ECO database (worst 123.6 ps, soe01). The design repair of
  the ECO, like the base's third fix pass against its own 100 ps target,
  counts fewer misses than the report of the same session and leaves
  these. The worst, a 28 um net with 13.3 fF of extracted wire, was left
  unchanged, which points to the repair judging wires by its placement
  estimate (`runs/eco.rst`, section 8); not confirmed. A route of every net (trial e04 on
  f07) was clean but moved 694 pins over 100 ps, so the ECO keeps the
  base's wires.
- **Release 1.0**: not made; it needs both configurations to pass in one
  `make signoff` from a clean checkout.
- The whole `make signoff` has not been run from a clean checkout: the
  flow to the GDS now takes about five hours on eight threads. Stage
  stamps were brought up to date by hand after edits that leave the
  results of the earlier stages unchanged (the route-change retry and the
  third pass's code run only when a route keeps misses or in the third
  pass).
- The placed count is 59,013 (69,859 after the fix stages) against a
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

The last whole run is so09 (`runs/signoff.rst`, section 11) on the fix run
f14: **SIGNOFF PASS**, 28 checks passed, with `--record`, which wrote its
figures to `runs/signoff.csv`. DRC runs on a sample of 124 of the die's
620 windows. so08, on the same database, failed only on the transition
row of `signoff/pending`, which it had read before the row was removed.

| Check | Verdict | Figure |
|---|---|---|
| lock, size, placement, structure, design, grid, bench, coverage, crossings, macros, parasitics, electrical, corners, slack, gatesim, power, equiv, exceptions, constrained, sdc, clocks, rtl, mutants, ir, routing, drc, lvs, goals | pass | setup +16.8 ps SS; hold +0.7 ps FF; worst transition 123.5 ps; power 59.3 mW; IR 2.41%; clock pin slew 55.5 ps at TT; equivalence with every gate copy |
| record | N/A | figures written by `--record` |
| antenna, frozen, rebuilt, levels, faults | N/A | no antenna rules in the kit; nothing listed |

## Targets and measured results

The targets of the requirements are listed below against the measured
figures of the base database. "f14" is the third fix run, "so09" the whole
sign-off run on it, and the own checks are the `make` targets of the last
table. The tapeout database's figures are in `runs/eco.rst`.

| Target | Limit | Base database | Run | State |
|---|---|---|---|---|
| Core clock | 900 MHz (1,111 ps) | setup WNS +16.8 ps, extracted | so09 | met |
| Control clock | 450 MHz | timed in the same run | so09 | met |
| Scan shift | 100 MHz | setup WNS +797.5 ps at SS | so09 | met |
| Hold | 5 ps uncertainty (10 ps in the ECO) | +0.7 ps FF, +14.2 ps TT, +21.9 ps SS | so09 | met |
| Max transition | 150 ps (100 ps in the ECO) | worst 123.5 ps at SS | so09 | met |
| Max fanout | 24 | worst 24 | so09 | met |
| Clock pin slew | 60 ps at TT | 55.5 ps | so09 | met |
| Routing, DRC, LVS | clean | pass | so09 | met |
| Port budgets | 450 / 500 / 550 / 1,000 ps | sdc and constrained checks pass | so09 | met |
| Clock skew | 80 ps | 93.7 ps SS, 66.0 ps FF | f14, `check-clock-tree` | open |
| Insertion delay | 350 ps (420 ps `ctrl_clk`) | 374.3 ps SS, 258.3 ps FF; `ctrl_clk` 325.5 / 232.2 ps | f14, `check-clock-tree` | open on `clk` |
| Utilization, shape | 52% at 1.6:1 | 52.10% at 1.602:1 | f14, `check-utilization` | met |
| Die area goal | 59,000 to 60,400 um2 | 60,381 um2 | so09 | met |
| Placed cells | about 50,000 (3 to 5 lanes) | 59,013 placed, 69,859 after the fix stages | p05, f14 | above, see record |
| SLVT share | at most 28% | 3.15% of cells | f14, `check-vt` | met |
| Hold buffers | under 8% of cell area | 4.95% (7,031 buffers) | f14, `check-hold-buffers` | met |
| Static IR drop | 3% per rail | 2.41% | so09 | met |
| Throughput | 1.5 bytes per cycle per lane | 2.013 (lowest lane) | so09 bench | met |
| Power | workload figure | 59.3 mW | so09 | reported |

The own checks cover the targets that `signoff` does not measure. Each is
seen to fail on its bad input (`make check-scripts-fail`, run on commit
e6a47fd). Their results on the fix run f14 (`make own-checks` on the
final database of commit db2db03) are listed below.

| Check | Script | Result on f14 | State |
|---|---|---|---|
| `check-utilization` | `scripts/utilization.tcl` | 52.10% at 1.602:1 | pass, within its band of 1 point |
| `check-vt` | `scripts/vt_share.tcl` | SLVT 3.15% of cells | pass |
| `check-hold-buffers` | `scripts/hold_buffers.tcl` | 4.95% of cell area (7,031 buffers) | pass |
| `check-clock-tree` | `scripts/clock_tree.tcl` | `clk` 374.3 ps, skew 93.7 ps at SS; 258.3 ps, 66.0 ps at FF; `ctrl_clk` 325.5 / 232.2 ps | fail at SS |
| `check-xprop` | `scripts/xprop.sh` | no unknown output after reset, tables unchanged across core resets, idle lane clocks stopped | pass |
| `scan-sim` | `scripts/scan_sim.sh` | 11,316 flops and 341 lock-up latches on eight chains, no mismatch with the resets released or held low | pass |
| `check-power-sources` | `scripts/bump_sources.tcl` | 24 VDD and 28 VSS bumps, 210 and 245 feed points, file equal to the grid's | pass |

## Hand-off views

`make views` writes the views of both databases into `build/pme/views/`
(base, from `build/pme/final.odb` of f14) and `build/pme_eco/views/`
(tapeout, from `build/pme_eco/final.odb` of e05); they are built files and
are not committed. Both sets were written on commit 3cdcc6e's flow.

| View | File | Written from |
|---|---|---|
| Layout | `pme.gds` | the stage's GDS; the fakeram macros are referenced by name |
| Abstract | `pme.lef` | `write_abstract_lef` on the routed database, with the VDD and VSS pins |
| Netlist | `pme.v` | the final netlist with the scan chains |
| Parasitics | `pme_ss.spef`, `pme_ff.spef` | the final extraction; the kit has one RC rule set, so both corners carry the same file |
| Timing | `pme_ss.lib`, `pme_ff.lib` | `write_timing_model`, one corner a session, from the `func` constraints without `set_driving_cell` (and, for the ECO, `eco/tapeout.sdc` over them); the FF model's `rec_tvalid` clock-to-output starts at 435 ps against 725 ps at SS |
| Constraints | `pme_func.sdc`, `pme_shift.sdc` | `write_sdc` of each mode's constraints as signed off |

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
