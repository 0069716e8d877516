..  ---------------------------------------------------------------------------
..  route.rst    first routed database r01
..  ---------------------------------------------------------------------------

=======================
First routed database
=======================

1. Run
======

Run r01 took the clock tree c05 (``flow/cts.tcl`` of commit efbbd9f on the
placement p04) through ``make route final runs/layout.png`` with the route
stage of commit fd5b4f8 and the finish stage of commit 8fa1c9e, on eight
threads. The RTL is that of commit 2358c6a. Global
routing used M2 to M7 for signals and M4 to M7 for clocks, with capacity
adjustments of 0.5 on M2, 0.3 on M3 and 0.2 above. Timing after extraction
is from ``flow/final_timing.tcl``, one corner and mode a session.

The results are listed below.

==================================  ==========================  ==================
Figure                              Result                      Target
==================================  ==========================  ==================
Global route overflow               0 after each of 4 routes    0
Setup WNS, SS, global route         +1.7 ps
Hold WNS / TNS, FF, global route    -55.6 ps / -7,320 ps        0
Hold buffers added at route         775, stopped at the cap
Detailed route violations           0                           0
Antenna violations                  0                           0
Wire length, vias                   788,583 um, 800,183
Cells, cell area                    69,831, 10,438 um2
Utilization                         53.4%                       52%
Setup WNS, SS, extracted            +11.6 ps                    0
Hold WNS / TNS, FF, extracted       -51.7 ps / -6,454 ps        0
Hold WNS, SS, extracted             -33.7 ps                    0
Setup WNS, SS, ``shift``            +846.8 ps                   0
Slew over 150 ps, SS                101 pins, worst 355.6 ps    none
Detailed route                      51.2 min, 17.1 GB peak
Whole route stage                   68.4 min
Finish, timing and GDS              8.7 min
==================================  ==========================  ==================

The GDS holds the kit's cell layouts. The kit ships no layout for its
fakeram macros, so the three masters stay empty cells, read by their LEF pins.

2. Clock tree after routing
===========================

The tree that met its slew with 74 ps at the tree stage reads 372 ps at the
input of the lane 3 east leaf buffers after global routing, and 356 ps after
extraction. The net ``clknet_1_1__leaf_lane3_east`` runs 82 um from one
BUFx16f to 14 leaf buffers, and the tree builder's wire estimate did not see
it as long. Forty of the 101 slew misses are such clock nets. The skew they
cause is the cause of the hold misses, which sit on scan inputs between
branches of lanes 2 and 3 (worst ``g_lane[2].u_lane.u_filter.walk_tag_q[6]_reg/SI``,
-51.7 ps at FF). Hold repair at global routing stopped at its cap of 1% of
the instances (RSZ-0060), which was set for the trial tree.

The remaining 61 slew misses are signal pins up to 197 ps, left after the
second design repair because the extracted loads exceed the global-route
estimate. Clock and signal slew, and hold, are left to the ECO on the routed
database.

3. Clock nets at global routing
===============================

The tree was then taken through global routing alone in scratch sessions to
find why it degrades. With clock layers M4 to M7 the router used M4 and M5
for the lane 3 east leaf net, and ran it down to the south edge and along M4
round the candidate table and bank 2, since the SRAMs block M1 to M4. The
path resistance to ``clkbuf_leaf_8_lane3_east/A`` grew from 1,199 ohm in the
tree builder's estimate to 3,096 ohm. A route with no congestion passes
sends the net straight over the macros on M6 at 1,330 ohm, so the detours
come from rip-up and reroute in the congested passes. Over all 1,219 clock
nets the median path resistance was 1.47 times the estimate, and about 130
nets were over twice it.

The changes were measured at global routing, before any repair. Slew counts
clock buffer inputs over 150 ps, and hold counts failing endpoints over both
corners.

==============================================  ===============  ===============  =========  ==========
Change                                          Clock slew       Skew SS / FF     Hold FF    Hold ends
==============================================  ===============  ===============  =========  ==========
Tree, builder's estimate                        1, 150 ps        61.4 / 48.3 ps   +8.6 ps    0
As routed in r01                                35, 372 ps       119.3 / 117.2    -81.2 ps   1,152
Clock layers M5 to M7                           21, 324 ps       115.5 / 109.5    -69.5 ps   255
``repair_clock_nets`` at 60 um                  0, 96 ps         160.3 / 106.0    -58.6 ps   763
M5 to M7, adjustment 0.05 on M5 to M7           6, 262 ps        92.8 / 86.0      -38.1 ps   59
Tree D2, M5 to M7, adjustment 0.05              0, 136 ps        75.1 / 73.3      -7.1 ps    12
==============================================  ===============  ===============  =========  ==========

Tree D2 builds the tree with the routed clock wire RC (22.6 ohm/um and
0.188 fF/um, the measured averages, instead of the M5 and M6 estimate) and
places each SRAM's clock buffer beside its leaf buffer. With clock layers
M5 to M7 and a global-route adjustment of 0.05 on M5 to M7, which keeps
capacity over the macros where M6 is the only horizontal layer, it leaves no
clock slew miss and 75 ps of skew, with insertion at 376 ps at SS. Setup at
that point was -15.5 ps on two endpoints, before repair. The three changes
(``clock_layers`` in ``flow/settings.tcl``, the adjustments in
``flow/route.tcl`` and the wire RC and SRAM buffer place in ``flow/cts.tcl``)
were not run through detailed routing and are not yet in the flow.
``repair_clock_nets`` alone mends the slew but not the skew, and it stops
with a floating-point exception unless ``detailed_placement`` has run first
in the session.

4. Route r02
============

r02 routed the tree c07 (runs/clock_tree.rst, section 5) with the changes of
section 3 in the flow: clock layers M5 to M7, adjustments of 0.2 on M4 and
0.05 on M5 to M7, the routed clock wire RC in the tree stage and the SRAM
clock buffers beside their leaves. Two attempts were stopped before it. With
the repairs on global-route parasitics, every repeater and hold buffer
rerouted its nets in the global router before the next one, and the repair
of 3,156 repeaters and a few hundred hold endpoints ran past half an hour. A
repair between a global route and an incremental one then crashed the
router (signal 11 in ``GlobalRouter::addDirtyNet``). The route stage now
repairs on placement parasitics ahead of one global route (commit c0da22c).

.. code-block:: text

   route        shift hold repair stopped at its cap of 5% of the instances
   route        step repair             29.4 min  peak   2.0 GB
   route        overflow global route       0
   route grt    ss  setup wns   -394.1  tns   -15401.9  hold wns    -16.7  tns     -135.9
   route grt    ff  setup wns    184.1  tns        0.0  hold wns    -14.3  tns     -224.7
   route        step detailed_route     42.2 min  peak  18.0 GB
   route        drc 0  antennas 0  wire length 818544 um  vias 829104
   route        cells  71817  area    10583 um2  slvt   2.7%  utilisation  52.3%

The repair inserted 1,809 repeaters to the 90 ps target, 2,645 hold buffers
in ``func`` and then 3,813 more in a pass with the ``shift`` constraints
read over ``func``'s, which stopped at its cap. That pass asked for delay
that ``func`` cannot give: the worst setup path, from
``u_csr.commit_request_reg`` to the bank macros, carries a chain of about 20
of its buffers, and setup fell to -394 ps at global route. Hold is now
repaired in ``func`` alone, where the freed scan enable times every chain
hop as well (commit 9685ff1), but r02 was routed before that change.

The post-route stage was meant to remove the hold buffers on failing setup
paths, repair slew to 100 ps and hold with a 6 ps margin on the extracted
parasitics, and reroute the changed nets. On r02 it removed 1,087 such
buffers, inserted 627 repeaters and 225 hold buffers, and then failed twice:
an incremental global route stopped on the detailed routes (GRT-0703), and
the detailed router, run after a full global route, ended with a
segmentation fault during its first iteration at about 20 GB. Neither was
resolved in the time available. The sign-off run so03 therefore reads r02
without the post-route repair (section 5 of runs/signoff.rst).

5. Route r03
============

r03 routed the same tree c07 with the route stage of commit 9685ff1, which
repairs hold in ``func`` alone. It was finished and streamed without the
post-route repair, like r02.

.. code-block:: text

   route        step repair             25.4 min  peak   1.9 GB
   route        overflow global route       0
   route grt    ss  setup wns    -42.3  tns     -167.8  hold wns    -58.0  tns     -515.0
   route grt    ff  setup wns    188.6  tns        0.0  hold wns    -28.2  tns     -459.5
   route        step detailed_route     34.2 min  peak  18.0 GB
   route        drc 0  antennas 0  wire length 805378 um  vias 801884
   route        cells  68011  area    10303 um2  slvt   2.8%  utilisation  51.8%
   final        func  ss  setup wns    -17.3  tns      -35.8  hold wns    -10.4  tns      -25.4
   final        func  ff  setup wns    201.7  tns        0.0  hold wns    -22.6  tns     -155.2

Without the ``shift`` pass setup came back to -17.3 ps on four endpoints,
and the hold buffers fell from 9,950 (6.96% of the cell area) to 6,137
(4.41%). The same tree routed worse than in r02: the own check reads 396.4
ps of ``clk`` insertion and 124.8 ps of skew at SS, against 366.8 and 93.8,
and 85 clock pins over 60 ps at TT against 56, so the clock nets' global
routes vary from run to run by more than the tree's balance allows for.

6. Post-route and fix stages on r03 (r04)
=========================================

r04 is the route r03 taken through the post-route stage of commit 02a6d20
and then the new fix stage (``flow/fix.tcl``), on eight threads.

Post-route
----------

The stage extracts r03, splits slow clock nets by place (a driver copy for
each further cluster of loads, placed among them, so that no stage is
added; the divider gate, which defines ``ctrl_clk``, gets a buffer among its
loads instead; an SRAM's own clock buffer moves beside its pin), removes
hold buffers on failing setup paths, repairs design rules to 100 ps, setup
with a 10 ps margin and hold with an 8 ps margin on the extraction, and
then routes the whole design again, globally and in detail. Rerouting only
the changed nets had crashed the router twice (section 4). The full
reroute ran clean.

.. code-block:: text

   post before  ss  setup wns    -17.3  tns      -35.8  hold wns    -46.2  tns     -159.7
   post before  ff  setup wns    202.9  tns        0.0  hold wns    -22.7  tns     -223.2
   post         before slew 2103  capacitance 0  fanout 0
   post         5 hold buffers on failing setup paths removed
   post         42 slow clock nets split
   post         changed 3504 cells; wires of all 69977 routed nets removed
   post         overflow global route 0
   post         drc 0  wire length 811033 um  vias 815233
   post after   ss  setup wns    -28.2  tns      -80.3  hold wns     -1.7  tns       -1.7
   post after   ff  setup wns    189.0  tns        0.0  hold wns     -6.9  tns       -9.0
   post         after  slew 817  capacitance 0  fanout 0
   post         register clock pins over 60 ps at SS 22, worst 117.5 ps
   post         cells  69490  area    10448 um2  slvt   3.0%  utilisation  52.0%

(The slew count is against the stage's own target of 100 ps.) The repair
had reached +10.0 ps of setup and +8.0 ps of hold with its margins; the new
global and detailed routes took about 30 ps of setup and 10 ps of hold of
that back, so a repair followed by a whole new route cannot close by
itself.

Fix
---

The fix stage repairs what the post-route extraction shows and routes only
the changed nets globally (``global_route -start_incremental`` after the
database is read, ``-end_incremental`` after legalisation with every
unchanged cell locked), as the ECO does (``flow/incremental.tcl``).

- f01 kept the wires of the unchanged nets. The detailed router ended with
  a segmentation fault before track assignment, as in section 4, so the
  router fails on any mix of wired and unwired nets here. Every net now
  loses its wires after the global route and is drawn again along its
  guides, which keep the global routes of the unchanged nets.
- f02 split every slow clock net again, including those of the balance's
  BUFx4f delay buffers above gate copies that the post-route stage had
  split. That put 95 ps more on the branch of lane 0's gate copies in
  region 5 (``clk_delay_102_split1`` at 146 ps of slew), and setup fell to
  -154.7 ps and hold to -103.9 ps. Nets into other clock cells now get a
  stronger driver in place instead, and only nets into register clock pins
  are split.
- f04 split only nets into register clock pins (18) and gave the four slow
  delay buffers above the post-route stage's gate copies a stronger cell
  (``clk_delay_102`` and ``clk_delay_131`` BUFx8, ``clk_delay_75`` and
  ``clk_delay_193`` BUFx6f). The repair reached +11.7 ps of setup and
  +6.1 ps of hold with margins of 8 and 6 ps; the detailed router, drawing
  every net again along the same guides, then took 23 ps of setup and
  12 ps of hold of that back:

.. code-block:: text

   fix before   ss  setup wns    -28.2  tns      -80.3  hold wns     -1.7  tns       -1.7
   fix before   ff  setup wns    191.2  tns        0.0  hold wns     -6.9  tns       -9.0
   fix          4 clock cells into other clock cells resized
   fix repair   ss  setup wns     11.7  tns        0.0  hold wns     21.6  tns        0.0
   fix repair   ff  setup wns    191.2  tns        0.0  hold wns      6.1  tns        0.0
   fix          changed 382 cells; 727 nets rerouted, 399 wires removed
   fix          overflow global route 0
   fix          wires of the other 71093 nets removed, their guides kept
   fix          drc 0  wire length 813244 um  vias 822587
   fix after    ss  setup wns    -11.4  tns      -20.8  hold wns     17.7  tns        0.0
   fix after    ff  setup wns    193.0  tns        0.0  hold wns     -5.6  tns       -9.2
   fix          register clock pins over 60 ps at SS 0, worst 0.0 ps
   fix          cells  69807  area    10486 um2  slvt   3.1%  utilisation  52.1%

  A check on the same edits showed that no net that kept its wires had its
  guides changed by the incremental global route, so the router's crash on
  mixed databases does not come from stale guides; its cause is not known.

- f05, the fix stage of commit cc25fec, raised the margins to 25 ps of
  setup and 15 ps of hold and the hold cap to 3%. The repair reached
  +25.7 ps and +15.0 ps; after the new detailed route setup held at
  +23.0 ps, but hold at FF fell by 32 ps to -16.9 ps on the stage's own
  extraction. The router's changes are not a steady offset that a margin
  covers. f05 was not finished or signed off, because of the finding below.

.. code-block:: text

   fix repair   ss  setup wns     25.7  tns        0.0  hold wns     29.2  tns        0.0
   fix repair   ff  setup wns    191.2  tns        0.0  hold wns     15.0  tns        0.0
   fix          changed 612 cells; 1176 nets rerouted, 649 wires removed
   fix          drc 0  wire length 809141 um  vias 821084
   fix after    ss  setup wns     23.0  tns        0.0  hold wns     12.7  tns        0.0
   fix after    ff  setup wns    191.1  tns        0.0  hold wns    -16.9  tns      -50.8
   fix          cells  70006  area    10501 um2  slvt   3.1%  utilisation  52.1%

Routing check
-------------

The sign-off run so05 on f04 (runs/signoff.rst, section 7) fails the
``routing`` and ``drc`` checks with tens of thousands of minimum-area,
corner-spacing and via-enclosure misses, although the detailed router
reported none. A ``--only routing`` run on the route r03 passes, and one on
the post-route database fails the same way, so every database that the
router drew again after its wires were removed is broken, whether the
global route was full (post-route) or incremental (fix). Its cause has not
been found. Two trials on r03 without any edit both pass a ``--only
routing`` run (6 of 6 items):

- d01: r03's wires removed, the database written as DEF, and a new session
  that read the LEFs and that DEF routed it globally and in detail with the
  route stage's adjustments on eight threads (0 violations, 805,730 um of
  wire; ``runs/trials/reroute_from_def_1.tcl`` and ``_2.tcl``);
- d02: r03's wires removed and the design routed again globally and in
  detail in the same session, on six threads (0 violations, 806,220 um;
  ``runs/trials/reroute_same_session.tcl``).

So a second detailed route as such is clean, and the breakage comes with
the repair sessions: their edits (clock splits, repeaters, hold buffers,
resized cells, legalisation) or what they leave in the database (renamed
nets, the extraction's parasitic data, the read SPEF).

- f06 ran the fix stage of commit b7940d9 with its detailed route moved to
  a fresh session that read the repaired design from DEF and the guides
  from a file (``runs/trials/fix_reroute_from_def.patch``, not applied).
  The repair repeated f05's exactly (+25.7 ps setup, +15.0 ps hold); after
  the route setup read +23.3 ps and hold at FF -17.8 ps on the stage's own
  extraction. Its ``--only routing`` run still fails (5 of 19 items; 22,538
  minimum-area misses on M2 and 5,062 corner-spacing misses on M3), with
  the first misses on the same nets at the same places as in the
  post-route database (``_00001_`` at 230.049 44.325 um, ``_00006_`` at
  229.941 47.295 um).

So what the session leaves in the database is ruled out too: the misses
come with the edited design itself, and since the same nets fail at the
same places after the post-route stage and after the fix stage, most of
them come from the post-route stage's edits. Finding which edit is the next
step.
The post-route and fix stages stay in the flow, because they close the
clock pin slew and most of the slack, but their database cannot be signed
off until this is solved.

Own checks on f04
-----------------

``check-clock-tree`` reads 370.7 ps of ``clk`` insertion and 98.2 ps of
skew at SS (r03: 396.4 and 124.8), and passes at FF. ``scan-sim`` fails
before simulating: after the split, two lock-up latches are clocked from a
sibling copy of the gate that clocks the register they serve, and the
chain tracer requires the same driver. ``check-utilization``, ``check-vt``,
``check-hold-buffers``, ``check-xprop`` and ``check-power-sources`` pass.

7. Cause of the routing misses after a second route
===================================================

The misses come from ``extract_parasitics``, not from the router or the
repairs. The extraction rewrites the wires of every net in the database it
reads and drops the patch rectangles that the detailed router adds for
minimum area. The post-route and fix stages wrote their databases after
their own extraction, so every database after r03 held wires without a
single patch, while r03 and the trials d01 and d02, which were written
without an extraction in their session, kept theirs. The finish stage
already wrote ``final.odb`` before its extraction for this reason.

Two runs show it (commit of this section):

- e1: f06's edited design, read from DEF in a fresh session and routed
  globally and in detail for two iterations
  (``runs/trials/reroute_from_def_2.tcl`` with the iteration limit), holds
  131,020 patches. f06 itself, routed the same way but written after its
  extraction, holds none. So the edits were never the cause, and the
  bisection that section 6 planned is void.
- The trial ``runs/trials/extraction_drops_patches.tcl`` counts the
  patches of a database before and after ``extract_parasitics`` in one
  session. On r03 they fall from 129,430 to none:

.. code-block:: text

   TRIAL patches before extraction 129430
   TRIAL patches after extraction  0

The same rewrite is the likely cause of the router's crash on a database
that mixed wired and unwired nets (section 4 and f01): those databases had
been extracted in the session or by the stage before. A database read
without extraction (e1, with the wires of 1,029 nets removed) went through
pin access, track assignment and the first iteration of the detailed
router without a crash.

The flow now keeps extraction away from any database that is written or
routed again:

- The route's extraction runs in a session of its own
  (``flow/extract.tcl``), which renames nets apart from instances as the
  post-route stage does (``flow/net_names.tcl``) and writes only
  ``route.spef``.
- The post-route stage reads ``route.spef``, repairs, and routes only the
  nets its edits touched, with every unchanged cell locked and every other
  net keeping its wires (``flow/incremental.tcl``). It writes
  ``post_route.odb`` before extracting for its own figures.
- The global router takes a net with wires as routed and leaves it out of
  its congestion, and its incremental mode stopped on the unextracted
  route r03 with GRT-0703 (a pin without a guide segment ending on it).
  The kept wires are therefore saved as a DEF of the nets' wiring alone,
  all wires are removed, the whole design is routed globally, and the
  saved wires are read back with ``read_def -floorplan_initialize``, as
  the sign-off routing check itself reads wires. On r03 all 70,024 wired
  nets and all 129,430 patches came back. The detailed router then draws
  only the nets without wires.
- The fix stage works the same way on ``post_route.spef`` and writes
  ``fix.odb`` before its extraction. The tapeout ECO shares the same
  procedure.

Keeping the wires of unchanged nets also keeps their extraction valid, so
only the repaired nets move when they are routed, instead of every path
as in f04 and f05.

Post-route run r05
------------------

r05 ran the post-route stage of commit a58b292 on r03. The repair reached
its margins, and routing the 3,100 changed nets took 35 ps of setup back,
almost all on lane 0's compare, whose launch clock now passes
``clk_delay_102``, a BUFx4f that drives four copies of the region-5 lane
gate (50 fF, 143 ps of slew). The fix stage resizes such drivers.

.. code-block:: text

   post repair  ss  setup wns     10.0  tns        0.0  hold wns     18.8  tns        0.0
   post repair  ff  setup wns    202.9  tns        0.0  hold wns      8.0  tns        0.0
   post         changed 1619 cells; 3100 nets rerouted, 1579 wires removed
   post         overflow global route 0
   post         68398 nets keep their wires
   post         drc 0  wire length 804755 um  vias 821823
   post after   ss  setup wns    -25.0  tns      -63.8  hold wns     -1.5  tns       -1.5
   post after   ff  setup wns    208.6  tns        0.0  hold wns     -2.2  tns       -3.6
   post         after  slew 211  capacitance 0  fanout 0
   post         register clock pins over 60 ps at SS 15, worst 81.8 ps

The detailed router needed 16 iterations, the last twelve on a handful of
shorts and cut spacing misses on M6 and V5 beside kept wires, and ended
with none. A ``--only routing`` run of sign-off on ``post_route.odb``
passes all six items (wire length 804,760 um), where the same check on
r04 had failed with tens of thousands of misses.

Fix run f07
-----------

f07 ran the fix stage of commit ce6ab7a on r05. It split 11 register clock
nets, gave three delay buffers above gate copies a stronger cell
(``clk_delay_102`` and ``clk_delay_131`` BUFx8, ``clk_delay_193`` BUFx6f),
and routed its 296 changed nets while 71,306 nets kept their wires. Setup
closed at SS with 23.0 ps, but hold at FF fell by 15.6 ps from the repair
to its own extraction, on five endpoints in lanes 0 to 2. The hold paths
end on flops of the split clock nets, whose new nets were timed from
placement until they were routed.

.. code-block:: text

   fix before   ss  setup wns    -25.0  tns      -63.8  hold wns     -1.5  tns       -1.5
   fix before   ff  setup wns    210.2  tns        0.0  hold wns     -2.2  tns       -3.6
   fix repair   ss  setup wns     22.7  tns        0.0  hold wns     18.4  tns        0.0
   fix repair   ff  setup wns    210.2  tns        0.0  hold wns      8.0  tns        0.0
   fix          changed 144 cells; 296 nets rerouted, 180 wires removed
   fix          71306 nets keep their wires
   fix          drc 0  wire length 805068 um  vias 823561
   fix after    ss  setup wns     23.0  tns        0.0  hold wns      9.9  tns        0.0
   fix after    ff  setup wns    209.5  tns        0.0  hold wns     -7.6  tns      -22.0
   fix          after  slew 93  capacitance 0  fanout 0
   fix          register clock pins over 60 ps at SS 4, worst 74.1 ps

A second pass of the same stage (``FIX_PASS=2``, ``make fix2``) therefore
follows on f07's extraction. It splits nothing: a slow register clock net
gets a stronger driver in place, whose net keeps an extraction close to the
one the repair sees, and hold and setup are repaired as in the first pass.
The first pass is unchanged by the parameter, so f07 stands as the first
pass's database.

Second fix pass
---------------

The first attempt at the second pass (f08, commit ff1cf19) repaired 28 hold
endpoints with 29 buffers and 15 repeaters, and its detailed route came
down to one short on M6 after nine iterations, where it stayed for 25 more.
It was stopped. A route of the changes now ends after 30 iterations, and
any miss left then has the wires of its nets removed and is drawn again,
twice at most (commit 4a42fb6). The second attempt (f09) repeated f08's
repair and route exactly, and the router's report named the short:

.. code-block:: text

   violation type: Short
           srcs: net:_35566_ net:net39465
           bbox = (137.0840, 70.9760) - (141.1630, 71.0080) on Layer M6

The retry removed both nets' wires and routed again. The new route went
from 59 misses to one after two iterations and stayed there. f09 was
stopped in its second retry, and its cause was not looked into further.
The second pass stays in the flow as ``make fix2`` but is not part of the
chain to the GDS, so the base database is f07's.

8. The M6 short of the second fix pass
======================================

Where it lies
-------------

The short that stopped f08 and f09 lies inside a horizontal M6 corridor
between x = 130 and 150 um at y = 69.5 to 72.5 um. The kept wires that f09
saved before its route (``fix2_drc_wires.def``, read with a small script)
fill nearly every one of the 47 M6 tracks there over the short's 4 um span:
long nets of the crossbar and the lane tails, 20 to 60 um each. The net
``_35566_`` is one of them, on the track at y = 70.992 um, and
``net39465`` is a net of the pass's own repair that the router drew on the
same track. The global route of the changes sees no kept wire (it runs
with every wire removed, section 7), so it can hand a changed net a path
through a region that the kept wires fill.

Three retries
-------------

f10 (uncommitted retry): the retry also removed the wires of every kept
net within 1 um of the short on its layer (48 nets) and routed them again
on their guides. The route went from 608 misses to 61 in three iterations
and stayed there; it was stopped in its fourth.

f11 (uncommitted retry): the retry removed the two shorted nets' wires,
closed M6 to the global route within 2 um of the short
(``set_global_routing_region_adjustment``, M6 resources down by 658), and
routed globally again with every other net keeping its wires, so that the
two nets got new guides. The detailed route went from 14 misses to 7 and
then to the same short, a few nanometres from the first:

.. code-block:: text

   violation type: Short
           srcs: net:_35566_ net:net39465
           bbox = (137.0770, 70.9760) - (141.1520, 71.0080) on Layer M6

The router thus puts both nets on that track with new guides as with old
ones. The cause inside the router was not found: the stage writes no
database when its route fails, so the router's final wires of the two
nets were not read. The second retry of f11 was stopped.

f12 (``make fix2``, this commit) routes every net again after the pass's
edits (``REROUTE_ALL_NETS=1``): every wire is removed, the whole design is
routed globally and in detail, and the stage's own extraction judges the
result. A route of the changes that still has misses after its two retries
now falls back to the same whole route (``flow/incremental.tcl``), so the
tapeout ECO cannot stall the same way.

f12 ran the second pass so (commit of this section's first version). Its
repair matched f08's, then every net was routed again: the detailed router
ended clean after six iterations, and the stage took 50 minutes on eight
threads. The whole new route moved the repaired paths, as f04 and f05 had
(section 6): hold at FF fell from +8.1 ps at the repair to -14.6 ps on
three endpoints, setup at SS from +21.2 to +9.9 ps, and 580 pins came out
over the stage's 100 ps repair target.

.. code-block:: text

   fix2 before  ss  setup wns     23.0  tns        0.0  hold wns      9.9  tns        0.0
   fix2 before  ff  setup wns    209.5  tns        0.0  hold wns     -7.6  tns      -22.0
   fix2         26 clock cells resized
   fix2 repair  ss  setup wns     21.2  tns        0.0  hold wns     21.5  tns        0.0
   fix2 repair  ff  setup wns    209.7  tns        0.0  hold wns      8.1  tns        0.0
   fix2         changed 72 cells; 137 nets rerouted, 93 wires removed
   fix2         0 nets keep their wires
   fix2         drc 0  wire length 808505 um  vias 821142
   fix2 after   ss  setup wns      9.9  tns        0.0  hold wns     15.9  tns        0.0
   fix2 after   ff  setup wns    198.1  tns        0.0  hold wns    -14.6  tns      -42.2
   fix2         after  slew 580  capacitance 0  fanout 0
   fix2         register clock pins over 60 ps at SS 0, worst 0.0 ps

The three hold misses end on flops of one leaf copy in lane 0's compare
unit. Their capture clock passes the gate copy ``u_cell_region5_split2``,
an ICGx8DC at x = 164 um, which the first fix pass had given three leaf
copies at x = 228 um and one at (196, 107): about 100 um of wire with
180 ps at the leaf inputs and 74 ps in the leaf at FF. The worst FF hold
path, from the report of f12:

.. code-block:: text

   Startpoint: g_lane[0].u_lane.u_compare.byte_equal_q[17]_reg
   Endpoint: g_lane[0].u_lane.u_compare.length_mask_q[30]_reg
     24.00  206.44 ^ u_clocks.g_lane_gate[0].u_lane_gate.u_cell_region5_split2/GCLK (ICGx8DC_ASAP7_75t_SL)
     73.72  280.16 ^ lane0_5_leaf6_split3/Y (BUFx12f_ASAP7_75t_SL)
    -14.60   slack (VIOLATED)

The gate has no stronger cell. A third pass (``FIX_PASS=3``, ``make
fix3``) therefore repairs on f12's extraction, buffers the far loads of
each clock net whose driver has no stronger cell and whose loads see more
than 120 ps (``buffer_far_clock_loads``, a BUFx16f a third of the way from
each group of far loads toward the driver), and routes only its changes.
On f12's database, with the new nets estimated from placement, the two
buffers that it puts on that net take the worst hold path from -14.6 to
+5.1 ps and the leaf delay from 74 to 28 ps. The final stage reads the
third pass's database.

f13 ran the third pass of commit 43c368f on f12. It strengthened eleven
clock cells in place, inserted 207 repeaters for 217 nets over the 100 ps
repair target and 25 hold buffers, and routed its 516 changed nets while
71,362 nets kept their wires; the router ended clean after three
iterations.

.. code-block:: text

   fix3 before  ss  setup wns     21.0  tns        0.0  hold wns     15.9  tns        0.0
   fix3 before  ff  setup wns    193.8  tns        0.0  hold wns    -14.6  tns      -42.2
   fix3 repair  ss  setup wns     21.1  tns        0.0  hold wns     18.4  tns        0.0
   fix3 repair  ff  setup wns    193.9  tns        0.0  hold wns      8.1  tns        0.0
   fix3         changed 259 cells; 516 nets rerouted, 284 wires removed
   fix3         71362 nets keep their wires
   fix3         drc 0  wire length 807081 um  vias 824909
   fix3 after   ss  setup wns     16.9  tns        0.0  hold wns     21.7  tns        0.0
   fix3 after   ff  setup wns    190.4  tns        0.0  hold wns      7.3  tns        0.0
   fix3         after  slew 55  capacitance 0  fanout 0
   fix3         register clock pins over 60 ps at SS 1, worst 60.1 ps

Kept wires held the repaired paths this time: hold at FF moved from +8.1
to +7.3 ps from the repair to the stage's own extraction. But f13 buffered
no clock net: it looked for far loads after the design repair, and in that
session the gate copy's net read 100.0 ps, so its leaf inputs stayed at
179 ps (``fix3_electrical.txt``). A trial on f13's database showed the
same reading after ``repair_design``. The far loads are now buffered
before the design repair (commit db2db03, run f14).

f14 ran the third pass of commit db2db03 on f12. It put two BUFx16f on
the gate copy's net, one for the three leaf copies at x = 228 um and one
for the leaf copy at (196, 107), then repaired and routed 503 changed nets
while 71,369 kept their wires; the router ended clean.

.. code-block:: text

   fix3         clock net u_clocks.g_lane_gate\[0\].u_lane_gate.u_cell_region5_split2_net (180.4 ps):
                buffer u_clocks.g_lane_gate\[0\].u_lane_gate.u_cell_region5_split2_far1 at (207.7, 143.9) drives 3 far loads
   fix3         clock net u_clocks.g_lane_gate\[0\].u_lane_gate.u_cell_region5_split2_net (180.4 ps):
                buffer u_clocks.g_lane_gate\[0\].u_lane_gate.u_cell_region5_split2_far2 at (186.4, 119.2) drives 1 far loads
   fix3 repair  ss  setup wns     21.1  tns        0.0  hold wns     18.4  tns        0.0
   fix3 repair  ff  setup wns    193.9  tns        0.0  hold wns      8.1  tns        0.0
   fix3         changed 253 cells; 503 nets rerouted, 277 wires removed
   fix3         71369 nets keep their wires
   fix3         drc 0  wire length 807081 um  vias 825231
   fix3 after   ss  setup wns     17.2  tns        0.0  hold wns     21.9  tns        0.0
   fix3 after   ff  setup wns    190.5  tns        0.0  hold wns      0.7  tns        0.0
   fix3         after  slew 51  capacitance 0  fanout 0
   fix3         register clock pins over 60 ps at SS 0, worst 0.0 ps

The worst transition is now 123.5 ps (a data pin in lane 0's compare unit),
under the base's 150 ps. Hold at FF came out at +0.7 ps
(``pattern_q[103]`` to ``pattern_q[80]`` in lane 0's compare unit, behind
the new buffers), 7.4 ps less than the repair saw: the two new clock nets
were timed from placement until routed, as the split nets of f07 were.
f14 ran in a folder of its own while f13's sign-off run used the main
build, and its database was then taken into the main build as
``fix3.odb``.

9. A clean checkout of the flow (cl01)
======================================

cl01 cloned commit d34b759 into a folder of its own with an empty build
folder and ran ``make THREADS=8 build/pme/final.gds``, beside the ECO
runs e07 and e08.

- Synthesis wrote a netlist equal byte for byte to the main build's, and
  the stamps of the floorplan, grid, global placement, placement and tree
  stages equalled the main build's, so each of those stages read the same
  database as there. The tree's database differed as a file but wrote the
  same DEF, and its report was the same line for line.
- The route stage's repair and global route gave the same figures as r03
  (global-route slack -42.3 ps setup and -58.0 ps hold at SS). Its detailed
  route did not: 805,417 um of wire and 801,807 vias, against 805,378 um
  and 801,884 vias in r03, both with no violation. The detailed route
  therefore does not repeat exactly on eight threads; why was not found.
- The post-route stage ended in the second iteration of its detailed
  route, 70% through, right after the router's message
  ``[ERROR DRT-1231] Pin g_lane\[3\].u_lane.u_compare.pattern_q\[80\]_reg/SE
  does not have access point``, with no further line in its log. The first
  time, the ECO's second pass was routing beside it (18.7 GB each on a
  47 GB machine); started again from that stage alone, it ended at the same
  point, and a third time too.
- The stage's own retry on DRT-1231 (``flow/incremental.tcl``) destroys the
  wires of each named pin's net and routes again. It looked the pin up
  with the escapes of its brackets stripped, while the database keeps them
  (``g_lane\[3\]``), so it found no net and stopped the stage with a Tcl
  error. OpenROAD writes a script's error to standard output, not to the
  log, and the stage discarded that output, so the error showed nowhere. A
  scratch session on cl01's route found the instance under its printed
  name and not under the stripped one (net ``scan_enable_6_0_80_out``).
- Commit c512185 looks such names up as printed, without and with the
  escapes (``find_named``), for the DRT-1231 retry and for the router's
  DRC report alike, and every OpenROAD session of the flow and the ECO now
  keeps its standard output beside its log and shows its errors on a
  failure. A failing script was seen to show its error that way. (Commit
  6543c3f had first taken the stop for the process ending, and rerun the
  stage from a wrapper; that wrapper is removed again.)
- The main build's post-route run r05 read r03's route, which led to no
  such pin, so the retry had not run there before.
- cl01 was started again from the post-route stage on commit c512185. The
  router met the same pin at the same point (17:27 UTC, second iteration),
  the retry found its net and routed again, and that route went past the
  point of the earlier stops. Its violation count then fell from 15,695 to
  712 by the twelfth iteration and stayed at 712 through the twentieth,
  the last that the route of changes allows (18:00 UTC). Its 712 were 369
  LEF rule misses, 285 shorts (``_35488_`` against a slot-gate copy of
  lane 2 on M2, among others), 56 spacing misses and 2 cut shorts, spread
  over the die. The first retry, with those nets rerouted on guides kept
  off the miss's layer within 2 um, ended its 20 iterations at 712 again
  (18:26 UTC). The second retry's global route, with 5 um kept off, was
  still removing overflow at 18:57 UTC, half an hour in; a route of every
  net would come after it. The stage had written no database when this
  record was written.

The clean build folder is kept with its route and extraction, so that the
stage can be run again from there.

10. The clean checkout to the GDS (cl03)
========================================

Two changes of commit fbdee31 let the clean build through. The post-route
stage now routes every net again after its repair (``REROUTE_ALL_NETS=1``
in ``flow/route.mk``), since that repair changes some 3,000 nets and its
route of the changes is what stalled in cl02. And a route of changes that
ends with misses now goes straight to a route of every net: the two retries
on new guides had never ended clean (f09, f10, f11, cl02) and cost half an
hour or more each.

cl03 ran ``make THREADS=8 signoff`` in cl01's folder, whose stages up to
the route's extraction were current for the new commit (their stamps were
rebuilt and compared equal), on commit fbdee31 for the post-route stage and
on commit 3a952b0 from the first fix pass on. The first fix pass had been
started on commit a5b4e6e and was stopped after five minutes, when the
delay-chain trial of that commit was taken out again (run record of the
clock tree, section 6); the two commits differ only in the third pass's
code, and the stage ran again from its start. Every stage ended clean:

==========  ==============  ==============  =========  ==========  ======  =======
Stage       Setup SS (ps)   Hold FF (ps)    Slew > 100  DRC        Cells   Wire (um)
==========  ==============  ==============  =========  ==========  ======  =======
post-route  -40.2           -0.1            946         0          69,473  811,595
fix         +20.4           -1.0            79          0          69,831  807,548
fix2        +16.4           +0.3            421         0          69,875  808,231
fix3        +17.1           +4.1            32          0          70,031  807,336
==========  ==============  ==============  =========  ==========  ======  =======

The figures are each stage's own timing on its own extraction, both corners
in one session. The whole route of the post-route stage took its repair's
+16.3 ps of setup at SS to -40.2 ps, which the first fix pass repaired. The
third pass buffered the far loads of lane 0's gate copy ``region5_split2``
as in f14 (127.4 ps on that net here, 180.4 ps there). The final stage's
timing, one corner and mode a session, reads +15.9 ps of setup at SS and
+4.1 ps of hold at FF in ``func``, against +16.8 and +0.7 ps for f14, with
70,031 cells against 69,859.

The base's whole sign-off run within that ``make signoff`` gave
``SIGNOFF PASS pme: 28 passed`` (``lock`` not applicable, since the clean
folder has no lock to compare with), its ``record`` check finding every
main figure within 2% of ``runs/signoff.csv``. The own checks passed
except the clock tree at SS:

.. code-block:: text

   setup/func/SS  0.023415 ns (at least 0), rec_tready to rec_tdata[4]_reg/D
   hold/func/FF   0.004096 ns (at least 0), g_lane[0].u_lane.u_compare.byte_equal_q[17]_reg/QN to g_lane[0].u_lane.u_compare.length_mask_q[30]_reg/SI
   slew/func/SS   0 pins over; worst _71713_/A 0.1203 ns (at most 0.15)
   slew/func/TT   46.156 ps (at most 60), g_lane[3].u_lane.u_compare.pattern_q[5]_reg/CLK; 0 of 11657 pins over
   drop/VSS       2.3943 % (at most 3), 16.8 mV at clk_delay_134 (251.802, 62.1)
   FIGURE clk_insertion_ps_ss 370.2
   FIGURE clk_skew_ps_ss 90.0
   FAIL check-clock-tree ss

The tapeout branch of the same run failed on five pins over 100 ps (ECO
record, section 12), so ``make signoff`` ran again on commit c35dc0b
(cl03b), with ``SIGNOFF_FLAGS=--record``: every base stage was current, so
it repeated the base's sign-off run and the whole ECO.

11. The clean checkout on a new machine (cl04)
==============================================

The machine was replaced between sessions and its build folders were lost,
cl03's among them. cl04 is a fresh clone of commit 34fd2f0 built with
``make THREADS=8 build/pme/final.gds runs/layout.png``; the base flow's
files of that commit are those of cl03's (commit 3a952b0). The route did
not repeat cl03's exactly (805,399 um and 801,814 vias against cl03's
805,417 um and 801,807 of cl01), and the stages' own figures, both corners
in one session, were:

==========  ==============  ==============  ==========  ======  =======
Stage       Setup SS (ps)   Hold FF (ps)    DRC         Cells   Wire (um)
==========  ==============  ==============  ==========  ======  =======
route       --              --              0           68,011  805,399
post-route  -43.8           -29.7           0           69,503  811,424
fix         +8.5            -3.0            0           69,875  807,562
fix2        +9.9            +4.2            0           69,905  808,393
==========  ==============  ==============  ==========  ======  =======

The route stage's global route read -42.3 ps of setup at SS and -58.0 ps
of hold at SS before its repair (30.1 minutes); its detailed route took
28.2 minutes and 18.0 GB. The post-route stage's whole route took its
repair's +13.1 ps at SS to -43.8 ps, and its hold at FF from +8.0 to
-29.7 ps (cl03: -0.1 ps); the first fix pass repaired both. The third fix
pass's route of its changes stalled at 113 violations for 20 iterations
and went on to a route of every net, as commit fbdee31 provides. That
whole route fell from 24,399 violations to 113 by its fifth iteration and
stood there until the router stopped, 23 minutes in, so the stage failed
(``fix3: 113 violations left by the detailed router``) and wrote no
database: cl04 has no final database, and its sign-off and ECO did not run.

The router's last table of the whole route, by layer:

.. code-block:: text

   Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      4      0      1      0     31      0      4
   EOL                  3      2      0      0      0      0      0      0      0
   Metal Spacing        5      4      0      0      0      0      0      0      0
   Recheck              1      1      0      0      0      0      0      0      0
   Short               19      5      0      2      0      3      0      1      0
   eolKeepOut          18      6      0      0      0      3      0      0      0

The report of the route of changes (the whole route's was not kept) gives
two groups. The cut spacing misses on V5 lie over the candidate tables
and one pattern bank (x = 135 to 150 um and 180 to 183 um, and 252 to
255 um), on single nets, most of them clock nets of the tree or nets that
the pass created (``clk_delay_63_net``, ``clk_delay_75_net``, lane 0's
``region5_split2`` gate copy, ``net39889``): vias between M5 and M6 beside
the grid's own over the macros. The M2 and M3 shorts and end-of-line misses
lie at pins, 30 of the 113 within 1 um of one of the 155 cells that the
pass added, resized or moved (a trial of the pass up to its legalisation,
with a script that was not committed, reproduced its placement exactly,
to the same legalised wire length of 722,560.7 um). That the whole route ends at the same count as the
route of changes points at the placement and the clock nets' rules rather
than at kept wires, but the cause was not found in this session. cl03's
third pass, from a different second pass, routed clean.

A trial (tr06) took the third pass's legalised placement (the trial of the
pass up to its legalisation, written to disk), removed every wire and
routed it in a fresh OpenROAD session on six threads, with the flow's
global route settings: the detailed route went from 23,913 violations to
4,334, 3,242, 136, 7 and 0 in its first five optimization iterations
(35.5 minutes beside another route, 17.3 GB, 814,824 um and 819,511 vias),
and logged no DRT-1231. The stage's own route of every net had started
from the same placement. The difference is the session: there, the route
of changes had logged

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[2\].u_lane.u_filter.g_queue\[2\].pattern_q\[1\]_reg/SI does not have access point

in its second iteration, without stopping, and from then on neither route
in that session mended a miss: the count stood at 113 in every iteration
of the route of changes, and the route of every net came down to the same
113 and stood there. The ECO trial tr05 on cl04's second pass (ECO record,
section 14) met the same scan pin and the same standstill at 252. The
pin's cell was not moved by the pass, and nothing beside it changed.

So the route of every net that follows a failed route of changes now runs
in an OpenROAD session of its own (``flow/route_all.tcl``, called from
``route_changes`` in ``flow/incremental.tcl``): the stage writes its
design without wires, the child session routes it globally and in detail,
writes its wires as a DEF of the nets alone, and the stage reads them back
(``read_def -floorplan_initialize``, as the routes of changes already do
for kept wires) and goes on. The change touches the post-route and fix
stages' shared script, so every stage from the post-route on runs again;
the route stage stays current.

The committed fallback was then tried by itself (tr07): a session read the
same legalised placement, removed every wire and called
``route_all_nets_read_back``, which routed the design in a child session on
six threads and read its wires back. The child ended with no violation and
no DRT-1231 (32.2 minutes beside the flow run cl04b, 17.3 GB), with the
same 814,824 um and 819,511 vias as tr06, and the parent read back 72,053
routed nets and found the design routed (``design_is_routed``):

.. code-block:: text

   testA        72053 routed nets read back from the route of every net, 0 violations
   violations 0 routed 1

cl04b runs ``make THREADS=8 build/pme/final.gds runs/layout.png`` in the
clean checkout on commit fd86f10, from the post-route stage on. Its
post-route stage repeated cl04's to the figure (811,424 um and 815,381
vias, setup -43.8 ps at SS and hold -29.7 ps at FF after the route), and
so did its first and second fix passes (807,562 um and 808,393 um; setup
+9.9 ps at SS and hold +4.2 ps at FF after the second). Its third pass
started at 06:59 UTC. Its route of changes stood at 113 violations again,
as in cl04, and the stage then wrote its design without wires and started
the route of every net in a session of its own (``fix3_drc_route_all.log``),
which was in its detailed route when this was written. The session's end
stops it; the stages it finished stay current for the next run in that
folder.
