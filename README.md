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

**The design is not signed off.** The last whole `make THREADS=12 signoff
SIGNOFF_FLAGS=--record` of a clean checkout, cl10 (commit 4a2fb65, a fresh
clone with an empty build folder, 06:59 to 13:04 UTC, nothing else running;
excerpt in `runs/cl10/signoff_excerpt.txt`), failed on one fault class on
each database:

- **Base** (`SIGNOFF FAIL pme`, 24 passed): `routing` fails on 16 M6
  spacing faults, below the LEF's own spacing, between the trunk net
  `clk_column_2_net` (triple-width clock rule) and `net40117` near
  (174 to 181, 116) um; the router and the flow's own check reported none.
  `electrical` and `clocks`, which failed in cl08, now find nothing
  under their pending rows: the fix passes' transition and port-skew mends
  are proven by this run, and those rows are removed. Setup +10.2 ps at
  SS, hold +7.2 ps at FF, 70,585 cells, utilization 52.33%, drop 2.38%.
- **Tapeout database** (`SIGNOFF FAIL pme_eco`, 26 passed): `routing` open
  under its pending row (22 faults, the same net pair), `drc` passes (the
  M6.W.3 faults of cl08 are gone with the odd-width rule; row removed).
  Setup +14.9 ps at SS, hold +6.0 ps at FF, 205 cells changed (0.29%).
- **Own checks**: every one passes except the clock tree's own target:
  `clk` 370.3 ps and 88.9 ps of skew at SS on the base (370.5 and 88.7 on
  the tapeout database) against 350 and 80 ps. The tapeout database's
  `ctrl_clk` skew is now measured: 30.4 ps at SS, 28.1 ps at FF.

Each failure stands in `signoff/pending` with its figure. The cause of the
M6 spacing fault beside a rule net is not traced; it is the next work.
The text below, up to Open, describes the earlier runs cl06 to cl09.

Earlier, both databases passed `signoff` in one whole `make signoff` of a
clean checkout: `make THREADS=12 signoff SIGNOFF_FLAGS=--record` in the
clean checkout cl07b (commit 72636a7, on the base flow of commit 9751f2a)
gave **SIGNOFF PASS pme: 28 passed** on the base (run soc06) and
**SIGNOFF PASS pme_eco: 29 passed** on the tapeout database (run soce3),
and recorded both in `runs/signoff.csv`. That design was nevertheless
**not signed off against every target**: the clock tree's own target
(`clk` insertion 350 ps and skew 80 ps) misses on both databases, and
the tapeout database's `ctrl_clk` skew is not measured; the target
stands in `signoff/pending` as a project row (`own:check-clock-tree`),
with its figures and cause, after three attempts
(`runs/clock_tree.rst`, sections 4 to 7), so `make signoff` itself ends
with an error from that check. Every other own check passes on both
databases. **Release 1.0** is built from commit 58e7576 (flow and ECO of commit
72636a7; later commits change documents, a comment, the reason text
of the pending row, and the own clock tree check, which now also holds
`ctrl_clk` skew to 80 ps): the release bars passed for both configurations on cl07b's
databases, `SIGNOFF PASS pme: 29 passed` (rel03) and `SIGNOFF PASS
pme_eco: 30 passed` (rel04), the record check comparing each run with
`runs/signoff.csv`. The release goes on with the clock tree's miss
listed, as a target that missed after three attempts may: the
design is **not signed off against its clock insertion and skew
target**, and the neighbor engines must balance to the measured figures
(`doc/integration.rst`, section 2). The databases of cl07b are gone with their
machine, and a rebuild from a clean checkout on the present machine
(cl08, commit 547fded) **failed sign-off on both databases** (soc07:
`electrical`, `clocks`; soce4: `routing`, `drc`); the causes are listed
under Open.

- **Base database** (clean checkout cl06, `runs/route.rst`, section 13):
  soc06 gave setup +24.8 ps at SS, hold +8.1 ps at FF (+16.4 TT, +27.9
  SS) at 5 ps of uncertainty, worst transition 137.0 ps against 150 ps,
  clock pins 54.3 ps at TT, static drop 2.36% on VDD and 2.39% on VSS,
  70,131 cells, the same figures as soc03, soc04 and soc05 on the same
  database. The post-route stage and the four fix passes of cl06 ran
  through, with the third pass's route of changes, which met DRT-1231,
  routed again in a session of its own.
- **Tapeout database** (ECO cl07 and its fifth pass cl07b, `runs/eco.rst`,
  section 16): soce3 gave setup +27.9 ps at SS, hold +5.6 ps at FF (+13.5
  TT, +23.7 SS) at 10 ps of uncertainty, worst transition 95.0 ps against
  100 ps, clock pins 56.3 ps at TT, static drop 2.36% and 2.39%, and the
  `frozen` check against the base; 197 cells added, 43 resized and 10
  moved (0.34% of the base's 70,131, `check-eco-disturbance`), 70,328
  cells.
- **The ECO's stop on RSZ-0074 (cl06)** came from OpenROAD's
  `repair_timing`, which sets the parasitics source to detailed routing
  whenever every net has a wire, so that the next design repair built a
  hold buffer's unrouted net from global routes. `eco/eco.tcl` sets the
  source back to placement after each timing repair (commit 02492a0).
- **The fifth ECO pass** (`eco/far_loads.tcl`, commit 72636a7): cl07's
  four passes left two pins over 100 ps (soce2): a clock buffer's input
  at 104.4 ps behind lane 0's gate copy `region5_split2`, the strongest
  clock gate of the library, which the ECO may not move or buffer, and a
  test enable at 100.9 ps, 108 um from the repair buffer that drove it
  with six nearer loads. The fifth pass gives a clock net over 95 ps
  whose driver is the strongest of its kind the tree trunk's wiring rule
  (then double width and spacing on M6 and M7; triple width since commit
  ab67b73), and a far load its own buffer
  halfway from the driver; both pins then passed (worst 95.0 ps).
- **Earlier databases**: the main build's f14 and e08 (so09, soe03) passed
  the release bars in rel01 and rel02 (commit 3fef299); they were built
  stage by stage, not from a clean checkout, and are gone with their
  machine. cl03 (soc01, soc02) passed its base and failed its ECO on one
  net across a candidate table, which commit d1de7fe answered with a
  repair buffer on the routed wire; cl07's four passes placed 107 of their
  168 buffers on the routed wire, and no such net missed.
- From a clean checkout the flow takes about six and a half hours on
  twelve threads to the base's final database on the earlier machine
  (3.5 hours on the present one, cl08), and the tapeout ECO with
  its five passes and its sign-off about two and a half more
  (`runs/README.rst`).

The ECO's transition repair (`flow/slew_repair.tcl`, used by the base's fix
passes too since commit aaecec5) reads the slews of the
extraction rather than the design repair's placement estimate, buffers long
nets halfway to their loads (halfway along the routed wire where the
straight line crosses a macro or the wire detours) and gives short ones a
stronger driver; each further pass judges the one before on its own
extraction, since the router redraws some neighbours of the nets it
reroutes (`runs/eco.rst`, sections 9, 10, 13 and 16).

**RTL freeze.** The RTL is frozen as it stands in commit 2358c6a and has not
changed since. The outline of 309.74 x 194.94 um and the pin order are
frozen with it.

Figures come from the runs of `runs/README.rst`: the base's from the clean
checkout cl06 (flow of commit 9751f2a) and its sign-off runs soc03 to
soc06; the tapeout database's from the ECO runs cl07 (commit 02492a0) and
cl07b (commit 72636a7) with the sign-off run soce3 and the own checks of
the same `make signoff` (commit 72636a7); the release runs from commit
58e7576. Earlier runs named in the text: the main build's f14 (so09) and
e08 (soe03) of commits 67065b2 and a30c28c, and the clean checkouts cl01
(commit d34b759), cl03 (fbdee31 and 3a952b0), cl04 (34fd2f0), cl04b
(fd86f10) and cl05 (63a8134). The testbench, coverage and mutant figures
come from soc06 and soce3, and mx01 (commit ae0f3e3). The failures
listed in `signoff/pending` and their causes come from the clean checkout
cl08 (commit 547fded, pulled to ffda99c) with its runs soc07 and soce4,
the clean checkout cl09 (commit 8f790ba), stopped in its third fix pass,
and the trials tr06 (commit 9642e48) and tr07 (commit fed5d80).

Closed:
- Specification, interface specification, design review (R1 to R29) and
  integration notes (`doc/`). The revised clock tree was reviewed again
  against the requirements (design review, section 3).
- Reference model, testbench of twelve runs, coverage (99.70% of lines,
  99.57% of branches).
- Every stage from the RTL to the GDS by `make`, on the frozen outline, with
  the ingress pins in bus order along the west edge.
- The base database from a clean checkout: SIGNOFF PASS in soc06 (and
  soc03 to soc05) on cl06's final database, with routing, DRC and LVS
  clean, setup +24.8 ps at SS, hold at SS, TT and FF in both modes (+8.1
  ps at FF), no pin over 150 ps (worst 137.0 ps) and fanout met.
- The tapeout database from the same clean checkout: SIGNOFF PASS in
  soce3 on cl07b's final database at the tapeout limits, with hold +5.6
  ps at FF at 10 ps of uncertainty, no pin over 100 ps (worst 95.0 ps),
  the `frozen` check against the base, and 240 cells changed (0.34%,
  `check-eco-disturbance`). Its own checks pass except the clock tree
  (utilization 52.23%, SLVT 3.19%, hold buffers 4.99%, scan-sim with no mismatch).
- The ECO's stop on RSZ-0074 (cause found and mended, commit 02492a0),
  and the transition repair on the routed wire (commit d1de7fe), which
  cl07's passes used for 107 of their 168 buffers.
- Clock tree by region (`runs/clock_tree.rst`, section 5), with slow clock
  nets split by place after routing (design specification, section 4.3):
  the clock pin slew check passes (54.3 ps at TT, soc03), and equivalence
  holds with every gate copy.
- Scan chains stitched again after the tree by clock domain and branch:
  seven `clk` chains and one `ctrl_clk` chain, 341 lock-up latches on the
  hops between branches, no hop between domains (`runs/scan.rst`). The
  shift simulation passes on cl06's base (soc06's `make signoff`) with the
  resets released and held low.
- Power grid with wider M5 straps and 2 um M8 and M9 straps at 12.5 um, and
  bumps modelled as 16 um pads on a 50 um staggered array that reaches every
  edge with both rails (design specification, section 7.4).
- Fanout, utilization (52.15% at 1.602:1 on cl06, 52.23% on cl07b), SLVT share, hold buffer area,
  static IR drop and the die area goal are met.
- No macro write can happen during a core reset, shown by the four-state
  check, which also sees every idle lane's clock stop.
- Each own check is seen to fail on its bad input (`make check-scripts-fail`
  passes on commits e6a47fd and 90cbc8c, with the table, idle-gate and
  lock-up latch cases, and on commit 715ccdb with the `ctrl_clk` skew
  case).
- CI (`.ci/run`, the test command `make ci`) passes from a fresh clone with
  an empty HOME in about 6 minutes on commits d6148da and 76dbee1, run beside the
  clean-checkout flow cl01, on commit 90cbc8c, run beside cl05's
  synthesis (its time was not kept), on commit 04d3936 in 12.3 minutes
  and on commit c54da12 in 13.5 minutes, both beside cl05's fourth fix
  pass on twelve threads, on commit 0e3df8a in 9.5 minutes, alone, and
  on commit ccb4a78, which adds `make check-scripts-fail` to it, in 5.5
  minutes beside the route stage of the clean checkout cl08, and on
  commit d77fae8 in 7.3 minutes beside trial tr07.

Open:
- **Clock insertion and skew** (own target, `signoff/pending` row
  `own:check-clock-tree`): `clk` 387.4 ps and 107.5 ps of skew at SS on
  cl06's base; on the tapeout database 386.6 ps and 106.8 ps after the
  four ECO passes of cl07, and 378.9 ps and 99.2 ps (69.1 ps at FF) after
  the fifth pass's wider clock net (cl07b),
  against 350 and 80 ps; at FF 271.8 ps with 80.8 ps of skew on the base,
  0.8 ps over the target. `ctrl_clk` meets its insertion limit at both
  corners (341.4 and 248.6 ps on the base) and its skew limit on the base
  (35.3 ps at SS, 32.1 ps at FF, cl07). Its skew on the tapeout database
  was not kept from cl07b and is not measured: the machine that held
  cl07b's databases is gone, and a rebuild does not reproduce them (cl08,
  below). On cl08's rebuilt databases, which failed sign-off, the check
  with the `ctrl_clk` limit read `ctrl_clk` skew of 26.0 ps at SS and
  24.2 ps at FF on the base and 26.0 and 24.3 ps on the tapeout database,
  and on `clk` 375.9 ps with 96.1 ps of skew at SS on the base and 369.8
  ps with 90.0 ps on the tapeout database (`runs/route.rst`, section 14;
  `runs/eco.rst`, section 17). The best figures were 370.2 and 90.0 ps at SS on
  cl03. A trace of cl06's clock arrivals (`scripts/clock_trace.tcl`,
  `runs/clock_tree.rst`, section 7) puts the ten latest sinks (379 to 387
  ps) below the two far-load buffers that the fix passes add to lane 0's
  gate copy `region5_split2`, and the other 439 sinks over 350 ps below
  the balancing delay chains that the tree stage sizes from placement
  estimates. Three attempts missed: lane bands by placement region, the
  tree by region with gate copies, and shortening the chains after
  routing within the setup slack (`runs/clock_tree.rst`, sections 4 to 6).
  The ECO may only resize clock cells in place, which cannot take 37 ps
  out of those paths; the balance of the base flow has to change.
  `signoff`'s own clock checks (pin slew 54.3 ps at TT, port skew within
  its bounds) pass, and its `clock_skew_ns` figure reads 110.3 ps on the
  base, which no locked limit bounds.
- **Release 1.0 with a listed miss**: the release bars pass for both
  configurations (rel03, rel04, commit 58e7576), but `signoff` does not
  judge the project's own row in `signoff/pending`, so its PASS does not
  cover the clock tree's target above.
- **No database passes sign-off.** The clean checkout cl10 (commit
  4a2fb65, Status above) proved the mends below for `electrical`,
  `clocks` and the tapeout `drc`, and failed `routing` on both databases
  on a new M6 spacing fault beside the trunk net `clk_column_2_net`,
  whose cause is not traced. The history of the mends: cl08 (commit 547fded, `runs/route.rst`, section 14; `runs/eco.rst`,
  section 17) failed on both databases: soc07 on `electrical` (`wire25932/A`
  171.4 ps and `_54151_/Y` 166.4 ps over 150 ps at SS) and `clocks` (`clk`
  port skew 62.0 ps against 55.6 ps at SS), soce4 on `routing` (an M6
  spacing fault) and `drc` (two M6.W.3 faults), both at `clk_free_5_net`,
  which the fifth ECO pass had widened. Each stands in `signoff/pending`
  with its figure and cause. Their causes, read from cl08's databases
  (`runs/route.rst`, section 15), and the mends:
  - the fix passes' design repair times the nets it examines from their
    placement estimate, so a pin that the extraction puts over the limit
    stays: each fix pass now lists the extraction's misses before its
    design repair and mends them as the ECO does (`flow/slew_repair.tcl`,
    moved from `eco/`). Trial tr06, cl08's fourth pass run again with it,
    cut the pins over 100 ps from 85 to 16 and the worst from 171.4 to
    121.8 ps (setup +13.6 ps, hold +6.1 ps at FF);
  - the tree is balanced on placement estimates, and the late port
    registers hang below `clk_free_5_net`, a BUFx24 that drives two middle
    buffers 65 um away (28.5 ps of wire): each fix pass now mends the
    slowest wire on the clock path of each port register more than 20 ps
    inside the bound after the mean, and gives a clock net over 85 ps behind
    the strongest driver the trunk's rule or, having it, routes it again
    (`flow/port_skew.tcl`);
  - the clock rule's double width is an even multiple of M6's and M7's
    minimum, which the kit's M6.W.3 and M7.W.3 forbid on a piece shorter
    than 641 nm: the rule is now triple width, for the trunk too
    (`flow/cts.tcl`). The spacing fault of cl08's widened net was not
    explained.
- **cl09 stopped in its third fix pass** (commit 8f790ba, `runs/route.rst`,
  section 16): a whole `make signoff` from an empty build folder on a fresh
  clone, which the kernel stopped at 05:05 for want of memory while trial
  tr07 ran beside it. It showed that the trunk rule's width changes no
  figure of the tree stage and that the route stage routed clean with it,
  and that a net's rule does not fix its route: the first fix pass's route
  of changes drew `clk_free_5_net` mostly on M6 and took the late port
  registers from +70.8 to +37.2 ps after the mean, and the second pass's
  route of every net drew it over M5 and put them back at +72.4 ps. Every
  fix pass now judges such nets again (commit fed5d80); trial tr08 routed
  that net again alone beside kept wires, which took its wire delay from
  36.3 to 14.5 ps and its slew from 110.4 to 47.2 ps (router clean, not
  signed off). Trial tr07, the changed third pass on cl09's second, was
  stopped in its route at the end of the working session. A whole run of the
  present flow, about five and a half hours with the ECO, is the next step;
  until it passes, the design is not signed off.
- **The fifth ECO pass routes a widened clock net beside kept wires**, as
  in cl08, where that route left the spacing fault above; the fix passes
  now widen or route again such nets in the base, so that the ECO should
  find them with the rule, but a net that first needs it at the tapeout
  limit still gets it there.
- **The fifth ECO pass was judged by sign-off alone**: no later pass
  reads its route. Its wider clock net moved hold at FF from +6.0 to
  +5.6 ps (soce3); a clock net that needs the rule in another build
  could move hold further.
- **Repeated code**: `eco/far_loads.tcl` repeats the session set-up of
  `eco/eco.tcl` (reading the database, the constraints and the
  extraction; `duplicates` finds the run at lines 51 to 57 and 88 to 94).
  It is left as is, so that the ECO scripts stay those that made cl07b
  and the release; a shared procedure would change the inputs of every
  ECO pass.
- **Detailed routing does not repeat exactly**: cl01's route stage gave
  805,417 um and 801,807 vias from the same placement, tree and global
  route as r03 (805,378 um, 801,884 vias) on eight threads, and cl08's
  805,423 um and 801,805 vias from the same global route as cl05's
  (805,436 um, 801,309 vias) on twelve, and cl09's 805,644 um from a
  tree that differs only in the trunk rule's width. The cause was not
  found. cl08 shows what this costs: its base fails sign-off where cl06
  passed (see above).
- **Two detailed routes side by side** (about 19 GB each) leave the 47 GB
  machine with little memory; the flow's runs should not overlap their
  routes, nor a trial's: cl09 was stopped by the kernel when tr07 ran
  beside its third fix pass. A stage whose route of changes fails now holds its own session's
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

The last whole runs are soc06 on the base and soce3 on the tapeout
database, both from the same `make THREADS=12 signoff
SIGNOFF_FLAGS=--record` in the clean checkout cl07b (commit 72636a7);
both gave **SIGNOFF PASS** and wrote their figures to `runs/signoff.csv`
(`runs/eco.rst`, section 16). DRC runs on a sample of 124 of the die's
620 windows.

| Check | Base, soc06 | Tapeout, soce3 |
|---|---|---|
| lock, size, placement, structure, design, grid, bench, coverage, crossings, macros, parasitics, corners, gatesim, power, equiv, exceptions, constrained, sdc, rtl, mutants, routing, drc, lvs, goals | pass | pass |
| slack | pass: setup +24.8 ps SS, hold +8.1 ps FF (5 ps) | pass: setup +27.9 ps SS, hold +5.6 ps FF (10 ps) |
| electrical | pass: worst 137.0 ps (150 ps) | pass: worst 95.0 ps (100 ps) |
| clocks | pass: pin slew 54.3 ps at TT | pass: pin slew 56.3 ps at TT |
| ir | pass: 2.36% VDD, 2.39% VSS | pass: 2.36% VDD, 2.39% VSS |
| frozen | N/A | pass: ports, pins, pin order, outline, logic, clock tree, M8 and M9 grid against the base |
| record | N/A (written) | N/A (written) |
| antenna, rebuilt, levels, faults | N/A | N/A |

The release runs rel03 (`signoff run signoff/pme.toml --release`) and
rel04 (`signoff run signoff/pme_eco.toml --release`) on the same
databases, commit 58e7576, gave `SIGNOFF PASS pme: 29 passed` and
`SIGNOFF PASS pme_eco: 30 passed`, the record check comparing 29
figures of each with `runs/signoff.csv`; `signoff/pending` held only
the project's own clock tree row, which `signoff` does not judge. The
earlier release runs rel01 and rel02 (commit 3fef299) were on the main
build's f14 and e08.

## Targets and measured results

The targets of the requirements are listed below against the measured
figures of both databases, all from one `make signoff` of the clean
checkout cl07b (commit 72636a7): "cl06" is the base database and "soc06"
its whole sign-off run; "cl07b" is the tapeout database, made by the ECO
on that base, and "soce3" its whole sign-off run; the own checks are the
`make` targets of the next table, run within the same `make signoff`
(`make own-checks` and `make own-checks-eco`). The tapeout database is
checked at the tapeout limits (hold uncertainty 10 ps, transition 100 ps).

| Target | Limit | Base database | Tapeout database | Runs | State |
|---|---|---|---|---|---|
| Core clock | 900 MHz (1,111 ps) | setup WNS +24.8 ps | +27.9 ps | soc06, soce3 | met |
| Control clock | 450 MHz | timed in the same run | timed | soc06, soce3 | met |
| Scan shift | 100 MHz | setup WNS +798.1 ps at SS | +798.1 ps | soc06, soce3 | met |
| Hold | 5 ps uncertainty, 10 ps for tapeout | +8.1 ps FF, +16.4 TT, +27.9 SS | +5.6 ps FF, +13.5 TT, +23.7 SS | soc06, soce3 | met |
| Max transition | 150 ps, 100 ps for tapeout | worst 137.0 ps at SS | worst 95.0 ps at SS | soc06, soce3 | met |
| Max fanout | 24 | worst 24 | worst 24 | soc06, soce3 | met |
| Clock pin slew | 60 ps at TT | 54.3 ps | 56.3 ps | soc06, soce3 | met |
| Routing, DRC, LVS | clean | pass | pass | soc06, soce3 | met |
| Port budgets | 450 / 500 / 550 / 1,000 ps | sdc and constrained checks pass | pass | soc06, soce3 | met |
| ECO disturbance | at most 3% of the base's cells | -- | 240 cells, 0.34% | cl07b, `check-eco-disturbance` | met |
| Frozen for the ECO | ports, pins, outline, grid, clock tree | -- | 0 changes | soce3 | met |
| Clock skew | 80 ps on `clk` and `ctrl_clk` | `clk` 107.5 ps SS, 80.8 ps FF; `ctrl_clk` 35.3 ps SS, 32.1 ps FF | `clk` 99.2 ps SS, 69.1 ps FF; `ctrl_clk` not measured | cl06 (`ctrl_clk` from cl07), cl07b, `check-clock-tree` | open: `clk` at SS, and at FF on the base; `ctrl_clk` on the tapeout database not measured (`signoff/pending`) |
| Insertion delay | 350 ps (420 ps `ctrl_clk`) | 387.4 ps SS, 271.8 ps FF; `ctrl_clk` 341.4 / 248.6 ps | 378.9 ps SS, 260.1 ps FF; `ctrl_clk` 343.0 / 249.6 ps | cl06, cl07b, `check-clock-tree` | open on `clk` at SS (`signoff/pending`) |
| Utilization, shape | 52% at 1.6:1 | 52.15% at 1.602:1 | 52.23% at 1.602:1 | cl06, cl07b, `check-utilization` | met |
| Die area goal | 59,000 to 60,400 um2 | 60,381 um2 | 60,381 um2 | soc06, soce3 | met |
| Placed cells | about 50,000 (3 to 5 lanes) | 59,013 placed, 70,131 after the fix stages | 70,328 | p05, cl06, cl07b | above, see record |
| SLVT share | at most 28% | 3.20% of cells | 3.19% | cl06, cl07b, `check-vt` | met |
| Hold buffers | under 8% of cell area | 4.99% (7,108 buffers) | 4.99% (7,136) | cl06, cl07b, `check-hold-buffers` | met |
| Static IR drop | 3% per rail | 2.36% VDD, 2.39% VSS | 2.36% VDD, 2.39% VSS | soc06, soce3 | met |
| Throughput | 1.5 bytes per cycle per lane | 2.013 (lowest lane) | same RTL and bench | soc06 bench | met |
| Power | workload figure | 59.3 mW | 59.3 mW | soc06, soce3 | reported |

The own checks cover the targets that `signoff` does not measure. Each is
seen to fail on its bad input (`make check-scripts-fail`, run on commit
715ccdb). Their results on the base cl06 and the tapeout database cl07b,
both within cl07b's `make signoff` (commit 72636a7), are listed below;
the base's `ctrl_clk` skew is that of cl07's own checks (commit 02492a0)
on the same database. Those runs printed `ctrl_clk` skew without judging
it; `check-clock-tree` holds it to 80 ps since commit 715ccdb, and has
not run on either database since.

| Check | Script | Result on cl06 | Result on cl07b | State |
|---|---|---|---|---|
| `check-utilization` | `scripts/utilization.tcl` | 52.15% at 1.602:1 | 52.23% at 1.602:1 | pass, within its band of 1 point |
| `check-vt` | `scripts/vt_share.tcl` | SLVT 3.20% of cells | 3.19% | pass |
| `check-hold-buffers` | `scripts/hold_buffers.tcl` | 4.99% of cell area (7,108 buffers) | 4.99% (7,136) | pass |
| `check-clock-tree` | `scripts/clock_tree.tcl` | `clk` 387.4 ps, skew 107.5 ps at SS; 271.8 ps, 80.8 ps at FF; `ctrl_clk` 341.4 ps, skew 35.3 ps at SS; 248.6 ps, 32.1 ps at FF (cl07) | `clk` 378.9 ps, skew 99.2 ps at SS; 260.1 ps, 69.1 ps at FF; `ctrl_clk` 343.0 / 249.6 ps, skew not measured | fail, listed in `signoff/pending` |
| `check-xprop` | `scripts/xprop.sh` | no unknown output after reset, no table word changed across core resets, no macro write during reset, idle lane clocks stopped | RTL check, not run again | pass |
| `scan-sim` | `scripts/scan_sim.sh` | 11,316 flops and 341 lock-up latches on eight chains, no mismatch with the resets released or held low | the same chains, no mismatch with the resets released or held low | pass |
| `check-power-sources` | `scripts/bump_sources.tcl` | 24 VDD and 28 VSS bumps, 210 and 245 feed points, file equal to the grid's | grid frozen, not run again | pass |
| `check-eco-disturbance` | `scripts/eco_disturbance.tcl` | -- | 197 added, 43 resized, 10 moved; 0.34% of 70,131; hold buffers 2 loop, 12 crossbar, 14 other | pass |

## Hand-off views

`make views` writes the views of both databases into `build/pme/views/`
(base, from `build/pme/final.odb` of cl06) and `build/pme_eco/views/`
(tapeout, from `build/pme_eco/final.odb` of cl07b); they are built files
and are not committed, and each `make signoff` writes both. The base's set
was written within soc04's `make signoff` (commit 7e49cfe, whose view
scripts are those of commit 72636a7) and the tapeout's within cl07b's
(commit 72636a7).

| View | File | Written from |
|---|---|---|
| Layout | `pme.gds` | the stage's GDS; the fakeram macros are referenced by name |
| Abstract | `pme.lef` | `write_abstract_lef` on the routed database, with the VDD and VSS pins |
| Netlist | `pme.v` | the final netlist with the scan chains |
| Parasitics | `pme_ss.spef`, `pme_ff.spef` | the final extraction; the kit has one RC rule set, so both corners carry the same file |
| Timing | `pme_ss.lib`, `pme_ff.lib` | `write_timing_model`, one corner a session, from the `func` constraints without `set_driving_cell` (and, for the ECO, `eco/tapeout.sdc` over them); on e08 the FF model's `rec_tvalid` clock-to-output started at 435 ps against 725 ps at SS (not read again on cl07b) |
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
| `make ci` | the test command: model self-test and `signoff run signoff/pme.toml --only lock,design,bench,coverage,mutants`, beside the flow through global placement (in `build/ci`, without timing-driven placement) with its constraint, macro, supply and floorplan checks; then `signoff run --early` on that placed database, and `make check-scripts-fail` |
| `make signoff` | every stage from the RTL to the GDS in `build/pme/`, then two branches side by side: the whole `signoff run signoff/pme.toml`, every own check and the base's views; and the tapeout ECO with `signoff run signoff/pme_eco.toml`, its disturbance check, its own checks and its views. Each branch writes `build/signoff/logs/base.out` or `eco.out`, shown when it ends; every part runs when another fails, and any failure fails the target. `SIGNOFF_FLAGS=--record` is passed to both sign-off runs, which then write their figures to `runs/signoff.csv` |
| `make place`, `make cts`, `make route`, `make post-route`, `make fix`, `make fix2`, `make fix3`, `make fix4`, `make final` | the flow up to that stage; `post-route` repairs on the route's extraction (made in a session of its own, `flow/extract.tcl`) and routes the nets it changed while every other net keeps its wires; `fix` to `fix4` repair four times more on the extraction of the stage before, `fix2` without splitting clock nets and routing every net, the others routing their changes (and every net, in a session of its own, where that route fails); `final` writes `final.odb`, `final.def`, `final.v`, `final.spef` and `final.gds` |
| `make eco`, `make signoff-eco`, `make own-checks-eco` | the tapeout ECO on the routed base into `build/pme_eco/` (four repair passes, each judged on the extraction of the one before, and a fifth for far loads and clock nets whose driver is the strongest; a pass with nothing to mend routes nothing), its sign-off run with the disturbance check, and the own checks on the tapeout database |
| `make views` | the hand-off views of both databases: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and the SDC of each mode |
| `make runs/layout.png`, `make runs/layout_eco.png` | the routed pictures of the base and the tapeout database |
| `make own-checks` | the own checks listed above, each run even when another fails |
| `make power-sources` | rewrites `signoff/pme.power.toml` from the power grid |
| `make check-scripts-fail` | shows each own check failing on its bad input |
| `make model` | regenerates `tests/cases/` from the reference model |

A whole sign-off run takes about 25 to 30 minutes (soc06 and soce3, side
by side), and a clean checkout's flow to the base's final database about
six and a half hours on twelve threads (cl05's stages to the route, 127
minutes, then cl06's post-route stage to its final stage, 272 minutes).
Most of a stage's time after the route goes to pin access and the first
iteration of the detailed router, which visit the whole design even when
few nets changed. The ECO's four passes took about 2 hours on cl06 (cl07:
route steps of 28, 21, 24 and 23 minutes, 19.5 to 21.6 GB peak),
and the fifth about 25 minutes (cl07b): two such routes side by side
leave the 47 GB machine with little memory.
`signoff run signoff/pme.toml --record` rewrites `runs/signoff.csv`.

`build/` is a link made by hand to a folder under `/var/cache`; a fresh
checkout builds into a plain `build/` folder.
