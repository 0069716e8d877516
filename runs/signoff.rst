..  ---------------------------------------------------------------------------
..  signoff.rst    first whole sign-off run so01
..  ---------------------------------------------------------------------------

============================
First whole sign-off run
============================

1. Run
======

Run so01 is ``signoff run signoff/pme.toml --record`` (signoff 1.6d) on the
routed database r01 and its GDS (``runs/route.rst``), with the RTL of commit
2358c6a and the configuration of commit b201386. It took 18.8 minutes and wrote the
figures of ``runs/signoff.csv``. Its verdict was SIGNOFF FAIL, with 22 checks
passed and six failed. Two of the failures were in the configuration, and
run so02 repeats the whole run after their fix, with the open items listed in
``signoff/pending``.

The checks and their results are listed below.

=============  ======  =====================================================================
Check          so01    Result
=============  ======  =====================================================================
lock           pass
size           pass    45,674 cells against a ceiling of 100,000
placement      pass
structure      fail    15 constant outputs not listed (reserved record bits, unused lane
                       bits, response bit 0); listed under ``[[allow]]`` for so02
design         pass
grid           pass
bench          pass    12 runs, ``lane_bytes_per_cycle`` 2.013
coverage       pass    99.7% of lines, 99.6% of branches
equiv          pass    compared with ``scan_enable`` = 0
crossings      fail    the shift-mode reset entry matched nothing, since shift is not
                       searched; removed for so02
macros         pass
electrical     fail    89 pins over 150 ps of slew at SS (worst 328 ps, clock leaf
                       buffers), 12 ``ctrl_clk`` leaf buffers with fanout 27 against 24
parasitics     pass
corners        pass
slack          fail    hold -51.7 ps at FF (330 endpoints), -33.7 ps at SS (60);
                       setup +11.6 ps at SS
gatesim        pass    every run on both netlists from three random starts and all ones
rtl            pass
lvs            pass    the kit has no LVS deck; pins and nets traced through the GDS
power          pass    59.4 mW
mutants        pass    28 of 30, 17 of 20 in control logic
exceptions     pass
constrained    pass
clocks         fail    65 register clock pins over 60 ps of slew at TT, worst 94.4 ps
sdc            pass
ir             fail    6.13% on VDD, 8.26% on VSS, against 3%
routing        pass
drc            pass
=============  ======  =====================================================================

Antenna, frozen, rebuilt, levels and faults had nothing to judge. The kit
has no antenna rules, and the fakeram macros have no layout, so LVS takes
them as their LEF pins.

2. Misses
=========

Hold, slew and the clock pin slew share one cause, the leaf clock nets that
global routing sent round the SRAMs (``runs/route.rst``, section 2). The
drop misses its limit by a factor of two to three. The worst VDD point lies
near (222, 33), 13 um from a bump, so the lower grid is the larger part,
while the worst VSS point lies at the south edge, 37 um from its nearest
bump. Each miss stands in ``signoff/pending`` with its figure.

3. Second run
=============

Run so02 is ``signoff run signoff/pme.toml`` with the configuration of commit
8997ca5, on the same database. It took 18.2 minutes. Its verdict is
SIGNOFF OPEN: 25 checks pass, and ir, slack, clocks and electrical fail
only on items of ``signoff/pending``. The record check compared 29 figures
with ``runs/signoff.csv`` and passed.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 69 s
   PASS  crossings    3 of 3 items passed, 171 s
   OPEN  electrical   7 of 19 items passed, 238 s
   OPEN  slack        30 of 36 items passed, 245 s
   OPEN  clocks       14 of 16 items passed, 671 s
   OPEN  ir           0 of 2 items passed, 884 s
   PASS  drc          3 of 3 items passed, 1079 s
           note: the deck ran on 124 of the die's 620 windows; --seed draws others
           note: 41123 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF OPEN pme (not signed off): 25 passed; open: ir, slack, clocks, electrical

The DRC deck ran on a sample of 124 of the die's 620 windows in both runs,
so the other windows were not checked. The markers in the 19 rules that
stock blocks break too were not judged.

5. Run so03
===========

so03 ran the whole configuration of commit d265b1b on the route r02, which
was finished and streamed without its post-route repair (route.rst, section
4). The verdict is **SIGNOFF FAIL** on setup.

.. code-block:: text

   PASS  structure    7 of 7 items passed
           note: latches that are listed: 341
   FAIL  electrical   13 of 20 items passed
           fail slew/func/SS: 138 pins over; worst ctrl_middle4/A 0.2183 ns (at most 0.15)
   FAIL  slack        29 of 36 items passed
           fail setup/func/SS: -0.39221 ns (at least 0), u_csr.commit_request_reg/QN to
                u_store.g_bank[2].u_bank.u_macro/we_in; 146 of 25194 endpoints miss
           fail hold/func/FF: -0.017493 ns (at least 0), g_lane[1].u_lane.u_filter.bucket_q[3]_reg/QN
                to g_lane[1].u_lane.u_filter.u_candidate_table.u_macro/addr_in[3]; 25 of 25192 endpoints miss
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 93.827 ps (at most 60), g_lane[3].u_lane.u_compare.pattern_q[223]_reg/CLK;
                56 of 11657 pins over
   PASS  equiv        6 of 6 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/drop/*: nothing fails under the pending row pme:ir:drop/*: remove the row

Against so02 the hold misses fell from 330 endpoints at -51.7 ps to 25 at
-17.5 ps, the fanout miss is gone, and the static drop fell from 6.13% and
8.26% to 2.38% on VDD and 2.40% on VSS with the wider upper straps and the
bumps fed as pads, so the ir and fanout rows of ``signoff/pending`` were
removed. Setup broke from +11.6 ps to -392.2 ps on the hold buffers of the
route stage's ``shift`` pass. Equivalence holds with the lane gate copies
and the storage gate copies. The run was not recorded, since it does not
pass. Its verdict line:

.. code-block:: text

   SIGNOFF FAIL pme (not signed off): 24 passed; failed: ir, slack, electrical, record;
   open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

DRC ran on 124 of the die's 620 windows and passed, with 56,479 markers in
15 rules that stock blocks also break left unjudged. Power on the
random-payload workload is 59.1 mW.

6. Run so04
===========

so04 ran the whole configuration of commit 285cae8 on the route r03, also
finished without its post-route repair.

.. code-block:: text

   SIGNOFF FAIL pme (not signed off): 25 passed; failed: record; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults
           fail setup/func/SS: -0.017272 ns (at least 0), g_lane[0].u_lane.u_compare.byte_equal_q[7]_reg/QN
                to g_lane[0].u_lane.u_compare.match_count_q[11]_reg/D; 4 of 25194 endpoints miss
           fail hold/func/FF: -0.022597 ns (at least 0), g_lane[0].u_lane.u_compare.stage_length_q[16]_reg/QN
                to g_lane[0].u_lane.u_compare.length_mask_q[20]_reg/D; 24 of 25192 endpoints miss
           fail slew/func/SS: 78 pins over; worst g_lane[1].u_lane.u_compare.pattern_q[202]_reg/D 0.2194 ns
           fail slew/func/TT: 148.23 ps (at most 60), g_lane[0].u_lane.u_compare.length_mask_q[20]_reg/CLK;
                85 of 11657 pins over
   PASS  ir           2 of 2 items passed

Every check passes but ``record`` and the three open on ``signoff/pending``.
The static drop is 2.40% on VDD and 2.43% on VSS, and power 59.0 mW.
``record`` fails because the core, die, slack, endpoint and wire length
figures differ from those of so01 in ``runs/signoff.csv``, which is rewritten
only once a run passes. DRC passed on the same sample of windows.

7. Run so05
===========

so05 ran the whole configuration of commit cc25fec on the database of the
fix run f04 (route.rst, section 6): the route r03 taken through the
post-route stage and the fix stage, with the fix stage's margins of f04
(8 ps setup, 6 ps hold). The verdict is **SIGNOFF FAIL**.

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
           fail slew/func/SS: 17 pins over; worst wire25118/A 0.2248 ns (at most 0.15), _75093_/A 0.2051 ns
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.011361 ns (at least 0), g_lane[0].u_lane.u_compare.length_mask_q[16]_reg/QN
                to g_lane[0].u_lane.u_compare.match_count_q[11]_reg/D; 3 of 25234 endpoints miss
           fail hold/func/FF: -0.005599 ns (at least 0), g_lane[0].u_lane.u_compare.stage_length_q[18]_reg/QN
                to g_lane[0].u_lane.u_compare.length_mask_q[30]_reg/D; 2 of 25232 endpoints miss
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at
                56.994 33.597 um, on M2 at 56.994 69.237 um, ...
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*: nothing fails under the pending row pme:clocks:slew/*: remove the row
   FAIL  drc          2 of 8 items passed
           fail rule/M2.S.6: 553 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 2421 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           fail rule/V1.M2.EN.2: 31105 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  routing      5 of 15 items passed
           fail rules/Corner_Spacing/M2: 947 ...
           fail rules/Corner_Spacing/M3: 4990 ...
           fail rules/Min_Area/M2: 22626 ...

   SIGNOFF FAIL pme (not signed off): 22 passed; failed: routing, drc, lvs, clocks, record;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Against so04 on r03, the clock pin slew is met (49.8 ps at TT against
60 ps, so the ``clocks`` row of ``signoff/pending`` is to be removed), the
transition misses fell from 78 pins to 17 (worst 224.8 ps, at the input
of the repeater ``wire25118``; which stage inserted it was not traced), setup from
-17.3 ps on 4 endpoints to -11.4 ps on 3, and hold from -22.6 ps on 24
endpoints to -5.6 ps on 2. Equivalence holds with the split clock cells.
The static drop is 2.42%, and power 59.2 mW.

The routed database itself is broken, though. The router reported no
violation, but the ``routing`` and ``drc`` checks find tens of thousands of
minimum-area, corner-spacing and via-enclosure misses, and five M2 shapes of
the database are missing from the GDS. A ``--only routing`` run on the
databases before each stage (configurations that only point ``[files]`` at
them, not kept) reads the route r03 clean (6 of 6 items) and the
post-route database already broken (5 of 20 items, 22,530 minimum-area
misses on M2), so the breakage is already there after the post-route
stage. r03 routed a second time without edits passes, in the same session
and from DEF in a fresh one (trials d01 and d02, route.rst, section 6), so
it comes with the repair sessions rather than with a second route as such.
Its cause is not known. Until it is found, the flow's post-route and fix
stages give a database that cannot be signed off, and the ECO, which
reroutes the same way, has not been run.

8. Run so06
===========

so06 ran the whole configuration of commit 0e20d23, with ``--record``, on
the database of the fix run f07 (route.rst, section 7): the route r03 taken
through the post-route stage r05 and the fix stage, both routing only the
nets they changed and writing their databases before extraction.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 240 s
   OPEN  electrical   13 of 19 items passed, 596 s
           fail slew/func/SS: 5 pins over; worst lane0_5_leaf6_split3/A 0.1628 ns (at most 0.15),
                u_clocks.g_lane_gate[0].u_lane_gate.u_cell_region5_split3/CLK 0.1613 ns (at most 0.15)
   FAIL  slack        34 of 37 items passed, 598 s
           fail pending/setup/*: nothing fails under the pending row pme:slack:setup/*: remove the row
           fail hold/func/FF: -0.007637 ns (at least 0), g_lane[1].u_lane.u_filter.g_queue[5].length_q[2]_reg/QN
                to g_lane[1].u_lane.u_filter.g_queue[5].length_q[4]_reg/SI; 6 of 25231 endpoints miss,
                by 0.02197 ns in all
   PASS  routing      6 of 6 items passed, 831 s
   PASS  clocks       16 of 16 items passed, 1097 s
   PASS  ir           2 of 2 items passed, 1313 s
   PASS  drc          3 of 3 items passed, 2248 s
   PASS  mutants      2 of 2 items passed, 2280 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pme (not signed off): 26 passed; failed: slack; open: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met at SS (+23.0 ps in the final timing), so the setup row of
``signoff/pending`` was removed after this run; ``slack`` failed only on
that row and on hold. Hold misses by 7.6 ps at FF on 6 endpoints, and 5
pins are over 150 ps at SS (worst 162.8 ps), all on nets of the clock
split. Routing, DRC and LVS pass again, as on r03. The clock pin slew is
57.6 ps at TT, the static drop 2.41%, and power 59.2 mW. The six hold paths pass gate
and buffer copies that the post-route and fix stages made; their new nets
were timed from placement until they were routed.


9. Run so07
===========

so07 ran the whole configuration of commit 43c368f (without ``--record``)
on the base database of the third fix pass f13 (route.rst, section 8):
f07 taken through a second pass that routed every net again (f12) and a
third that routed only its own changes.

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 301 s
           fail slew/func/SS: 3 pins over; worst lane0_5_leaf6_split3/A 0.1792 ns (at most 0.15),
                lane0_5_leaf6_split1/A 0.1721 ns (at most 0.15)
   FAIL  slack        36 of 37 items passed, 307 s
           fail pending/hold/*: nothing fails under the pending row pme:slack:hold/*: remove the row
   PASS  lvs          7 of 7 items passed, 427 s
   PASS  ir           2 of 2 items passed, 967 s
   PASS  routing      6 of 6 items passed, 1062 s
   PASS  mutants      2 of 2 items passed, 1172 s
   PASS  drc          3 of 3 items passed, 1201 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF FAIL pme (not signed off): 27 passed; failed: slack; open: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

Hold is met at every corner and mode for the first time: +7.3 ps at FF
(``byte_equal_q[20]`` to ``byte_equal_q[19]/SI`` in lane 3's compare unit),
+14.3 ps at TT and +21.7 ps at SS. Setup is met by +14.8 ps at SS on the
output budget of ``ing_credit_clear`` and by +30.2 ps between registers.
``slack`` failed only on the hold row of ``signoff/pending``, which was
removed after the run. The three transition misses are the gate copy's net
of section 8 of the route record, 179.2 ps at SS. Routing, DRC and LVS
pass; the clock pin slew is 57.0 ps at TT, the static drop 2.41%, and power
59.3 mW at the workload. The own checks on f13 pass except
``check-clock-tree`` at SS: ``clk`` insertion 371.4 ps and skew 91.1 ps
(latest at ``u_core_reset_sync.stage1_q_reg``), against 350 and 80 ps; FF
passes with 266.4 and 74.2 ps, and ``ctrl_clk`` with 333.7 ps at SS.

10. Run so08
============

so08 ran the whole configuration of commit a2309d7 with
``--record`` on the base database of the fix run f14 (route.rst, section
8). The transition row of ``signoff/pending`` was removed while the run
was under way, after f14's final timing showed no pin over 150 ps; the run
had read the file at its start, and its one failure is that row:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 191 s
           fail pending/slew/*: nothing fails under the pending row pme:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 195 s
   PASS  lvs          7 of 7 items passed, 333 s
   PASS  routing      6 of 6 items passed, 661 s
   PASS  mutants      2 of 2 items passed, 762 s
   PASS  ir           2 of 2 items passed, 786 s
   PASS  drc          3 of 3 items passed, 958 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pme (not signed off): 27 passed; failed: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every measured item passes. Setup +16.8 ps at SS (the output budget of
``ing_credit_clear``; +28.3 ps between registers), hold +0.7 ps at FF
(``pattern_q[103]`` to ``pattern_q[80]/SI`` in lane 0's compare unit),
+14.2 ps at TT and +21.9 ps at SS; worst transition 123.5 ps at SS, worst
fanout 24 of 24; clock pin slew 55.5 ps at TT; static drop 2.41%; power
59.3 mW. The run was repeated with the row gone (so09).

11. Run so09
============

so09 ran the whole configuration of commit 67065b2, with ``--record`` and
an empty ``signoff/pending``, on the same database as so08 (fix run f14).
``runs/signoff.csv`` holds its figures.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 258 s
   PASS  slack        36 of 36 items passed, 261 s
   PASS  routing      6 of 6 items passed, 860 s
   PASS  ir           2 of 2 items passed, 964 s
   PASS  mutants      2 of 2 items passed, 964 s
   PASS  drc          3 of 3 items passed, 1055 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base database is signed off at the base limits: setup +16.8 ps at SS,
hold +0.7 ps at FF, worst transition 123.5 ps, fanout 24 of 24, clock pin
slew 55.5 ps at TT, static drop 2.41%, power 59.3 mW, DRC on its sample
windows, LVS and routing clean. The own checks on f14 pass except
``check-clock-tree`` at SS (``clk`` insertion 374.3 ps and skew 93.7 ps
against 350 and 80 ps), which ``signoff`` does not measure.

12. Release runs rel01 and rel02
================================

With the base signed off in so09 and the tapeout database in soe03, both
configurations were run with ``--release`` on the same databases (commit
3fef299), side by side:

.. code-block:: text

   signoff run signoff/pme.toml --release
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/pme_eco.toml --release
   PASS  frozen       10 of 10 items passed, 287 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS pme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars pass for both, and ``record`` found each run's figures
equal to ``runs/signoff.csv``. Release 1.0 is still not made: the
databases were built stage by stage in the main build, not by one ``make
signoff`` from a clean checkout, which stops in the post-route stage
(route.rst, section 9), and the own clock tree check fails at SS on both.
