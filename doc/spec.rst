..  ---------------------------------------------------------------------------
..  spec.rst    design specification of pme
..  ---------------------------------------------------------------------------

=======================================
Dumaguete-PME design specification
=======================================

1. Design
=========

``pme`` is a four-lane block-skip multi-pattern matcher, one of ten scan
engines in a 400 Gb/s inline content-security processor. Each lane scans one
packet at a time for signatures of 8 to 32 bytes and reports every occurrence
as a match record. The block is implemented flat, as the single level ``pme``,
on ASAP7 at 900 MHz. Its ports, registers, table formats and record formats
are given in the interface specification and are not repeated here.

1.1 Block-skip scan
-------------------

A lane keeps an 8-byte window on its packet. A hash of the window's last three
bytes selects a four-bit field of the lane's shift table. A nonzero field
advances the window by up to six bytes without looking at the window any
further. A zero field makes the window a candidate position. Its bucket in the
lane's candidate table is then walked, and every entry whose prefix tag matches
the window is compared in full against its pattern in the pattern store. The
hash, the tag, the shift rule and the candidate walk are defined in the
interface specification, sections 5.1 and 5.3.

The shift table carries the skip analysis of *Improved TCAM-Based
Pre-Filtering for Network Intrusion Detection Systems*, section III.A, in
which the average shift value follows from the probability that a window
meets an entry at each offset. In this design a 3-byte block hash takes the
place of that paper's ternary pre-filter, which is not built. The table
builder of the reference model keeps only the smallest shift of each field,
so overlapping entries of different patterns collapse into one, much as the
paper removes redundant entries in section III.B. The resulting advance is
derived in section 8.4.

The pattern store holds 1,024 patterns of up to 32 bytes in four banks and
serves all lanes. Match records and packet completions of all lanes are merged
onto one AXI4-Stream port, and the tables are loaded and the counters read
over an AXI4-Lite port at half the core clock.

2. Units and pipeline
=====================

2.1 Units
---------

The units, their modules and their sizes in ASAP7 cells are listed below. The
planned sizes were estimated before the first synthesis. The synthesized sizes
come from synthesis of the RTL with Yosys at the SS corner, before placement,
on the RVT cells. Each module was synthesized alone, and the lane also as one
module.

========================  ===============  =====  ===========================================================================  =======  ===========
Unit                      Module           Per    Contents                                                                     Planned  Synthesized
========================  ===============  =====  ===========================================================================  =======  ===========
Ingress steering          ``pme_ingress``  block  beat register, lane decode, credit return                                        600          169
Window buffer             ``pme_window``   lane   four 16-byte slots, slot state, flow tags, loop and compare aligners           5,000        5,918
Hash, shift and realign   ``pme_advance``  lane   loop state, window pointer, hash, shift table, field select                      900          694
Candidate filter          ``pme_filter``   lane   candidate table, tag compare, chain walk, candidate queue, request register    1,300        1,922
Compare and records       ``pme_compare``  lane   compare pipeline, pattern register, length mask, record FIFO                   2,000        2,405
Lane as one module        ``pme_lane``     lane   the four lane units above                                                      9,200        9,001
Pattern store             ``pme_store``    block  four banks, bank arbiters, 1,024-bit read crossbar                             4,500        4,497
Record merge              ``pme_merge``    block  lane round robin, output and skid registers, AXI4-Stream master                  900          896
Control port              ``pme_csr``      block  AXI4-Lite slave, table load staging, commit sequence, counters                 2,500        4,344
Clocks and resets         ``pme_clocks``   block  divider gate, lane clock gates, reset synchronizers and distribution             100           22
========================  ===============  =====  ===========================================================================  =======  ===========

The lane synthesized as one module has fewer cells than its four modules
synthesized alone. The control port is over its plan because it holds 18
counters of 32 bits with four lanes (section 2.9). Alone, its slave gives
1,253 cells and its core side 3,176.

With four lanes the plan gave 45,400 cells before placement, and 53,000 to
60,000 after buffering, repair and scan. The synthesis script of the flow maps
the whole design at the SS corner with all three threshold voltages. For four
lanes it gives 45,770 cells, the twelve macros included. Its first run gave
56,035 cells, with 11,763 in each lane, before the slot, candidate queue and
record FIFO storage was clock-gated (section 4.2). The lane count ``LANES``
(3 to 5) is set to the value that gives the count nearest 50,000 placed cells,
counted after placement and repair without fill, decap and tap cells. The
floorplan has one band per lane, so it follows ``LANES``. Placed figures are
given in the run records.

Every SRAM, clock gate and synchronizer sits behind a wrapper module. The
SRAM wrappers are ``pme_sram_256x64``, ``pme_sram_256x128`` and
``pme_sram_256x256``, the clock gate wrapper ``pme_clock_gate`` holds the
kit's integrated clock gate cell (``ICGx2_ASAP7_75t_R``), and ``pme_sync`` is
a two-stage synchronizer of plain flip-flops.

2.2 Window-advance loop
-----------------------

The loop takes exactly two cycles, so a lane makes one shift decision every
second cycle. It has four states. NEXT waits for the first row of a packet, B
forms a window, A decides its shift, and END hands the packet's completion
marker to the candidate path. The window pointer is a 3-bit row number and a
4-bit offset in the row, and a 15-bit thermometer copy of the offset is
registered beside it. The work of each cycle is given below.

=====  ===========================================================================================
Cycle  Work
=====  ===========================================================================================
A      Shift table word out of the macro (its address register is the loop's other register),
       16:1 field select by the registered hash bits [3:0], zero detect, step, and the decision
       whether the next window fits or the loop stalls
B      Pointer add, per-byte-column merge of the two preselected rows, rotation by 0 to 3 and by
       0, 4, 8 or 12 bytes, hash of window bytes 5 to 7 to the shift table address pins
=====  ===========================================================================================

The step follows the shift rule of the interface specification, section 5.1,
with one byte after a zero. The fit decision compares the step with the bytes
known to lie ahead of the window. Those figures are computed alongside the
macro read from registered slot state only, which keeps adders off the
macro's output.

The binary add in cycle B updates only the pointer. The aligner is steered by
the same sum as a 22-position thermometer code, made by shifting the
registered thermometer offset by the one-hot step, which takes no carry
chain. Each byte column takes its byte from the first or the second
preselected row by that code, and the merged row is then rotated in two
one-hot steps. The new window ends at most 28 bytes past the base of the
current row, so two preselected rows are enough. The rows are preselected by a
registered one-hot row select, which keeps the preselection off the loop.
Window bytes 0 to 4 are registered with the hash in cycle B and folded into
the prefix tag in the following cycle A, outside the loop.

The hash bits and the prefix matter only to a decision in cycle A, which no
state reaches except through B, and in cycle A the aligner forms the same
window again. Loading them in every cycle would therefore give the same
values wherever they matter. Their load in B alone saves power only, and no port
shows it.

The loop stalls in cycle A while the next window's bytes have not arrived. A
zero field also stalls it while the candidate path cannot take a job, which is
when its walk is neither idle nor on its last read, or when fewer than four of
its eight queue entries are free. A completion marker passes the walk in one
cycle, which counts as its last read. A first or second bucket read whose
bucket has no chain bit is not a last read, so a zero waits through it.
Nonzero shifts never wait on the queue. When
the next window would run past a packet end that has arrived, the loop goes to
END instead of B, and END waits in the same way until the candidate path takes
the completion marker.

The shift table's chip enable is tied high, and the macro is read every cycle.
The pending shift is zero outside cycle B, and in cycle A the aligner
therefore forms the current window again and drives the current word's
address to the macro. A stall re-reads the same word with no address register
of its own. This matters because the macro's read data is undefined after a
cycle with chip enable low.

2.3 Candidate path
------------------

A zero field reads the lane's candidate bucket at the end of cycle Z, the
cycle that reads the zero. The candidate table is addressed from a copy of the
loop's hash register, loaded in cycle B, with its read enable taken from the
zero, so no transport stage lies before the read. The stages of a first
candidate that finds the candidate queue empty and is granted at once are
given below.

=====  ==========================================================================================
Cycle  Stage
=====  ==========================================================================================
Z      Zero read in cycle A. Hash copy and read enable reach the candidate table, prefix tag
       into the walk register
Z+1    Bucket out of the macro, four tag compares, first matching entry into the request register
Z+2    Bank request, round-robin arbitration, grant and bank address at the macro pins (G)
Z+3    Bank read, output registered beside the bank
Z+4    Crossbar select, registered beside the banks
Z+5    Pattern word registered at the lane's compare
Z+6    Compare aligner, byte equality and length mask registered
Z+7    Verdict, record written into the record FIFO
=====  ==========================================================================================

A single bucket thus gives its first verdict at Z+7, against a limit of ten
cycles, and the merge sees the record in Z+8. The store's latency is fixed,
with the pattern word at the lane three cycles after the grant. When the
bucket's chain bit is set, the next bucket is read at Z+1 and a second link at
Z+2. Each link adds one cycle, and the worst first verdict is at Z+9. The
chain rule and the placement limit of the table builder are given in the
interface specification, sections 5.2 and 5.3. A candidate position whose tag
matches no entry ends at Z+1 without a verdict.

At Z+1 the first matching entry goes straight to the request register. The
other matches are registered in a result register and written into the
candidate queue a cycle later, up to four a cycle and in walk order. The queue
has eight entries, and each is clocked through its own gate. While the queue
is empty, the result register's first entry passes straight to the request
register. A walk produces results only while the queue can take all of them,
and a walk that finds no room re-reads its bucket with chip enable high.

The request register loads an entry only against a reserved entry of the
record FIFO (section 8.5). Its bank request is raised once every byte of the
entry's pattern span has arrived. A span covers at most three rows. In its
third row only the fit of the last byte decides, because a row that does not
end its packet holds 16 bytes and every offset fits it. The row's
end-of-packet flag changes nothing there, and no port shows it. A candidate whose pattern runs past its
packet's end is dropped there without a compare, and its reservation is
returned. Completion markers pass through the register without a request.
Without bank contention each further candidate follows one cycle behind the
previous one. When the 32 bytes from its position are not all present, near a
packet end or while bytes still arrive, its exact span is checked in the cycle
after the load, and the request follows one cycle later.

2.4 Compare and records
-----------------------

The compare is a five-stage pipeline behind the request register. It is
counted below from the grant cycle G, and a completion marker passes through
the same stages from the cycle it leaves the request register.

==========  =========================================================================================
Cycle       Stage
==========  =========================================================================================
G+1, G+2    Wait for the pattern word
G+3         Pattern word into the pattern register, compare aligner selects decoded
G+4         Compare aligner output against the pattern register, byte equality and length mask
            registered
G+5         Verdict, match or completion record written into the record FIFO
==========  =========================================================================================

The compare aligner takes three rows from the slots and shifts them by the
candidate's offset in two one-hot steps, coarse (0 to 12 bytes) before fine
(0 to 3 bytes), because the coarse step leaves a narrower row for the fine
one. Bytes past the pattern's length are masked. No packet-end mask is
needed, because the request register has already dropped every candidate that
runs past its packet.

The record FIFO has eight entries, and each is clocked through its own gate.
Every record takes its flow tag from the window buffer's flow-tag FIFO. The
completion record carries the packet's match count, kept in a 16-bit
saturating counter, and the packet length, formed from the beat number and
byte count of the packet's last slot.

2.5 Slots and packet boundaries
-------------------------------

Each lane has four 16-byte slots, written by beats in arrival order. Rows are
numbered modulo 8 and row r lives in slot r[1:0]. The 128 data bits of a slot
are clocked through the slot's own gate, which opens for the slot's write, and
have no reset. The state kept beside them on the lane clock is listed below.

=============  ====  ==================================================================
Field          Bits  Contents
=============  ====  ==================================================================
written        1     the slot holds a row that has not been freed
lap            1     bit 2 of the row number, so that row r-4 is not taken for row r
end of packet  1     the row is the last of its packet
bytes          5     valid bytes of the row, 1 to 16
beat           12    number of the beat in its packet
=============  ====  ==================================================================

A 4-entry FIFO holds the flow tag of each packet that awaits its completion.
Every such packet still holds a slot, and the FIFO therefore cannot overflow.

The oldest row is freed, and its credit returned by one registered pulse,
when both the loop's row and the row of the oldest outstanding candidate or
completion marker have moved past it. The last slot of a packet is therefore
freed only after the completion record is written, because the completion
reads the packet length there. The four slots leave the loop about 48 bytes
of run-ahead.

A lane starts its next packet in the next row once the last window of the
current packet has been decided, and the candidates of the old packet drain
behind it. Candidates and completion markers of a lane pass the filter, the
request register and the compare in order, which gives the record order of
the interface specification, section 4.

2.6 Back-pressure
-----------------

Back-pressure runs from the record port back to the loop, and nothing is
dropped. The merge stalls on ``rec_tready`` (section 2.8). The lane's record
FIFO cannot overflow, because every entry of the request register holds a
reserved entry of it. The candidate path stops taking jobs while fewer than
four of its queue entries are free, and the loop then stalls on its next zero
field or packet end (section 2.2). Bank contention and long runs of zero fields
therefore slow a lane but never lose a candidate. When every lane is stopped,
credits stop returning and the sender runs out of them.

2.7 Pattern store
-----------------

Each bank has its own round-robin arbiter. A lane requests the bank of its
pattern ID, and the lanes above the last one granted take priority. The grant
and the bank address are formed in the grant cycle G and go straight to the
macro pins, where the macro's input register serves as the bank address
register. A table write takes the bank's chip enable, write enable and
address. Writes come only while every lane is idle (section 2.9) and never
meet a grant.

The grant travels down a three-stage valid pipeline with a one-hot bank
select. The stages are given below.

======  =========================================================================================
Cycle   Stage
======  =========================================================================================
G       Arbitration, grant and bank address at the macro pins
G+1     Bank read, output registered beside the bank (1,024 flip-flops)
G+2     Crossbar select, one AND-OR per bit, registered beside the banks (1,024 flip-flops with
        four lanes)
G+3     Response valid, pattern word at the lane's compare
======  =========================================================================================

The crossbar register holds one 256-bit word for each lane. Each 64-bit slice
of it has its own copy of the bank select, kept apart in synthesis, so that no
select net drives more than 64 bits.

2.8 Record merge
----------------

The merge serves the lanes round robin into an output register backed by one
skid register, and holds at most two records. The skid register catches the
record taken in a cycle when the output stalls. The merge therefore runs at
full throughput while ``rec_tready`` reaches only the load selects of the two
registers. A record held in either register still counts towards the activity
of its lane (section 2.10).

2.9 Control port
----------------

The AXI4-Lite slave runs on ``ctrl_clk`` and the core side on ``clk``. The
slave's transfer rules are given in the interface specification, section 6.1.
A write passes through the states WRITE and WRITE_RESPONSE, with COMMIT
between them for a table commit, and a read through READ and READ_RESPONSE.
A counter read takes the value formed on the core side straight into the
slave's read data register, a path timed in one ``clk`` period (section 4.1).
The load data registers fold the byte enables and the control-port reset into
one AND-OR ahead of each flip-flop.

A write to ``LOAD_COMMIT`` with a legal table and index, decoded outside a
core reset, raises the commit request on a ``ctrl_clk`` edge E.
The core side then runs the sequence below, counted in ``clk`` cycles from E.

============  ======  ====================================================================================
Cycle         State   Work
============  ======  ====================================================================================
[E, E+1)      IDLE    request seen, ``table_gate`` set at the end of the cycle
[E+1, E+2)    GATE    every lane clock gate open
[E+2, E+3)    WRITE   idle check and table write in the same cycle, the write enabled by the request with
                      every lane idle
[E+3, E+4)    DONE    every lane clock gate still open, done and error registered
E+4                   ``csr_bvalid`` raised on this ``ctrl_clk`` edge
============  ======  ====================================================================================

Done and error are held until the slave drops the request. ``csr_bvalid``
thus rises three ``ctrl_clk`` cycles after the edge that first samples both
valid signals of the write. A ``LOAD_COMMIT`` write with table 3, with an
index of 256 or more for table 0 or 1, or decoded during a core reset raises
no request: it is answered with SLVERR like any other refused write, with
``csr_bvalid`` high one ``ctrl_clk`` cycle after that edge. For the idle
check, a lane is idle when it is not busy (section 2.10), no beat for it
waits in the ingress register, the merge holds no record of it, and the core
is not in reset. The cases that refuse a
commit are specified in the interface specification, section 6.3.

A control-port reset during a commit drops the request and clears the load
data on the same ``ctrl_clk`` edge. The word is therefore either written with
intact data or not written at all, and never written with cleared data.

The counters sit on the core side. With four lanes there are 18 of 32 bits,
the two block counters and four for each lane. Each is kept as two 16-bit
halves with the carry between them registered. The value read is the high
half plus the pending carry, formed once after the read select, so no carry
chain is longer than 16 bits. In synthesis a single 32-bit chain reached
1,090 ps. A write to ``COUNTER_CLEAR`` holds the counters' synchronous clear
for one ``ctrl_clk`` cycle, which is two ``clk`` cycles.

2.10 Busy and idle
------------------

Each lane registers its busy signal from the incoming beat, any written slot,
a loop that is not in NEXT, anything held in the filter or the compare, and a
record FIFO that is not empty. Registering it keeps the lane clock open for
the edge that follows the last change. ``STATUS[8+i]`` and the commit's idle
check also count a beat for the lane in the ingress register and a record of
the lane held in the merge.

2.11 Assertions
---------------

The RTL carries the assertions listed below. Synthesis ignores them.

=========================  ===============  ===========================================================================
Assertion                  Module           Property
=========================  ===============  ===========================================================================
``beat_into_free_slot``    ``pme_window``   a beat lands only in a free slot
``flow_tags_bounded``      ``pme_window``   the flow-tag FIFO never takes a fifth packet
``window_held_in_a``       ``pme_advance``  in cycle A the aligner forms the current window again, so that a stall
                                            re-reads the same shift table word
``queue_bounded``          ``pme_filter``   the candidate queue and the result register never hold more than eight
                                            entries
``response_in_step``       ``pme_compare``  the pattern word of a request granted in cycle G arrives in G+3
``first_verdict_latency``  ``pme_compare``  a first candidate that went straight to its request and was granted at
                                            once has its verdict at Z+7 plus its chain depth, Z+9 at most
``fifo_bounded``           ``pme_compare``  no record is written into a full record FIFO unless one leaves
``reservations_bounded``   ``pme_compare``  the reservations never exceed the eight record FIFO entries
``lane_in_range``          ``pme_lane``     the lane number is below ``LANES``
=========================  ===============  ===========================================================================

3. Memories
===========

The twelve macros are the kit's fakeram views, each behind its wrapper. They
are listed below.

================  ======================  =============  ========  ======================  ======  ==========================
Memory            Macro                   Size (um)      Count     Wrapper                 Power   Contents
================  ======================  =============  ========  ======================  ======  ==========================
Shift table       ``fakeram_256x64``      16.72 x 42.0   LANES     ``pme_sram_256x64``     1.5 mW  16 four-bit fields a word
Candidate table   ``fakeram_256x128``     16.72 x 84.0   LANES     ``pme_sram_256x128``    2.5 mW  one bucket of four entries
Pattern bank      ``fakeram7_256x256``    33.25 x 84.0   4         ``pme_sram_256x256``    4.0 mW  one 32-byte pattern a word
================  ======================  =============  ========  ======================  ======  ==========================

The power column is the figure taken for IR analysis. The word formats, and
the bank and word of each pattern, are given in the interface specification,
section 5.2.

The macros have typical-only Liberty views (218 ps clock to output, 50 ps setup
and hold) and carry a 10% timing derate at sign-off. Every timing figure that
rests on them is therefore an estimate. Their pins all lie on the left edge on
M4, and M1 to M4 are blocked over them. They are placed R0 or MY, or MX and
R180 where the pin order must be flipped, and never rotated by 90 degrees,
since that would turn their M4 supply pins parallel to the M5 straps.

A table write reaches every lane's copy of the shift or candidate table in the
same cycle, through the commit sequence of section 2.9. Idle lanes are
clock-gated, so the sequence opens every lane clock gate one cycle ahead of
the write and keeps it open for one cycle after.

4. Clocking
===========

4.1 Clocks
----------

The clocks are listed below.

=====================  ===============================================  ========  ============================================
Clock                  Source                                           Period    Registers
=====================  ===============================================  ========  ============================================
``clk``                input port at the southeast corner               1.111 ns  lanes, ingress, store, merge, core-side
                                                                                  registers and counters
``ctrl_clk``           clock gate on ``clk``, enabled by ``phase_q``    2.222 ns  AXI4-Lite slave, table load staging
``clk`` (``shift``)    input port                                       10 ns     every flip-flop
=====================  ===============================================  ========  ============================================

``ctrl_phase`` is registered on ``clk`` without reset (``phase_q``), and
``phase_q`` enables the divider gate ``u_clocks.u_ctrl_gate``. Its timing at
the port is given in the interface specification, section 2.2. The gate
passes every second ``clk`` pulse, so ``ctrl_clk`` is defined as a generated
clock on the gate output with ``-edges {1 2 5}``. It is high for half a
``clk`` period (556 ps) and low for the rest of its 2.222 ns period.

The two functional clocks are synchronous and timed together. There is no
synchronizer between them, and a path between a ``ctrl_clk`` register and a
``clk`` register is timed in one ``clk`` period. The control-port budgets are
constrained against ``ctrl_clk``.

4.2 Clock gates
---------------

Every clock gate is a ``pme_clock_gate`` with ``test_mode`` on its test
enable, so in ``shift`` every gate passes ``clk``. The gates are listed below,
the storage gates by their path inside the lane (``g_lane[i].u_lane``).

=====================  ========================================  ==========  ===========================================
Gate                   Instance                                  Count       Enable
=====================  ========================================  ==========  ===========================================
Divider                ``u_clocks.u_ctrl_gate``                  1           ``phase_q``
Lane                   ``u_clocks.g_lane_gate[i].u_lane_gate``   ``LANES``   lane busy, credit, beat in the ingress
                                                                             register, lane reset copy, ``table_gate``
Slot                   ``u_window.g_slot[s].u_slot_gate``        4 a lane    write of the slot
Candidate queue entry  ``u_filter.g_queue[e].u_entry_gate``      8 a lane    write of the entry
Record FIFO entry      ``u_compare.g_entry[e].u_entry_gate``     8 a lane    write of the entry
=====================  ========================================  ==========  ===========================================

Each lane thus holds 20 clock gates below its lane gate in the RTL, 80 with four lanes,
and the block holds 85 in all. The storage gates replace the hold multiplexer
that every storage bit would otherwise need, because the kit has no enable
flip-flop. The flip-flops behind them have no reset.

The lane clock runs while the lane is busy, while a beat for it waits in the
ingress register, while its reset copy is asserted, and while the commit
sequence holds ``table_gate``. The credit term keeps the clock for the cycle
that clears a credit pulse raised as the lane went idle.

4.3 Clock tree
--------------

The clock enters at the southeast corner, at the tap that also feeds the
neighboring engine. Two SLVT BUFx16f repeaters carry it up the east edge to
the central channel, and a third carries it west along the channel to a hub.
The core is cut into eight clock regions, four columns by two rows. A column
buffer in the channel at the middle of each column feeds the two regions of
that column. The two east column buffers hang on the last east-edge repeater
and the two west ones on the hub. The trunk, hub and column nets carry a rule
of triple width and double spacing on M6 and M7. The width is an odd
multiple of the layers' minimum, since the kit's rules M6.W.3 and M7.W.3
forbid an even multiple across the layer's direction, which a piece of wire
shorter than 641 nm shows at its ends.

Each region holds a copy of every lane gate that has registers in it and a
root buffer for its ungated registers. The copies of a lane gate share its
enable and test enable, so they are clones of one gate. Below each copy or
root, a leaf buffer drives each cluster of at most 20 registers, and where a
copy or root would drive more than eight leaves a middle buffer drives each
group of at most eight. No tree below a lane gate spans more than its region,
so the lane's spread over the core (section 8.3) no longer sets the depth of
its tree. A copy or root with eight leaves or fewer has no middle buffer, and
the east columns have no hub stage, so the stage count from the pin differs
by up to two between branches. The delay buffers below make up the
difference.

Each storage gate stays below its lane gate, as in the RTL, and is cloned,
one copy for each cluster of at most 20 of its registers, placed among them.
The copies hang on their region's copy of the lane gate in place of leaf
buffers, so no buffer is needed below them, their registers are as many
stages from the pin as the lane's other registers, and an idle lane stops
them with the rest of its clock.

The divider gate stays at the hub, because ``ctrl_clk`` is defined on its
output pin, and has a tree of its own with the same leaf and middle buffers.
Each SRAM clock pin has a buffer of its own beside the nearest leaf of the
tree that clocked it in the RTL, driven from that leaf's input, so the
macro is clocked with its registers. Delay buffers (BUFx4f, about 13.5 ps
each at SS) ahead of each copy or root then bring every branch to the latest
one. The lane gates and the divider gate are ICGx8DC, the storage gates
ICGx4, all SLVT. The tree is built by the flow, not by the kit's tree
builder, whose extra stages cost about 30 ps each at SS.

Routing lengthens some clock nets well past the tree stage's estimate, and
on such nets the wire alone sets the transition, so it is almost the same
at SS and TT. After routing, each clock net into register clock pins whose
loads see more than 50 ps at SS is split by place: its driver, a leaf, a
gate copy or a storage gate copy, is copied for each further cluster of its
loads and placed among them, so the stage count stays as it was. The copies
share the driver's inputs, so a copy of a gate is a clone of the same gate.
The post-route stage, on the first extraction, splits nets into other clock
cells over 85 ps the same way, gives the divider gate a buffer among its
loads, and moves each SRAM's clock buffer beside the SRAM's pin. The fix
stage, on the second extraction, splits only nets into register clock pins
and gives a slow net into other clock cells a stronger driver of the same
kind in its place, since copies load the delay buffer above them (the run
record of the route, section 6).

Each of the four fix passes also reads the extraction before it, in three
ways (the run record of the route, section 15):

- The signal nets whose extracted slew is over the pass's 100 ps target
  are listed before its design repair, which times the nets it examines
  from their placement estimate, and are then mended as in the ECO: a
  stronger driver where the loads lie within 15 um, else a buffer halfway
  along the wire.
- In the first two passes, whose second routes every net again, a clock
  net into clock cells still over 85 ps behind the strongest driver of its
  kind gets the trunk's wiring rule.
- The port registers of each clock (those on paths to and from the ports)
  are held to 20 ps inside the sign-off's bound on their spread about
  their mean clock arrival, 5% of the period: for each later register the
  slowest wire on its clock path below the columns gets a stronger driver
  in place, or, in the first two passes, the trunk's rule. An early
  register is listed only, since the tree takes no delay cell after
  routing.

5. Resets
=========

The effect of each reset alone, and the port timing of ``ing_credit_clear``,
are given in the interface specification, section 2.3.

``rst_n`` is synchronized on ``clk`` by ``u_clocks.u_core_reset_sync`` and
``csr_rst_n`` on ``ctrl_clk`` by ``u_clocks.u_csr_reset_sync``. Each is a
``pme_sync`` whose two stages pass the raw reset level through. The resets are
the only asynchronous inputs, and the path from each port to its first stage
is held to 1.0 ns. ``csr_rst_n`` has only its synchronizer, whose output
resets the slave and its load data registers.

The core reset is distributed through one root register and then one register
for each unit, so that no single reset net reaches thousands of flip-flops.
There is one copy for each lane, and one each for the ingress, the pattern
store, the merge and the control port's core side. Every copy sits at the same
depth, so all units enter and leave reset in the same cycle. The copies carry
``(* keep *)`` so that synthesis does not merge them. Their timing is given
below in ``clk`` cycles after ``rst_n`` changes.

=====================  ============================================  ========  ========
Register               Instance in ``u_clocks``                      Asserted  Released
=====================  ============================================  ========  ========
Synchronizer output    ``u_core_reset_sync``                         2         2
Root                   ``root_reset_q``                              3         3
Unit copies            ``lane_reset_q[i]``, ``ingress_reset_q``,     4         4
                       ``store_reset_q``, ``merge_reset_q``,
                       ``core_reset_q``
=====================  ============================================  ========  ========

The core-in-reset signal drives ``ing_credit_clear`` and ``STATUS[0]`` and
refuses core-side accesses. It is the OR of the synchronizer output, the root
and the ingress copy, and covers the whole span from the synchronizer output
to the release of the unit copies. A beat in the first cycle after
``ing_credit_clear`` falls then finds every lane out of reset. The lane reset
copy is part of the lane clock enable, because a gated lane must still see its
reset.

Every register that needs a reset has a synchronous one, because the kit's scan
flip-flops have no asynchronous reset. Pure data pipelines have none. In
``shift`` the scan mux of each flip-flop selects the chain over the functional
input, which holds the reset term. The contents shifted through the
distribution stages therefore cannot disturb the chains, even with ``rst_n``
held low.

6. Modes
========

The block has two modes. The case analysis and clocks of each are given
below.

=========  ===============  =============  ============  ==================  =====================
Mode       ``scan_enable``  ``test_mode``  ``clk``       ``ctrl_clk``        Clock gates
=========  ===============  =============  ============  ==================  =====================
``func``   0                0              1.111 ns      2.222 ns            enabled by the logic
``shift``  1                1              10 ns         follows ``clk``     open
=========  ===============  =============  ============  ==================  =====================

Full scan uses eight balanced chains, from ``scan_in[k]`` to ``scan_out[k]``,
stitched by location after global placement. The scan enable pins of every
scan flip-flop are driven from ``scan_enable``. A chain never ends on the
first stage of a synchronizer. Scan shift runs at 100 MHz.

7. Floorplan
============

7.1 Arrangement
---------------

The floorplan follows the data flow from west to east. It is drawn below for
four lanes.

.. code-block:: text

                          north: AXI4-Lite pins, pme_csr below them
   +-----+----+----------------------------+----+--------+----+----+----------+----+-----+
   |     | S0 | lane 0                     | C0 |        | C1 | B0 |          | B1 |     |
   |     | MY | advance, window, compare   | MY | filter | R0 | MY | crossbar | R0 |     |
   |     +----+----------------------------+    | 0, 1   |    |    | and bank |    |     |
   |     | S1 | lane 1                     |    |        |    |    | arbiter  |    |     |
   |     | MY |                            |    |        |    |    |          |    |     |
   | ING +----+----------------------------+----+--------+----+----+- center -+----+ MRG |
   |     | S2 | lane 2                     | C2 |        | C3 | B2 |   line   | B3 |     |
   |     | MY |                            |R180| filter | MX |R180|          | MX |     |
   |     +----+----------------------------+    | 2, 3   |    |    |          |    |     |
   |     | S3 | lane 3                     |    |        |    |    |          |    |     |
   |     | MY |                            |    |        |    |    |          |    |     |
   +-----+----+----------------------------+----+--------+----+----+----------+----+-----+
   west: ingress and credit pins        south: test pins, then clock, phase and resets at the east end

The lanes are horizontal bands of about 46 um, lane 0 to the north. Each band
runs from the ingress landing at the west edge through its shift table
(``Sn``, pins facing east into the loop), the advance logic, the window buffer
with both aligners, and the compare at its east end, nearest the pattern data.
The candidate tables (``Cn``) face each other in pairs across a filter
channel, lanes 0 and 1 in the north half and lanes 2 and 3 in the south half.
The four banks (``Bn``) face each other across the crossbar channel, with
their read data pins turned toward the center line. North macros sit against
the north edge and south macros against the south edge, which leaves a gap of
about 12 um at the center line. The merge sits at the east edge beside the
record pins, and the control port under the north pins.

7.2 Pins
--------

The pins are placed by interface, as listed below.

======  ======================================================================================
Side    Ports
======  ======================================================================================
West    ``ing_*`` (each ``ing_credit`` bit beside its lane's band), ``ing_credit_clear``
East    ``rec_*``
North   ``csr_*`` except ``csr_rst_n``, over the lane logic
South   ``scan_in``, ``scan_out``, ``scan_enable``, ``test_mode``, then at the east end
        ``clk``, ``ctrl_phase``, ``rst_n`` and ``csr_rst_n``
======  ======================================================================================

7.3 Layers and power grid
-------------------------

Signals route on M1 to M7, and M8 and M9 carry only power. Over the macro
columns signals use M5 to M7, and east-west crossings use M6 alone, since M5
and M7 are vertical. The crossbar's lane-bound bits cross the west bank column
and the candidate tables on M6 and pass through the gap at the center line.
That crossing, and the fanout of every window-buffer bit into two aligners,
are the first things judged in the congestion map.

The grid layers are listed below. From M2 upward, every pair of adjacent grid
layers crosses.

=====  ==========  =================================================================
Layer  Direction   Use
=====  ==========  =================================================================
M1     horizontal  cell rails, under the M2 rails
M2     horizontal  cell rails
M5     vertical    straps, reaching the macros' M4 supply pins
M6     horizontal  straps
M7     vertical    straps, joined to M6 with the kit's wider cut pitch
M8     horizontal  mesh
M9     vertical    mesh, with the bump sites
=====  ==========  =================================================================

Each rail is fed at the bumps of section 7.4, which land on the M9 straps.
The static drop must stay within 3% of the supply on each rail, and is
estimated at about 2%. Measured figures are given in the run records.

7.4 Supply bumps
----------------

The chip feeds the block from flip-chip bumps whose pads sit on the block's
M9 straps. Both rails share one staggered array, and the block must be placed
on it as listed below. Coordinates are in the block's own frame.

==============  ==============================================================================
Item            Requirement
==============  ==============================================================================
Pitch           50 um between bumps of one rail, in both directions
Pattern         each row and each column holds one rail, and the rails alternate from one
                row or column to the next, so the four nearest bumps of each bump, 35.4 um
                away, belong to the other rail
Pad             16 um, joined to every M9 strap of its own rail that it covers
Columns         25 um apart over the M9 strap pairs, the first at x = 6.66 um
Rows            25 um apart and centred on the die, the first at y = 9.97 um
Rails           VSS where the column and the row number are both odd (counted from 1), VDD
                where both are even, no bump elsewhere
Bumps           24 VDD and 28 VSS
Edge reach      a row and a column of each rail within 37.5 um of every edge of the block
==============  ==============================================================================

The M9 straps stand in pairs, one of each rail, every 12.5 um, so a 16 um pad
centred on a pair covers one strap of each rail and never a strap of the next
pair. A bump thus lands on its own rail wherever the column falls. Since M9 has
0.4 ohm a square, the current spreads from the whole length of strap under the
pad, and the drop analysis feeds each pad at nine points 2 um apart along that
strap, not at one point. The alternating pattern keeps each supply loop short,
and no point inside the outer rows and columns lies more than 35.4 um from a
bump of either rail.

8. Main sizes and margins
=========================

8.1 Outline
-----------

The outline is derived from the planned areas and is recomputed from the first
placed cell area, then fixed at RTL freeze. The macro area is the sum of the
twelve macros below.

==================  =====  ==============  ============
Macro               Count  Each (um2)      Total (um2)
==================  =====  ==============  ============
Shift table         4      702.2           2,809
Candidate table     4      1,404.5         5,618
Pattern bank        4      2,793.0         11,172
Total                                      19,599
==================  =====  ==============  ============

With about 8,500 um2 of standard cells and taps, the design covers
28,100 um2. At 52% utilization, counted as cells, taps and macros over the
core, the core needs 54,040 um2. At 1.6:1 that gives a height of 183.8 um and a
width of 294 um, so the core is planned at 295 x 184 um (54,280 um2, 51.8%,
1.60:1). The height also fits the macro columns, two 84 um macros and the
12 um gap making 180 um, and four lane bands of 46 um. Measured figures are
given in the run records.

At RTL freeze the outline is recomputed from the first routed database, which
holds 10,437.6 um2 of cells, 237.8 um2 of taps and the 19,598.9 um2 of
macros, 30,274.3 um2 in all. At 52% and 1.6:1 the core is 305.42 x 190.62 um
(58,220 um2, 1.602:1), and with a margin of 2.16 um on each side the die is
309.74 x 194.94 um (60,381 um2).

8.2 Crossbar tracks
-------------------

The crossbar carries 1,024 lane-bound bits, 512 of them for lanes 0 and 1 in
the north half. M6 has a pitch of 64 nm, so each 92 um half of the core has
about 1,437 M6 tracks. After the M6 straps and the double-width clock trunk
about 1,070 are free. The north half needs about 680, the 512 pattern bits
and the requests and control of its lanes, which uses 64% of the free
tracks. Congestion is judged on the first placement.

8.3 Clock insertion
-------------------

The farthest sinks, at the northwest corner, are about 472 um from the clock
pin by Manhattan distance. Placement spreads each lane's registers over most
of the core, so a tree below a lane gate at the hub spanned the core and cost
about 230 ps below the gate. The tree of section 4.3 therefore bounds every
tree below a lane gate to one region. Each stage of an SLVT BUFx16f costs about 30 ps at SS,
plus the wire, which the tree stage estimates at 22.6 ohm/um and 0.188 fF/um
(the average of routed clock nets). The budget is given segment by segment
below, for the latest register, in the west regions.

==============================  ==========  ===============================================
Segment                         Budget      Basis
==============================  ==========  ===============================================
Port and port buffer            40 ps       port driver and BUFx16f at the pin
East edge and channel           130 ps      two repeaters to the channel, then the hub
Column buffer                   50 ps       about 100 um of channel from the hub
Lane gate copy or root          35 ps       ICGx8DC or BUFx16f at the region
Middle and leaf buffers         60 ps       two stages inside one region
Wire to the registers           15 ps       at most 20 registers a leaf
Total                           330 ps      limit 350 ps on ``clk``, 420 ps on ``ctrl_clk``
==============================  ==========  ===============================================

The trunk, hub and column nets are routed with triple width and double
spacing on M6 and M7, where the wire has about a quarter of the estimate's
resistance (a third at the double width of the databases before cl09).
The budget rests on that rule: at the estimate's resistance throughout, the
same path comes to about 372 ps. The ECO may resize clock cells in place
only, which keeps the stage count but moves the latency of the resized
branch, so its skew is measured again after the ECO. The divider gate has no
row of its own. Its branch is balanced with the others, and 420 ps is taken
as the ceiling of ``ctrl_clk``. Skew is held to 80 ps by the delay buffers of
section 4.3. The run records give the measured figures.

8.4 Throughput
--------------

For a pattern whose first byte lies ``d`` bytes past the window's start
(``d`` = 0 to 5), the window's last three bytes are pattern bytes ``5-d`` to
``7-d``, so the field of that block's hash must hold at most ``d``. Each of
the N = 512 patterns thus marks one of the H = 4,096 fields at each offset, and
a field keeps its smallest mark or the default of 6. For random payload a
field escapes every mark of one offset with probability

.. code-block:: text

   q = (1 - 1/H)^N = (1 - 1/4096)^512 = 0.8825

A field is at least ``s`` with probability q^s, so the mean field is the sum
of q^s for s = 1 to 6, or 3.963 bytes. A zero (probability 1 - q = 0.1175)
still advances the window by one byte. The mean advance is therefore
4.08 bytes per decision, with 11.75% of decisions at a candidate position.

At one decision each two cycles a lane moves 2.04 bytes per cycle against the
1.5 required, a margin of 36% for packet starts and ends, slow ingress and
bank contention. Four lanes then scan 8.2 bytes per cycle, or 58.8 Gb/s at
900 MHz. The required 1.5 bytes per cycle per lane gives 43.2 Gb/s, which
covers an even tenth of the processor's 400 Gb/s. The testbench workload measures the figure on 512 patterns and
random payload, and the measured figure is given in the run records.

8.5 Record FIFO depth
---------------------

A candidate or completion marker reserves its record entry when it is loaded
into the request register, which is cycle Z+1 for a first candidate. A miss
returns the entry with the verdict at Z+7, and a candidate dropped at its
packet end returns it from the request register. A record holds its entry
until the merge takes it from the FIFO, no earlier than Z+8 (record written at
the end of Z+7), and the entry can be reserved again in Z+9. Eight cycles
therefore pass from reservation to reuse, and a FIFO of eight records lets a
lane load one candidate every cycle while the merge drains it. The reservation
is registered before it is counted, which keeps the grant off the counter, and
the check adds it back.

8.6 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers, so the clock
insertion delay is not charged to them, and the setup uncertainty of 35 ps is.
The time left inside the block at each interface is given below.

==================================  ==========  ========  ========================  ==========
Ports                               Clock       Period    Outside                   Inside
==================================  ==========  ========  ========================  ==========
``ing_*`` inputs, ``ctrl_phase``    clk         1,111 ps  450 ps                    626 ps
``ing_credit``, credit clear        clk         1,111 ps  500 ps                    576 ps
``rec_*`` outputs, ``rec_tready``   clk         1,111 ps  550 ps                    526 ps
``csr_*``                           ctrl_clk    2,222 ps  1,000 ps in and out       1,187 ps
Every port in ``shift``             clk         10 ns     3,000 ps                  6,965 ps
==================================  ==========  ========  ========================  ==========

On the control port, 2,222 - 1,000 - 35 = 1,187 ps remain for each path
between a port and its first or last register. If the divided clock could
take either phase against the control fabric, a path launched on the wrong
``clk`` edge would keep only 1,111 - 1,000 - 35 = 76 ps, which is why the
phase comes across the boundary as ``ctrl_phase``. ``rec_tready`` drives only
the load selects of the merge's output and skid registers, which must sit
close to its pin to stay within 526 ps.

8.7 ECO disturbance
-------------------

The ECO may add, resize or move at most 3% of the instances, or about 1,500 of
the 50,000 placed cells. It must tighten hold uncertainty to 10 ps and maximum
transition to 100 ps, with hold fixes landing beside the loop and the
crossbar, where setup slack is thinnest. The base flow therefore repairs slew
to about 100 ps and keeps hold margin beyond 10 ps wherever it costs little,
on scan hops and SRAM pins in particular. RTL, pins, SRAMs, the power grid and
the clock tree topology stay frozen, and clock cells may only be resized in
place.

9. Targets
==========

The targets of the block, their values and the check that holds each are
listed below. Measured figures are given in the run records.

=============================  ==================================================  ====================================
Target                         Value                                               Checked by
=============================  ==================================================  ====================================
Core clock                     900 MHz                                             sign-off timing
Control clock                  450 MHz, divided by two, synchronous                sign-off timing
Scan shift clock               100 MHz                                             sign-off timing, ``shift``
Setup uncertainty              35 ps                                               sign-off constraints
Hold uncertainty               5 ps, 10 ps after the ECO, at SS and FF             sign-off constraints
Maximum transition             150 ps, 100 ps after the ECO                        sign-off electrical
Maximum fanout                 24                                                  sign-off electrical
Ingress input delay            450 ps                                              sign-off port budgets
Credit output delay            500 ps                                              sign-off port budgets
Record input and output delay  550 ps                                              sign-off port budgets
AXI4-Lite input and output     1,000 ps                                            sign-off port budgets
Clock skew                     80 ps                                               ``make check-clock-tree``
Insertion delay                350 ps, 420 ps on ``ctrl_clk``                      ``make check-clock-tree``
Outline                        near 1.6:1 at 52% utilization                       floorplan check in CI, ``make check-utilization``
Routing layers                 signals on M1 to M7, M8 and M9 for power            floorplan check, sign-off routing
SLVT cells                     at most 28% of cells                                ``make check-vt``
Hold buffers                   under 8% of cell area                               ``make check-hold-buffers``
Static IR drop                 3% of the supply on each rail                       sign-off IR
Throughput                     1.5 bytes per cycle per lane or more                testbench workload, sign-off goal
Zero field to first verdict    10 cycles at most without bank contention           ``first_verdict_latency``, ``test=chain``
Window-advance loop            two cycles                                          decision counter, testbench workload
ECO disturbance                3% of instances                                     ECO sign-off configuration
=============================  ==================================================  ====================================
