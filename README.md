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

![routed layout of the tapeout database](runs/layout_eco.png)

The specification is in `doc/` (reStructuredText): `spec.rst` (design,
pipeline, clocking, floorplan and the derived sizes), `interface.rst` (ports,
records, tables and registers, enough to verify from), `design_review.rst`
and `integration.rst`.

## Status

Release 1.0 has **not** been made, and the design is not signed off
against every target. On the base database of a clean checkout,
`make THREADS=12 signoff SIGNOFF_FLAGS=--record` in the clean checkout
cl06 (flow of commit 9751f2a) gave **SIGNOFF PASS pme: 28 passed** (run
soc03, `runs/route.rst`, section 13), with setup +24.8 ps at SS and hold
+8.1 ps at FF; its own checks passed except the clock tree (`clk`
insertion and skew, below), and the scan flush of the repeated run
(soc04) found no mismatch with the resets released or held low. The tapeout ECO
of that run stopped on RSZ-0074 in its first pass, in the design repair
after the hold buffers, on a net that a hold buffer had split
(`runs/eco.rst`, section 15). Two trials against it (clearing the base's
global route guides, commit 7e49cfe, and removing the changed nets'
wires, commit fe69f41) stopped on the same net, and were taken out
again (commit f26275f); the cause was not found, so the ECO on cl06's
base is blocked and no tapeout database of this flow exists. The
tapeout column below still gives e08 of the main build (soe03). A release still needs one whole `make
signoff` of both configurations on the final commit. The build machine was replaced twice between earlier
sessions, each time with every build folder; from a clean checkout the
flow takes about six and a half hours on twelve threads to the base's
final database (cl05's stages to the route, 127 minutes, then cl06's
post-route stage to its final stage, 272 minutes), and the tapeout ECO
with its sign-off about two more.

- **Clean checkout, base, this machine** (cl06, commit 9751f2a,
  `runs/route.rst`, section 13): the machine survived, and cl06
  continues cl05's checkout (commit 63a8134, section 12) from the
  post-route stage. The post-route stage and the first two fix passes
  repeated cl05's to the figure. The third pass's route of its changes
  met DRT-1231 on the same scan pin as cl04, cl05 and tr05
  (`g_lane[2].u_lane.u_filter.g_queue[2].pattern_q[1]_reg/SI`) and stood
  at 186 violations; the route of those changes in a session of its own
  (476 nets, every other wire kept) then ended clean in six iterations,
  and hold at FF stayed at +8.1 ps, where cl05's route of every net had
  left -3.7 ps. The fourth pass routed its 33 nets clean. The sign-off
  run soc03 on its final database: SIGNOFF PASS, setup +24.8 ps at SS,
  hold +8.1 ps at FF (+16.4 TT, +27.9 SS), worst transition 137.0 ps,
  clock pin slew 54.3 ps at TT, static drop 2.36% VDD and 2.39% VSS,
  70,131 cells.
- **Cause of the failed releases**: the detailed router's route of
  changes loses a pin's access point (DRT-1231) on a pin that the repair
  did not touch, and from then on mends nothing in that session; the
  route of every net that then followed redrew the clock nets and moved
  hold at FF by 12 to 22 ps (cl04b: +8.1 to -9.3 ps; cl05: +8.4 to -3.7
  ps), past the repair's 8 ps margin. The flow now first routes the
  touched nets, the nets of the pins that DRT-1231 names and the nets of
  the miss report again in a session of its own that keeps every other
  wire (`route_changes_read_back` in `flow/incremental.tcl`), as
  `signoff help closing` describes for an ECO, and routes every net only
  when that fails; in cl06's third pass it routed clean and kept hold.
- **Clean checkout, base, earlier machines** (`runs/route.rst`, sections
  10 and 11): cl03 routed every pass clean and gave **SIGNOFF PASS** on
  its base twice, soc01 and soc02 (setup +23.4 ps at SS, hold +4.1 ps at
  FF, worst transition 120.3 ps, clock pins 46.2 ps at TT, static drop
  2.39%); cl04 stopped in its third pass on 113 violations; cl04b, with
  the route of every net in its own session, reached the final database
  with hold at FF at -9.3 ps. Those databases were lost with the machines.
- **Clean checkout, tapeout**: the ECO in cl03 failed its sign-off run
  (soce1) on five pins over 100 ps, all loads of one net across lane 0's
  candidate table, and its rerun cl03b still read that net at 110.0 ps
  behind a BUFx16f beside the driver before the machine stopped it
  (`runs/eco.rst`, section 12). Commit d1de7fe places such a repair
  buffer halfway along the routed wire, read with the wire decoder, and
  adds a fourth pass that routes only where the third left a miss
  (`runs/eco.rst`, section 13). Without a final base from cl04, that ECO
  was tried on cl04's second fix pass (run tr05, `runs/eco.rst`, section
  14), which is a routed and extracted database but not a signed-off base.
- **Main build**: the base f14 (so09) and the tapeout database e08 (soe03)
  of the earlier sessions both gave SIGNOFF PASS and passed the release
  bars (rel01, rel02, commit 3fef299). They were built stage by stage, not
  from a clean checkout, and their build folders are gone; the sign-off
  and target tables below still give their figures, since no later
  database has been signed off whole at both configurations.
- **Own target missed**: the `clk` insertion delay and skew at SS (370.2
  and 90.0 ps on cl03's base, 374.3 and 93.7 ps on f14, against 350 and
  80 ps), which `signoff` does not measure. Every late sink lies below
  one of the tree's chains of balancing delay buffers; shortening them
  after the last clock edit cost setup at the `rec_tdata` registers or,
  bounded by setup slack, left one branch at 371.5 ps
  (`runs/clock_tree.rst`, section 6). `signoff/pending` cannot carry
  this miss, since it takes only the names of `signoff`'s own checks, so
  it is stated here.

The ECO's transition repair (`eco/slew_repair.tcl`) reads the slews of the
extraction rather than the design repair's placement estimate, buffers long
nets halfway to their loads (halfway along the routed wire where the
straight line crosses a macro or the wire detours) and gives short ones a
stronger driver; each further pass judges the one before on its own
extraction, since the router redraws some neighbours of the nets it
reroutes (`runs/eco.rst`, sections 9, 10 and 13). Before it, 44 pins stayed
over 100 ps at SS (e05, soe01, soe02).

**RTL freeze.** The RTL is frozen as it stands in commit 2358c6a and has not
changed since. The outline of 309.74 x 194.94 um and the pin order are
frozen with it.

Figures come from the runs of `runs/README.rst`: the base's from commit
67065b2 (the tree c07 of commit d913212, the route r03 of commit 9685ff1,
the post-route run r05 of commit a58b292, the fix runs f07 of ce6ab7a, f12
of 43c368f and f14 of db2db03, the sign-off run so09 and the own checks on
f14); the tapeout database's from the ECO runs e07 (commit 0078702) and e08
with its sign-off run soe03 and its own checks (commit a30c28c); the clean
checkouts cl01 from commit d34b759, cl03 from commits fbdee31 and 3a952b0,
cl04 from commit 34fd2f0, cl04b from commit fd86f10, cl05 from commit
63a8134 and cl06 from commit 9751f2a. The testbench, coverage and mutant figures
come from so09 and soe03, and mx01 (commit ae0f3e3).

Closed:
- Specification, interface specification, design review (R1 to R29) and
  integration notes (`doc/`). The revised clock tree was reviewed again
  against the requirements (design review, section 3).
- Reference model, testbench of twelve runs, coverage (99.70% of lines,
  99.57% of branches).
- Every stage from the RTL to the GDS by `make`, on the frozen outline, with
  the ingress pins in bus order along the west edge.
- The base database from a clean checkout: SIGNOFF PASS in soc03 on
  cl06's final database (`make signoff`, flow of commit 9751f2a), with
  routing, DRC and LVS clean, setup +24.8 ps at SS, hold at SS, TT and FF
  in both modes (+8.1 ps at FF), no pin over 150 ps (worst 137.0 ps) and
  fanout met. The main build's f14 passed too (so09).
- The tapeout database: SIGNOFF PASS in soe03 on e08 at the tapeout
  limits, with hold +6.1 ps at FF at 10 ps of uncertainty, no pin over
  100 ps (worst 95.0 ps), the `frozen` check against the base, and 252
  cells changed (0.36%, `check-eco-disturbance`). Its own checks pass
  except the clock tree at SS (utilization 52.15%, SLVT 3.14%, hold
  buffers 4.96%, scan-sim with no mismatch).
- Clock tree by region (`runs/clock_tree.rst`, section 5), with slow clock
  nets split by place after routing (design specification, section 4.3):
  the clock pin slew check passes (54.3 ps at TT, soc03), and equivalence
  holds with every gate copy.
- Scan chains stitched again after the tree by clock domain and branch:
  seven `clk` chains and one `ctrl_clk` chain, 341 lock-up latches on the
  hops between branches, no hop between domains (`runs/scan.rst`). The
  shift simulation passes on f14 with the resets released and held low.
- Power grid with wider M5 straps and 2 um M8 and M9 straps at 12.5 um, and
  bumps modelled as 16 um pads on a 50 um staggered array that reaches every
  edge with both rails (design specification, section 7.4).
- Fanout, utilization (52.15% at 1.602:1 on cl06), SLVT share, hold buffer area,
  static IR drop and the die area goal are met.
- No macro write can happen during a core reset, shown by the four-state
  check, which also sees every idle lane's clock stop.
- Each own check is seen to fail on its bad input (`make check-scripts-fail`
  passes on commits e6a47fd and 90cbc8c, with the table, idle-gate and
  lock-up latch cases).
- CI (`.ci/run`, the test command `make ci`) passes from a fresh clone with
  an empty HOME in about 6 minutes on commits d6148da and 76dbee1, run beside the
  clean-checkout flow cl01, on commit 90cbc8c, run beside cl05's
  synthesis (its time was not kept), on commit 04d3936 in 12.3 minutes
  and on commit c54da12 in 13.5 minutes, both beside cl05's fourth fix
  pass on twelve threads.

Open:
- **Clock insertion and skew**: `clk` 387.4 ps and 107.5 ps of skew at
  SS on cl06's base (374.3 and 93.7 ps on f14, 373.0 and 92.6 ps on e08),
  against 350 and 80 ps, after three tree structures
  (`runs/clock_tree.rst`, section 5). At FF, cl06 reads 271.8 ps and
  80.8 ps of skew, 0.8 ps over the 80 ps target, where f14 passed (258.3
  and 66.0 ps); `ctrl_clk` passes at both corners (341.4 and 248.6 ps).
  On cl06 the latest pin is `g_lane[0].u_lane.u_compare.length_mask_q[30]_reg/CLK`
  and the earliest `beat_data[29]_reg/CLK`; on f14 the latest was a flop
  behind the far-load buffer of lane 0's gate copy, whose path also runs
  through six balancing delay buffers. cl06's path was not analysed. The
  ECO may only resize clock cells in place, which cannot take 37 ps out of
  those paths; the balance target of the base flow has to change.
  `signoff`'s own clock checks (pin slew 54.3 ps at TT, port skew within
  its bounds) pass.
- **Release 1.0**: not made. It needs both configurations to pass in one
  `make signoff` from a clean checkout. cl03 got the base through and
  failed the ECO's transition check; cl04 stopped in the third fix pass
  (Status above); cl04b and cl05 reached or neared the final database
  with a hold miss at FF left by the route of every net after a DRT-1231
  (Status above); cl06's base passed `signoff` (soc03), and its tapeout
  ECO stops on RSZ-0074 (`runs/eco.rst`, section 15), cause not found.
- **Clean checkouts** (`runs/route.rst`, sections 9 to 13): cl01 and cl02
  stopped in the post-route stage (DRT-1231, then a route of changes
  stalled at 712 violations), which commit fbdee31 answered with a route
  of every net; cl03 ran through; cl04 stopped in the third fix pass, and
  cl04b and cl05 fell back to the route of every net there, as above;
  cl06 routed its changes in a session of its own and ran through. cl06
  reused cl05's stages to the route, whose inputs its commit left
  unchanged (the stamps compare content). The main build's databases f14 and e08 were made stage by stage,
  with stamps brought up to date by hand after edits that left the earlier
  stages' results unchanged.
- **ECO transition repair on the routed wire** (commit d1de7fe): its
  placements were read on cl04's route and second fix pass (tr04, tr05),
  but no ECO with it has been routed, so whether it mends the net across
  lane 0's candidate table is not yet known (`runs/eco.rst`, sections 13
  and 14).
- **Detailed routing does not repeat exactly**: cl01's route stage gave
  805,417 um and 801,807 vias from the same placement, tree and global
  route as r03 (805,378 um, 801,884 vias) on eight threads. The cause was
  not found. The hold margin of the base at FF is 0.7 ps, so a rebuilt
  base may differ from f14 by more than that.
- **Two detailed routes side by side** (about 19 GB each) leave the 47 GB
  machine with little memory; the flow's runs should not overlap their
  routes. A stage whose route of changes fails now holds its own session's
  memory while the route of every net runs in a second one, so such a
  stage needs about twice the memory of a route for that time.
- The placed count is 59,013 (69,859 after the fix stages) against a
  planned 50,000, with four lanes kept.
- The control port takes 4,344 cells against 2,500 planned.
- Mutants: the testbench alone catches 29 of 30 of the default draw, and
  18 of 20 in control logic, which is what counts at a release. The
  survivor of the 30 is mutant 15, which holds `table_gate` at 1 in lane
  1's clock enable (`rtl/pme.sv`, line 116) and so keeps that lane's clock
  gate open. It changes power only, and the testbench may not name a net
  inside the design. The extra bench `pme_gate_tb` (`tb/pme_gate_tb.sv`),
  now listed in both sign-off configurations, runs the testbench's
  `load_busy` and `directed` cases and fails on any edge of a lane clock,
  counted at the kit's gate cell, after a STATUS read has shown that lane
  idle. With it the draw is caught 30 of 30, and 18 of 20 in control logic
  (run mx01, `--only lock,design,bench,coverage,mutants`, commit ae0f3e3).
  Its idle windows open a few cycles after the lane goes idle, so a gate
  held open a few cycles too long would pass. Two control mutants change no
  output, for the reasons given in the design specification, sections 2.2
  and 2.3.
- A further M5 strap pair at each row end by a macro was modelled to lower
  the drop by about a third; it has not been built.
- The cause of the M6 short inside the detailed router was not found: the
  stage writes no database when its route fails.

## Sign-off

The last whole run on the base is soc03, on the final database of the
clean checkout cl06 (`runs/route.rst`, section 13); the last whole run on
the tapeout database is soe03, on e08 of the main build (`runs/eco.rst`,
section 11). Both gave **SIGNOFF PASS** with `--record`, which wrote their
figures to `runs/signoff.csv`. DRC runs on a sample of 124 of the die's
620 windows.

| Check | Base, soc03 | Tapeout, soe03 |
|---|---|---|
| lock, size, placement, structure, design, grid, bench, coverage, crossings, macros, parasitics, corners, gatesim, power, equiv, exceptions, constrained, sdc, rtl, mutants, routing, drc, lvs, goals | pass | pass |
| slack | pass: setup +24.8 ps SS, hold +8.1 ps FF (5 ps) | pass: setup +15.8 ps SS, hold +6.1 ps FF (10 ps) |
| electrical | pass: worst 137.0 ps (150 ps) | pass: worst 95.0 ps (100 ps) |
| clocks | pass: pin slew 54.3 ps at TT | pass: pin slew 55.7 ps at TT |
| ir | pass: 2.36% VDD, 2.39% VSS | pass: 2.38% VDD, 2.41% VSS |
| frozen | N/A | pass: ports, pins, pin order, outline, logic, clock tree, M8 and M9 grid against the base |
| record | N/A (written) | N/A (written) |
| antenna, rebuilt, levels, faults | N/A | N/A |

The release runs rel01 (`signoff run signoff/pme.toml --release`) and
rel02 (`signoff run signoff/pme_eco.toml --release`) were made on the
main build's f14 and e08, commit 3fef299, not on soc03's database; they gave `SIGNOFF PASS pme: 29 passed` and
`SIGNOFF PASS pme_eco: 30 passed`, the record check comparing each run's
figures with `runs/signoff.csv`.

## Targets and measured results

The targets of the requirements are listed below against the measured
figures of both databases. "cl06" is the clean checkout's base flow and
"soc03" the whole sign-off run on its final database; "e08" is the
tapeout ECO of the main build (on its base f14) and "soe03" its whole
sign-off run; the own checks are the `make` targets of the next table
(on the tapeout database, `make own-checks-eco`). The tapeout database is
checked at the tapeout limits (hold uncertainty 10 ps, transition 100 ps).

| Target | Limit | Base database | Tapeout database | Runs | State |
|---|---|---|---|---|---|
| Core clock | 900 MHz (1,111 ps) | setup WNS +24.8 ps | +15.8 ps | soc03, soe03 | met |
| Control clock | 450 MHz | timed in the same run | timed | soc03, soe03 | met |
| Scan shift | 100 MHz | setup WNS +798.1 ps at SS | +797.5 ps | soc03, soe03 | met |
| Hold | 5 ps uncertainty, 10 ps for tapeout | +8.1 ps FF, +16.4 TT, +27.9 SS | +6.1 ps FF, +9.5 TT, +16.6 SS | soc03, soe03 | met |
| Max transition | 150 ps, 100 ps for tapeout | worst 137.0 ps at SS | worst 95.0 ps at SS | soc03, soe03 | met |
| Max fanout | 24 | worst 24 | worst 24 | soc03, soe03 | met |
| Clock pin slew | 60 ps at TT | 54.3 ps | 55.7 ps | soc03, soe03 | met |
| Routing, DRC, LVS | clean | pass | pass | soc03, soe03 | met |
| Port budgets | 450 / 500 / 550 / 1,000 ps | sdc and constrained checks pass | pass | soc03, soe03 | met |
| ECO disturbance | at most 3% of the base's cells | -- | 252 cells, 0.36% | e08, `check-eco-disturbance` | met |
| Frozen for the ECO | ports, pins, outline, grid, clock tree | -- | 0 changes | soe03 | met |
| Clock skew | 80 ps | 107.5 ps SS, 80.8 ps FF | 92.6 ps SS, 65.5 ps FF | cl06, e08, `check-clock-tree` | open at SS, and at FF on cl06 |
| Insertion delay | 350 ps (420 ps `ctrl_clk`) | 387.4 ps SS, 271.8 ps FF; `ctrl_clk` 341.4 / 248.6 ps | 373.0 ps SS, 257.8 ps FF; `ctrl_clk` 325.3 / 232.1 ps | cl06, e08, `check-clock-tree` | open on `clk` at SS |
| Utilization, shape | 52% at 1.6:1 | 52.15% at 1.602:1 | 52.15% at 1.602:1 | cl06, e08, `check-utilization` | met |
| Die area goal | 59,000 to 60,400 um2 | 60,381 um2 | 60,381 um2 | soc03, soe03 | met |
| Placed cells | about 50,000 (3 to 5 lanes) | 59,013 placed, 70,131 after the fix stages | 70,071 | p05, cl06, e08 | above, see record |
| SLVT share | at most 28% | 3.20% of cells | 3.14% | cl06, e08, `check-vt` | met |
| Hold buffers | under 8% of cell area | 4.99% (7,108 buffers) | 4.96% (7,059) | cl06, e08, `check-hold-buffers` | met |
| Static IR drop | 3% per rail | 2.36% VDD, 2.39% VSS | 2.41% | soc03, soe03 | met |
| Throughput | 1.5 bytes per cycle per lane | 2.013 (lowest lane) | same RTL and bench | soc03 bench | met |
| Power | workload figure | 59.3 mW | 59.3 mW | soc03, soe03 | reported |

The own checks cover the targets that `signoff` does not measure. Each is
seen to fail on its bad input (`make check-scripts-fail`, run on commit
e6a47fd). Their results on the clean checkout's base cl06 (`make
own-checks` inside `make signoff`, flow of commit 9751f2a) and on the
tapeout database e08 (`make own-checks-eco`, commit a30c28c) are listed
below.

| Check | Script | Result on cl06 | Result on e08 | State |
|---|---|---|---|---|
| `check-utilization` | `scripts/utilization.tcl` | 52.15% at 1.602:1 | 52.15% at 1.602:1 | pass, within its band of 1 point |
| `check-vt` | `scripts/vt_share.tcl` | SLVT 3.20% of cells | 3.14% | pass |
| `check-hold-buffers` | `scripts/hold_buffers.tcl` | 4.99% of cell area (7,108 buffers) | 4.96% (7,059) | pass |
| `check-clock-tree` | `scripts/clock_tree.tcl` | `clk` 387.4 ps, skew 107.5 ps at SS; 271.8 ps, 80.8 ps at FF; `ctrl_clk` 341.4 / 248.6 ps | `clk` 373.0 ps, 92.6 ps at SS; 257.8 ps, 65.5 ps at FF; `ctrl_clk` 325.3 / 232.1 ps | fail at SS (and at FF on cl06) |
| `check-xprop` | `scripts/xprop.sh` | no unknown output after reset, no table word changed across core resets, no macro write during reset, idle lane clocks stopped | RTL check, not run again | pass |
| `scan-sim` | `scripts/scan_sim.sh` | 11,316 flops and 341 lock-up latches on eight chains, no mismatch with the resets released or held low (soc04's `make signoff`) | no mismatch | pass |
| `check-power-sources` | `scripts/bump_sources.tcl` | 24 VDD and 28 VSS bumps, 210 and 245 feed points, file equal to the grid's | grid frozen, not run again | pass |
| `check-eco-disturbance` | `scripts/eco_disturbance.tcl` | -- | 212 added, 40 resized, 14 moved; 0.36% of 69,859; hold buffers 1 loop, 11 crossbar, 16 other | pass |

## Hand-off views

`make views` writes the views of both databases into `build/pme/views/`
(base, from `build/pme/final.odb` of f14) and `build/pme_eco/views/`
(tapeout, from `build/pme_eco/final.odb` of e08); they are built files and
are not committed. The base's set was written on commit 3cdcc6e's flow and the tapeout's on commit a30c28c's.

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
| `tb/` | the self-checking testbench `pme_tb`, twelve runs, and the extra bench `pme_gate_tb` that checks idle lane clocks |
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
| `make signoff` | every stage from the RTL to the GDS in `build/pme/`, then two branches side by side: the whole `signoff run signoff/pme.toml`, every own check and the base's views; and the tapeout ECO with `signoff run signoff/pme_eco.toml`, its disturbance check, its own checks and its views. Each branch writes `build/signoff/logs/base.out` or `eco.out`, shown when it ends; every part runs when another fails, and any failure fails the target. `SIGNOFF_FLAGS=--record` is passed to both sign-off runs, which then write their figures to `runs/signoff.csv` |
| `make place`, `make cts`, `make route`, `make post-route`, `make fix`, `make fix2`, `make fix3`, `make fix4`, `make final` | the flow up to that stage; `post-route` repairs on the route's extraction (made in a session of its own, `flow/extract.tcl`) and routes the nets it changed while every other net keeps its wires; `fix` to `fix4` repair four times more on the extraction of the stage before, `fix2` without splitting clock nets and routing every net, the others routing their changes (and every net, in a session of its own, where that route fails); `final` writes `final.odb`, `final.def`, `final.v`, `final.spef` and `final.gds` |
| `make eco`, `make signoff-eco`, `make own-checks-eco` | the tapeout ECO on the routed base into `build/pme_eco/` (four passes, each judged on the extraction of the one before; a pass with nothing to mend routes nothing), its sign-off run with the disturbance check, and the own checks on the tapeout database |
| `make views` | the hand-off views of both databases: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and the SDC of each mode |
| `make runs/layout.png`, `make runs/layout_eco.png` | the routed pictures of the base and the tapeout database |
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
nets changed. The ECO's three passes took about 85 minutes (e07 and e08),
16 to 19 of them in each pass's detailed route, which takes 18 to 20 GB:
two such routes side by side leave the 47 GB machine with little memory.
`signoff run signoff/pme.toml --record` rewrites `runs/signoff.csv`.

`build/` is a link made by hand to a folder under `/var/cache`; a fresh
checkout builds into a plain `build/` folder.
