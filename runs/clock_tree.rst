..  ---------------------------------------------------------------------------
..  clock_tree.rst    clock tree runs c03 to c07, delay chains after routing
..  ---------------------------------------------------------------------------

=====================
Clock tree runs
=====================

1. Cause
========

The trial tree c02 gave 653 ps of ``clk`` insertion at SS against 350 ps,
129 ps of skew against 80 ps, and 863 ps on ``ctrl_clk`` against 420 ps.
Three causes were found in its reports. The stock builder's clock net repair
put seven buffers between the port and the root (about 190 ps) and 28 delay
buffers ahead of the divider gate. It balanced the gated branches against
the free ones only coarsely, so hold after the tree failed by 716 ps at FF.
Its RVT buffers on the kit's thin-layer wire estimate cost about 0.5 ps/um.

2. Tree as built
================

``flow/cts.tcl`` now builds the tree in the order of the design
specification, section 4.3, with one change of place. Three SLVT BUFx16f
stages, each under 120 um, carry ``clk`` from the south-east pin up the east
edge and along the central channel to a hub near (160, 96). The four lane
gates and the divider gate sit at the hub rather than at their band entries,
because placement spreads every lane over most of the core (section 4). The
gates are sized up to ICGx8DC, and the storage gates to ICGx4, both SLVT.
Below the gates the builder runs on the listed nets only, each lane split
into a storage-gate branch and west and east register branches. A tree
stage whose far loads arrive over 40 ps after its driver gets a buffer of
its own beside them. Delay buffers then balance the branches of each lane
and the lanes against each other. The SRAM clock pins come off before the
tree and get a buffer each on the nearest register leaf. The trunk nets
carry a rule of double width and spacing on M6 and M7. Setup and hold are
repaired after the tree with the constraints read again.

3. Results
==========

c03 ran on the placement p03 and c04 on the placement p04 of the current
flow. Insertion and skew are from ``scripts/clock_tree.tcl``, one corner a
session, over every register and macro clock pin. Slack is after the
repair that follows the tree.

==============================  ==============  ==============  ==============  ========
Figure                          c02             c03             c04             Limit
==============================  ==============  ==============  ==============  ========
``clk`` insertion SS / FF       653 / 404 ps    401.0 / 293.8   371.2 / 261.9   350 ps
``clk`` skew SS / FF            129 / 102 ps    82.3 / 76.8     64.8 / 51.3     80 ps
``ctrl_clk`` insertion SS / FF  863 / 819 ps    367.8 / 252.0   360.0 / 248.7   420 ps
Clock slew, worst               --              77 ps           74 ps           150 ps
Setup WNS, SS                   -132.9 ps       +25.4 ps        +16.8 ps        0
Hold WNS, FF                    -716.0 ps       +9.6 ps         +8.6 ps         0
Hold buffers                    --              9,243           8,390
Cells                           --              69,355          68,978
SLVT share                      0.3%            2.5%            2.6%            28%
==============================  ==============  ==============  ==============  ========

Insertion at SS still misses its budget by 21 ps. The trunk to the hub
takes about 110 ps and a lane gate about 30 ps, so the tree below the gates
takes about 230 ps against the 85 ps of the budget, because each lane's
registers span nearly the whole core. The last branch to arrive is each
lane's storage-gate branch (lane gate, tree, storage gate, tree), and the
balancing lifts the other branches to it. Most hold buffers sit on scan hops
that cross between branches. The tree builder did not repeat itself for
unsplit lanes, and the split version reproduced exactly in two runs.

4. Lane band trial
==================

Placement regions were tried to hold each lane in its band, as the design
specification draws it. Four inclusive regions east of the shift tables were
filled with the lane registers and the cells that connect to one lane only,
about 9,400 to 10,000 cells each. Every global placement with them diverged.
The placer keeps a density penalty for each region, and while the bands
stayed at 0.47 to 0.68 overflow the penalty on the free cells rose until the
wire length ran away.

==================================  ===============  ==================
Run                                 Wire length      Routing overflow
==================================  ===============  ==================
No regions, timing-driven (p04)     5.97e5 um        0
Regions, timing-driven              6.0e6 um         stopped at 64%
Regions, not timing-driven          4.1e6 um         stopped at 44%
Regions, cells near one lane too    2.2e6 um         stopped at 17%
==================================  ===============  ==================

Fenced and inclusive regions gave identical runs. Buffers added by repair
and by the tree join no region, and detailed placement would push them out
of the bands. The region script was not kept. The lanes stay unbanded, and
the insertion budget below the gates remains open.

5. Tree by region
=================

The routed database r01 read 424 ps of ``clk`` insertion at SS against the
tree's 371 ps, and route.rst section 3 traced part of the gap to the tree
builder's wire estimate. From here the tree is estimated with the routed
average of 22.6 ohm/um and 0.188 fF/um, which puts every figure below about
15% above the earlier ones. Three structures were built on the placement p05
(commit f496734, the frozen outline). The spans are the earliest and latest
register arrival of each branch at SS before balancing.

==========================================  =================  ============================================
Structure                                   Branch spans       Result
==========================================  =================  ============================================
c06: gates at the hub, kit's builder below  354 to 448 ps      stopped in the balance; lane trees 230 ps
Eight regions, kit's builder below taps     335 to 440 ps      stopped; about 11 stages to a register
Eight regions, own two-level trees (c07)    213 to 418 ps      balanced to 409 ps, 82 ps skew
==========================================  =================  ============================================

A stage of SLVT BUFx16f costs about 30 ps at SS, so the stage count decides
the insertion. The kit's builder put four to five levels below each region
tap. The own trees of ``flow/cts.tcl`` put a leaf buffer on each cluster of
at most 20 registers and a middle buffer on each group of at most eight
leaves, with the storage gate copies standing in for leaves. A first version
clocked the storage gates from a free-running root with the lane enable ANDed
in. A review of the revised plan (design review, section 3) found that it
kept about 270 gate copies switching in idle lanes and left the gates unlike
the RTL's for the equivalence check, so the copies now hang on the lane gate
copies as in the RTL, for about 27 ps more on the largest lane branch.

The balance first inserted up to 12 delay buffers on the early east
branches, overshot by 15 ps and raised its own target in the next round, so
it now keeps the first round's target and adds only whole steps. c07 after
the balance and the repair:

.. code-block:: text

   cts          clk       ss  sinks  11317  insertion  409.1 ps (limit 350)  skew   82.2 ps (limit 80)
   cts          clk       ff  sinks  11317  insertion  293.9 ps (limit 350)  skew   68.8 ps (limit 80)
   cts          ctrl_clk  ss  sinks    352  insertion  356.5 ps (limit 420)  skew   45.3 ps (limit 80)
   cts func     ss  setup wns    -13.1  tns     -375.1  hold wns     13.4  tns        0.0

The west regions' path is the latest: the port buffer, two east-edge
repeaters and the hub reach the west column buffers at about 220 ps, and the
lane gate copy, middle and leaf add about 160 ps. The trunk, hub and column
nets are routed with double width and spacing, which the estimate does not
see, so the routed figure is the one that counts. The tree holds 615 leaf
and middle buffers, 20 lane gate copies beside the four lane gates, 320
storage gate copies and 394 delay buffers.

6. Delay chains after routing
=============================

The routed base f14 reads 374.3 ps of ``clk`` insertion and 93.7 ps of
skew at SS, against 350 and 80 ps. A scratch session on f14 with its
extraction grouped the sinks by the chain of balancing delay buffers above
them (``clk_delay_*``, each BUFx4f about 14.5 ps at SS). Every one of the
570 sinks later than 340 ps lies below one of twelve chains, and the 339
sinks later than 350 ps below four of them:

==============  =======  =====  ===================  ===============
Chain (last)    Buffers  Sinks  Arrival at SS        Sinks over 350
==============  =======  =====  ===================  ===============
clk_delay_102   7        103    299.2 to 374.3 ps    11
clk_delay_140   9        726    326.6 to 371.5 ps    31
clk_delay_174   12       171    362.9 to 370.4 ps    171
clk_delay_153   13       126    364.6 to 369.5 ps    126
==============  =======  =====  ===================  ===============

The chains were sized by the tree stage from placement estimates. Chains
153 and 174 come out late as a whole once routed, and chain 102 carries the
gate copy ``region5_split2`` of lane 0, whose far loads the third fix pass
buffered (run record of the route, section 8), so its branch spans 75 ps.

A trial (commit a5b4e6e) shortened the chains in the third fix pass, after
the far-load buffers: buffers came out of a chain whose sinks were all
late, and a late load of a chain's last buffer was moved up to an earlier
buffer's output, down to a target of 340 ps and then 345 ps with no sink
brought before 270 ps. Run on f12's database as the pass does, up to its
route, it gave:

.. code-block:: text

   fix3         delay chain clk_delay_140 (9 buffers, 726 sinks at 328.7 to 365.5 ps): 2 removed (clk_delay_133 clk_delay_134), about 28.7 ps earlier
   fix3         delay chain clk_delay_153 (13 buffers, 126 sinks at 366.7 to 371.6 ps): 2 removed (clk_delay_142 clk_delay_143), about 28.9 ps earlier
   fix3         delay chain clk_delay_174 (12 buffers, 171 sinks at 363.3 to 370.6 ps): 2 removed (clk_delay_164 clk_delay_165), about 28.8 ps earlier
   fix3 repair  ss  setup wns     -9.7  tns     -239.2  hold wns     25.4  tns        0.0

Two findings took the trial out of the flow again (commit 3a952b0):

- Chain 140 clocks the ``rec_tdata`` registers. Their paths from the
  ``rec_tready`` input, whose budget follows a lane register's clock, lost
  28.7 ps with the chain, and the setup repair left them at -9.7 ps. The
  figure was the same at both targets.
- The far-load buffers' new nets are timed from placement in that pass, so
  the session read chain 102's latest sink at 344.7 ps where the routed f14
  has 374.3 ps, and the trial left that chain alone at the 345 ps target.

Shortening a chain therefore has to be bounded by the setup slack into its
sinks, and the branch behind the far-load buffers has to be judged on its
routed wires, which puts the balance after the fix pass's own route.

A second trial bounded each shortening by the worst setup slack at SS into
the sinks that it moves, less the fix passes' setup margin of 12 ps, and
ran on f14's routed third pass (``fix3.odb`` with its extraction), where
the far-load buffers have wires. It shortened eleven chains and left chain
140 alone, whose sinks had 7.4 ps of room:

.. code-block:: text

   rebalance clk_delay_140 load clk_free_6: 371.5 to 326.6 ps, setup room 7.4 ps, skip 0
   rebalance clk_delay_153 load u_clocks.g_lane_gate\[3\].u_lane_gate.u_cell_region6: 369.5 to 364.6 ps, setup room 164.1 ps, skip 2
   fix4 before  ss  setup wns     19.4  tns        0.0  hold wns     21.9  tns        0.0
   fix4 before  ff  setup wns    192.4  tns        0.0  hold wns      0.7  tns        0.0
   fix4 repair  ss  setup wns     19.4  tns        0.0  hold wns     24.5  tns        0.0
   fix4 repair  ff  setup wns    192.4  tns        0.0  hold wns      8.4  tns        0.0

Setup kept its slack and the hold repair took FF from -15.6 ps after the
shortening to +8.4 ps, but ``clk`` still ended at 371.5 ps in chain 140
(placement estimates for the changed nets, no route). Closing the tree
this way needs a pass of its own after the third fix pass, routed and
extracted before the final stage, and chain 140 needs its ``rec_tdata``
branch held back by local delay while the rest of the chain comes in. That
pass has not been built or routed.

7. The latest sinks of the clean checkout cl06
==============================================

cl06's final database reads 387.4 ps of ``clk`` insertion and 107.5 ps of
skew at SS (``make own-checks``, ``check-clock-tree``), later than f14's
374.3 ps. A scratch session on that database at SS, with the check's own
extraction (``scripts/clock_trace.tcl``: it reads the
arrival at every ``clk`` register and macro pin, groups the late ones by
their leaf driver, and walks the latest, earliest and median sink back to
the port), gave:

.. code-block:: text

   clk sinks 11317
     over 340 ps: 678
     over 350 ps: 449
     over 360 ps: 358
     over 370 ps: 11
     over 380 ps: 10
   === latest
      135.1    124.8  clk_column_2                 BUFx24_ASAP7_75t_SL    fo   9
      155.6    155.4  clk_delay_96                 BUFx4f_ASAP7_75t_SL    fo   1
      ...      (clk_delay_97 to clk_delay_101, about 14.5 ps each)
      266.4    257.6  clk_delay_102                BUFx24_ASAP7_75t_SL    fo   4
      321.3    289.1  u_clocks.g_lane_gate[0].u_lane_gate.u_cell_region5_split2 ICGx8DC_ASAP7_75t_SL   fo   4
      348.8    348.6  u_clocks.g_lane_gate[0].u_lane_gate.u_cell_region5_split2_far140000 BUFx16f_ASAP7_75t_SL   fo   1
      371.9    368.7  u_clocks.g_lane_gate[0].u_lane_gate.u_cell_region5_split2_far139817 BUFx16f_ASAP7_75t_SL   fo   3
      387.4    387.2  lane0_5_leaf6_split3         BUFx12f_ASAP7_75t_SL   fo   3
   === earliest
      130.3    119.6  clk_hub                      BUFx16f_ASAP7_75t_SL   fo   3
      164.0    155.7  clk_column_0                 BUFx16f_ASAP7_75t_SL   fo   9
      ...      (clk_delay_1 to clk_delay_3, clk_delay_178)
      258.1    251.7  clk_free_0                   BUFx24_ASAP7_75t_SL    fo   8
      279.9    279.2  clk_free_0_leaf7             BUFx12f_ASAP7_75t_SL   fo  11

(first column: arrival at the cell's input pin in ps; second: at its
output.) The ten sinks over 380 ps all hang below the two far-load
buffers of lane 0's gate copy ``region5_split2``, on chain 102, which the
fix passes add for the clock pin slew (section 6); without them the latest
sink would be near 370 ps. The other 439 sinks over 350 ps lie below the
leaves of ``clk_free_5`` and ``clk_free_6`` (chain 140, which clocks the
``rec_tdata`` registers) and of lane 0's and lane 3's gate copies on the
long chains, as on f14. The cause is the same as in section 6: the
balancing delay chains are sized by the tree stage from placement
estimates, and the far-load buffers that the fix passes add later lengthen
one branch by about 50 ps. The miss stands in ``signoff/pending`` with this
cause.
