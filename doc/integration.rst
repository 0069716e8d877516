..  ---------------------------------------------------------------------------
..  integration.rst    chip integration notes for pme
..  ---------------------------------------------------------------------------

==================================
Dumaguete-PME integration notes
==================================

1. Block
========

``pme`` is a hard block of one level, placed as one of the ten scan engines of
the processor. Its die is 309.74 x 194.94 um (60,381 um2) with a core of
305.42 x 190.62 um inside a 2.16 um margin, fixed at RTL freeze. The pins
are listed below by edge. The ports and their behaviour are specified in the
interface specification, and these notes give only what the chip must
provide around them.

=====  ======  ================================================================================
Edge   Layer   Pins, in order
=====  ======  ================================================================================
West   M4      the ingress bus in bus order from the north, ``ing_valid``, ``ing_lane[1:0]``,
               ``ing_data[127:0]``, ``ing_bytes[4:0]``, ``ing_flow[15:0]``, ``ing_eop``,
               ``ing_credit_clear``, evenly spaced from 4 um below the north edge of the core
               to 4 um above its south edge, with each ``ing_credit[i]`` in the slot nearest
               the middle of lane i's quarter of the edge (lane 0 north)
East   M4      ``rec_*``, between 20 um from either corner of the core
North  M5      ``csr_*`` but ``csr_rst_n``, over the lane logic
South  M5      ``scan_*`` and ``test_mode`` over the lane logic, then ``csr_rst_n``,
               ``rst_n``, ``ctrl_phase`` and ``clk`` in that order at the east end
=====  ======  ================================================================================

The pin order is frozen for the tapeout ECO, which the ``frozen`` check of
its sign-off run holds.

2. Clock and phase
==================

``clk`` enters at the southeast corner, from the clock tap that also feeds the
neighboring engine. The insertion delay and skew inside the block are
measured from the pin over every register and macro clock pin with the
extracted parasitics, by ``make check-clock-tree`` one corner a session. The
limits are 350 ps of insertion on ``clk`` and 420 ps on ``ctrl_clk``, and
80 ps of skew on both. The figures below are those of the clean checkout
cl10 (commit 4a2fb65): ``make own-checks`` and ``make own-checks-eco`` within
its ``make signoff``, on its base and tapeout databases. Neither database
passes sign-off yet (an M6 spacing fault, README, Status), so these are the
figures of the present flow, not of a signed-off database.

==========  ==============  ======  =============  ============  ==============
Database    Clock           Corner  Insertion      Earliest      Skew
==========  ==============  ======  =============  ============  ==============
base        ``clk``         SS      370.3 ps       281.4 ps      88.9 ps
base        ``clk``         FF      251.4 ps       193.2 ps      58.1 ps
base        ``ctrl_clk``    SS      323.0 ps       292.7 ps      30.4 ps
base        ``ctrl_clk``    FF      230.8 ps       202.7 ps      28.1 ps
tapeout     ``clk``         SS      370.5 ps       281.8 ps      88.7 ps
tapeout     ``clk``         FF      252.3 ps       193.6 ps      58.7 ps
tapeout     ``ctrl_clk``    SS      323.5 ps       293.1 ps      30.4 ps
tapeout     ``ctrl_clk``    FF      231.2 ps       203.1 ps      28.1 ps
==========  ==============  ======  =============  ============  ==============

The ``clk`` figures miss their limits at SS on both databases and meet them
at FF; ``ctrl_clk`` meets its limits on both. The text that follows is of
the earlier databases cl06 and cl07b (387.4 ps and 107.5 ps at SS on the
base).

The ``clk`` figures miss their limits at SS on both databases, and the skew
at FF on the base by 0.8 ps. ``ctrl_clk`` meets its insertion limit on both
and its skew limit on the base. The ten latest ``clk`` sinks of the base, at
379 to 387 ps at SS, hang below the two far-load buffers of lane 0's gate
copy ``region5_split2``; the next latest are at 369 ps. Earlier databases of
the same tree read 374.3 ps and 93.7 ps at SS (f14) and 370.2 ps and 90.0 ps
(cl03), so these figures move with the route and the repairs by some tens of
picoseconds. The tapeout database's clock cells are the base's, in the same
places; the ECO's fifth pass routed one clock net, the output of lane 0's
gate copy ``region5_split2``, again with the trunk's double width and
spacing, which took about 8 ps off the sinks below it. The neighbor engines
balance to the tapeout database's figures.

``ctrl_phase`` comes from the chip's clock generator, synchronous to ``clk``.
It is high in the ``clk`` cycle that starts at each rising edge of the
fabric's 450 MHz clock, so ``ctrl_clk`` rises with the fabric's clock, as
given in the interface specification, section 2.2. In the other phase each
AXI4-Lite path would get one ``clk`` period instead of two, and the two sides
would sample VALID and READY on different edges. ``ctrl_phase`` arrives within 450 ps of the ``clk`` edge, has no
reset and must keep toggling through either reset.

3. Resets and credits
=====================

``rst_n`` and ``csr_rst_n`` are asynchronous and active low, and either may be
asserted alone. Each is synchronized inside the block, and the block times the
path from each pin to its synchronizer to 1.0 ns. The effect of each, and the
minimum pulse, are given in the interface specification, section 2.3.

While the core is in reset ``ing_credit_clear`` is high. The sender then holds
no credits and sends nothing, and any beat is ignored. It must discard the
rest of every packet that it had started, and its first beat on each lane
after the clear starts a new packet. When it falls, the
sender holds four credits for each lane and may send a beat in the first cycle
after the fall. A control-port access to a core-side register during a core
reset returns SLVERR, while ``ID`` and ``STATUS`` stay readable. After
``csr_rst_n`` the fabric may start an access in the first ``ctrl_clk`` cycle
after the slave's reset ends.

4. Ingress sender
=================

The sender keeps a credit count for each lane. It starts at four when
``ing_credit_clear`` falls, loses one for each beat sent to the lane, and
gains one for each cycle in which the lane's bit of ``ing_credit`` is high. A
beat is sent only against a credit, since a beat without one overwrites a slot
that has not been scanned. Beats of different lanes may be interleaved, one
per cycle. Ingress inputs are timed with 450 ps outside the block and the
credit outputs with 500 ps.

Tables are loaded only while every lane is idle. Before a load, software stops
the sender for this engine after the end beat of every packet that it has
started, waits until ``STATUS[8+i]`` is clear for every lane, loads the tables
and then restarts the sender. A commit that finds a lane busy is refused with
SLVERR and changes nothing.

5. Record port
==============

Match records and packet completions leave on the east edge as a 64-bit
AXI4-Stream towards the result block across the channel. ``rec_tvalid``,
``rec_tdata`` and ``rec_tlast`` are timed with 550 ps outside the block, and
``rec_tready`` is timed with 550 ps outside as an input, which covers the
channel and the result block's own input and output. ``rec_tready`` may stay
low for any time. Nothing is lost, because the lanes stop and the sender runs
out of credits. The record format is given in the interface specification,
section 4.

6. Control port
===============

The AXI4-Lite slave on the north edge runs at 450 MHz on ``ctrl_clk``. Its
inputs and outputs are timed with 1,000 ps outside the block, measured from
the ``ctrl_clk`` edges, which are the rising edges of the fabric's own
450 MHz clock when ``ctrl_phase`` is driven as section 2 gives. The register map and
the transfer rules are given in the interface specification, section 6.

7. Scan
=======

The block has full scan in eight chains, from ``scan_in[k]`` to
``scan_out[k]``, on the south edge. During shift ``scan_enable`` and
``test_mode`` are held high and ``clk`` runs at up to 100 MHz. ``test_mode``
opens every clock gate, so the control clock and the lane clocks follow
``clk``. In functional operation both are held low. The scan ports are timed
with 3 ns outside the block in shift. Chain 6 holds the 352 ``ctrl_clk``
flip-flops alone, and the other seven hold the ``clk`` flip-flops, 1,539 to
1,594 each, so a shift takes 1,594 cycles. A lock-up latch sits on each hop
between two clock branches. The chains invert, since the scan flip-flops
have only an inverted output, and the polarity of each chain is given in the
scan record.

8. Supplies
===========

``VDD`` and ``VSS`` are fed from flip-chip bumps with 16 um pads that sit on
the block's M9 straps. Both rails share one staggered array with a 50 um
pitch for each rail. Each row and column holds one rail, and the rails
alternate, so neighbouring bumps are 35.4 um apart. Columns lie over the M9
strap pairs at x = 6.66 + 25k um and rows at y = 9.97 + 25m um in the
block's frame. VSS stands where the column and row numbers are both odd
(counted from 1) and VDD where both are even, 24 VDD and 28 VSS bumps. The
chip must place the block on this lattice (design specification, section
7.4). M8 and M9 carry only the block's power mesh, and signals use M1 to M7,
so no chip wiring may pass over the block.

The static drop inside the block, from the bump pads to the cell rails, is
held to 3% of the supply on each rail. The drop of the package and the
chip's grid up to the pads adds to it and must be budgeted at the chip
level. For IR analysis the twelve macros draw 32 mW in all (design
specification, section 3). The measured drop and power are given in
section 9.

9. Databases
============

Two databases are delivered. The base database, ``build/pme/final.odb``,
feeds the first full-chip timing run. The tapeout database,
``build/pme_eco/final.odb``, is made from it by the ECO of the requirements'
late change (hold uncertainty 10 ps, transition 100 ps, at most 3% of the
instances changed) and is the one taped out. Both have the same pins and
outline.

The base database (the clean checkout cl06) passes the base limits: the
whole sign-off run soc06 gives SIGNOFF PASS, with setup met by 24.8 ps
at SS, hold by 8.1 ps at FF, the worst transition 137.0 ps, the clock
pins at 54.3 ps at TT, a static drop of 2.36% on VDD and 2.39% on VSS and
59.3 mW on the random-payload workload. The tapeout database (the ECO
cl07b on cl06) passes the tapeout limits: the whole sign-off run soce3
gives SIGNOFF PASS, with hold met by 5.6 ps at FF at 10 ps of
uncertainty, setup by 27.9 ps at SS, no pin over 100 ps (worst 95.0 ps),
the clock pins at 56.3 ps at TT and the same drops. Both come from one
``make signoff`` of a clean checkout (commit 72636a7). Both miss the
``clk`` insertion delay and skew at SS (387.4 and 107.5 ps, 378.9 and
99.2 ps) against the 350 ps and 80 ps of the requirements, which the
neighbor engines must allow for (section 2). The open items are kept in
the README.

===================================  ==========  ==========  ==========
Figure, at the tapeout limits        Base cl06   ECO cl07b   Limit
===================================  ==========  ==========  ==========
Setup WNS, SS, ``func``              +21.3 ps    +23.1 ps    0
Hold WNS, FF, 10 ps                  +3.1 ps     +5.6 ps     0
Hold WNS, SS, 10 ps                  +22.9 ps    +23.7 ps    0
Pins over 100 ps, SS                 51          0           0
Worst transition, SS                 137.0 ps    95.0 ps     100 ps
Cells                                70,131      70,328
Cells added / resized / moved        --          197/43/10   3% (2,103)
===================================  ==========  ==========  ==========

The figures of this table are the ECO's own timing (``eco/timing.tcl``) of
both databases at the tapeout limits; the sign-off figures are in the
README.

10. Hand-off views
==================

The views of both databases are handed over, under ``build/pme/views/`` for
the base and ``build/pme_eco/views/`` for the ECO. They are listed below.
``make views`` writes them: the base's from cl06's final database and the
tapeout's from the ECO run cl07b.

===========  ==========  =====================  ===========================================================
View         Format      One per                Notes
===========  ==========  =====================  ===========================================================
Layout       GDS         database               the fakeram macros are referenced by name and have no layout
Abstract     LEF         database               outline, pins, and obstructions on M1 to M9
Timing       Liberty     database and corner    SS and FF, functional mode
Netlist      Verilog     database               final netlist with the scan chains
Parasitics   SPEF        database               the kit has one RC set
Constraints  SDC         mode                   ``func`` and ``shift``, as signed off
===========  ==========  =====================  ===========================================================

Each Liberty model is written in a session holding its corner alone, from
constraints without the clock port's driving cell, so the chip's own clock
driver is not counted twice. The macros have typical-only timing views, so
every timing figure of these models is an estimate.
