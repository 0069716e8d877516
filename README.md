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
flow now runs from the RTL to the GDS by `make` without a manual step: the
route stage, a post-route stage that repairs on the extraction and routes
every net again, and a fix stage that repairs on the second extraction and
routes the changed nets globally and every net again in detail. On their
database (fix run f04) the whole `signoff` run so05 passes 22 checks and
meets the clock pin slew, but the detailed router's second drawing of the
design breaks the routing: `routing` and `drc` find tens of thousands of
minimum-area, corner-spacing and via-enclosure misses that the router did
not report, and `lvs` misses five M2 shapes in the GDS. The route r03,
drawn once, passes all three (so04), and so does r03's design routed a
second time without edits, in the same session or from DEF in a fresh one
(trials d01 and d02, `runs/route.rst`, section 6), while the fix stage's
edited design routed from DEF in a fresh session still fails (f06). The
breakage therefore comes with the repairs' edits, mostly those of the
post-route stage, and which edit causes it is not yet found. Until it
is, neither the base nor the tapeout ECO, which reroutes the same way, can
be signed off. The ECO has not been run on a routed base.

**RTL freeze.** The RTL is frozen as it stands in commit 2358c6a and has not
changed since. The outline of 309.74 x 194.94 um and the pin order are
frozen with it.

Figures come from commit cc25fec and the runs of `runs/README.rst`: the tree
c07 (commit d913212), the route r03 (route stage of commit 9685ff1), its
post-route run r04 (commit 02a6d20), the fix run f04 (the fix stage of
commit cc25fec with its earlier margins of 8 ps setup and 6 ps hold), the
sign-off run so05 on f04, and the own checks on f04. The earlier run so04
on r03 without the later stages is kept in `runs/signoff.rst`, section 6.
The testbench, coverage and mutant figures come from commit a836a79.

Closed:
- Specification, interface specification, design review (R1 to R29) and
  integration notes (`doc/`). The revised clock tree was reviewed again
  against the requirements (design review, section 3).
- Reference model, testbench of twelve runs, coverage (99.70% of lines,
  99.57% of branches), mutants (29 of 30, 17 of 20 in control logic).
- Every stage from the RTL to the GDS by `make`, on the frozen outline, with
  the ingress pins in bus order along the west edge.
- Clock tree by region (`runs/clock_tree.rst`, section 5), with slow clock
  nets split by place after routing (design specification, section 4.3):
  the clock pin slew is 49.8 ps at TT against 60 ps (so05), and
  equivalence holds with every gate copy.
- Scan chains stitched again after the tree by clock domain and branch:
  seven `clk` chains and one `ctrl_clk` chain, 341 lock-up latches on the
  hops between branches, no hop between domains (`runs/scan.rst`); the
  shift simulation passed on the route r03.
- Power grid with wider M5 straps and 2 um M8 and M9 straps at 12.5 um, and
  bumps modelled as 16 um pads on a 50 um staggered array that reaches every
  edge with both rails (design specification, section 7.4): static drop
  2.42% (so05).
- Fanout, utilization (52% within one point), SLVT share, hold buffer area
  and the die area goal are met.
- No macro write can happen during a core reset, shown by the four-state
  check, which also sees every idle lane's clock stop.
- Each own check is seen to fail on its bad input (`make check-scripts-fail`
  passes on commit e6a47fd, with the new table, idle-gate and lock-up latch
  cases).
- CI (`.ci/run`, the test command `make ci`) passes from a fresh clone with
  an empty HOME in 6 minutes 48 seconds on commit cc25fec.
- The tapeout ECO stage, its sign-off configuration `signoff/pme_eco.toml`,
  its disturbance check with a failing case, and the hand-off views
  (`make eco`, `make signoff-eco`, `make views`). The ECO's repair and
  global route ran on the base r03 (1.36% of cells changed, no overflow);
  its detailed route and everything after it have not run
  (`runs/eco.rst`).

Open, each with its figure in `signoff/pending` and the run records:
- **Routing after a second detailed route**: the post-route and fix
  stages' databases fail `routing`, `drc` and `lvs` (so05; `runs/route.rst`
  and `runs/signoff.rst`, sections 6 and 7). This blocks the base and the
  ECO alike. Rerouting r03 without edits passes the check, in the same
  session or from DEF, and the edited design fails even from DEF
  (`runs/trials/`), so the repairs' edits are where to look next.
- **Setup**: -11.4 ps at SS on 3 endpoints of lane 0's compare (so05).
- **Hold**: -5.6 ps at FF on 2 endpoints (so05). Each new detailed route
  moves the repaired paths by 12 to 32 ps of hold, so no margin has held.
- **Transition**: 17 pins over 150 ps at SS, worst 224.8 ps (so05).
- **Tapeout ECO, views, `--record` and release 1.0**: not run on a routed
  base.
- **Clock insertion and skew**: `clk` 370.7 ps and 98.2 ps of skew at SS on
  f04 (396.4 and 124.8 ps on r03), against 350 and 80 ps, after three tree
  structures (`runs/clock_tree.rst`, section 5). FF passes.
- **Scan shift simulation on f04**: its tracer stops on two lock-up latches
  that the clock split left on a sibling copy of their register's gate.
  It passed on r03.
- The `clocks` row of `signoff/pending` was removed, since so05 meets the
  clock pin slew; `clocks` failed in so05 only because that row was still
  there.
- The placed count is 59,013 (69,807 after the fix stage) against a planned
  50,000, with four lanes kept.
- The control port takes 4,344 cells against 2,500 planned.
- Mutants: the default draw now catches 29 of 30, and 18 of 20 in control
  logic (`signoff run signoff/pme.toml --only
  lock,design,bench,coverage,mutants` on commit db8929e). The completion
  marker that delayed the next job by a cycle when it waited for queue room
  is caught by `test=directed`, which sends the `handoff` case on each lane
  alone and expects the next packet's match record exactly 7 cycles after
  the held completion. A lane clock-gate enable held open changes power only
  and survives in `signoff`, and `check-xprop` fails on it. Two mutants
  change no output, for the reasons given in the design specification,
  sections 2.2 and 2.3.
- A further M5 strap pair at each row end by a macro was modelled to lower
  the drop by about a third; it has not been built.

## Sign-off

The last whole run is so05 (`runs/signoff.rst`, section 7) on the fix run
f04: **SIGNOFF FAIL**, 22 checks passed; failed routing, drc, lvs, clocks
(only its stale pending row) and record; open slack and electrical. DRC
runs on a sample of 124 of the die's 620 windows. The earlier run so04 on
the route r03 (section 6) failed record only, with slack, electrical and
clocks open, and passed routing, drc and lvs.

| Check | Verdict | Figure |
|---|---|---|
| lock, size, placement, structure, design, grid, bench, coverage, crossings, macros, parasitics, corners, gatesim, power, equiv, exceptions, constrained, sdc, rtl, mutants, ir, goals | pass | power 59.2 mW; IR 2.42%; equivalence with every gate copy |
| slack | open | setup -11.4 ps SS on 3 endpoints; hold -5.6 ps FF on 2 |
| electrical | open | 17 pins over 150 ps at SS, worst 224.8 ps; fanout met |
| clocks | fail | clock pin slew 49.8 ps at TT (60 ps) is met; the stale pending row fails the check |
| routing, drc | fail | tens of thousands of minimum-area, corner-spacing and via-enclosure misses after the second detailed route |
| lvs | fail | 5 M2 shapes of the database missing from the GDS |
| record | fail | figures of so05 against the recorded so01 |
| antenna, frozen, rebuilt, levels, faults | N/A | no antenna rules in the kit; nothing listed |

## Targets and measured results

The targets of the requirements are listed below against the measured
figures of the base database. The tapeout database has not been built, so
its column is empty. "f04" is the fix run, "so05" the whole sign-off run
on it, and the own checks are the `make` targets of the last table.

| Target | Limit | Base database | Run | Tapeout database | State |
|---|---|---|---|---|---|
| Core clock | 900 MHz (1,111 ps) | setup WNS -11.4 ps at SS on 3 endpoints, extracted | so05 | not built | open |
| Control clock | 450 MHz | timed in the same run | so05 | not built | open |
| Scan shift | 100 MHz | setup WNS +795.0 ps at SS | f04 | not built | met |
| Hold | 5 ps uncertainty (10 ps in the ECO) | -5.6 ps FF on 2 endpoints | so05 | not built | open |
| Max transition | 150 ps (100 ps in the ECO) | 17 pins over at SS, worst 224.8 ps | so05 | not built | open |
| Max fanout | 24 | met | so05 | not built | met |
| Clock pin slew | 60 ps at TT | 49.8 ps | so05 | not built | met |
| Routing, DRC, LVS | clean | fail after the second detailed route; r03 passed (so04) | so05 | not built | open |
| Port budgets | 450 / 500 / 550 / 1,000 ps | sdc and constrained checks pass | so05 | not built | met |
| Clock skew | 80 ps | 98.2 ps SS, 74.2 ps FF | f04, `check-clock-tree` | not built | open |
| Insertion delay | 350 ps (420 ps `ctrl_clk`) | 370.7 ps SS, 258.3 ps FF; `ctrl_clk` 308.9 / 217.2 ps | f04, `check-clock-tree` | not built | open on `clk` |
| Utilization, shape | 52% at 1.6:1 | 52.09% at 1.602:1 | f04, `check-utilization` | not built | met |
| Die area goal | 59,000 to 60,400 um2 | 60,381 um2 | so05 | not built | met |
| Placed cells | about 50,000 (3 to 5 lanes) | 59,013 placed, 69,807 after the fix stage | p05, f04 | not built | above, see record |
| SLVT share | at most 28% | 3.10% of cells | f04, `check-vt` | not built | met |
| Hold buffers | under 8% of cell area | 4.93% (6,987 buffers) | f04, `check-hold-buffers` | not built | met |
| Static IR drop | 3% per rail | 2.42% | so05 | not built | met |
| Throughput | 1.5 bytes per cycle per lane | 2.013 (lowest lane) | so05 bench | -- | met |
| Power | workload figure | 59.2 mW | so05 | not built | reported |
| ECO disturbance | at most 3% of instances | not run on a routed base | -- | -- | open |

The own checks cover the targets that `signoff` does not measure. Each is
seen to fail on its bad input (`make check-scripts-fail`, run on commit
e6a47fd). Their results on the fix run f04 are listed below.

| Check | Script | Result on f04 | State |
|---|---|---|---|
| `check-utilization` | `scripts/utilization.tcl` | 52.09% at 1.602:1 | pass, within its band of 1 point |
| `check-vt` | `scripts/vt_share.tcl` | SLVT 3.10% of cells | pass |
| `check-hold-buffers` | `scripts/hold_buffers.tcl` | 4.93% of cell area (6,987 buffers) | pass |
| `check-clock-tree` | `scripts/clock_tree.tcl` | `clk` 370.7 ps, skew 98.2 ps, clock slew 53.8 ps at SS; 258.3 ps, 74.2 ps at FF; `ctrl_clk` 308.9 / 217.2 ps | fail at SS |
| `check-xprop` | `scripts/xprop.sh` | no unknown output after reset, tables unchanged across core resets, idle lane clocks stopped | pass |
| `scan-sim` | `scripts/scan_sim.sh` | chains not traced: two lock-up latches on a sibling gate copy | fail |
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
| `make place`, `make cts`, `make route`, `make post-route`, `make fix`, `make final` | the flow up to that stage; `post-route` repairs on the extraction and routes every net again; `fix` repairs on the second extraction and routes the changed nets globally and every net again in detail; `final` writes `final.odb`, `final.def`, `final.v`, `final.spef` and `final.gds` |
| `make eco`, `make signoff-eco` | the tapeout ECO on the routed base into `build/pme_eco/`, and its sign-off run with the disturbance check |
| `make views` | the hand-off views of both databases: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and the SDC of each mode |
| `make runs/layout.png` | the routed picture |
| `make own-checks` | the own checks listed above, each run even when another fails |
| `make power-sources` | rewrites `signoff/pme.power.toml` from the power grid |
| `make check-scripts-fail` | shows each own check failing on its bad input |
| `make model` | regenerates `tests/cases/` from the reference model |

A whole sign-off run takes about 20 minutes, and the flow to the GDS about
three and a half hours on eight threads: the route stage's repair takes
about 25 minutes and its detailed routing 34 to 42 minutes and 18 GB (r02,
r03); the post-route stage took 30 minutes (r04) and the fix stage 40 to 45
minutes at up to 22 GB (f04, f05), most of it in detailed routing. `signoff run signoff/pme.toml --record` rewrites `runs/signoff.csv`.

`build/` is a link made by hand to a folder under `/var/cache`; a fresh
checkout builds into a plain `build/` folder.
