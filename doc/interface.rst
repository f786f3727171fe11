Dakara-SQ interface
===================

Dakara-SQ (top module ``dakara_sq``) is seen from outside through a beat
stream in, a beat stream out, an AXI4 manager port, a power handshake, a
pass-through bus, a JTAG port and the scan ports. Everything but the TAP is
clocked by the rising edge of ``clk``. This page gives what is needed to
verify the block from its ports. ``QUEUES`` is the number of logical queues
(12 in this build, and 12 to 20 in all).

Ports
-----

=================  =====  ===========  ==========================================
port               dir    width        use
=================  =====  ===========  ==========================================
``clk``            in     1            core clock, 938 ps
``rst_n``          in     1            core and AXI port reset, active low
``in_valid``       in     1            ingress beat valid
``in_qid``         in     5            ingress queue ID, 31 for configuration
``in_data``        in     256          ingress beat
``in_ready``       out    1            ingress ready
``out_valid``      out    1            egress beat valid
``out_qid``        out    5            egress queue ID, 31 for replies
``out_data``       out    256          egress beat
``out_ready``      in     1            egress ready
``out_qready``     in     QUEUES       consumer can take beats of queue q
``axi_aw*``        out                 ``awid`` 4, ``awaddr`` 40, ``awlen`` 8,
                                       ``awsize`` 3, ``awburst`` 2, ``awvalid``
``axi_awready``    in     1
``axi_w*``         out                 ``wdata`` 256, ``wstrb`` 32, ``wlast``,
                                       ``wvalid``
``axi_wready``     in     1
``axi_b*``         in                  ``bid`` 4, ``bresp`` 2, ``bvalid``
``axi_bready``     out    1
``axi_ar*``        out                 ``arid`` 4, ``araddr`` 40, ``arlen`` 8,
                                       ``arsize`` 3, ``arburst`` 2, ``arvalid``
``axi_arready``    in     1
``axi_r*``         in                  ``rid`` 4, ``rdata`` 256, ``rresp`` 2,
                                       ``rlast``, ``rvalid``
``axi_rready``     out    1
``pwr_req``        in     1            power controller request
``pwr_ack``        out    1            acknowledge
``pt_in``          in     512          pass-through in (north edge)
``pt_out``         out    512          pass-through out (south edge)
``jtag_tck``       in     1            test clock, 40 ns
``jtag_tms``       in     1
``jtag_tdi``       in     1
``jtag_trst_n``    in     1            TAP reset, active low
``jtag_tdo``       out    1
``test_mode``      in     1            0 in functional use
``scan_en``        in     1            scan shift enable
``scan_in``        in     16           chain inputs
``scan_out``       out    16           chain outputs
=================  =====  ===========  ==========================================

Every output is driven from a register, apart from the reset gating
described under Resets. ``out_ready``, ``axi_awready``, ``axi_wready`` and
``axi_arready`` only enable the loading of their output registers. Every
other input is registered before it is used.

Ingress
-------

A beat is transferred at a rising edge where ``in_valid`` and ``in_ready``
are both high. ``in_valid`` must stay high with ``in_qid`` and ``in_data``
stable until the transfer. ``in_ready`` can be low for any number of cycles,
for example while no frame is free for a queue whose tail has reached a
segment boundary. Ingress is one stream, so such a stall holds beats of
every queue behind it.

========================  ===========================================================
``in_qid``                outcome
========================  ===========================================================
0 to ``QUEUES`` - 1       beat appended to the queue, if the queue is enabled
``QUEUES`` to 30          beat dropped, error reply with status 4
31                        configuration packet, one reply
========================  ===========================================================

A beat for a disabled queue is dropped with an error reply of status 5.
Disabling a queue only stops ingress: beats already in it still leave in
order, and spill and refill go on for it.

Egress
------

A beat is transferred at a rising edge where ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high it stays high with
``out_qid`` and ``out_data`` stable until the transfer. Beats of one queue
leave in the order they entered. Beats of different queues and replies are
interleaved in any order. The scheduler is round-robin over the queues
whose ``out_qready`` bit is set and which hold a readable beat, so a queue
waits at most ``QUEUES`` - 1 turns of other queues.

``out_qready[q]`` is sampled by a register. Beats of queue q that were
selected before the scheduler saw the bit fall still leave. Let edge n be
the first rising edge at which ``out_qready[q]`` is sampled low. A beat of
queue q can still be transferred at edge n, and at most 8 more at edge
n + 1 and later while the bit stays low. A consumer that lowers ``out_qready[q]`` must be able to take 8
more beats of queue q, or it can block the shared port.

A beat is readable once it has been written into the page buffer. A queue
whose next beat sits in a segment in DRAM waits for the refill, and other
queues go on meanwhile.

Latency
~~~~~~~

With no other queue eligible and ``out_ready`` high, a beat of queue q that
is readable and resident is presented with ``out_valid`` at most 8 cycles
after the first rising edge at which ``out_qready[q]`` is sampled high.
Written from edge n, ``out_valid`` is high with that beat at or before edge
n + 8.

Configuration packets
---------------------

A beat with ``in_qid`` = 31 is a configuration packet. Every packet and
every dropped beat produces exactly one reply beat on egress with
``out_qid`` = 31. Replies leave in the order of the packets and dropped
beats that caused them. Reply beats and queue beats can be interleaved
in any order. All bits not listed below are zero in replies and ignored
in packets.

Packet fields:

============  ======  ===================================================
bits          name    meaning
============  ======  ===================================================
[3:0]         op      1 register write, 2 register read
[15:8]        tag     returned in the reply
[31:16]       addr    register address
[127:64]      value   write data
============  ======  ===================================================

Reply fields:

============  ======  ===================================================
bits          name    meaning
============  ======  ===================================================
[3:0]         op      the packet's op, or 15 for a dropped data beat
[15:8]        tag     the packet's tag, 0 for a dropped data beat
[23:16]       status  see below
[28:24]       qid     ``in_qid`` of a dropped data beat, else 0
[127:64]      value   read data for a successful read, else 0
============  ======  ===================================================

======  ================================================
status  meaning
======  ================================================
0       done
1       unknown op, nothing done
2       unknown register address, nothing done
3       write to a read-only register, nothing done
4       data beat for a queue ID that does not exist
5       data beat for a disabled queue
======  ================================================

A register write takes effect before the next packet or data beat from
ingress is handled.

Registers
---------

Registers are 64 bits wide. Unused bits read as 0 and are ignored on write.

========================  ======  =====================================================
address                   access  fields
========================  ======  =====================================================
0x0000 ``ID``             RO      [15:0] 0x5351, [23:16] ``QUEUES``, [31:24] version 1
0x0001 ``CONTROL``        RW      [0] ``dram_enable``, reset 0
0x0002 ``STATUS``         RO      [0] map cleared, [1] region powered, [2] ``pwr_ack``,
                                  [15:8] free frames
0x0003 ``PT_BASE``        RW      [39:5] page table base, reset 0
0x0004 ``RING_BASE``      RW      [39:5] free ring base, reset 0
0x0005 ``RING_SIZE``      RW      [19:0] free ring entries, reset 0
0x0006 ``RING_HEAD``      RW      [31:0] free ring head count, reset 0
0x0007 ``RING_TAIL``      RW      [31:0] free ring tail count, reset 0
0x0010 ``BEATS_IN``       RO      [31:0] beats appended to queues
0x0011 ``BEATS_OUT``      RO      [31:0] queue beats transferred on egress
0x0012 ``SPILLS``         RO      [31:0] segments written to DRAM
0x0013 ``REFILLS``        RO      [31:0] segments read back
0x0014 ``MAP_MISSES``     RO      [31:0] map lookups that read the page table
0x0015 ``WRITEBACKS``     RO      [31:0] map entries written to the page table
0x0016 ``DROPPED``        RO      [31:0] data beats dropped
0x0017 ``AXI_ERRORS``     RO      [31:0] transfers answered with a non-zero resp,
                                  [63:32] the first of them since ``rst_n`` (see
                                  below)
0x0100 + 4q ``QCONFIG``   RW      [0] enable (reset 1), [11:8] lookahead (reset 8)
0x0101 + 4q ``QHEAD``     RO      [21:0] head (beats picked by egress, up to 8 ahead
                                  of the transfers), [53:32] published tail
0x0102 + 4q ``QSPILL``    RO      [17:0] ``spill_lo``, [49:32] ``spill_hi``
0x0103 + 4q ``QCOUNT``    RO      [31:0] beats appended, [63:32] beats transferred
                                  on egress
========================  ======  =====================================================

Queue q ranges over 0 to ``QUEUES`` - 1. Any other address gives status 2.
A lookahead of 0 reads back as 0 and is taken as 1. The ring registers and ``PT_BASE`` may only be
written while ``dram_enable`` is 0. ``RING_SIZE`` is a power of two from 16
to 524288 entries, and ``RING_HEAD`` and ``RING_TAIL`` are multiples of 8.
Counters wrap and are cleared by ``rst_n``. A read counts every beat that ingress took before its
packet.

Queue positions (head, tail, ``spill_lo`` and ``spill_hi``) count from 0 at
reset. A beat position has a 16-bit logical page, a 2-bit segment and a
4-bit beat, from high bits to low. ``spill_lo`` and ``spill_hi`` are
segment numbers (logical page and segment).

DRAM use
--------

The block starts DRAM transfers only while ``dram_enable`` is 1; what
finishes after it falls is stated below. A DRAM page is 2 KiB, addressed by
a 29-bit page number P at byte address P x 2048. Page numbers come from the
free ring, which software fills before it sets ``dram_enable``.

Once a write of ``dram_enable`` 0 has taken effect, the block starts no
spill, refill, page table transfer or ring transfer. The map lookups of
refills already started, and page table requests, segment reads and ring
batch requests not yet taken by its AXI engine, wait until ``dram_enable``
is 1 again. Page table and ring addresses are then formed from ``PT_BASE``
and the ring registers as they stand at that time, so software may move the
page table or rewrite the ring while ``dram_enable`` is 0. Two kinds of
work started before the write still finish:

* a spill already applied finishes its copy and its segment write, since
  its frame has already left its queue (at most two such spills), and
* a segment read already offered to the AXI engine is still issued (at
  most one), because an offered segment request is never withdrawn.

Both use only the DRAM page chosen before the write and read no register.
Each is offered as soon as the transfers ahead of it allow, and no transfer
starts after them, so software sees that this work has ended once the block
has no AXI transfer outstanding, the condition that the memory BIST steps
in the integration notes also wait for. A power-down with ``dram_enable``
at 0 drains in the same way.

======================  ===========================================================
structure               layout
======================  ===========================================================
segment                 segment s of a logical page, 512 bytes at P x 2048 + s x 512
page table entry        32 bits at ``PT_BASE`` + (queue x 65536 + logical page) x 4,
                        [28:0] DRAM page, [31] valid
free ring               32-bit page numbers ([28:0]) at ``RING_BASE`` + 4 x (count
                        mod ``RING_SIZE``)
======================  ===========================================================

The ring holds the free pages between ``RING_HEAD`` and ``RING_TAIL``. The
block takes 8 pages from the head as one 32-byte read when it holds fewer
than 64 and the ring has 8 or more, and returns 8 pages to the tail as one
32-byte write when it holds more than 192. It advances the registers as
it does so. Software sets the head to 0 and the tail to the number of
pages it placed in the ring.

The segment map caches page table entries in 256 sets of 2 ways. The set
of (queue, logical page) is the page's low 8 bits XOR (queue x 37 mod 256).

AXI transfers:

============================  =====  ======  =====================================
transfer                      len    size    strobe
============================  =====  ======  =====================================
segment write (spill)         15     5       all ones
segment read (refill)         15     5
page table entry write        0      5       the entry's 4 bytes
page table entry read         0      5
free ring batch write         0      5       all ones
free ring batch read          0      5
============================  =====  ======  =====================================

Every burst is INCR (``awburst`` = ``arburst`` = 1) and aligned to its
size. ``axi_bready`` and ``axi_rready`` are high whenever the block is out
of reset, so responses are never held. The block issues at most 16
transfers outstanding on each of the read and write channels, with IDs
0 to 15, and accepts responses in any order between IDs. A write's W beats
follow the order of the AW requests. A response with a non-zero resp is
counted once in ``AXI_ERRORS``, per transfer, however many of its beats
carry it. The data of a failed read is used as it is.

``AXI_ERRORS`` [63:32] holds the first failed transfer since ``rst_n``,
in the order in which the block completes transfers, and keeps it until the
next ``rst_n``. Later failures only count in [31:0], which wraps while
bit 63 stays set. A read returns both halves as they stood at the read.

========  ================================================================
bits      content
========  ================================================================
[63]      1 once a transfer has failed
[62]      1 for a read (R), 0 for a write (B)
[61:59]   0 segment write, 1 segment read, 2 page table entry read,
          3 page table entry write, 4 free ring batch read, 5 free ring
          batch write
[58:55]   AXI ID
[54:32]   address bits [33:11]: for a segment, bits [22:0] of its DRAM
          page number; for a page table entry or a ring batch, the 2 KiB
          block that holds it
========  ================================================================

The block completes a word read (page table entry or ring batch) in the
cycle after its R beat, a segment read once its last beat has been
written into the page buffer, and a write after its B response, one a
cycle, with word reads first, then segment reads (lowest of the four
reorder slots first), then writes (lowest ID first). A segment read whose
failure came on an early beat is therefore held only if no other failed
transfer completes before its last beat is written, and of a word read and
a write answered in the same cycle the word read is held. Address bits
[39:34] are not held. A release of the block before 1.3 reads [63:32]
as 0, and the ``ID`` register's version is 1 in both.

Page table entries are written only when a map entry is evicted dirty, and
read only when a lookup misses the map. The map is cleared after reset and
after every BIST run, so the block neither writes an entry it did not
create nor trusts an uninitialised one. A page table entry read with
bit 31 clear is a software error; the refill then uses the page number as
read.

Requests that meet on one resource
----------------------------------

================================================  ================================================
case                                              outcome
================================================  ================================================
ingress and egress on one queue in one cycle      egress sees a beat only once it is written to the
                                                  page buffer; order is kept
last beat of a queue read while a beat to the     the frame stays with the queue until all 16 of
same frame waits in the write buffer              its beats have been read
two map operations on one set within two cycles   the later one waits, so no update is lost
refill read of a segment whose spill write is     the read waits for the write's B response
in flight
free of a DRAM page being read by a refill        the page returns to the ring only after the
                                                  last R beat
map miss on an entry being written back           the page table read waits for the write's B
                                                  response
free ring read of a slot being written            the read waits for the write's B response
free ring write of a slot being read              the write waits for the read's R beat
two write-backs of one page table entry           the second waits for the first's B response
free of a DRAM page with a segment transfer       the page returns to the ring only after that
pending or in flight                              transfer completes
a queue's spill window emptied by refill          its DRAM page is freed, and the next spill of
                                                  that queue takes a new page, even in the middle
                                                  of a logical page
two units on one bank in one cycle                egress first, then ingress, then refill, then
                                                  spill; the others retry
replies and queue beats on egress                 order free
================================================  ================================================

Power handshake
---------------

``pwr_req`` and ``pwr_ack`` form a four-phase handshake synchronous to
``clk``.

====  ===========================================================  =====================
step  block                                                        power controller
====  ===========================================================  =====================
1                                                                  raises ``pwr_req``
2     stops starting spills, refills, map misses and ring
      transfers
3     waits until nothing is outstanding on AXI, its DRAM
      buffers are empty and every request handed to the region
      has completed
4     isolates the region, stops its clock, resets it, raises
      ``pwr_ack``
5                                                                  drops VDD_SW, later
                                                                   restores it, lowers
                                                                   ``pwr_req``
6     clocks the region 16 cycles in reset, releases the reset,
      then the isolation, lowers ``pwr_ack``
====  ===========================================================  =====================

While the region is off, queues go on with their resident segments. Spill
and refill wait, so ingress stalls when no frame is free, and egress waits
for a queue whose next segment is in DRAM. The AXI port is idle, with every
valid low and the ready outputs high.

Resets
------

``rst_n`` is asserted asynchronously and released on a rising edge of
``clk`` through a two-stage synchronizer. From the edge at which it is
sampled low to the first edge after the synchronized release, ``in_ready``,
``out_valid``, every AXI valid and both AXI ready outputs are low. A reset
discards all queue contents and all DRAM state and clears the
configuration to its reset values. The NoC port must be reset with
``rst_n``. During reset ``pwr_ack`` follows ``pwr_req`` (two cycles
later), and the region stays isolated. After the release, if ``pwr_req``
is low, the block powers the region up (step 6); if it is high, the region
stays off until ``pwr_req`` falls.

``jtag_trst_n`` resets the TAP alone. It aborts a running BIST and leaves
the queues untouched. ``rst_n`` alone leaves the TAP's state, including its
instruction register, unchanged. The pass-through registers have no reset.

If edge k is the first rising edge at which ``rst_n`` is sampled high, the
synchronized reset is released at edge k + 1, ``in_ready`` is high after it,
and the first transfer can happen at edge k + 2. With ``test_mode`` at 1 the
block's registers take ``rst_n`` without the synchronizer, but the gating of
``in_ready``, ``out_valid`` and the AXI valid and ready outputs is released
at edge k + 1 as in functional use.

Pass-through
------------

``pt_out`` equals ``pt_in`` two ``clk`` cycles earlier, whenever ``clk``
runs, in every mode but scan shift. Bit i leaves at the same x as it
enters.

JTAG and memory BIST
--------------------

The TAP follows IEEE 1149.1, with a 4-bit instruction register that
captures 0001.

===========  ================  =======  ============================================
instruction  code              length   data register
===========  ================  =======  ============================================
IDCODE       0001 (reset)      32       0x1DA57001
MBIST_CTRL   1000              1        [0] run
MBIST_STAT   1001              16       see below (capture only)
BYPASS       1111 and others   1
===========  ================  =======  ============================================

Setting run to 1 starts March C- (w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; r0) on all 13 macros at once, at the core clock. While run is
1 the memories serve BIST alone. The march begins only while the region
is powered or while ``pwr_req`` keeps it off, so a run bit set during a
power-up, a drain or ``rst_n`` waits until the region has settled. Setting
run to 0 returns them to functional use, after which their contents are
undefined and the map is cleared again. Functional traffic must be
stopped before a run and the block reset with ``rst_n`` after it.

MBIST_STAT fields:

======  ================================================================
bits    meaning
======  ================================================================
[0]     done
[1]     running
[2]     region powered
[15:3]  fail, one bit a macro: bank 0 low, bank 0 high, bank 1 low, bank 1
        high, bank 2 low, bank 2 high, bank 3 low, bank 3 high, map tags,
        map entries, pool, staging buffer, reorder buffer
======  ================================================================

A run takes under 3,000 cycles of ``clk``. The fail bits of the staging and
reorder buffers read 1 while the region is isolated and ``test_mode`` is 0
outside ``rst_n``. While ``rst_n`` is low ``MBIST_STAT`` reads 0.

Test ports
----------

``test_mode`` is 0 in functional use and 1 in scan and BIST. With
``test_mode`` at 1 the registers take ``rst_n`` without the synchronizer
(see Resets) and the region's isolation is off. ``scan_en`` selects shift.
``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i: chains 0 to 13
lie in the always-on domain and 14 and 15 in the region. Scan is inserted in
the layout, so in the RTL ``scan_out`` is 0.
