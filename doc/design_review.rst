..  ---------------------------------------------------------------------------
..  design_review.rst    design review findings and their covers
..  ---------------------------------------------------------------------------

=============================
Dumaguete-PME design review
=============================

1. Result
=========

The plan of ``pme`` was reviewed against its requirements before any design
work. The review worked concrete cases through the plan step by step and
recomputed its budgets, and kept only faults that it could show with a failing
case. The plan, and with it the design
specification, was then fixed. Later work that changes the architecture is
reviewed in the same way.

Each finding is listed below with its failing case, its severity, the fix,
the run that covers it and that run's latest result. The testbench runs are
named by their ``+test`` argument. Their results come from the bench run of
commit a836a79 (``signoff run signoff/pme.toml --only
lock,design,bench,coverage,mutants``), in which all twelve runs pass. The
gate-level results come from the whole sign-off run so02, and the flow results
from the run records named in each row. The clock tree (R7) still misses its
insertion budget, and the static drop of the grid (R10) misses its limit.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 26 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Latest result
   * - R1
     - After reset every lane is idle and its clock gate closed, and tables may
       be loaded only while the lanes are idle. The table clock pins see no
       edge while write enable is high, so every write is lost and the lanes
       scan with power-up contents.
     - high
     - Every table write opens all lane clock gates one cycle ahead of the
       write.
     - ``test=workload`` (tables loaded with every lane gated, records checked
       against the model), ``test=load_busy``, and both on the netlists with
       memories started at random
     - pass, and pass on both netlists in so02
   * - R2
     - The divider was cleared by ``rst_n``. With ``rst_n`` held alone,
       ``ctrl_clk`` stopped or ran at 900 MHz, so the promised SLVERR was
       never returned. After release its phase against the control fabric was
       random, and in the wrong phase an AXI4-Lite path keeps only
       1,111 - 1,000 - 35 = 76 ps.
     - high
     - New input ``ctrl_phase`` from the chip's clock generator, registered
       without reset, enables the divider gate. ``ctrl_clk`` runs through
       either reset in the fabric's phase. Input budget 450 ps.
     - ``test=core_reset`` (SLVERR during the reset, an access in the first
       control cycle after it), ``test=csr_reset``, and the testbench
       assertion that the fabric changes AXI4-Lite signals only on
       ``ctrl_clk`` edges
     - pass
   * - R3
     - Four lanes scan 1,500 bytes of 0x41 with the pattern "AAAAAAAA" in
       bank 0. Every decision is a zero with a tag hit, so two requests a
       cycle meet one grant a cycle, and records arrive twice as fast as the
       port drains them. With ``rec_tready`` low the record FIFOs fill and
       later verdicts are lost.
     - high
     - The merge stalls on ``rec_tready``. A bank request is sent only against
       a reserved record entry (at least eight a lane). The loop stops in
       cycle A within three entries of a full candidate queue and re-reads the
       shift table with chip enable high.
     - ``test=backpressure``, ``test=bank_contention``
     - pass
   * - R4
     - A zero at p = 31 with a 20-byte candidate. The next decision leaves
       row 1, whose slot is freed and refilled with row 5 before the compare
       at Z+7 reads byte 31, so a true match is missed. In a 40-byte packet
       whose last beat carries 8 bytes, a 12-byte pattern at p = 32 is
       compared against 4 stale bytes and reports a false match.
     - high
     - A slot is freed only when the window and the oldest outstanding
       candidate have left it. A compare waits for its bytes. A candidate
       carries its packet's remaining length and fails if its pattern runs
       past the end. No window is formed past the end, and a packet under
       8 bytes gets only its completion.
     - ``test=slow_ingress``, ``test=edges``
     - pass
   * - R5
     - Lane 2 holds three beats and the sender one credit. ``rst_n`` drops the
       beats and the block then returns four credits, so the sender holds five
       for four slots and its fifth beat overwrites an unread slot.
     - high
     - New output ``ing_credit_clear``, high while the core side is in reset.
       The sender holds no credits while it is high and beats are ignored.
       Four credits per lane follow its fall. Software stops the sender before
       a table load.
     - ``test=core_reset`` (a beat in the first cycle after the clear falls)
       and the RTL assertion that no beat lands in a slot that is not free
     - pass
   * - R6
     - Three patterns sit in buckets b, b+1 and b+2. With two transport stages
       before the candidate read, the match in b+2 is verdicted at Z+11,
       past the limit of ten cycles.
     - medium
     - The candidate table is read at Z+1, addressed from a copy of the loop's
       hash register. A single bucket verdicts at Z+7 and the worst chain at
       Z+9. The table builder places every pattern within two buckets of its
       home and rejects a set it cannot place so.
     - ``test=chain`` with the RTL latency assertion, and
       ``python3 -m model.selftest``, which includes a pattern set the builder
       cannot place
     - pass, and the model's self-test passes its 15 tests
   * - R7
     - The farthest sinks are about 455 um from the clock pin. With a repeated
       RVT trunk at about 0.5 ps/um, port, trunk, lane gate and three buffer
       levels add to about 466 ps (390 ps in LVT) against the 350 ps limit.
     - high
     - SLVT trunk repeaters at most 120 um apart on M6 and M7 with double
       width and spacing, lane and divider gates at the band entries, and a
       segment budget of 340 ps.
     - The insertion and skew script (``make check-clock-tree``) on every
       tree and routed run. The stock builder's trial tree gave 653 ps of
       insertion at SS and 129 ps of skew. The SLVT trunk, with the gates at a
       central hub because placement does not keep the lanes in bands, gives
       371 ps and 65 ps before routing and 424 ps and 128 ps after it, so the
       budget is still missed (run records c05 and r01)
     - fail, 424.1 ps and 128.2 ps at SS on the routed database r01
   * - R8
     - With no mux or enable flip-flop in the kit, the window unit needs about
       5,100 cells a lane (storage holds, two-row preselect, loop realign,
       compare log shifter), not 3,000. Four lanes then give 53,000 to 64,000
       placed cells against about 50,000.
     - medium
     - Re-estimated at 5,000 cells a lane, about 45,000 before placement.
       ``LANES`` is set at the first synthesis to the count nearest 50,000
       placed cells, with one floorplan band per lane. Slot clock gates and a
       log-shifter aligner save cells without loss of function.
     - Synthesis by the flow's script (``flow/synth.tcl``) gave 56,035 cells
       with four lanes in its first run, and 45,770 after the storage clock
       gates that the plan proposed. Placed, four lanes hold 58,682 cells and
       three 44,150. Four lanes are kept for the processor's throughput and the
       twelve macros, as the sizing run record explains
     - recorded, 58,666 cells placed in r01
   * - R9
     - With asynchronous resets, a 0 shifted into a reset distribution stage
       clears lane logic in the middle of a shift.
     - medium
     - Every register has a synchronous reset, so the scan mux bypasses every
       reset term in ``shift``.
     - The scan shift simulation through every chain with ``rst_n`` held low
       (``make scan-sim``). All eight chains flushed with no mismatch, with the
       resets released and with both held low (run sc01, on the global
       placement database)
     - pass in sc01, and on the routed netlist in sc02
   * - R10
     - M6 and M8 are both horizontal, so the planned M5, M6, M8 and M9 grid
       has no crossing between M6 and M8.
     - low
     - M7 straps are added. The M6 to M7 vias use the kit's wider cut pitch.
     - The grid check of the first routed sign-off run passes, and its DRC
       finds no via spacing error. Its static drop misses the 3% limit
       (6.1% on VDD, 8.3% on VSS), which is open
     - grid and DRC pass in so02, static drop fails (6.13% and 8.26%)
   * - R11
     - The plan asked for three preselected rows for the loop realign, where
       the window ends at most 28 bytes past the row base and two suffice. It
       crossed east to west on M5 and M7, which are vertical. Its outline was
       too small for the re-estimated cells.
     - low
     - Two preselected rows. East-west crossings, and the east-west run of
       the clock trunk, use M6.
       The outline grows to about 295 x 184 um.
     - The floorplan and the design specification, sections 2.2, 7.3 and 8.1
     - written

2. Second reading
=================

A second reading of the plan against the requirements gave the cases below,
each worked by hand and none run at the time. Every case held for the plan's
text. For each, a directed test was added and run on the design as built. All
six pass on the RTL of the first review without a change to it. Cases R12 and
R17 were open in the specification and are now settled there, and R13 needed a
stricter four-state simulation before it could show the fault at all.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 26 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Latest result
   * - R12
     - ``ctrl_phase`` was high in the ``clk`` cycle before each rising edge
       of the fabric's 450 MHz clock. Registered, it opened the divider gate
       one cycle late, so ``ctrl_clk`` rose halfway between the fabric's
       edges. Each AXI4-Lite path then had one ``clk`` period, and the two
       sides sampled VALID and READY on different edges.
     - high
     - ``ctrl_phase`` is high in the cycle that starts at each rising edge of
       the fabric's clock (interface specification, section 2.2), so
       ``ctrl_clk`` rises with it. The RTL is unchanged.
     - Every run: the testbench drives its AXI4-Lite master from its own
       450 MHz clock and checks that the slave's outputs change only on that
       clock's edges and that every transfer is answered. A copy with the
       phase one cycle early fails at once
     - pass
   * - R13
     - An idle lane's clock gate is closed, so its synchronous resets see no
       edge after power-up, and a reset in mid-traffic can close the gate
       before the pipelined reset arrives. The lane starts from random state.
       Two-state simulation starts from zeros and cannot show it.
     - high
     - The lane gate is held open while the lane's reset copy is asserted
       (design specification, section 4.2), which was already built.
     - ``make check-xprop``: a four-state run from unknown state whose clock
       gate model passes no edge on an unknown enable, with resets while
       idle and in mid-packet, every record checked. A copy without the reset
       term fails. Gate-level simulation from random starts
     - pass (``check-xprop`` on commit a836a79, 59 records right)
   * - R14
     - A candidate formed before its packet's later bytes or its end have
       arrived fetches its pattern at once. The compare waits for bytes that
       never come, and a second candidate's pattern word overwrites the
       first.
     - high
     - The bank request waits until the pattern's span has arrived or the
       packet end is known, and a candidate past the end is dropped there
       (design specification, section 2.3), which was already built.
     - ``test=directed``: a 24-byte packet whose end beat is held for 400
       cycles, with two overlapping candidates waiting
     - pass
   * - R15
     - A completion took no reserved record entry. With ``rec_tready`` low
       and packets that give only completions, the FIFO overflows and
       completions or match records are lost.
     - high
     - Every candidate and completion marker reserves its record entry when
       it enters the request register, and the packet's last slot is held
       until its completion is written (design specification, sections 2.3,
       2.5 and 8.5), which was already built.
     - ``test=directed``: 32 packets of 7 bytes a lane behind a held
       ``rec_tready``, and 7 to 10 completions ahead of a match on every lane
     - pass
   * - R16
     - A two-link chain walk and the zero one byte later both need the
       candidate table's single port in the same cycle, and one read is
       lost.
     - medium
     - The loop stalls a zero while the walk is neither idle nor on its last
       read (design specification, section 2.2), which was already built.
     - ``test=directed``: two patterns placed two buckets from home, with a
       second zero one byte later, at full rate and under back-pressure
     - pass
   * - R17
     - After a core reset a sender that resumes a cut packet has its
       remaining beats scanned as a new packet, with wrong offsets and a
       completion for a packet that was dropped.
     - medium
     - The sender discards every started packet when ``ing_credit_clear``
       rises, and the first beat on each lane afterwards starts a packet
       (interface specification, section 2.3).
     - ``test=core_reset``: the reset falls four beats into a long packet,
       and the testbench's sender discards the cut packets
     - pass

3. Checks after the RTL freeze
==============================

The four-state run reads the shift tables with an unknown address for some
cycles around reset, which raised the case below. It was traced through the
RTL and run, and it does not fail on the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 26 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Latest result
   * - R18
     - From unknown state, or with packets in flight, ``rst_n`` falls and
       rises while the tables hold a loaded pattern set. A chip enable or
       write enable of any of the twelve macros that is unknown or high
       during the reset would write an unknown word, and the tables that a
       core reset must keep would be lost.
     - high, if it held
     - None needed. Every write enable is a table write of the commit
       sequence, which is gated by the core's reset status from the
       synchronizer output until every unit has left reset. A commit
       whose write has not happened when the reset status rises is answered
       with SLVERR and dropped.
       Only the first two ``clk`` edges after power-up, before the
       synchronizer output is known, can write the banks, and no table has
       been loaded then.
     - ``make check-xprop``: every macro keeps its array across a core reset
       of idle lanes and one in mid-traffic, and is compared after release
       and again after the traffic that follows. Any edge that could write
       while ``rst_n`` is held fails the check, and so does an edge with an
       unknown chip enable and a write enable that is not low. A copy whose
       shift table writes during the lane reset fails
     - pass on commit a836a79, 48 comparisons with no word changed and no
       edge that could write

3. Clock tree by region
=======================

The clock tree was rebuilt after the first routed database missed its
insertion budget (design specification, sections 4.3 and 8.3). The revised
plan was read once more against the requirements alone, with concrete cases
worked by hand from the plan's own figures, before it was routed. The first
version clocked each storage gate from a free-running root with the lane
enable ANDed into its own. R20 and R21 led to hanging the storage gate copies
on the lane gate copies instead, as in the RTL. The runs that cover each case
are named below with their result.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 26 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Latest result
   * - R19
     - A storage gate with the lane enable ANDed into its own, clocked from
       a free root: traced for a lane waking with a slot write in the same
       cycle, a lane going idle during a record write, a glitching write
       enable and shift mode, it passes exactly the edges of two gates in
       series.
     - note
     - None needed. Superseded by the fix of R20.
     - Not run: the structure was dropped before routing
     - not run
   * - R20
     - With the storage gates on a free root, about 270 gate copies and
       their root nets switch in idle lanes, about 0.8 mW that the idle-lane
       gating of the requirements was meant to save.
     - medium
     - Storage gate copies hang on their region's copy of the lane gate in
       place of leaf buffers (specification, section 4.3).
     - Tree c07: every storage gate copy is driven by a lane gate copy
     - c07: 320 copies, each on a lane gate copy
   * - R21
     - The ANDed enable and the new clock pin make each storage gate unlike
       the RTL's, which an equivalence check that matches gate cells could
       reject.
     - medium
     - As R20: every gate keeps its RTL inputs, and only clones are added.
     - ``signoff`` equiv on the routed database
     - see the run records
   * - R22
     - The stage count from the pin is not equal for every register, as the
       plan's text said: east columns skip the hub, and small branches have
       no middle buffer.
     - low
     - Text corrected. Delay buffers ahead of each copy or root make up the
       difference, in whole steps of about 13.5 ps at SS.
     - Tree c07: skew 82.2 ps at SS and 68.8 ps at FF before routing
     - c07: 82.2 ps SS, 68.8 ps FF
   * - R23
     - The insertion budget holds only with the trunk's double-width rule:
       at the estimate's resistance throughout, the northwest path is about
       372 ps.
     - medium
     - The budget states that it rests on the rule.
     - Tree c07 reads 409 ps at SS at placement; the routed figure is in
       the run records
     - c07: 409.1 ps SS
   * - R24
     - The divider gate stays at the hub with its own tree, has no budget
       row and is not bounded to a region, and ``ctrl_clk`` may lead
       ``clk``, which moves slack on the counter read and hold at the SRAM
       write pins.
     - medium
     - The divider branch is balanced with the others, and 420 ps is taken
       as its ceiling.
     - Tree c07: ``ctrl_clk`` 356.5 ps at SS against ``clk``'s 409.1 ps
     - c07: ctrl_clk 356.5 ps SS
   * - R25
     - Lane gate copies: a copy whose enable arrived late would split a
       lane's state, and paths that cross regions within a lane see up to
       about 12 ps of on-chip variation at FF.
     - low
     - None. The enable has about 500 ps of setup margin at the copies.
     - Clock-gating checks of every copy in the routed sign-off run
     - see the run records
   * - R26
     - Each SRAM's clock offset from its registers is set by one buffer
       beside the nearest leaf, which moves slack between the two loop
       cycles at the shift table and adds to hold at the candidate table.
     - medium
     - None beyond the placement of the buffer beside the leaf.
     - Setup and hold at the macro pins in the routed sign-off run
     - see the run records
   * - R27
     - Chains stitched by location before the tree cross branches and
       domains, so shift hold depends on the skew between branches.
     - medium
     - Chains are stitched again after the tree by clock domain and branch,
       with a lock-up latch on each hop between branches (scan record,
       section 5).
     - Tree c07: seven ``clk`` chains with 341 latches and one ``ctrl_clk``
       chain; ``make scan-sim`` on the routed netlist
     - c07: 341 latches, 0 domain crossings
   * - R28
     - The ECO may resize clock cells in place, which moves the latency of a
       balanced branch, and the lane gate copies are already the kit's
       largest gate.
     - low
     - Skew and clock pin transition are measured again after the ECO.
     - ``make own-checks-eco`` and the sign-off run soe03 on e08
     - e08 resized no clock cell; ``clk`` skew 92.6 ps at SS (93.7 ps on
       f14, still over 80 ps), clock pin slew 55.7 ps at TT (pass)
   * - R29
     - The 455 um to the farthest sink and the count of 85 gates predate the
       frozen outline and the copies.
     - low
     - Text corrected (472 um, RTL count stated as such).
     - None needed
     - text corrected
