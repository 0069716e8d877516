..  ---------------------------------------------------------------------------
..  eco.rst    tapeout ECO: flow, trial t01 and the run on the routed base
..  ---------------------------------------------------------------------------

============
Tapeout ECO
============

1. Change
=========

The tapeout change of the requirements raises the hold uncertainty from 5 to
10 ps at SS and FF in both modes and lowers the maximum transition from 150
to 100 ps. Every other limit stays as in the base. The RTL, the pins, the
SRAMs, the power grid and the clock-tree topology are frozen, though clock
cells may be resized in place, and at most 3% of the base's instances may
be added, resized or moved. Both databases are delivered.

The two new limits are read from ``eco/tapeout.sdc`` after each mode's own
constraints, so that everything else has one source. The sign-off
configuration ``signoff/pme_eco.toml`` lists both files for each mode,
includes the locked tapeout limits, and compares the result with the base
database in its ``[frozen]`` table (ports, pins, pin order, outline, logic,
clock tree, and the grid layers V7 to M9).

2. Flow
=======

``make eco`` runs three passes on the routed base and its extraction. The
base database is ``build/pme/final.odb`` unless ``ECO_BASE`` names another
routed database with its SPEF beside it.

``eco/eco.tcl`` removes the fill and keeps the place and size of every cell
and the pins of every net. The base SPEF is read at SS and FF over a
placement estimate, so that only nets that the repair changes are
estimated. The first pass repairs in this order:

- design rules to 100 ps (``repair_design``)
- clock cells whose net is still over the limit, each swapped in place for
  the next stronger cell of its kind and flavour, for up to three passes
- hold at a margin of 6 ps over the 10 ps uncertainty, first in ``func``
  and then with the ``shift`` constraints read over them, with the test
  enable freed so that the clock passes the gates and the scan enable held,
  so that shift-mode buffers land on the chains
- design rules and hold once more, since each can undo some of the other
- transition from the extracted slews (``eco/slew_repair.tcl``, section 9):
  every signal net over 95 ps gets a stronger driver when its loads lie
  within 15 um, or else one buffer halfway to its loads, off the macros
- setup in ``func``, by resizing and buffering without pin swaps, gate
  clones or buffer removal, at a margin of 12 ps

Hold repair keeps 12 ps of setup margin and is capped at 1.3% of the
instances a mode. A pass stops before legalisation when more than 3% of
its start's cells have been added, resized or removed. Every unchanged
cell is then locked for ``detailed_placement``, so that only new and
resized cells move. Each net whose pins changed, or one of whose cells was
added, resized or moved, loses its detailed wiring and gets a new
incremental global route, while every other net keeps its wires
(``flow/incremental.tcl``). The detailed route is repeated on the nets that
the router names when it stops with DRT-1231.

``eco/finish.tcl`` places fill, renames nets that share a cell's name,
checks routing, antennas and the grid, writes the database, DEF and
netlist, and extracts one SPEF, since the kit has one set of extraction
rules. The second and third passes (``ECO_PASS=2`` and ``3``) each read the
finished database of the pass before and its extraction, mend the nets
still over 95 ps in the same way, repair hold again when they changed
anything, and route their changes; the third pass's route is finished as
the tapeout database. ``flow/gds.py`` streams the GDS. ``eco/timing.tcl``
times the base and the ECO database at the tapeout limits, one corner and
mode a session, into ``reports/before.txt`` and ``reports/after.txt``.

``make check-eco-disturbance`` counts the cells added, resized, moved and
removed against the base database, fill and decaps aside, and fails above
3% of the base's standard cells. It assigns each new hold buffer to the unit
of the registers it feeds (the loop is ``u_advance`` with the lane's
``loop_*`` registers, the crossbar is ``u_store`` with the lane-side
``response_data`` and ``pattern_q`` registers) and reports the setup slack at
those endpoints at SS before and after. ``make check-eco-scripts-fail`` shows
it failing on a case of 36 cells with five changed.

3. Trial t01
============

The base was not yet routed, so the steps up to the detailed route were
tried, with ``eco/eco.tcl`` of commit 3248ecb, on a copy of the tree database ``build/pme/cts.odb`` (63,550 cells),
with a SPEF written from the placement estimate standing in for the
extraction. The detailed route was replaced by a stop, once with a forced
DRT-1231 to exercise the retry. All figures in this section rest on
estimated parasitics and the SRAMs' typical-only views, so they are
estimates. The slack is as the ECO session reports it, with both corners
loaded and the test enables freed.

The trial's results at the tapeout limits are listed below.

===============================  ==================  ==================  =========
Figure                           Tree, before        After the repair    Limit
===============================  ==================  ==================  =========
Setup WNS / TNS, SS              -11.9 / -22.2 ps    -11.8 / -22.2 ps    0
Hold WNS / TNS, FF               -47.8 / -4,021.7    +4.0 / 0            0
Hold WNS / TNS, SS               -41.9 / -1,062.9    +21.3 / 0           0
Hold WNS, FF, ``shift``          --                  +4.0 ps             0
Slew over 100 ps, worst          1,352, 894.3 ps     4, 413.9 ps         none
Fanout over 24                   6                   0                   none
Hold buffers, area share         3,492, 2.63%        4,068, 3.03%        8%
Cells added / resized / moved    --                  1,082 / 188 / 77
Disturbance                      --                  1,270 cells, 2.00%  3%
===============================  ==================  ==================  =========

The ECO session printed these lines before its stop:

.. code-block:: text

   eco func hold ff  setup wns    182.8  tns        0.0  hold wns      4.0  tns        0.0
   eco repair   slew over limit     4  worst  413.9 ps  capacitance 0  fanout 0
   eco          changed before legalisation 1270 of 63550 cells, 2.00%
   eco          nets rerouted 2224, wires removed 0
   eco          overflow eco repair         0

The setup miss is the tree database's own and was left alone, since the ECO
repairs only hold and design rules. The four slew misses left are the
inputs of the ``ctrl_clk`` middle buffers behind the divider gate, which is
already the kit's strongest clock gate (ICGx8DC), so no swap in place can
mend them. They come from the kit's thin-layer clock wire estimate. Of the
576 hold buffers, 170 feed the crossbar's lane-side registers and none the
loop. The other 406 feed the window slots (112 endpoints, written from the
ingress beat), the control port and the table load registers. The worst
setup slack at the hold endpoints fell from 192.5 to 109.7 ps, and stayed
at 623.5 ps at the crossbar's.

The trial databases were also timed one corner a session by
``eco/timing.tcl``. Those figures are not used, because the tree database
still has clock nets named like their drivers (``clk_hub``), whose SPEF
nodes the reader could not place (STA-1652), so those nets had no
parasitics there. The finish stages rename such nets before extraction.

4. Trial t02 on the route r03
=============================

``eco/eco.tcl`` of commit 02a6d20 ran on the finished route r03
(``ECO_BASE`` at its ``final.odb`` and SPEF, in a folder of its own) up to
its global route, and was stopped before the detailed route. That version
routed every net again in full after the repair; the committed one starts
an incremental global route as the base's fix stage does
(``flow/incremental.tcl``), and repairs with margins of 12 ps of hold and
20 ps of setup, which this trial did not use (it had 4 and 2 ps).

.. code-block:: text

   eco base     ss  setup wns    -17.3  tns      -35.8  hold wns    -51.2  tns     -288.3
   eco base     ff  setup wns    202.9  tns        0.0  hold wns    -27.7  tns     -537.6
   eco base     slew over limit  2103  worst  219.4 ps  capacitance 0  fanout 0
   eco design   slew over limit    93  worst  217.4 ps  capacitance 0  fanout 0
   eco          clock cells resized 6
   eco func hold ff  setup wns    202.9  tns        0.0  hold wns      4.0  tns        0.0
   eco shift hold ff  setup wns    887.3  tns        0.0  hold wns      4.0  tns        0.0
   eco repair   ss  setup wns      2.0  tns        0.0  hold wns      7.8  tns        0.0
   eco repair   ff  setup wns    202.1  tns        0.0  hold wns      4.0  tns        0.0
   eco repair   slew over limit    86  worst  217.4 ps  capacitance 0  fanout 0
   eco          changed before legalisation 922 of 68011 cells, 1.36%
   eco          overflow eco repair         0

The figures are at the tapeout limits (10 ps hold uncertainty, 100 ps
transition) on r03's extraction, before any new route. The repair closed
hold at both corners in both modes with 1.36% of the cells changed, and the
setup repair added for this run brought SS setup from -19.4 ps to +2.0 ps.
The 86 transition misses left are nets behind the kit's strongest clock
gate (ICGx8DC) and the ``ctrl_clk`` middle buffers' inputs, which the base's
post-route stage now splits or buffers (design specification, section 4.3).

5. Run on the routed base
=========================

The ECO (run e01, commit 0e20d23 with the margins of commit ce6ab7a) was
started on the base database of the fix run f07 (sign-off run so06). Its
repair swapped the drivers of four clock nets in place
(``lane1_3_middle7`` BUFx24, ``clk_delay_102`` BUFx16f, ``clk_delay_131``
BUFx10, ``clk_delay_193`` BUFx8), inserted 15 repeaters and 56 hold buffers
for 66 endpoints, and took 4.3 minutes. Its detailed route of the changed
nets came down to one short on M6 and stayed there past its 26th
iteration, as the base's second fix pass had (route.rst, section 7). The
session ended before the route, its retry, the finish, the timing and the
sign-off run of ``signoff/pme_eco.toml``, so the ECO column below stays
empty.

==============================  ==========  ==========  ==========
Figure                          Base        ECO         Limit
==============================  ==========  ==========  ==========
Setup WNS, SS, ``func``         +25.2 ps    --          0
Hold WNS, FF, ``func``          -7.6 ps     --          0
Max transition, SS              162.8 ps    --          100 ps
Fanout                          met         --          24
Clock pin slew, TT              57.6 ps     --          60 ps
``clk`` insertion / skew, SS    366 / 95    --          350 / 80 ps
IR drop                         2.41%       --          3%
Cells                           69,589      --
Hold buffer area share          4.94%       --          8%
Added / resized / moved         --          --          3%
==============================  ==========  ==========  ==========

The base column is so06 and the own checks on f07, at the base limits
(5 ps hold uncertainty, 150 ps transition); at the tapeout limits it would
read worse.

6. Not checked in the trials
============================

In the trials of sections 3 and 4, the end of the ECO's detailed route, its retry on a router miss, its
finish, extraction and sign-off run, and the hand-off views of the routed
databases have not run.
``eco/finish.tcl`` ran on the unrouted trial database with its routing and
antenna checks taken out, and placed fill, renamed 1,099 nets, passed the
grid check and wrote the database, DEF and netlist, which ``flow/gds.py``
streamed. The views flow (``make views``) ran on a globally placed database
with a stand-in GDS, and wrote the abstract with its M9 supply pins, both
modes' constraints and both corners' timing models. The MCMM scenes of this
OpenROAD version were tried for repairing both modes in one session, but
``func`` lost its clocks there, so the flow reads the ``shift`` constraints
over ``func``'s instead.

6. Trials of the route on f07
=============================

The ECO shares the route of the changes with the base's fix stages
(``flow/incremental.tcl``), and its repair on f07 gives a net of the same
name and place as the second fix pass's, ``net39465``, with the same M6
short. Each retry tried for the base was run on the ECO beside it
(route.rst, section 8). e02 (the kept nets near the short rerouted too)
and e03 (new guides for the shorted nets) were stopped with their base
runs. e04 (commit 43c368f with ``REROUTE_ALL_NETS=1``) routed every net
again after the same repair:

.. code-block:: text

   eco base     ff  setup wns    209.5  tns        0.0  hold wns    -12.6  tns      -87.7
   eco base     slew over limit    93  worst  162.8 ps  capacitance 0  fanout 0
   eco repair   ss  setup wns     29.4  tns        0.0  hold wns     17.3  tns        0.0
   eco repair   ff  setup wns    207.3  tns        0.0  hold wns      6.1  tns        0.0
   eco          changed before legalisation 77 of 69589 cells, 0.11%
   eco          drc 0  wire length 810897 um  vias 822363
   eco          step route              54.5 min  peak  18.0 GB
   eco    func  ss  setup wns      7.5  tns        0.0  hold wns     20.5  tns        0.0
   eco    func  ss  slew over limit   694  worst  186.7 ps  capacitance 0  fanout 0
   eco    func  ff  setup wns    186.7  tns        0.0  hold wns     -7.1  tns      -19.2

The whole route was clean, but it moved hundreds of nets that the base
had repaired to 100 ps back over the tapeout's 100 ps limit (694 pins at
SS, worst 186.7 ps), and hold at FF from +6.1 ps at the repair to -7.1 ps.
A whole route therefore cannot serve the ECO, which must keep the base's
wires. The fallback to a whole route in ``flow/incremental.tcl`` keeps the
stage from stalling, and the sign-off run then shows such misses. e04's
database was not signed off, since its base is not the one that the flow
now builds.

7. Run e05 on the signed-off base
=================================

e05 ran ``make eco`` of commit 3cdcc6e on the base database of the fix run
f14 (sign-off run so09), reading its extraction and routing only the
changed nets while 71,836 nets kept their wires. The repair inserted 27
hold buffers and 10 repeaters, resized no clock cell, and changed 37 of
69,859 cells (0.05%); its route ended clean after 26 minutes.

.. code-block:: text

   eco base     ff  setup wns    192.4  tns        0.0  hold wns     -4.3  tns       -4.3
   eco base     slew over limit    51  worst  123.5 ps  capacitance 0  fanout 0
   eco repair   ss  setup wns     16.0  tns        0.0  hold wns     16.9  tns        0.0
   eco repair   ff  setup wns    193.1  tns        0.0  hold wns      6.1  tns        0.0
   eco repair   slew over limit    42  worst  123.5 ps  capacitance 0  fanout 0
   eco          changed before legalisation 37 of 69859 cells, 0.05%
   eco          changed 37 cells; 73 nets rerouted, 36 wires removed
   eco          71836 nets keep their wires
   eco          drc 0  wire length 807041 um  vias 825513
   eco          step route              26.0 min  peak  20.2 GB
   eco    func  ss  setup wns     19.6  tns        0.0  hold wns     16.9  tns        0.0
   eco    func  ss  slew over limit    44  worst  123.6 ps  capacitance 0  fanout 0
   eco    func  ff  setup wns    189.1  tns        0.0  hold wns      6.1  tns        0.0
   eco    func  ff  slew over limit     9  worst  106.3 ps  capacitance 0  fanout 0

The disturbance check (``make check-eco-disturbance``):

.. code-block:: text

   FIGURE eco_cells_added 37
   FIGURE eco_cells_resized 0
   FIGURE eco_cells_moved 0
   FIGURE eco_disturbance_pct 0.05
   FIGURE eco_hold_buffers_loop 1
   FIGURE eco_hold_buffers_crossbar 10
   FIGURE eco_hold_buffers_other 16
   note: loop        1 endpoints, worst setup slack 970.3 ps before, 935.7 ps after
   note: crossbar   10 endpoints, worst setup slack 885.6 ps before, 856.0 ps after
   note: other      19 endpoints, worst setup slack 231.5 ps before, 231.5 ps after
   PASS check-eco-disturbance

Hold closes at the tapeout's 10 ps uncertainty in both modes (+6.1 ps at
FF by the stage's own timing), and setup holds at SS (+19.6 ps). The
transition limit of 100 ps is not met: 44 pins stay over it at SS (worst
123.6 ps, the D pin of ``byte_equal_q[8]`` in lane 0's compare unit) and 9
at FF. The design repair found 26 and then 17 violations by its own count
and buffered them, while the report in the same session counted 42; the
pins left are the same ones that the base's third fix pass left over its
own 100 ps repair target (51 in f14). Why the repair does not see them was
not found in the time available.

==============================  ==========  ==========  ==========
Figure                          Base (f14)  ECO (e05)   Limit
==============================  ==========  ==========  ==========
Setup WNS, SS, ``func``         +19.4 ps    +19.6 ps    0
Hold WNS, FF, 10 ps             -4.3 ps     +6.1 ps     0
Hold WNS, SS, 10 ps             +16.9 ps    +16.9 ps    0
Pins over 100 ps, SS            51          44          0
Worst transition, SS            123.5 ps    123.6 ps    100 ps
Cells                           69,859      69,896
Added / resized / moved         --          37 / 0 / 0  3% (2,095)
==============================  ==========  ==========  ==========

The figures are the ECO's own timing (``eco/timing.tcl``, one corner and
mode a session, at the tapeout limits) on both databases. The sign-off
run of ``signoff/pme_eco.toml`` on e05 is in section 8.

8. Sign-off run soe01 on e05
============================

soe01 ran ``make signoff-eco`` of commit 3cdcc6e on e05: the whole
``signoff/pme_eco.toml`` and the disturbance check.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 292 s
           fail slew/func/SS: 44 pins over; worst g_lane[0].u_lane.u_compare.byte_equal_q[8]_reg/D 0.1236 ns
                (at most 0.1), _75936_/Y 0.1196 ns (at most 0.1)
           fail slew/func/TT: 13 pins over; worst _54103_/A 0.1076 ns (at most 0.1), _54054_/C1 0.1069 ns (at most 0.1)
           fail slew/func/FF: 9 pins over; worst _54103_/A 0.1063 ns (at most 0.1), _54054_/C1 0.1055 ns (at most 0.1)
   PASS  slack        36 of 36 items passed, 303 s
   PASS  frozen       10 of 10 items passed, 393 s
   PASS  mutants      2 of 2 items passed, 459 s
   PASS  lvs          7 of 7 items passed, 589 s
   PASS  equiv        6 of 6 items passed, 776 s
   PASS  routing      6 of 6 items passed, 803 s
   PASS  ir           2 of 2 items passed, 908 s
   PASS  drc          3 of 3 items passed, 1085 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pme_eco: run once with --record, and commit it
   SIGNOFF FAIL pme_eco (not signed off): 28 passed; failed: electrical, record;
   not applicable: antenna, rebuilt, levels, faults
   PASS check-eco-disturbance

The tapeout database meets hold at the tapeout's 10 ps uncertainty at
every corner and mode (+6.1 ps at FF), setup at SS (+14.4 ps), and the
``frozen`` check against the base (ports, pins, pin order, outline, logic,
clock tree, and the M8 and M9 grid); the ECO netlist is equivalent to the
frozen RTL's synthesized netlist, and routing, DRC, LVS and IR pass. It
misses the tapeout's 100 ps transition limit on 44 pins at SS. The
``record`` error asks for a first ``--record`` run of this configuration,
which followed as soe02.

soe02 repeated the run with ``--record`` (commit 19758ed), which wrote the
configuration's 27 figures to ``runs/signoff.csv`` beside the base's:
``SIGNOFF FAIL pme_eco (not signed off): 28 passed; failed: electrical``,
with the same 44 pins over 100 ps at SS.

Why the design repair leaves them
---------------------------------

A scratch session on e05's database with its extraction read over the
placement estimate (the ECO's own order) counted 44 pins over 100 ps at
SS. ``repair_design -verbose`` then reported 19 nets repaired with 2
buffers, and the count afterwards was 42. The worst driver pin,
``_75936_/Y`` at 119.6 ps, is an AND5x2 at (129, 128) whose one load, the
D pin of ``byte_equal_q[8]`` in lane 0's compare unit, lies 28 um away;
the extraction gives the net 13.3 fF of wire, about 0.47 fF/um. The
repair did not resize or buffer that net. This points to the repair
judging such nets by its placement estimate of the wire rather than by
the extraction, which would explain why it sees fewer misses than the
report; this reading was not confirmed in the tool's source. A repair of
the remaining pins by explicit buffering or sizing from the extracted
slews, as ``buffer_far_clock_loads`` does for clock nets, was not
written in the time available.

9. Transition repair on the extracted wires: trial e06
======================================================

``eco/slew_repair.tcl`` mends the nets that the design repair leaves. It
reads the slews that the session's timing gives with the base's extraction
read, and mends each signal net whose driver or loads see more than 95 ps
(5 ps under the limit, for the nets that are rerouted). The trial e06 ran
its first version, uncommitted, on f14 through ``make eco``: each net's
driver was swapped for the next stronger cell of its kind and flavour
where the net then read 95 ps or less, and otherwise a buffer went halfway
between the driver and the centre of the loads.

.. code-block:: text

   eco hold     slew over limit    42  worst  123.5 ps  capacitance 0  fanout 0
   eco          slew repair over 95 ps: 125 drivers resized, 79 buffers, 0 nets left
   eco slew     slew over limit     0  worst   95.0 ps  capacitance 0  fanout 0
   eco          changed 241 cells; 469 nets rerouted, 353 wires removed
   eco          drc 0  wire length 806753 um  vias 827634
   eco    func  ss  setup wns     19.7  tns        0.0  hold wns     16.7  tns        0.0
   eco    func  ss  slew over limit    19  worst  121.3 ps  capacitance 0  fanout 0
   eco    func  ff  setup wns    189.2  tns        0.0  hold wns      5.9  tns        0.0
   eco    func  ff  slew over limit     0  worst   96.6 ps  capacitance 0  fanout 0

The session counted no net over 95 ps after the repair, and the
extraction of the routed result counted 19 pins over 100 ps at SS. Three
causes were read from that extraction:

- Once a cell is swapped or a buffer inserted, the session times the
  edited nets from their placement estimate again, not from the
  extraction. ``place16898`` (BUFx3 to BUFx4, 66 um to its four loads)
  read 81.8 ps in the session and 116.5 ps once routed.
- A rerouted net came out longer than before: 8 to 28% more wire
  capacitance on the seven nets compared (``net19172`` 16.5 fF in the base,
  21.2 fF after).
- A buffer put halfway often landed on a macro: the net of the AND5x2
  ``_75936_`` runs from x = 129 um over lane 0's candidate table (x = 133.3
  to 150.0 um) to its load at x = 155 um. The legaliser moved the buffer
  beside the load, and the driver still saw 12.2 fF (115.8 ps).

After these edits the session's worst setup slack read -465 ps at SS
while ``report_checks`` found no path under +19.6 ps; the vertex it named
(``result_pattern_q[8]/SI`` in lane 2) had +898.7 ps, and a full timing
update (``sta::find_timing_cmd 1``) gave +19.6 ps again. The stage now
makes that update before its setup repair.

The repair was changed on these findings:

- The edit is chosen by the net's geometry, since it cannot be judged in
  the same session. A net whose loads lie within 15 um of its driver keeps
  its length when rerouted, and gets a stronger driver. Any other net, or
  one without a stronger cell of its kind, gets one buffer, a BUFx6f at
  least, halfway to the centre of its loads, or, where that point lies on
  a macro (grown by 1.5 um), at the macro's edge on the driver's side.
- A second pass (``ECO_PASS=2``) reads the first pass's finished database
  and its own extraction, and mends the nets still over 95 ps in the same
  way, then repairs hold again if it edited anything. ``make eco`` runs
  both passes.
- The final setup repair removes no buffer
  (``-skip_buffer_removal``), so that it cannot undo the repair.

10. Runs e07 and e08 on the signed-off base
===========================================

e07 ran ``make eco`` of commit 0078702 on f14: the first pass with the
rules of section 9, its finish and extraction, and the second pass. e08
(commit a30c28c) added the third pass, which read e07's second pass,
finished and extracted; the two passes before it were e07's databases,
whose code the third pass leaves unchanged (the stage stamp was brought
up to date by hand, and the first two passes were not run again).

.. code-block:: text

   eco start    slew over limit    51  worst  123.5 ps  capacitance 0  fanout 0
   eco hold     slew over limit    42  worst  123.5 ps  capacitance 0  fanout 0
   eco          slew repair over 95 ps: 38 drivers resized, 158 buffers, 0 nets left
   eco          changed 233 cells; 462 nets rerouted, 267 wires removed
   eco          71605 nets keep their wires
   eco          drc 0  wire length 806541 um  vias 828455
   eco          step route              19.1 min  peak  20.2 GB
   eco2 start   ff  setup wns    192.7  tns        0.0  hold wns      5.9  tns        0.0
   eco2 start   slew over limit    11  worst  114.0 ps  capacitance 0  fanout 0
   eco2         slew repair over 95 ps: 2 drivers resized, 15 buffers, 0 nets left
   eco2         changed 18 cells; 36 nets rerouted, 20 wires removed
   eco2         drc 0  wire length 806470 um  vias 828683
   eco3 start   slew over limit     1  worst  105.8 ps  capacitance 0  fanout 0
   eco3         slew repair over 95 ps: 0 drivers resized, 1 buffers, 0 nets left
   eco3         changed 1 cells; 2 nets rerouted, 1 wires removed
   eco3         72082 nets keep their wires
   eco3         drc 0  wire length 806443 um  vias 828697
   eco3         step route              15.6 min  peak  18.2 GB
   eco3         cells  70071  area    10523 um2  slvt   3.1%  utilisation  52.2%
   eco    func  ss  setup wns     19.7  tns        0.0  hold wns     16.6  tns        0.0
   eco    func  ss  slew over limit     0  worst   95.0 ps  capacitance 0  fanout 0
   eco    func  ff  setup wns    189.2  tns        0.0  hold wns      6.1  tns        0.0
   eco    func  ff  slew over limit     0  worst   89.8 ps  capacitance 0  fanout 0
   eco    shift ss  setup wns    797.5  tns        0.0  hold wns     16.6  tns        0.0
   eco    shift ff  setup wns    887.0  tns        0.0  hold wns      6.1  tns        0.0

The first pass left 11 pins over 100 ps on its own extraction (worst
114.0 ps), the second one, and the third none: the worst transition of
the tapeout database is 95.0 ps at SS and 89.8 ps at FF by the stage's
own timing. The second pass also put one hold buffer on a path whose
margin a stronger driver had taken (+5.9 ps to +6.1 ps at FF).

The pin that the second pass left, ``place19105/A`` at 105.8 ps, lies on
``net19106``, 51 um from a BUFx5 in lane 1 across to a buffer at x =
227 um. That net's pins and cells were unchanged by the second pass, and
it was not among the 36 nets that the pass rerouted; its extracted
capacitance was 18.2 fF after the first pass and 22.6 fF after the
second. The detailed router had redrawn it beside the second pass's
changes, so the ECO runs a pass more than its changes alone would need.

Each pass took 16 to 19 minutes of detailed routing, which visits the
whole design however few nets changed, and 18 to 20 GB.

11. Sign-off run soe03 on e08
=============================

soe03 ran ``signoff run signoff/pme_eco.toml --record`` on e08 (commit
a30c28c, the record written in commit 3fef299), then ``make
check-eco-disturbance``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 161 s
   PASS  slack        36 of 36 items passed, 169 s
   PASS  frozen       10 of 10 items passed, 201 s
   PASS  lvs          7 of 7 items passed, 340 s
   PASS  clocks       16 of 16 items passed, 424 s
   PASS  routing      6 of 6 items passed, 479 s
   PASS  equiv        6 of 6 items passed, 528 s
   PASS  mutants      2 of 2 items passed, 535 s
   PASS  ir           2 of 2 items passed, 718 s
   PASS  drc          3 of 3 items passed, 777 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pme_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   FIGURE eco_cells_added 212
   FIGURE eco_cells_resized 40
   FIGURE eco_cells_moved 14
   FIGURE eco_disturbance_pct 0.36
   FIGURE eco_hold_buffers_loop 1
   FIGURE eco_hold_buffers_crossbar 11
   FIGURE eco_hold_buffers_other 16
   note: loop        1 endpoints, worst setup slack 970.3 ps before, 935.7 ps after
   note: crossbar   11 endpoints, worst setup slack 885.6 ps before, 856.0 ps after
   note: other      19 endpoints, worst setup slack 231.5 ps before, 232.8 ps after
   PASS check-eco-disturbance

The tapeout database is signed off at the tapeout limits. The worst slew
is 95.0 ps at SS (the SI pin of ``offset_scale_q[3]`` in lane 1), 87.0 ps
at TT and 89.9 ps at FF. The worst setup path is the output budget of
``ing_credit_clear`` (+15.8 ps at SS), and between registers +29.6 ps
(``rec_tready`` to ``rec_tdata[13]``); hold is +6.1 ps at FF
(``bank_read_q[886]`` to ``bank_read_q[966]/SI`` in the store) and
+16.6 ps at SS. The mutants check caught 29 of 30 (18 of 20 in control
logic), with the same survivors as so09.

Before and after, at the tapeout limits. Timing rows are the ECO's own
timing (``eco/timing.tcl``, reports ``before.txt`` and ``after.txt``) and
the sign-off figures where named; the clock tree and cell rows are the own
checks on each database.

==================================  ================  ================  ==========
Figure                              Base (f14)        ECO (e08)         Limit
==================================  ================  ================  ==========
Setup WNS / TNS, SS, ``func``       +19.4 / 0 ps      +19.7 / 0 ps      0
Setup WNS, SS, sign-off             +16.8 ps (so09)   +15.8 ps (soe03)  0
Setup WNS, FF, ``func``             +189.0 ps         +189.2 ps         0
Setup WNS, SS / FF, ``shift``       +797.5 / +887.0   +797.5 / +887.0   0
Hold WNS / TNS, FF, ``func``        -4.3 / -4.3 ps    +6.1 / 0 ps       0
Hold WNS / TNS, SS, ``func``        +16.9 / 0 ps      +16.6 / 0 ps      0
Hold WNS, FF / SS, ``shift``        -4.3 / +16.9 ps   +6.1 / +16.6 ps   0
Pins over 100 ps, SS / FF           51 / 9            0 / 0             0
Worst transition, SS / FF           123.5 / 106.3 ps  95.0 / 89.8 ps    100 ps
Worst fanout                        24                24                24
Clock pin slew, TT                  55.5 ps (so09)    55.7 ps (soe03)   60 ps
``clk`` insertion / skew, SS        374.3 / 93.7 ps   373.0 / 92.6 ps   350 / 80
``clk`` insertion / skew, FF        258.3 / 66.0 ps   257.8 / 65.5 ps   350 / 80
``ctrl_clk`` insertion, SS / FF     325.5 / 232.2 ps  325.3 / 232.1 ps  420 ps
Static drop, VDD / VSS              2.38 / 2.41%      2.38 / 2.41%      3%
Cells                               69,859            70,071
Cell area                           10,494.2 um2      10,523.3 um2
Hold buffers, share of cell area    4.95% (7,031)     4.96% (7,059)     8%
Added / resized / moved             --                212 / 40 / 14     3% (2,095)
==================================  ================  ================  ==========

The base's hold and transition rows are at the tapeout limits, which the
base is not held to; at its own limits it passes (so09).

12. The clean checkout's ECO (cl03)
===================================

The clean checkout cl03 (run record of the route, section 10) ran the ECO
on its own base within ``make signoff``, beside the base's sign-off run.
Its three passes repaired and routed clean, and the run ``signoff run
signoff/pme_eco.toml`` failed on one check:

.. code-block:: text

   eco          slew repair over 95 ps: 38 drivers resized, 131 buffers, 0 nets left
   eco2 start   slew over limit    10  worst  121.6 ps  capacitance 0  fanout 0
   eco3 start   slew over limit     6  worst  104.3 ps  capacitance 0  fanout 0
   FAIL  electrical   13 of 19 items passed, 144 s
   slew/func/SS | 5 pins over; worst _54103_/A 0.1249 ns (at most 0.1), _54074_/A1 0.1241 ns (at most 0.1)
   SIGNOFF FAIL pme_eco (not signed off): 28 passed; failed: electrical

The five pins are the loads of one net (``net38509`` of the base), whose
driver ``wire38519``, a BUFx6f at (130.5, 141.8) um, stands at the west
edge of lane 0's candidate table while its loads lie east of it at
x = 153 um. The halfway point falls on the macro, so the repair put its
buffer at the macro's edge on the driver's side, beside the driver, and
each later pass did the same with a further BUFx6f at (131.8, 140.1) and
(131.6, 139.5) um. The wire across the macro thus stayed on a BUFx6f, and
the net read 121.6, 104.3 and 124.9 ps after the three routes. Every other
check of the run passed, among them ``frozen``, ``slack`` (setup +20.9 ps
at SS, hold +6.1 ps at FF with 10 ps of uncertainty), ``ir`` (2.39%) and
``record``.

Commit c35dc0b makes a buffer that drives a wire across a macro a BUFx16f
at least, and cl03 ran ``make signoff`` again on it (cl03b), which repeats
the ECO from its first pass on the same base.

The disturbance of the failed run was 189 cells added, 40 resized and 13
moved, 0.33% of the base's 70,031; its hold buffers were 0 in the loop,
12 in the crossbar and 23 elsewhere.

The rerun cl03b (commit c35dc0b) repeated the base's sign-off run (soc02,
SIGNOFF PASS, 27 checks passed, ``lock`` not applicable in that folder,
with ``--record``) and the ECO's first pass, which gave the buffer across
lane 0's candidate table a BUFx16f. Its second pass still read that net at
110.0 ps behind the BUFx16f (``slew_repaireco_123_net40061``), and put a
further BUFx16f beside it. The machine was then shut down, which ended the
run in its second pass: no tapeout database or sign-off run of cl03b
exists, and its build folder was lost with the machine.

13. Buffers on the routed wire (commit d1de7fe)
===============================================

A stronger buffer at the driver's end did not mend the net across the
candidate table, so the wire itself, not its driver, sets the slew. Lane
0's candidate table stands from x = 133.3 to 150.0 um and from y = 108.8
to 192.8 um; the driver stood at its west edge at y = 141.8 um and the
loads east of it at y = 116 to 128 um. The macro blocks M1 to M4, so a
wire at the loads' height either climbs to M6 over the macro or goes round
its south end; the repair placed its buffer by the straight line, which
knows neither.

The repair now reads the net's routed wire with the wire decoder
(``dbWire getShape`` crashes when called from Tcl in this OpenROAD), builds
the wire's graph (a node at each point, a via joining layers at one point,
and T-junctions joined to the segment they lie on), finds the farthest load
along it, and puts the buffer halfway along that path, at the nearest
sample of the path (every 0.5 um) off the macros. It does so where the
straight halfway point lies on a macro, where the wire is longer than 1.5
times the straight distance plus 5 um, or where the net's driver is already
a repair buffer of an earlier pass; every other net keeps the straight
rule. The driver and loads are taken at their pins' shapes rather than
their cells' centres, since a macro's pins lie at its edge. The BUFx16f
rule for a buffer that drives a wire across a macro stays.

A fourth pass now follows the third. It reads the third pass's own
extraction and routes only where a net is still over 95 ps; with nothing to
mend it costs one extraction (``finish_pass3``) and one timing session.

A dry trial (``repair_extracted_slew`` with the tapeout's 95 ps target, one
pass, no route) on cl04's route-stage database and its extraction, before
its post-route repair, placed 508 of its 753 buffers on the routed wire and
245 by the straight line, and resized 72 drivers, in 36 s. On that
database, 3,884 signal nets have their straight halfway point on a macro;
the trial read all their wires in 6.7 s. For example ``net25892`` runs
141.5 um of wire for 95.9 um of straight distance, round lane 1's candidate
table, and its buffer went to (188.7, 177.9) um, the table's east edge.

14. Trial of the ECO on cl04's second fix pass (tr05)
=====================================================

cl04 stopped before its final database (run record of the route, section
11), so the ECO of commit d1de7fe ran on its second fix pass instead,
``make ECO_BASE=build/pme/fix2.odb ECO_DIR=build/eco_fix2`` on twelve
threads. That database is routed clean and extracted, but it is not a
signed-off base: it still has 408 pins over 100 ps, the worst at 150.6 ps.

Its first pass repaired in 4.6 minutes and buffered 156 nets over the 95 ps
target on their extracted slews, 84 of them halfway along the routed wire
and 72 by the straight line, and resized 42 drivers. Among them was the
analogue of cl03's failing net, ``net38510`` (101.2 ps, five loads, 44.5
um straight from its driver), whose wire runs 94.2 um round the south end
of lane 0's candidate table; its BUFx16f went to (135.3, 99.6) um, below
the table, instead of beside the driver:

.. code-block:: text

   eco          pass 1 net net38510 (101.2 ps, 5 loads, 44.5 um to their centre, setup slack 248.2 ps): buffer BUFx16f_ASAP7_75t_L slew_repaireco_152 at (135.3, 99.6), on the route of 94.2 um

The pass's route of its changes went from 6,499 violations to 252 in one
iteration, logged DRT-1231 on the scan pin
``g_lane[2].u_lane.u_filter.g_queue[2].pattern_q[1]_reg/SI`` in the next,
and stood at 252 for the remaining iterations; its route of every net in
the same session came down to 252 and stood there too, and the pass failed
(``eco: 252 violations left by the detailed router``). The route of every
net now runs in a session of its own (run record of the route, section
11). Whether the repair on the routed wire mends the net across the
candidate table is therefore not yet known from a routed result.

15. The clean checkout's ECO on cl06 (stopped on RSZ-0074)
===========================================================

``make THREADS=12 signoff SIGNOFF_FLAGS=--record`` in the clean checkout
cl06 (commit 9751f2a) started the ECO on the signed-off base (soc03,
run record of the route, section 13). Its first pass repaired 23 slew
misses and 26 hold endpoints in func (none in shift), and the design
repair after the hold buffers then stopped the stage:

.. code-block:: text

   [INFO RSZ-0032] Inserted 26 hold buffers.
   [INFO RSZ-0033] No hold violations found.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_54935_/Y' and net '_23061_' at grid (52155, 33915): found route to 1 pins, expected 2
   Error: eco.tcl, 165 RSZ-0074

cl06's final database holds global route guides on 72,144 of its 72,158
nets (its fourth pass routed its changes in its own session, after a
global route of every net), and an OpenROAD session that reads it reports
``grt::have_routes`` as 1, so the resizer built its trees from those
guides rather than from placement; net ``_23061_`` (three pins in the
base) no longer matched its guides once a hold buffer had split it. With
every net's guides cleared after ``read_db`` the same session reports
``grt::have_routes`` as 0. ``eco/eco.tcl`` now clears them, so that the
changed nets are estimated from placement, as its comments always
assumed; the route of the changes draws new guides. Only the ECO stage's
inputs changed, so the base's stamps stand.

The first run again with the guides cleared stopped on the same line
(``Error: eco.tcl, 174 RSZ-0074``, the same pin and net), so the guides
were not the only source: the resizer probably also builds its trees from
a net's routed wire, which the hold buffer leaves reaching one of the
net's two pins. ``eco/eco.tcl`` now also removes the wires of every net
whose pins the ECO has changed before each repair that follows edits (the
design repair after the hold repair, the slew repair and the setup
repair); the route of the changes removes those wires in any case.
The third run (commit fe69f41, started at 02:05 UTC) stopped on the same
pin and net, and its new line showed that no wire had been removed:

.. code-block:: text

   [INFO RSZ-0032] Inserted 26 hold buffers.
   [INFO RSZ-0033] No hold violations found.
   eco: 0 wires of changed nets removed before the design repair
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_54935_/Y' and net '_23061_' at grid (52155, 33915): found route to 1 pins, expected 2

So the nets that the hold repair changed had no wires by then, and
neither the guides nor the wires are the source of the global routes that
the resizer reads; the cause was not found. Both changes were taken out
of ``eco/eco.tcl`` again, which is as it was in commit 9751f2a. The ECO
on cl06's base is blocked on this error. Earlier ECOs on f14 and cl03
passed the same step; what in cl06's base or in its 26 hold buffers makes
the difference was not found.

A trial in a scratch checkout (not committed), on the same base, printed
``grt::have_routes`` as 1 just before the design repair that fails, so
the session holds global routes by then, and with ``estimate_parasitics
-placement`` run there the design repair passed (``exp: second
repair_design passed``). Re-estimating every net from placement would
drop the base's extraction for the nets that the ECO did not change, so
that is not yet the fix; reading the extraction back over the estimate,
or estimating only the changed nets, is the next step.

16. The cause of RSZ-0074, and the ECO on cl06 (cl07)
=====================================================

The cause is in OpenROAD's ``repair_timing`` command itself: its Tcl body
sets the session's parasitics source to detailed routing whenever every
net of the design has wires,

.. code-block:: tcl

   if { [design_is_routed] } {
     est::set_parasitics_src "detailed_routing"
   }

and the resizer then builds a net with a wire from that wire, and any other
net from the global router's routes. cl06's base has a wire on every net
(its last pass routed its changes in a session of its own), so after the
hold repair the design repair met the hold buffer's new net ``_23061_``,
which has no wire and no route of its own, and stopped on RSZ-0074. Why
the ECOs on f14 and cl03 passed the same step was not checked; the likely
reason is that their bases left some net without a wire, so that
``design_is_routed`` was false there and the source stayed on placement. Neither the guides nor the wires that the two trials
removed were the source, which is why both stopped on the same net; the
scratch trial passed because ``estimate_parasitics -placement`` sets the
source back to placement.

``eco/eco.tcl`` now calls ``repair_timing`` through ``eco_repair_timing``,
which sets the source back to placement after each call (commit 02492a0).
The base's extraction is kept for every net that the ECO leaves, as
before, and only the edited nets are estimated from placement, as the
repair margins assume.

cl07 is ``make THREADS=12 signoff SIGNOFF_FLAGS=--record`` in the clean
checkout of cl06, pulled to that commit. Only the ECO stage's inputs had
changed, so the base's stages stood, and the base's sign-off run soc05
gave **SIGNOFF PASS pme: 28 passed** again, with soc03's figures. The
ECO's four passes ran through:

.. code-block:: text

   eco start    ff  setup wns    170.0  tns        0.0  hold wns      3.1  tns        0.0
   eco start    slew over limit    51  worst  137.0 ps  capacitance 0  fanout 0
   eco func hold ff  setup wns    170.0  tns        0.0  hold wns      6.0  tns        0.0
   eco          slew repair over 95 ps: 41 drivers resized, 145 buffers, 0 nets left
   eco          changed before legalisation 212 of 70131 cells, 0.30%
   eco          drc 0  wire length 812391 um  vias 826412
   eco          step route              28.0 min  peak  21.6 GB
   eco2 start   slew over limit    10  worst  149.6 ps  capacitance 0  fanout 0
   eco2         slew repair over 95 ps: 2 drivers resized, 16 buffers, 0 nets left
   eco2         drc 0  wire length 812576 um  vias 826729
   eco3 start   slew over limit     3  worst  104.4 ps  capacitance 0  fanout 0
   eco3         slew repair over 95 ps: 0 drivers resized, 6 buffers, 0 nets left
   eco3         drc 0  wire length 812557 um  vias 826816
   eco4 start   slew over limit     1  worst  104.4 ps  capacitance 0  fanout 0
   eco4         slew repair over 95 ps: 0 drivers resized, 1 buffers, 0 nets left
   eco4         drc 0  wire length 812595 um  vias 826836
   final        cells  70327  area    10567 um2  slvt   3.2%  utilisation  52.2%

The ECO's sign-off run soce2 on that database failed one check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 584 s
   fail slew/func/SS: 2 pins over; worst u_clocks.g_lane_gate[0].u_lane_gate.u_cell_region5_split2_far140000/A 0.1044 ns (at most 0.1), u_clocks.g_lane_gate[0].u_lane_gate.u_cell_region5_split3/SE 0.1009 ns (at most 0.1)
   SIGNOFF FAIL pme_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, among them ``frozen`` (196 cells added, 43
resized, 10 moved, 535 nets rerouted), ``slack`` (setup +26.0 ps at SS,
hold +6.0 ps at FF, +13.5 ps at TT and +23.7 ps at SS with 10 ps of
uncertainty, in both modes), ``clocks`` (clock pins 56.3 ps at TT), ``ir``
(2.39%), ``drc`` and ``lvs``. ``check-eco-disturbance``,
``check-utilization``, ``check-vt`` and ``check-hold-buffers`` passed on
the tapeout database, and ``check-clock-tree`` failed as on the base.

The two pins are of two kinds that the slew repair cannot mend:

- ``region5_split2_far140000/A`` is a clock net. Lane 0's gate copy
  ``region5_split2``, an ICGx8DC at (164.4, 143.9) um and the strongest
  clock gate of the library, drives two BUFx12f leaves beside it and two
  far-load BUFx16f, one of them 64 um to its east at (228.7, 143.4) um,
  which reads 104.4 ps at SS on a net of 30.8 fF. The ECO may only resize
  clock cells in place, and the driver has no stronger cell, so the clock
  cell swap of ``eco/eco.tcl`` left it (``clock cells resized 0``), and the
  slew repair leaves clock nets alone.
- ``region5_split3/SE`` is the last of seven clock gate test enables on
  the net that the fourth pass's BUFx16f ``slew_repaireco4_1`` drives from
  (159.1, 112.6) um, 108 um from that gate at (228.7, 150.7) um, while the
  other six lie within 45 um of the buffer (45.1 to 72.4 ps). The slew
  repair puts one buffer ahead of all of a net's loads, so each pass moved
  the same spread one buffer further, and the fourth pass's route was
  judged by no later pass.

A fifth pass, ``eco/far_loads.tcl`` (commit 72636a7), reads the fourth
pass's finished database and its extraction and mends each kind: a signal
net over 95 ps gets a buffer for the loads within 20 um of its worst load,
halfway between the driver and them, and a clock net over 95 ps whose
driver has no stronger cell gets the tree trunk's rule (double width and
spacing on M6 and M7) and is routed again, with its cells, places and sinks
unchanged. A dry run of it on cl07's final database chose:

.. code-block:: text

   eco5         net slew_repaireco4_1_net40358 (100.9 ps, worst u_clocks.g_lane_gate\[0\].u_lane_gate.u_cell_region5_split3/SE): buffer BUFx16f_ASAP7_75t_L far_loadeco5_1 at (189.2, 128.7) for 1 of 7 loads, 108.3 um from the driver
   eco5         clock net u_clocks.g_lane_gate\[0\].u_lane_gate.u_cell_region5_split2_net (104.4 ps, driver ICGx8DC_ASAP7_75t_SL): rule clock_trunk, routed again
   eco5         far-load buffers 1, clock nets widened 1
