..  ---------------------------------------------------------------------------
..  interface.rst    ports, registers and transfer rules of pme
..  ---------------------------------------------------------------------------

==============================
Dumaguete-PME interface
==============================

1. Overview
===========

``pme`` scans packets for byte signatures of 8 to 32 bytes. Packets arrive on
the west ingress port in 128-bit beats, each packet on one of ``LANES`` lanes
(4 in this implementation, 3 to 5 supported). Match records and packet
completions leave on the east AXI4-Stream port. The tables that steer the scan
are written over the north AXI4-Lite port, which also reads the counters.
Everything seen at the ports is specified here. Internal structure is in the
design specification.

Byte ``k`` of any bus holding bytes is bits ``[8k+7:8k]``. Byte 0 is the first
byte of the packet, of the pattern, or of the beat.

2. Ports
========

2.1 Port list
-------------

The ports are listed below. ``L`` is ``LANES`` and ``LB`` is ``$clog2(LANES)``.
Direction is seen from ``pme``.

=====================  ======  =======  ========  ============================================
Port                   Dir     Width    Clock     Function
=====================  ======  =======  ========  ============================================
``clk``                in      1        --        core clock, 900 MHz
``ctrl_phase``         in      1        clk       phase of the 450 MHz control clock
``rst_n``              in      1        async     core reset, active low
``csr_rst_n``          in      1        async     control-port reset, active low
``ing_valid``          in      1        clk       beat present
``ing_lane``           in      LB       clk       lane of the beat
``ing_data``           in      128      clk       beat bytes
``ing_bytes``          in      5        clk       valid bytes of an end beat, 1 to 16
``ing_flow``           in      16       clk       flow tag of the packet
``ing_eop``            in      1        clk       last beat of the packet
``ing_credit``         out     L        clk       one pulse for each freed slot, bit per lane
``ing_credit_clear``   out     1        clk       sender holds no credits while high
``rec_tvalid``         out     1        clk       AXI4-Stream valid
``rec_tready``         in      1        clk       AXI4-Stream ready
``rec_tdata``          out     64       clk       record
``rec_tlast``          out     1        clk       high on a completion record
``csr_aw*``            both    --       ctrl_clk  AXI4-Lite write address (``awaddr[11:0]``)
``csr_w*``             both    --       ctrl_clk  AXI4-Lite write data (``wdata[31:0]``, ``wstrb[3:0]``)
``csr_b*``             both    --       ctrl_clk  AXI4-Lite write response (``bresp[1:0]``)
``csr_ar*``            both    --       ctrl_clk  AXI4-Lite read address (``araddr[11:0]``)
``csr_r*``             both    --       ctrl_clk  AXI4-Lite read data (``rdata[31:0]``, ``rresp[1:0]``)
``scan_in``            in      8        clk       scan chain inputs
``scan_out``           out     8        clk       scan chain outputs
``scan_enable``        in      1        clk       scan shift enable
``test_mode``          in      1        --        test mode, forces every clock gate open
=====================  ======  =======  ========  ============================================

The AXI4-Lite signals are ``csr_awvalid``, ``csr_awready``, ``csr_awaddr``,
``csr_wvalid``, ``csr_wready``, ``csr_wdata``, ``csr_wstrb``, ``csr_bvalid``,
``csr_bready``, ``csr_bresp``, ``csr_arvalid``, ``csr_arready``,
``csr_araddr``, ``csr_rvalid``, ``csr_rready``, ``csr_rdata`` and
``csr_rresp``. There is no protection or cache signalling.

2.2 Clocks and phase
--------------------

``clk`` runs at 900 MHz (1.111 ns). The control clock ``ctrl_clk`` is made
inside ``pme`` from ``clk`` by a clock gate, so it has half the frequency and a
fixed phase to ``clk``. Its enable is ``ctrl_phase`` registered on ``clk``.

The control fabric runs on the chip's 450 MHz control clock, whose rising
edges coincide with every second rising edge of ``clk``. ``ctrl_phase`` must be
high in exactly the ``clk`` cycle that starts at each rising edge of that
clock, and low in the other cycle. If ``ctrl_phase`` is high in the cycle that
ends at ``clk`` edge ``n``, ``ctrl_clk`` rises together with ``clk`` edge
``n+1``, which is the next rising edge of the 450 MHz clock. Both sides of the
AXI4-Lite port therefore launch and sample on the same edges. ``ctrl_phase``
has no reset and ``ctrl_clk`` runs during either reset. Note that ``ctrl_clk``
is high for half a ``clk`` period only.

In scan shift (``test_mode`` and ``scan_enable`` high) every flip-flop is
clocked by ``clk`` at up to 100 MHz, and the control clock gate is open.

2.3 Resets
----------

Both resets are asynchronous at the port and active low. Each is synchronized
inside ``pme`` by two flip-flop stages on its own clock and must be held low
for at least four cycles of that clock. ``csr_rst_n`` acts two ``ctrl_clk``
cycles after it changes. The slave's outputs are low from the third
``ctrl_clk`` edge after ``csr_rst_n`` falls, and a transaction not answered by
then gets no response. ``rst_n`` is then distributed through two more
register stages, so the core units enter and leave reset four ``clk`` cycles
after it changes. Every register whose value matters after reset has a
synchronous reset.

The effect of each reset alone is given below.

=============  =====================================================================================
Reset          Effect while held, and after release
=============  =====================================================================================
``rst_n``      Lanes, ingress, pattern store pipeline, merge, counters and core-side registers clear.
               Packets in flight are dropped without records or completions. Table contents are
               kept. ``ing_credit_clear`` is high and ``ing_valid`` is ignored. ``rec_tvalid`` is low.
               Control-port accesses to core-side registers (section 6.2) return SLVERR.
               When ``ing_credit_clear`` falls, the sender holds four credits for each lane.
``csr_rst_n``  The AXI4-Lite slave and the load staging registers clear. While it is held, the port
               accepts nothing (``csr_awready``, ``csr_wready`` and ``csr_arready`` low, ``csr_bvalid``
               and ``csr_rvalid`` low). Scanning, credits and records continue undisturbed.
=============  =====================================================================================

``ing_credit_clear`` rises two ``clk`` cycles after ``rst_n`` falls and falls
four cycles after ``rst_n`` rises, in the cycle in which every unit leaves
reset. A beat may be sent in the first cycle after it falls. When
``ing_credit_clear`` rises, the sender must discard the rest of every packet
that it has started, because the block has dropped those packets. The first
beat on each lane after ``ing_credit_clear`` falls starts a new packet, since
ingress has no start-of-packet signal. An AXI4-Lite access may be started in the first
``ctrl_clk`` cycle after the slave's reset ends.

3. Ingress and credits
======================

3.1 Beats
---------

A packet is sent as a sequence of beats on one lane, selected by ``ing_lane``,
and ``ing_valid`` marks a beat. Every beat but the last carries 16 bytes. The
last beat has ``ing_eop`` high and carries ``ing_bytes`` bytes (1 to 16) in
its low bytes. ``ing_bytes`` is read only on a last beat. ``ing_flow`` is
taken from the first beat of the packet. A packet holds 1 to 65,535 bytes.
Beats of different lanes may be interleaved freely, one beat per cycle in all.
There is no ready signal, and the sender is paced by credits.

3.2 Credits
-----------

Each lane has four 16-byte slots, and each beat takes one. The sender starts
with four credits per lane after ``ing_credit_clear`` falls, spends one per
beat, and gets one back for each cycle in which its lane's bit of
``ing_credit`` is high. A beat sent without a credit overwrites a slot and
corrupts that lane's scan, so it is a protocol error of the sender. A lane
returns a slot's credit once the scan window and every candidate of that lane
have moved past the slot, so a slot is never overwritten before it is read.
While ``ing_credit_clear`` is high the sender holds no credits, sends nothing,
and any beat is ignored.

The sender must not count on a credit returning before the scan of the bytes
in the slot is complete. With random payload a lane consumes about two bytes a
cycle.

4. Records
==========

Each record is one AXI4-Stream transfer of 64 bits. ``rec_tvalid`` stays high
until the transfer, and ``rec_tdata`` and ``rec_tlast`` are held with it. The
fields of the two record types are given below. Reserved bits are zero.

=========  ========================  ===============================================
Bits       Match record (type 0)     Completion record (type 1)
=========  ========================  ===============================================
[63]       0                         1
[62:52]    reserved                  reserved
[51:48]    lane                      lane
[47:32]    flow tag                  flow tag
[31:16]    pattern ID in [25:16]     match count of the packet (saturates at 65,535)
[15:0]     byte offset of the match  packet length in bytes
=========  ========================  ===============================================

``rec_tlast`` is high on completion records and low on match records. The
byte offset is that of the first byte of the matched pattern in its packet.

A match record is sent for every position ``p`` and every loaded pattern of
length ``n`` with packet bytes ``p`` to ``p+n-1`` equal to the pattern. Records
of one lane leave in order of ``p``, and records at the same ``p`` leave in the
order of the candidate walk (section 5.3). A packet's completion follows its
last match record. Records of different lanes interleave as section 6.4
gives. Nothing is dropped while ``rec_tready`` is low: the lanes stop and the
sender runs out of credits. A packet shorter than 8 bytes gets only its
completion.

5. Tables
=========

5.1 Window and hash
-------------------

A lane keeps an 8-byte window at position ``w`` (bytes ``w`` to ``w+7``) and
starts each packet at ``w = 0``. A window is formed only if it lies inside
the packet. The hash of the window is taken from its last three bytes.

.. code-block:: text

   x    = {byte7, byte6, byte5}            24 bits, byte5 least significant
   hash = x[11:0] ^ x[23:12]               12 bits
   tag  = {byte1, byte0} ^ {byte3, byte2} ^ {8'h00, byte4}

The shift for the window is field ``hash[3:0]`` of shift-table word
``hash[11:4]``. A shift of 1 to 6 advances the window by that many bytes. A
field above 6 advances it by 6. A shift of 0 makes the window a candidate
position: bucket ``hash[11:4]`` of the candidate table is walked, and the
window then advances by one byte.

5.2 Table formats
-----------------

Each lane holds its own copy of the shift table and the candidate table, and
every write goes to all copies. The pattern store is shared. The formats are
given below.

=================  =======  ======  =====================================================
Table              Words    Bits    Word format
=================  =======  ======  =====================================================
shift              256      64      field ``f`` (0 to 15) at bits ``[4f+3:4f]``
candidate          256      128     entry ``k`` (0 to 3) at bits ``[32k+31:32k]``
pattern            1,024    256     pattern byte ``k`` at bits ``[8k+7:8k]``
=================  =======  ======  =====================================================

A candidate entry is laid out as follows.

=========  ===================================================================
Bits       Field
=========  ===================================================================
[15:0]     prefix tag of the pattern (``tag`` of its first five bytes)
[25:16]    pattern ID
[30:26]    pattern length minus 8 (0 to 24); 25 to 31 mark the entry empty
[31]       chain (read in entry 3 only; written 0 in entries 0 to 2)
=========  ===================================================================

Pattern ``id`` is kept in word ``id`` of the pattern table (bank ``id[1:0]``,
word ``id[9:2]``). Bytes past the pattern's length are not compared. The
reference model writes an empty entry as ``0x7C000000``.

The pattern table holds 1,024 patterns, but the candidate table can hold only
those that fit within two buckets of their home bucket (``hash[11:4]`` of the
pattern's bytes 5 to 7). How many fit depends on the set. Random sets of 8 to
32 bytes place about 720 to 870 patterns, and the model's table builder
refuses a set that it cannot place.

5.3 Candidate walk
------------------

At a candidate position the lane reads bucket ``b = hash[11:4]``. Entries 0 to
3 are taken in order. An entry that is not empty and whose tag equals the
window's tag is a candidate, and its pattern is compared with the packet at
``p = w``. If entry 3 of bucket ``b`` has its chain bit set, bucket ``b+1``
(modulo 256) is walked next in the same way, and if that bucket's chain bit is
set, bucket ``b+2``. The walk never goes beyond ``b+2``. A candidate whose
pattern would run past the end of the packet fails without a compare.

Timing, counted in ``clk`` cycles from the cycle that reads the zero shift:
the first verdict is registered in cycle 7, or in cycle 8 or 9 for a
candidate found one or two buckets down the chain, when no other lane
contends for the bank. Each further candidate follows one cycle behind the
previous one without contention, or two when the 32 bytes from its position
have not all arrived (near a packet end, or while bytes are still arriving).

6. Control port
===============

6.1 Transfers
-------------

The slave handles one transaction at a time. A write is taken when both its
address and data are valid: ``csr_awready`` and ``csr_wready`` rise together in
the ``ctrl_clk`` cycle after both valid signals are seen, and never for one of
them alone. Its response follows once its effect is complete. A read is
taken with ``csr_arready`` and answered on ``csr_r*``. When a write and a read
are both presented in the same cycle, the write is taken first, so the read
returns the written value. ``csr_wstrb`` selects bytes of the load data
registers and is ignored elsewhere. Responses are OKAY (``2'b00``) or SLVERR
(``2'b10``).

6.2 Register map
----------------

The registers are listed below. "Core" registers are kept on the ``clk``
side, and every access to them returns SLVERR while the core is in reset.

==========  ===================  ====  =====  ===================================================================================
Address     Name                 Type  Side   Contents
==========  ===================  ====  =====  ===================================================================================
``0x000``   ``ID``               RO    ctrl   ``[31:16]`` 0x504D, ``[15:8]`` version 1, ``[7:0]`` LANES
``0x004``   ``STATUS``           RO    ctrl   ``[0]`` core in reset, ``[8+i]`` lane ``i`` busy; other bits read 0
``0x010``   ``LOAD_DATA0``       RW    ctrl   load data bits ``[31:0]``
...         ...                  RW    ctrl   ...
``0x02C``   ``LOAD_DATA7``       RW    ctrl   load data bits ``[255:224]``
``0x030``   ``LOAD_COMMIT``      WO    core   ``[17:16]`` table, ``[9:0]`` index, other bits are ignored; a write loads the table
``0x034``   ``COUNTER_CLEAR``    WO    core   a write with bit 0 set clears every counter
``0x080``   ``RECORDS``          RO    core   records sent
``0x084``   ``STALLS``           RO    core   cycles with ``rec_tvalid`` high and ``rec_tready`` low
``0x100``   ``LANE_PACKETS``     RO    core   packets completed by lane ``i``, at ``0x100 + 16i``
``0x104``   ``LANE_BYTES``       RO    core   payload bytes of those packets, at ``0x104 + 16i``
``0x108``   ``LANE_DECISIONS``   RO    core   shift decisions of lane ``i``, at ``0x108 + 16i``
``0x10C``   ``LANE_MATCHES``     RO    core   match records of lane ``i``, at ``0x10C + 16i``
==========  ===================  ====  =====  ===================================================================================

Reads of write-only registers return 0 with OKAY, except during a core reset,
when the core-side rule applies and they return SLVERR. Writes to read-only
registers, accesses to unmapped addresses (including lane counters of lanes
that do not exist) and accesses with ``addr[1:0]`` not zero return SLVERR and
change nothing. The counters are 32 bits wide and wrap. ``STATUS`` and ``ID``
can be read during a core reset.

6.3 Table load
--------------

A table word is loaded by writing its data to ``LOAD_DATA0`` upward (2 words
for the shift table, 4 for the candidate table, 8 for the pattern table), then
writing ``LOAD_COMMIT`` with the table and index. Table 0 is the shift table
(index 0 to 255), 1 the candidate table (index 0 to 255) and 2 the pattern
table (index = pattern ID, 0 to 1,023). The write response is sent after the
word is in the memories. The load data registers keep their contents, so words
that share data need it written only once.

A commit returns SLVERR and changes no table in these cases:

* the table field is 3, or the index is 256 or more for table 0 or 1
* any lane is busy, or a beat for any lane is waiting at the ingress register
* the core is in reset, or enters reset before the write is done

A lane is busy from its first beat until its packet's completion has been
sent and no candidate, record or beat of it is left. Software stops the sender
after the end beat of every packet that it has started, and waits for
``STATUS[8+i]`` to clear on every lane before a load. Idle lanes have their
clocks stopped, and every lane's clock is opened for the write.

6.4 Requests that meet
----------------------

The outcome of requests that meet on one resource is as follows.

* Two or more lanes requesting one pattern bank in the same cycle are granted
  round robin, one per cycle. Each lane's records stay in its own order.
* Records of different lanes interleave as they become ready. When several
  lanes have a record ready, the merge takes the first of them above the lane
  that it took last, wrapping round (from lane 0 after a core reset).
* A commit against a busy lane is refused as in section 6.3, so a table is
  never written while it is read. A beat arriving after the commit has been
  checked waits for nothing and is scanned with the new contents.
* A write and a read presented together are served write first (section 6.1).
* A counter increment in the ``ctrl_clk`` cycle of a ``COUNTER_CLEAR`` write
  (two ``clk`` cycles) is lost.
* A counter read returns the value in the ``clk`` cycle in which it is
  sampled. Two counters read one after the other are not a snapshot.
* A commit in flight when ``csr_rst_n`` falls is either completed or dropped.
