Dakara-SQ specification
=======================

Dakara-SQ (top module ``dakara_sq``) is the elastic stream queue of one
engine cluster of an inference accelerator SoC. It holds ``QUEUES`` logical
queues of 256-bit beats in a 32 KiB page buffer on chip. When the buffer
runs short, it writes the middle segments of long queues to LPDDR5X through
an AXI4 manager and reads them back ahead of each consumer. The AXI manager
and its two buffers sit on a switched supply, VDD_SW, which the SoC turns
off while LPDDR is in self-refresh. The block also carries a neighbour's
512-bit weight-broadcast bus from its north edge to its south edge.

The block is implemented flat in ASAP7 as one sign-off level at 1.066 GHz
(938 ps), with 13 SRAM macros. The switched domain is a fenced voltage area
inside it. ``QUEUES`` is 12 in this build. The first synthesis gave 87,803,
92,421 and 97,925 cells at 12, 16 and 20 queues, and 12 was chosen as the
count nearest the planned 50,000 cells, so the planned size is corrected to
about 87,000 cells (see Units). The RTL supports 12 to 20 queues. At 20
queues the testbench's spill and random runs pass, and its churn run, which
leaves DRAM off, is not yet fitted to the count (design review F1). Ports, registers, configuration packets, the DRAM layout and the
AXI transfers are specified in *Dakara-SQ interface*, which this document
does not repeat. Edge numbers below count rising edges of ``clk``.

Storage
-------

A DRAM page is 2 KiB and holds four segments of 16 beats. On chip, a
resident segment lives in one of 64 frames of 512 bytes, which together
fill the 32 KiB page buffer. The buffer has four banks, each two 256x128
macros side by side holding the low and high 128 bits of a beat.

Beat b of a frame owned by queue q lies in bank b[1:0] XOR h(q) at row
{frame, b[3:2]}, where h(q) = q[1:0] XOR q[3:2] XOR {0, q[4]}. A stream
thus walks the four banks in turn, and queues that stream in step start on
different banks. The owner of a frame does not change while the frame is
allocated, so the mapping is one to one within each frame. Without the
skew, queues fed in turn meet on one bank for many cycles and fill the
write buffer:

===================================  ======  =====================  =======================
beats a cycle in and out             b[1:0]  b[1:0] XOR frame[1:0]  b[1:0] XOR h(q), built
===================================  ======  =====================  =======================
one queue                            0.99    0.93                   0.99
four queues in turn                  0.95    1.00                   1.00
sixteen queues in turn               0.59    0.99                   0.99
===================================  ======  =====================  =======================

Queues whose hashes are equal (for example 1, 4 and 11, for which h(q) is 1)
still share a bank sequence, since no fixed hash separates every set of
queues.

Each queue's resident segments form a chain, linked frame to frame in the
frame table (``u_frames``), which also records each frame's owner, its
logical segment and its state:

=========  ============================================
state      meaning
=========  ============================================
free       in the free list or prefetched
resident   linked into its queue's chain
spilling   unlinked, being copied to the staging buffer
filling    being written by a refill
=========  ============================================

Free frames are found lowest number first, one a cycle. The refill
prefetch register is filled before the 2-entry ingress prefetch FIFO, and
prefetched frames count as free. A take by ingress or refill reaches the
frame's state, owner and segment one cycle after the frame leaves the
prefetch. Each queue has one descriptor in the queue
table (``u_queues``) with its head and tail positions, its spill window, its
spill and refill DRAM pages, its lookahead and its counters. The head frame
and a copy of its link are kept in the descriptor.

Frames are allocated under these rules.

* A queue's head segment and tail segment are never spilled.
* Four frames are reserved for refill, three at 20 queues. Ingress takes a
  new frame only while more frames than the reserve are free, and frames
  count as short while fewer than eight are free.
* A refill two or more segments beyond its queue's head takes a frame only
  while more frames than the reserve and one are free, so it never takes
  the frame that ingress waits for. A refill fewer than two segments
  beyond the head may take a reserve frame.
* Egress frees a frame one cycle after it picks the frame's beat 15. The
  read of that beat reaches the macro before the frame can pass to a new
  owner. A spill frees its frame once the staging buffer has accepted all
  16 beats.
* A queue whose head catches up with its tail inside a segment keeps that
  frame, because an accepted beat for it can still wait in the write
  buffer. A queue whose last read beat was beat 15 of its tail segment
  holds no frame.

Spill needs a complete middle segment at least two segments beyond the
head (see Spill), so a queue with three frames or fewer offers none, and
one with four resident frames and no refill in flight always offers one.
Ingress stops on the reserve. Refill then takes frames only for segments
fewer than two beyond each queue's head, and egress frees the frames
refilled further ahead, so a queue that drains through refill does not keep
ingress stopped. A spill is then possible as long as 3 x ``QUEUES`` is
less than the 64 frames less the reserve. The reserve is
therefore 64 - 1 - 3 x ``QUEUES`` where that is less than four, which gives
three at 20 queues, and ingress can take 61 frames. One reserve frame is
enough for refill to make progress (see Protocol models), and three still
let three refills be in flight while ingress waits.

Data flow
---------

Throughput is one beat a cycle in and one out at once, 32 bytes at
1.066 GHz or 34.1 GB/s each way, for a single queue as well as for many.
This equals one LPDDR5X-8533 x32 channel (8533 MT/s x 4 bytes). Spill and
refill each run at up to half a beat a cycle (17.05 GB/s), limited by their
single-ported buffers, which together fill the channel.

Ingress
~~~~~~~

Ingress writes each beat from the port into a 2-entry input FIFO.
``in_ready`` is a register, and it is low after an edge at which the FIFO
holds two beats. The oldest beat in the FIFO is handled at the earliest
in the cycle after it was taken. A data beat waits while the write buffer is full, or,
at beat 0 of a segment, until a free frame is offered and more frames than
the reserve are free. A configuration beat or a dropped beat (a queue that does
not exist or is disabled) goes to ``u_config`` and waits while the reply
FIFO is full.

The write buffer has four entries shared by all queues, and it writes one
entry a cycle into the page buffer through a single port. An entry may be
written as soon as its bank is free, ahead of older beats of its queue, so
a cycle in which the oldest entry's bank is read by egress is not lost.
The oldest entry not yet written whose bank egress does not read is taken.
An entry whose bank a refill write or the spill read asks for in that cycle
is passed over while another entry can be written, and it is taken anyway
only when three or more entries are in use (see Banks).

The published tail (``QHEAD`` bits 53:32) counts the beats written, so
egress reads only beats that are in the page buffer. It moves in beat
order by at most one beat a cycle. An entry stays in the buffer after its
write until it is counted, which happens for the oldest entry that is the
oldest of its queue and written at or before that edge. A beat taken at
edge e is in the write buffer at e + 1 and in the bank's input register,
and counted in the published tail, at e + 2 at the earliest. On an idle
queue whose ``out_qready`` bit is high, the beat is presented on egress
after edge e + 9 at the earliest.

When the tail crosses into a new segment, ingress takes a frame from the
prefetch FIFO and links it behind the old tail frame. The crossing costs
no cycle.

Banks
~~~~~

Each bank does one access a cycle. When units meet on a bank, the priority
is egress read, then ingress write, then refill write, then spill read, and
the others retry. Ingress chooses among its entries so that it meets a
refill write or the spill read only when it has no other choice. A refill
beat that finds no room on its way to the banks is stored in the
single-ported reorder buffer, which cannot be read back while R beats
arrive, so its slot is returned late. Demand averages at most three
accesses a cycle on four banks (ingress 1, egress 1, spill 0.5, refill
0.5). Spill and refill may take any beat of their segment that lies in a
free bank.

Egress
~~~~~~

``out_qready`` is registered at every edge. The scheduler is round-robin
over ``QUEUES`` + 1 requesters (the queues, then the reply FIFO), starting
after the last grant. A queue is eligible when its registered bit is set,
it has a published beat, its head segment is resident and a credit is
free. Eligibility is computed a cycle ahead, so a queue picked in cycle c
is eligible in cycle c + 1 only if it holds a second readable beat. A
queue that has caught up with its tail is served every other cycle until
two beats wait. Under load a queue waits at most ``QUEUES`` - 1 turns of
other queues and one turn of the reply FIFO.

Let edge n be the first edge that samples ``out_qready[q]`` high while a
beat of queue q is readable and resident, with no other requester:

=====================================  ========
stage                                  edge
=====================================  ========
pick register                          n + 1
bank input register                    n + 2
macro read                             n + 3
bank output register                   n + 4
output FIFO                            n + 5
output register, ``out_valid`` high    n + 6
=====================================  ========

The first transfer can happen at edge n + 7, within the bound of n + 8.

Egress holds eight credits, replies included. A pick takes one and a
transfer returns it, counted one cycle after the transfer, so at most
eight beats are picked and not yet transferred. The output FIFO has seven
entries ahead of the output register. This gives the bound on beats that
follow a fall of ``out_qready`` (see *Dakara-SQ interface*, Egress) and
lets ``out_ready`` stop the port without stalling an SRAM read in flight.
``out_ready`` enables only the output register, the FIFO's read pointer
and the registered transfer flag. At most one reply is in the read
pipeline at a time, so replies leave at most once every 5 cycles.

Egress crosses a segment boundary at beat 15 by following the head frame's
link, without a lost cycle when the link is present. A queue whose head
reaches a segment that is not resident waits. The frame becomes the head
frame when ingress starts that segment (one cycle after the beat is taken)
or when refill links it.

Spill
-----

Each queue has one spill window, the contiguous logical segments
[``spill_lo``, ``spill_hi``) that are held in DRAM. ``u_sched`` runs one
control sequence at a time. It visits a queue (descriptor read,
distances, candidates and decision, one cycle each), searches the frame
table (two searches from registered keys, each answered three cycles after
it starts) and applies the result. It first visits any queue whose next
refill has completed, then the queues that are worth a visit (four or more
frames in the chain, or a non-empty spill window) in round-robin order. A visited queue is offered a refill before
a spill.

A spill needs frames to be short, ``dram_enable`` 1, no drain, a free
staging slot and a free waiting place (see below). ``dram_enable`` is
checked again after the frame searches and as the spill is applied, and a
spill chosen before it fell is dropped there. A queue that offers a
candidate but finds no staging slot or waiting place takes the spill turn.
While a queue holds the turn, the candidates of other queues are passed
over, and the turn ends at that queue's next visit unless it is turned
away again. It also ends when frames are no longer short or the queue is
no longer worth a visit. Without the turn, the queue visited just after the
reader takes the waiting spill would win nearly every spill. With X the
segment to spill, head the head segment and last the segment of the last
written beat, the candidates are:

=======================================  =====================================  ===============================
window                                   X                                      condition
=======================================  =====================================  ===============================
open                                     ``spill_hi``                           head + 2 <= X < last
empty                                    head + max(lookahead, 2)               X < last
empty, no such segment                   last - 1                               X >= head + 2
open, refill cursor at ``spill_lo``      ``spill_lo`` - 1                       X >= head + 2
=======================================  =====================================  ===============================

A candidate at least ``lookahead`` segments beyond the head is far, and any
other is near. Far candidates are taken as found. Near ones are taken only
after a round of visits that found no far candidate, and only while the
free frames, with those that applied spills will still free, number fewer
than seven. Each visit made while frames are short whose queue offers no
far candidate is counted, and after ``QUEUES`` + 1 such visits in a row
near candidates are allowed from the next visit on. A visit whose queue
offers a far candidate clears the count and the permission, whether or not
that spill can be applied (for example for want of a staging slot), so that
no near segment spills while a far one waits. A far candidate passed over
because its queue takes a refill at that visit clears them only for the
first seven such visits after the last applied far spill, and later ones
are counted like visits without a far candidate. A queue that drains
through refill offers a refill and a far candidate at every visit for as
long as it drains, and would otherwise keep every spill off, while a queue
that streams out slowly (the ``far_first`` block of the ``spill`` run) is
passed over at most three times between its far spills. An applied spill,
or frames that are no longer short, also clear the count and the
permission. The near rule keeps ingress from stopping with DRAM empty when
many short queues fill the buffer with segments that are all within their
lookahead. The margin of two segments keeps each spilled segment clear of
the segment that egress reads and of the link that it follows next. An empty
window is placed anew at X, and the refill cursor with it.

A near spill leaves frames short once it has freed its frame, so the refill
limit after a near spill (see Refill) stays in force until ingress or egress
changes the count. With nothing entering or leaving, refill does not bring
the near segments back, and spill and refill come to rest.

The segment is read from its frame into a staging slot (four slots of 16
beats). The segment write is requested from ``u_order`` as the copy starts,
so that beats arriving in order go straight to the W channel, and the last
beat of the copy is read only after that request. The copy requests one beat
a cycle, decided from registered state: the lowest remaining beat if its
bank is neither read by egress nor holding a refill write, and otherwise a
beat in another such bank. The page buffer grants the request unless ingress
writes that bank in the same cycle. The beats pass a boundary FIFO of five
entries (``SPILL_FIFO_DEPTH``) on their way to the region, each with its
staging slot and a flag on the last beat of its copy, and a beat is read
only while it has a place there. A place returns five cycles after its
read, so five places let the copy read a beat every cycle.

One copy reads at a time, and one applied spill waits for it
(``wait_valid``, ``wait_queue``). The waiting spill holds its staging slot
from the time it is applied. In the cycle after a copy's last read the
reader takes the waiting spill, while a closing register keeps the frame of
the finished copy until its last beat has entered the region. The frame is
freed in the cycle after that. The staging slot is free again one edge
after the last W beat of its write has left at the port. ``u_order`` keeps
the writes handed to the region in the order of their W bursts for this.
A write that fails is not sent again, so its staged beats are not needed
after W, and the slot need not wait for the B response.
Segment requests to ``u_order`` leave from one register, at most one every
two cycles, and a spill write goes before a refill read.

A spill takes a new DRAM page from ``u_pool`` and inserts (queue, logical
page) to that page in the map, dirty, in three cases: ``spill_hi`` is at
segment 0 of a page, the window is placed anew (even in the middle of a
logical page), or a spill below ``spill_lo`` starts with ``spill_lo`` at
segment 0. A spill at ``spill_hi`` inside the current page uses the queue's
spill page. A spill below ``spill_lo`` inside ``spill_lo``'s logical page uses
that page.

Refill
------

Refill keeps ``lookahead`` segments resident ahead of each queue's head
(8 after reset, 1 to 15 by configuration, 0 taken as 1), taking them in
order from the refill cursor. The cursor is the next segment to refill,
and it runs ahead of ``spill_lo`` by the refills in flight. A refill starts when the cursor is below
``spill_hi`` and fewer than ``lookahead`` segments beyond the head segment,
a refill entry and a refill frame are free, ``dram_enable`` is 1 and no
drain is in progress. A refill two or more segments beyond the head also
needs more frames than the reserve and one to be free (see Storage). A refill entry also starts its map lookup and its
segment read only while ``dram_enable`` is 1, and otherwise waits. After a
near segment has had to spill, and until frames are no longer short, refill
brings back only each queue's next segment (fewer than two beyond the
head). Measured on the workload pattern, this kept the refilling queues at
0.45 beat a cycle, against 0.36 when refill was cut back as soon as frames
became short.

There are eight refill entries. Each looks its page up in the map and then
takes one of the four reorder slots and requests the segment read, so at
most four reads (64 beats) are outstanding. A refill read of a segment
whose spill write has not yet been handed to ``u_order`` waits. When a
refill starts at segment 0 of a page and the window reaches a later page,
the next page is looked up as well, so that a miss's page-table read
overlaps the refill of the page before. The slot is returned at the read's
completion.

Refill beats pass a 2-entry boundary register and then one register for
each bank, which is reloaded only when it starts the cycle empty. A beat
is written when its bank is free of egress and ingress.
Refilled segments are linked in order for each queue, and ``spill_lo``
advances as each is linked.

Refill bandwidth is 64 beats per DRAM round trip. A rate of half a beat a
cycle therefore needs a round trip of at most 128 cycles, which holds with
the 100-cycle DRAM model of the testbench.

DRAM pages
~~~~~~~~~~

A DRAM page is freed when ``spill_lo`` leaves its logical page (after its
segment 3 is linked) or when the queue's spill window empties. In the
second case the queue's spill page is marked invalid, so the next spill of
that queue takes a new page and rewrites the map entry, even in the middle
of a logical page. The free is decided after the refill read that leaves
the page has been issued, and ``u_order`` holds it until that read's last
beat. The page's map entry is removed at the same time, without a
write-back. Its page-table entry is left as it is, which is safe because
the next use of that (queue, logical page) starts with an insert.

Free pool
~~~~~~~~~

``u_pool`` caches free DRAM page numbers in a circular buffer in its 256x32
macro. The ring's layout and registers are given in *Dakara-SQ
interface*, DRAM use.

==============================  ======================================================
item                            rule
==============================  ======================================================
stored count                    pages in the macro plus the 8 of a fetch in progress
fetch                           when idle, ``dram_enable`` 1, no drain, stored < 64
                                and ``RING_TAIL`` - ``RING_HEAD`` >= 8
return                          when idle, ``dram_enable`` 1, no drain, stored > 192
batches                         one at a time, finished even if a drain starts, and
                                none in the two cycles after an edge that changes
                                ``RING_HEAD`` or ``RING_TAIL``
batch request                   offered to ``u_order`` only while ``dram_enable`` is 1
                                and not in those two cycles, its slot address formed
                                again from the ring registers at every edge
macro port priority             fetch writes, then a freed page, then the prefetch
                                read, then return reads
page offer                      registered, and after a take at edge t the next page
                                is offered from edge t + 3
freed pages                     one holding register, emptied into the macro while
                                stored < 256
``RING_HEAD``, ``RING_TAIL``    writes taken only while ``dram_enable`` is 0
==============================  ======================================================

The pool relies on two software rules: ``RING_HEAD`` and ``RING_TAIL`` are
multiples of 8, and at most ``RING_SIZE`` pages are placed in the ring. It
does not check for room before a return.

Segment map
-----------

The segment map (``u_map``) caches page-table entries in 256 sets of 2
ways. The set index is the logical page's low 8 bits XOR (queue x 37 mod
256).

=====================  ====================================================================
word                   layout
=====================  ====================================================================
tag (256x34)           way 0 in bits 16:0 and way 1 in 33:17, each [16] valid,
                       [15] dirty, [14:10] queue, [9:2] logical page [15:8], [1:0] 0
entry (256x64)         way 0 in bits 31:0 and way 1 in 63:32, each [28:0] DRAM page,
                       [31:29] 0
LRU                    256 flops outside the macros, one a set, naming the way to evict
=====================  ====================================================================

A victim is an invalid way (way 0 first), or else the way that the LRU bit
names. Because the LRU bits are flops, a lookup that hits writes no macro.

=========  ================================================  ==================================================
operation  entry present                                     entry absent
=========  ================================================  ==================================================
lookup     answer with the entry, LRU to the other way       read the page-table entry and fill, answer
                                                             after the fill
insert     replace the entry in place, dirty                 install dirty in the victim way
remove     invalidate the way, without write-back            nothing
fill       change nothing, answer with the entry             install clean in the victim way, answer with the
                                                             page-table value
=========  ================================================  ==================================================

A dirty victim is written back before it is replaced, as ``{1, 00, DRAM
page}`` at its page-table address, with its logical page rebuilt from the
tag and the set. A page-table read uses bits 28:0 of the entry and
ignores bits 31:29. A fill compares its tags first, because two lookups of
one entry can both miss, and a second copy in the other way would later be
updated alone.

Pipeline
~~~~~~~~

An operation passes four registers: request, access (the wrappers' input
registers load at the same edge), compare (the macros are read at this
edge) and update. Both 17-bit tag compares and the way select on the entry
data are made straight from the macro outputs and loaded into the update
registers with a copy of both ways.

==========================================================  ========
event, from a request accepted at edge a                    edge
==========================================================  ========
access registers and wrapper inputs loaded                  a + 1
macros read                                                 a + 2
compare result registered                                   a + 3
hit answered (``map_rsp_valid``), miss or write-back count  a + 4
update in the wrapper inputs, then in the macros            a + 4, a + 5
page-table request presented, earliest                      a + 5
==========================================================  ========

The map accepts at most one operation every two cycles, and an answer
cannot be refused. Neither macro has a write mask, so an update rewrites
both ways of its set from the copy that was read. An update reaches the
macros three edges after its read, and two rules keep updates from being
lost or colliding:

* Set interlock. An operation does not start while its set equals the set
  of any operation in the access, compare or update stage.
* Port stall. An operation does not start while the update stage holds an
  insert, remove or fill, because the macros have one port each and a read
  and a write of different sets cannot share a cycle.

At most four misses are pending and at most four page-table requests wait
in the map. A lookup starts only with a free miss slot, and a lookup,
insert or fill only with a free request slot, counting the operations
still in the pipeline. A pending fill has priority over a new request.
Page-table reads and write-backs leave the map in one queue in the order
they were made, so a miss on an entry that was just evicted reaches
``u_order`` behind its write-back, and fills return in request order. An
insert or remove of an entry whose lookup miss is pending cancels the
fill's install, and the lookup then answers with the inserted page or the
page-table value. Two lookup misses of one entry read the page table
twice, and the second fill changes nothing.

Clearing and drain
~~~~~~~~~~~~~~~~~~

After reset and after every BIST run (when the run bit falls), the map
accepts no operation until it has cleared. Once its pipeline is empty and
BIST has released the macros, it writes 0 to both words of all 256 sets,
one set a cycle, and resets the LRU bits. The sweep takes 256 cycles (257
edges from its start), pauses while BIST holds the macros, and ends with
``STATUS`` bit 0 set. Ingress and egress go on meanwhile, and spill and
refill wait. Dirty entries are dropped without write-back, which is why a
BIST run must be followed by ``rst_n``. Because the entry words are
cleared too, the map reads no uninitialised word.

While a drain is in progress the map starts no insert, since an insert can
evict a dirty entry, and hands no new page-table request to ``u_order``.
While ``dram_enable`` is 0 it hands none either, and the request in its
output register is not offered. That register forms its address again from
``PT_BASE`` at every edge, so a request held across a move of the page table
goes to the new table.
Lookups and removes still start, so hits are answered, and a lookup that
misses waits with its page-table read until the drain ends. A fill can
still evict a dirty entry then, and its write-back waits in the map's
queue until the drain ends. A held insert also holds the operations behind
it in the request register.

Ordering
--------

All DRAM traffic passes ``u_order``, which alone drives the region's
command channel.

=====================  ==============================================================
item                   rule
=====================  ==============================================================
tag                    lowest free of 16, unique among all outstanding commands of
                       both channels, used as the AXI ID
command register       one, so at most one command every two cycles
priority               word requests (page table, ring) before segment requests, the
                       two word sources in turn, the page table first from idle
segment address        P x 2048 + s x 512
page-table write       the entry in all 8 lanes, strobe on the 4 bytes at lane
                       addr[4:2]
outstanding reads      at most 4 page-table reads and 1 ring read
=====================  ==============================================================

A request is held while a transfer in flight (its tag in use, including a
command still in the command register) meets it on one DRAM location and
either of the two is a write:

========================  ======================================================  ==================
request                   held while in flight                                    location
========================  ======================================================  ==================
segment read or write     a segment write, or for a write a segment read          page and segment
page-table read or write  a page-table write, or for a write a page-table read    4-byte entry
ring read or write        a ring write, or for a write a ring read                32-byte slot
free of page P            any segment read or write of P, or a segment request    page P
                          of P presented but not yet accepted
========================  ======================================================  ==================

This keeps reads after writes through DRAM (a refill after its spill, a
miss after a write-back, a ring read after a ring write) and holds a free
until the last refill read of its page. It also holds two write-backs of
one page-table entry apart. An entry can be evicted dirty, removed when
its page is freed, inserted again and evicted again while the first
write-back is still in flight, and AXI may complete the two writes in
either order and leave the older value. A ring write is likewise held
behind a read of its slot when the ring is nearly full. A refill is
issued only after its map lookup has answered, so no map miss can race a
refill of the same page, and no hold is needed for that case.

The hold check is registered. A request presented at edge e issues at
e + 2 at the earliest. Page frees pass to the pool without a register once
their hold has cleared.

============================  ==============================================================
completion                    result
============================  ==============================================================
segment write or read         reported to ``u_sched`` one edge later, tag freed at that edge
page-table read               entry taken from lane addr[4:2], answered to the map in issue
                              order, one edge after the completion of the oldest read
ring read                     passed to the pool in the completion's cycle
word write                    tag freed
============================  ==============================================================

``u_order``'s idle flag, registered, is high when no tag is in use, the
command register is empty and no segment, page-table or ring request is
presented. Page frees do not count. The power controller's idle input is
this flag and the condition that ``u_sched`` holds no spill that it has
applied but not yet handed to ``u_order``.

First error
~~~~~~~~~~~

``AXI_ERRORS`` [63:32] records the first transfer since ``rst_n`` that
completed with an error, and [31:0] still counts every such transfer.
``u_order`` writes the record from its completion register and the
in-flight entry of the completion's tag, at the edge at which the counter
counts, and only while bit 63 is 0. A later error only counts. ``rst_n``
clears the record, also in test mode through the synchronizer's bypass.
``jtag_trst_n`` leaves it alone.

========  ================================================================
bits      content
========  ================================================================
[63]      valid, set by the first error
[62]      channel: 0 for B (a write), 1 for R (a read)
[61:59]   kind: 0 segment write, 1 segment read, 2 page-table entry read,
          3 page-table entry write, 4 free-ring batch read, 5 free-ring
          batch write
[58:55]   AXI ID, which is the transfer's tag
[54:32]   address bits [33:11] of the transfer
========  ================================================================

The kind follows from the completion's op and the entry's ring bit. For a
segment, [54:32] is bits [22:0] of its DRAM page number. For a page-table
entry or a ring batch it is the 2 KiB block that holds the word. Address
bits [39:34] do not fit, so the record locates a transfer only when all
DRAM that the block uses lies in one aligned 16 GiB window. The queue is
not recorded, because ``u_order`` holds none for a transfer in flight, and
keeping one would need 5 bits for each of the 16 tags. For a page-table
entry the queue is (address - ``PT_BASE``) >> 18.

"First" is the order of the region's completion channel, not the order of
the responses at the port. In each cycle the region completes the word read
whose R beat it sampled in that cycle, or else the done segment read of the
lowest reorder slot, or else the done write of the lowest tag. A write is
done from the edge after its B is sampled, and a segment read from the edge
at which its beat 15 leaves for the banks. So a word read's R error
completes ahead of a B error sampled in the same cycle or the one before,
and a segment read whose error came on an early beat can complete after a
B error that arrived later, or before one that arrived while its last beats
were still moving.

The record is only as good as the completions. With VDD_SW off and
``test_mode`` at 0 the region's completion outputs are clamped to 0, so
the record does not change across power-down, the off period and power-up.
BIST does not reach the completion path, and the ``rst_n`` that follows a
BIST run clears the record. A scan shift leaves arbitrary values in the
record, as in every register. After a shift, ``test_mode`` must be 0 before
``rst_n`` is released, because with the clamps open the region's shifted
completion register could otherwise reach ``u_order`` for two edges.

The record costs 32 scan flops, the 16-to-1 choice of the completing tag's
23 address bits and ring bit, and 32 gates that put the record into the
read value. It adds no storage per transfer.

AXI manager
-----------

``u_spill_refill`` turns the commands of ``u_order`` into AXI4 transfers. A
command is a segment write (16 beats from a staging slot), a segment read
(16 beats into a reorder slot), or a word read or write of one beat for
page-table entries and free-ring batches. The command's tag is the AXI ID.
The region keeps separate tag tables for the read and write channels, and
a tag is not reused on its channel before its completion.

The region hands each AW to ``u_iso`` before the W beats of its burst, and
W beats follow the order of the AW requests. A segment write carries beats
0 to 15 of its segment in order. AW, W and AR each pass an AON
output register with one skid register, and the ready toward the region
is a register. A request that the region presents at edge e appears on
the port after edge e. At the port a W beat can lead its AW while
``axi_awready`` is low, which AXI4 allows. B and R are registered in
``u_iso`` and reach the region one edge later. ``axi_bready`` and
``axi_rready`` equal the synchronized reset. No response is held, because
a read is issued only once its reorder slot or completion register is
reserved.

R beats of different IDs may interleave. A segment beat goes straight to a
2-entry refill buffer when its slot has nothing waiting, and is stored in
the reorder buffer otherwise. Each slot sends its beats to the banks in
beat order, and slots are served in round-robin order. On the write side,
a staged beat that is the next beat of the head burst bypasses the macro
into a 3-entry W buffer, and staged beats that the head burst needs are
read before new beats are staged.

The region returns one completion a cycle. A word read completes in the
cycle after its R beat and carries its data, a segment read after its
beat 15 has left for the banks, and a write on its B response (lowest tag
first). Word reads go before segment reads, and segment reads before
writes. A completion is marked as an error when any response of its
transfer was not OKAY. The region's busy flag is registered and lags its
state by one cycle.

The AXI manager can carry half a beat a cycle of spill and of refill together
with a DRAM that answers 100 cycles after AR and after the last W beat. The
workload run does not reach it, because the page-buffer banks, not the
manager, hold spill and refill back (see Verification). A staging slot is held from
the application of its spill until the last W beat of its write has left
(see Spill). Held on to the B response, the four slots turn over too
slowly, and spill falls to about 0.3 beat a cycle. Each segment write
command reaches the region before its beats, because ``u_sched`` requests
the write as the copy starts, so beats that arrive in order pass straight
to the W buffer.

Configuration
-------------

A configuration beat or dropped beat is passed to ``u_config`` one cycle
after ingress handles it. The register write happens, and the reply enters
the 4-entry reply FIFO, at the next edge. After a packet the next beat
from ingress waits one cycle, so that a write takes effect before it.
When several faults apply, the reply status is chosen in this order:
dropped beat (4 or 5), unknown op (1), unknown address (2), write to a
read-only register (3). A failed read and every write return value 0.

Writes to ``PT_BASE`` and the ring registers are not rejected while
``dram_enable`` is 1, although software must not make them, and ``u_pool``
ignores ``RING_HEAD`` and ``RING_TAIL`` writes then. ``QCONFIG`` reads back
the lookahead as written. ``BEATS_OUT`` counts a transfer one cycle after
it, and ``SPILLS`` and ``REFILLS`` count segment write and read
completions.

Units
-----

=====================  ======================  ======  ======  =============================================  ===================
instance               module                  domain  cells   job                                            macros
=====================  ======================  ======  ======  =============================================  ===================
``u_ingress``          ``sq_ingress``          AON     3,526   input FIFO, tail lookup, frame taking,
                                                               write buffer, configuration split
``u_egress``           ``sq_egress``           AON     4,577   round-robin, head lookup, bank read, credits,
                                                               output FIFO, reply merge
``u_queues``           ``sq_queue_table``      AON     15,658  queue descriptors
``u_frames``           ``sq_frame_table``      AON     10,348  frame states, owners, links, prefetch
``u_pbuf``             ``sq_page_buffer``      AON     7,670   banks 0 to 3, arbiters, crossbar               8 x fakeram_256x128
``u_map``              ``sq_map_cache``        AON     6,051   segment map                                    fakeram7_256x34,
                                                                                                              fakeram_256x64
``u_pool``             ``sq_free_pool``        AON     3,016   free DRAM page cache                           fakeram7_256x32
``u_sched``            ``sq_spill_sched``      AON     13,315  spill and refill choice, spill copy, refill
                                                               write
``u_order``            ``sq_order_tracker``    AON     7,522   DRAM commands, tags, holds
``u_spill_refill``     ``sq_spill_refill``     SW      9,779   AXI4 manager, staging and reorder buffers      2 x fakeram7_64x256
``u_iso``              ``sq_iso_clamps``       AON     3,593   clamps on region outputs, AXI port registers
``u_power``            ``sq_power_ctrl``       AON     77      handshake, drain, isolation, region clock
                                                               and reset
``u_config``           ``sq_config``           AON     2,838   packets, registers, counters, replies
``u_pt``               ``sq_passthrough``      AON     2,048   two register stages, no reset
``u_tap``              ``sq_tap``              AON     237     IEEE 1149.1 TAP on ``jtag_tck``
``u_mbist``            ``sq_mbist``            AON     233     March C- sequencer for all 13 macros
``u_rst``              ``sq_reset_sync``       AON     11      ``rst_n`` synchronizer
``u_sw_clock_gate``    ``sq_clock_gate``       AON     1       region clock gate
=====================  ======================  ======  ======  =============================================  ===================

Cell counts are those of ``make synth`` at ``QUEUES`` = 12 on the RTL that
this document describes, before scan insertion and layout, with each macro
counted as a cell. The netlist has 90,523 cells (13 macros, and 23 cells at
the top level) and 25,211 registers, and its area is 29,309.3 um2 with the
macros at their Liberty area. LVT cells are 11.0% of the standard cells and
SLVT cells 10.2%. In the first synthesis at 12, 16 and 20 queues each added
queue cost about 1,270 cells, nearly all in ``u_queues``. About one cell in
five (19,483) is an inverter, most of them after a register, because the
kit's flops have only an inverted output and registers keep their
polarity.

SRAMs, clock gates, synchronizers and clamps sit behind wrappers
(``sq_sram_*``, ``sq_clock_gate``, ``sq_sync``, ``sq_reset_sync``,
``sq_iso_and``, ``sq_iso_or``). The SRAM wrappers hold the BIST
multiplexers and the input registers, and the bank wrappers also hold the
output registers.

Memories
--------

===================  ===============  =====  ======  ===================================================
macro                size (um)        count  domain  use
===================  ===============  =====  ======  ===================================================
fakeram_256x128      16.72 x 84.0     8      AON     page buffer, ``u_pbuf.u_bank[k].u_low`` and ``u_high``
fakeram7_256x34      8.93 x 42.0      1      AON     map tags
fakeram_256x64       16.72 x 42.0     1      AON     map entries
fakeram7_256x32      8.36 x 42.0      1      AON     free-page pool
fakeram7_64x256      33.25 x 46.8     2      SW      staging buffer, reorder buffer
===================  ===============  =====  ======  ===================================================

A wrapper samples the request, address and write data at edge n and
accesses the macro at edge n + 1. In the banks, read data is valid after
edge n + 2 from the wrapper's output register, which loads only after a
read and holds its value otherwise. The map, pool and region wrappers have
no output register, and their read data is valid after edge n + 1
straight from the macro. The wrapper enables its macro only on an access,
because the macro's output is unknown in any other cycle. A read during a
write returns the old word.

The macros have typical-only Liberty (read data 218 ps after the clock,
setup and hold 50 ps). Timing derates them by 10%, and figures that rest on
them are estimates. The design assumes that a write replaces the word. The
kit's behavioural models of the other macros OR the write data into the
old word instead, which corrupts a reused frame, keeps the map from
clearing its tags and fails BIST at its first w0 after w1, so simulation
must use models that replace the word. The kit has no behavioural model of
fakeram7_64x256, and the project provides one with the kit's pin names. It
is a simulation model only, and synthesis takes the macro from its
Liberty.

Clocks
------

``clk`` drives all registers but the TAP's. Its root is placed at the
centre of the corridor between the bank row and the switched region. The
region gets its own clock gate (``u_sw_clock_gate``) in AON at its boundary,
which ``u_power`` turns off while the region is isolated, and whose test
enable is ``scan_en``. The SRAM clock pins are taken off the tree ahead of
the bank registers, which helps hold at the macro inputs (see Sizes and
margins). Scan shifts at 100 MHz on the ``clk`` pin.

``jtag_tck`` (25 MHz, asynchronous to ``clk``) clocks the TAP alone. The
BIST run bit crosses to ``clk``, and the BIST status crosses back, through
two-flop synchronizers. These crossings are bounded by ``set_max_delay``
0.938 ns.

Resets
------

``rst_n`` is asserted asynchronously and released through ``u_rst``. All
other registers reset synchronously from its output, because the kit's
scan flops have no asynchronous reset. The synchronizer is one chain of two
flops, and the ports are gated by its second stage. Cleared
asynchronously, it holds ``in_ready``, ``out_valid`` and all AXI valid and
ready outputs low, so no port takes a transfer from the first edge of reset
to the first edge after its release.

In test mode the registers take ``rst_n`` from the port, bypassing the
synchronizer. The bypass select is built of kit cells (two AND2 and an
OR2), so that ``rst_n`` is cut at a gate while ``test_mode`` is low. The
port gate is not bypassed and releases the ports two edges after ``rst_n``
rises, as in functional mode, so that ``rst_n`` reaches no output except
through the second stage's asynchronous clear.

Each clock domain can be reset alone.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - reset
     - resets
     - leaves unchanged
   * - ``rst_n``
     - Queues, frames, map, pool, order tracker, counters, configuration,
       the BIST sequencer and its fail bits. The region is held isolated,
       unclocked and in reset. The map is cleared after the release.
     - the TAP, its instruction and the run bit, the pass-through
       registers, the power handshake's request and acknowledge registers
   * - ``jtag_trst_n``
     - The TAP, which returns to IDCODE, and the run bit. A BIST in
       progress stops, and the map is then cleared again.
     - queues, configuration and DRAM state
   * - region reset from ``u_power``
     - all registers of ``u_spill_refill``
     - everything in AON (queues go on with their resident segments)

``u_power`` resets to the isolated state, with the region clock off and
the region in reset. After the release of ``rst_n`` it powers the region up
only if ``pwr_req`` is low, and otherwise leaves it off until ``pwr_req``
falls. A core reset while VDD_SW is off therefore neither opens the clamps
nor breaks the handshake. The region reset is asserted only by ``u_power``,
after the drain, and no transfer is cut off. While the region is in reset
its outputs are clamped and no AXI transfer is outstanding, and the port
takes no transfer.

The pass-through registers have no reset. ``pt_out`` follows ``pt_in`` by
two cycles whenever ``clk`` runs.

Power intent
------------

The UPF defines ``PD_AON`` on VDD for the top and ``PD_SW`` on VDD_SW for
``u_spill_refill``. VSS is one net for both. Isolation applies to all
outputs of ``PD_SW``. It is located in the parent and implemented by the
clamp cells that the RTL instantiates in ``u_iso``.

==========================================  ================  =====
region output                               clamp             value
==========================================  ================  =====
valid, request, busy and data outputs       ``sq_iso_and``    0
region BIST fail bits                       ``sq_iso_or``     1
==========================================  ================  =====

Each clamp is one kit cell a bit, instantiated in the RTL so that
synthesis keeps it: an AND2 with its second input on the inverted
isolation enable, or an OR2 on the isolation enable. There are 928 AND
clamps and 2 OR clamps in the RTL, and scan insertion adds an AND clamp
of the same kind on each of the two region chains
(``u_iso.scan_clamp_14`` and ``u_iso.scan_clamp_15``). Signals into the region come from powered AON
logic and need no clamp. The command and staging valids into the region
are gated by the isolation enable, because the region leaves reset one edge
before its clamps open. It would otherwise take a command or beat in that
cycle that ``u_order`` and ``u_sched``, seeing the clamped readies at 0,
present again. The clamps stand in one row group along the region's north
boundary. The AXI output registers follow the clamps in
AON and drive the port. Refill data is registered in AON right after its
clamp, before it crosses to the banks.

The isolation enable is the isolation register's output gated off by
``test_mode``, so shift and BIST see the region unclamped. Modes
``scan_shift`` and ``mbist`` require VDD_SW on. Mode ``func_sw_off`` holds
isolation on by case analysis on the isolation register's output pin.

Handshake
~~~~~~~~~

The handshake with the power controller follows *Dakara-SQ interface*,
Power handshake. At step 2 ``u_power`` raises ``drain``, after which
``u_sched``, ``u_map`` and ``u_pool`` start no new DRAM work and finish what
they started. A spill already applied finishes its copy, write and insert,
and completed refills are still linked, with their page frees and map
removals. A spill that still waits for its page's map lookup when
``drain`` is high is given up, and a later visit chooses it again. Step 3
waits until the idle input is high and the region's busy flag is low,
which reports no outstanding AXI transfer and empty staging and reorder
buffers. The busy flag is registered in the region and again in
``u_power``, so the block waits for four consecutive idle cycles before
step 4.

With edge a the edge at which the ``pwr_req`` input register samples a
change:

==============================================================  ===========================
event                                                           edge
==============================================================  ===========================
``drain`` rises (request high while running)                    a + 1
isolation set                                                   4th consecutive idle cycle
                                                                in drain
region clock stopped, region reset asserted, ``pwr_ack`` high   one edge after isolation
region clock enabled (request low while off)                    a + 1
region clocked in reset                                         a + 2 to a + 17 (16 edges)
region reset released                                           a + 17
isolation released, ``pwr_ack`` and ``drain`` low               a + 18
==============================================================  ===========================

If the region's busy flag falls at edge b, with ``u_order`` and ``u_sched``
already idle, ``u_power`` sees it at b + 1, sets isolation at b + 5 and
raises ``pwr_ack`` at b + 6. If the idle input is the last to rise, at edge
i, ``pwr_ack`` rises at i + 5. ``pwr_ack`` falls 19 edges after ``pwr_req``
falls at the port, the sampling edge included. If the fall is sampled before
the edge that sets isolation, the block returns to normal operation one edge
later. A fall sampled at that edge is acknowledged one edge later, and
``pwr_ack`` falls 20 edges after the fall, the sampling edge included. During
``rst_n`` the request and acknowledge registers are not reset, and
``pwr_ack`` follows ``pwr_req`` two edges later. After the release, while
the region is still off, a high request register sets ``pwr_ack`` at the
next edge.

While VDD_SW is off, queues go on with their resident segments. Spill and
refill wait, ingress waits when no frame is free, and egress waits for a
queue whose next segment is in DRAM.

Test
----

All registers but those of the TAP and of the reset synchronizer are scan
flops (SDFH). Scan is inserted in the layout: flops are swapped after the
floorplan and stitched by location after the first global placement. There
are 16 chains. Chains 0 to 13 lie in AON and chains 14 and 15 in the
region, no chain crosses the boundary, and no chain ends on the first
stage of a synchronizer. Chain lengths are balanced within each domain.
The region chains leave through clamps. ``scan_en`` gets a buffer tree for
each domain.

Clock gates are ICG cells with their test enable on ``scan_en``. Synthesis
infers them for register banks of 8 bits or more with a load enable, and
the region gate is instantiated. The TAP's clock gates keep their test
enable low, because the TAP is not scanned.

Memory BIST runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
r0) at the core clock on all 13 macros at once. It is started and read
through the TAP (see *Dakara-SQ interface*, JTAG and memory BIST).

``u_mbist`` takes the run bit through a two-flop synchronizer. When it
rises, the memories switch to BIST. The run starts, with the fail bits
cleared for one cycle, once ``u_power`` has the region powered and
running, or off with the request high. It waits during a power-up,
because the region's wrappers are held in reset and would lose the first
writes and the clear, and during a drain, because the region is about to
be switched off. The sequencer then issues one operation a cycle from
registers to all 13 wrappers, 10 operations on each of 256 rows (2,560
cycles). The 64-row macros act only on addresses below 64. Each wrapper
compares a read with the background in the cycle after the macro read and
sets its sticky fail bit two edges after it sampled the read. Done is set 4 edges after the last operation, about
2,567 edges after the run bit is first sampled if the run starts at once.
The memories stay in BIST while the run bit is 1. When it falls, the
sequencer stops (aborting a run in progress or one that waits) and the map
clearing starts. The fail bits of the staging and reorder buffers read 1
while the region is not powered, in addition to their OR clamps.

The TAP's instruction register and its MBIST_CTRL bit are updated on the
falling edge of ``jtag_tck``, and TDO is a register on the falling edge.
The BIST status crosses into ``jtag_tck`` through two flops without reset,
and a capture comes at least three test clocks after any reset.

Floorplan
---------

The die is a 2:1 rectangle, long side east-west, of 356.40 x 178.20 um,
sized once from the netlist frozen with the RTL at 52% utilization and fixed
since (see Sizes and margins). The core lies 2.16 um inside the die. Coordinates below are in
um from the die's lower-left corner, and W and H are the die's width and
height.

.. figure:: layout.png
   :width: 100%

   The placed design. The bank row lies along the north edge, the
   switched region (yellow) against the south edge with the clamp band
   (magenta) above it, and the map and pool macros in the south-east
   corner.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - area
     - place
     - contents
   * - bank row
     - from x 70 (175.8 long), flush with the north core edge
     - banks 0 to 3 west to east, each pair R0 then MY with pins facing
       out, 14 um channels between pairs for the bank registers and
       multiplexers
   * - west band
     - x 0 to 70
     - ingress pins (y 30 to H - 4) and pipeline, tail side of
       ``u_queues``, TAP, JTAG pins (y 4 to 24)
   * - pass-through column
     - x 2 to 68, north and south
     - ``pt_in`` and ``pt_out`` pins, stage 1 along the north edge, stage 2
       along the south edge, repeaters between
   * - east band
     - east of the bank row
     - egress pipeline and scheduler, head side of ``u_queues``, egress
       pins (y 66 to H - 4)
   * - switched region
     - x 100 to 240, from the south edge to just above its macros (about
       y 50)
     - staging buffer west (MY, pins east), reorder buffer east (R0, pins
       west), AXI logic between, AXI and chain 14 and 15 pins along its
       south edge
   * - clamp band and corridor
     - above the region, up to the bank row
     - clamps and AXI port registers (the band, x 100 to 240), refill and
       spill boundary registers, control buses, ``u_frames``, clock root
   * - south-east corner
     - east of the region
     - map tag (MY) and entry (R0) macros across one channel, pool macro
       at the east core edge, map and pool logic
   * - south-west
     - x 70 to 100 below the corridor, and the west band below ingress
     - ``u_sched``, ``u_order``, ``u_power``, ``u_config``, power handshake
       pins (x 72 to 98)

The 256-bit ingress and egress buses run east-west on M6 over the bank
row, where the macros block only M1 to M4, and drop into the channels on
M5. The AXI port registers drive their pins over the region on M5 and M7
(about 55 um) without repeaters, and the AXI ready inputs reach the clamp
band the same way. The pass-through column does not cross the region, so
none of its repeaters can fall there.

Every signal pin keeps the layer and shape that release 1.1 gave it.
``flow/floorplan/pins.tcl`` places them from ``flow/floorplan/pins_frozen.tcl``,
which ``scripts/pin_freeze.py`` wrote from release 1.1's final DEF, after the first
placement by which the scan chains are stitched. The macros and the fences may
move without moving a pin.

The channels between the bank pairs take the pins of two macros each, about
530, and global routing ends about 500 tracks over its adjusted capacity in
them and in the corridor below, on M2 and M6, with free tracks on every edge
and no violation after detailed routing. Wider channels, blocked channels, a
density cap on the corridor and a sparser clamp band were tried and did not
lower it (``runs/2026-12-24-hold-and-routing-room.rst``). The floorplan stays
as above.

No always-on cell lies in the region. Taps, fill, clock buffers and repair
buffers inside it connect to VDD_SW. Rows beside a macro that are too short
to be tapped are blocked.

Signals use M1 to M7, and M8 and M9 carry power alone.

=======  ====================================================
layer    supply
=======  ====================================================
M1, M2   rails on every row
M3       straps at a 21.6 um pitch
M5       straps at a 5.4 um pitch, joining the macros' M4 pins
M6       straps at a 10.8 um pitch
M7       straps at a 5.4 um pitch
M8, M9   2 um straps at a 6 um pitch for each net, 1 um apart
=======  ====================================================

A 16 um bump pad thus always covers M8 and M9 straps of each net. The M6
and M7 pitches were chosen by a drop study together with global routing,
which found free tracks on every edge.

A row between two macros is cut short by their halos, and its rails meet an
M5 pair only where the pair lies wholly over them. Every row end more than
2.7 um (half the M5 pitch) from such a pair gets an M5 pair of its own just
inside it, cut back to the rows beside it so that the corridor keeps its
tracks. The bank channels' rows are 9.9 um wide, and without these pairs a
rail in the first channel ran 5 um from its only pair to the SRAM clock
buffers at its ends.
VDD_SW is routed over the region alone. Bumps lie on a 50 um array at (25 + 50i, 25 + 50j), VDD
where i + j is even and VSS where it is odd, and the VDD sites inside the
region carry VDD_SW. The region's span puts two such sites, (125, 25) and
(225, 25), inside it.

Sizes and margins
-----------------

Area and die
~~~~~~~~~~~~

The outline was sized once, from the netlist of the whole run ``so_clean``
(commit ``2d85a88``, ``QUEUES`` = 12), and is frozen in ``flow/config.mk`` so
that a later netlist or an ECO moves neither the die, the pins nor the bump
sites. The cells are counted with every scanned flop at the size of its scan
twin (SDFHx1, 1.35 x 0.27 um, against 1.08 x 0.27 um for the DFFHQNx1 that
synthesis gives). Only the 51 flops of the TAP and the reset synchronizer stay
as they are. Taps stand one per 25 um of row. The macros take 8 x 1,404.5 +
375.1 + 702.2 + 351.1 + 2 x 1,556.1 = 15,776 um2. The figures are those that
``flow/floorplan/outline.tcl`` prints.

=====================================  ==============  ===============
item (um2)                             ``so_clean``    ``layout_eco1``
=====================================  ==============  ===============
cells, 25,163 flops at scan size       15,704          15,711
taps                                   319             319
macros                                 15,776          15,776
total                                  31,799          31,806
=====================================  ==============  ===============

At 52% the total asks for a core of 61,152 um2. With the die at 2:1 and the
core 2.16 um inside it, that gives 644 rows of 0.27 um and 6,520 sites of
0.054 um, a core of 352.08 x 173.88 um (61,219.7 um2) and a die of 356.40 x
178.20 um (63,510.5 um2). The specification's limit on the die is 63,520 um2.
The netlist of ``layout_eco1`` (commit ``174c7ca`` and after, 90,537 cells)
fills 52.0% of the frozen core. The hold delay cells, the clock tree and the
repair buffers take space beyond this. The planned 50,000 cells would have
needed about 310 x 155 um. The bank row, 8 x 16.72 + 3 x 14 = 175.8 um long,
ends at x 246, which leaves the east band about 108 um wide.

The switched region is 140 x 50 = 7,000 um2. Its macros with their 2 um
halos take about 3,525 um2. Its 9,735 standard cells take 1,516 um2 in
synthesis and 1,729 um2 with their 2,921 flops at scan size, or 50% of the
3,475 um2 left.

Pins per edge
~~~~~~~~~~~~~

North and south pins use the vertical layers M5 and M7, and east and west
pins the horizontal layers M4 and M6. At one pin every second track this
gives 1 / 0.096 + 1 / 0.128 = 18.2 pins per um on each edge.

=====  ===========  =======================================  =====  ==================  ===========
edge   length (um)  pins                                     count  densest span (um)   pins per um
=====  ===========  =======================================  =====  ==================  ===========
west   178          ingress 263, JTAG 5                      268    y 30 to 173         1.8
east   178          egress 263, ``out_qready`` 12            275    y 66 to 173         2.6
north  356          ``pt_in`` 512, clock and reset 2,        544    x 2 to 68           7.8
                    test 30
south  356          ``pt_out`` 512, AXI 682, region chain    1,200  x 2 to 68           7.8
                    ends 4, handshake 2
south                                                               x 101 to 239 (AXI)  4.9
=====  ===========  =======================================  =====  ==================  ===========

The densest span, the pass-through column, uses 43% of the available
tracks. Its bits alternate between M5 and M7, and bit i enters and leaves
at the same x. The AXI count is AW 58, W 290, B 7, AR 58 and R 264, with
the channels' valid signals included, plus the five ready signals (682).

Timing budgets
~~~~~~~~~~~~~~

At the slow corner a register takes 70 ps from clock to output and needs
41 ps of setup (SDFHx1, RVT). With 28 ps of setup uncertainty and the 5%
late derate on the data path, a register-to-register path has
(938 - 28 - 41) / 1.05 - 70 = 758 ps for logic and wire, before clock
skew.

Port budgets count from the mean clock arrival at the registers, and port
registers sit within 5% of the period (47 ps) of that mean. For an input
with external delay d, the path from the pin to its register has
(938 - d - 28 - 41 - 47) / 1.05. For an output, the path after the
register's clock-to-output has (938 - d - 28 - 47) / 1.05 - 70.

========================  ========  ===============  ================
interface                 budget    input path (ps)  output path (ps)
========================  ========  ===============  ================
ingress, egress           375 ps    426              395
AXI                       515 ps    292              261
pass-through              420 ps    383              352
power handshake           470 ps    335              304
JTAG (40 ns)              10 ns     about 30,000     about 10,000
scan ports (10 ns shift)  4 ns      about 6,000      about 6,000
========================  ========  ===============  ================

The JTAG output is launched on the falling edge of ``jtag_tck`` and has
half a period less. ``out_ready``, ``axi_awready``, ``axi_wready`` and
``axi_arready`` drive the load enables of their output registers, so
their input path (426 ps and 292 ps) holds the enable's buffer tree.
``axi_wready`` also marks the last W beat of a write for ``u_order``, which
frees the write's staging slot one edge later. For
``axi_wready`` this tree reaches the 290 W output registers in the clamp
band after about 55 um of wire over the region, which makes it the tightest
port path. ``scan_en`` has the 375 ps budget of a functional input outside
shift and reaches flops across the whole die, so it is timed at the shift
period alone and held constant in the functional modes.

Map compare
~~~~~~~~~~~

The map compare follows an SRAM read in one cycle. The macro's read takes
218 x 1.1 = 240 ps. The compares and the way select take about 310 ps, or
326 ps derated. With 41 ps of setup and 28 ps of uncertainty the path
uses 635 ps, and 303 ps are left for the wires from both macros to the
registers in the channel between them and for clock skew. Synthesis of the
map alone puts the registered result at 727 ps, 153 ps of slack before
wires. Its way select drives 30 loads through one inverter (164 ps),
which placement buffers.

SRAM hold and delay cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The macros' inputs need 50 x 1.1 = 55 ps of hold plus 8 ps of uncertainty,
63 ps, at all corners, because their Liberty is typical-only. At the fast
corner a register gives its output after 32 x 0.95 = 31 ps (early derate),
so an SRAM clocked with its input registers would need about 32 ps more on
each of its 1,792 inputs other than clocks.

The plan is therefore to clock each SRAM ahead of its input registers.
During the clock tree step each SRAM clock pin is held off the tree, and
afterwards it gets a clock buffer of its own (BUFx12f) beside the pin. The
buffer is fed from one level of the register tree above the ungated net
over the clocks of the SRAM's input registers (``flow/clock/repair.tcl``,
``SQ_SRAM_CLOCK_LEVELS``). The SRAM is then clocked about one tree level
before those registers, and most inputs need no delay. The clock report of
the final database gives each SRAM's clock arrival against the mean arrival
at its input registers.

At the slow corner the earlier SRAM clock costs the register-to-SRAM paths
as much as it gains the SRAM-to-register paths, which hold the map's tag
compare and way select. Those paths start from the macro's read (218 x 1.1
= 240 ps), so the gain matters more. The runs record gives both budgets at
SS.

Where delay is still needed, repair uses the kit's hold cells HB1xp67 to
HB4xp67. The flow bars the other fractional-drive cells (``*xp*``) as the
kit's list does. The table below comes from
``python3 scripts/hold_cell_table.py $FLOW_HOME/platforms/asap7/lib/NLDM``
(RVT, mean of rise and fall, 20 ps input slew, 1 fF load).

==========  ======  ==========  ============  ==========  ==========
cell        corner  area (um2)  leakage (pW)  delay (ps)  ps per um2
==========  ======  ==========  ============  ==========  ==========
HB1xp67     FF      0.0583      37.0          19.0        326
HB2xp67     FF      0.0729      33.2          27.6        378
HB3xp67     FF      0.0875      33.3          36.4        416
HB4xp67     FF      0.1021      33.8          46.1        452
BUFx2       FF      0.0729      104.5         16.9        232
BUFx4       FF      0.1021      196.1         21.6        211
HB1xp67     SS      0.0583      791.9         35.4        607
HB2xp67     SS      0.0729      701.2         53.0        727
HB3xp67     SS      0.0875      679.5         72.5        829
HB4xp67     SS      0.1021      669.8         93.9        921
BUFx2       SS      0.0729      2,224.5       29.9        410
BUFx4       SS      0.1021      4,146.8       38.1        373
==========  ======  ==========  ============  ==========  ==========

Per um2 a hold cell gives 1.4 to 2.1 times the delay of a buffer at FF.
It also leaks a third to a sixth as much, at both corners. Its delay at SS is about
twice that at FF, as with the buffers, so a hold cell on a path costs
setup at SS about twice the hold that it buys at FF.

Hold margin
~~~~~~~~~~~

The eco stage repairs hold to 7 ps at FF in every mode on an extraction
equal to sign-off's, and runs a second round where routing its own cells
leaves an end short. Where a setup end still misses after that, it swaps
cells to a faster threshold voltage alone, on the final extraction, and
extracts again; no cell moves and no wire is routed again. Port budgets that follow a register's clock arrival
stay those of the eco's first extraction, so sign-off reads such ends up to
1.1 ps lower. About 6 ps is then left at sign-off, the margin that a top's
flat timing takes from a block (4 to 6 ps worse than the block alone).

Scan shift
~~~~~~~~~~

Release 1.5's layout, like release 1.4's, has 25,238 scan flops, 2,921 of
them in the region (``so_rec15``). The two region chains hold 1,460 and 1,461
flops and the 14 AON chains 1,594 or 1,595 each. A full load through the
longest chain takes 1,595 x 10 ns = 15.95 us.

IR drop
~~~~~~~

The limit is 3% of 0.7 V (21 mV) on each rail at 1.25 times the power of
full enqueue, dequeue, spill and refill together. Static drop is linear in
current, and the workload runs all four at full rate, so at the workload's
power the limit is 3% / 1.25 = 2.4% (16.8 mV) on VDD, VDD_SW and VSS. The
block is one level fed at its bumps, and the whole limit applies to its
grid.

Macro power is estimated at 4 mW for each fakeram_256x128 and
fakeram7_64x256 and 2 mW for the others, 46 mW in all (38 mW on VDD, 8 mW
on VDD_SW). Logic was estimated at 40 to 60 mW for 50,000 cells, which
scales to 72 to 109 mW for the 90,523 cells of the netlist. Split by cell
count, 11% of it (the region's share of the cells) is on VDD_SW. The block
then draws 118 to 155 mW, or 1.9 to 2.5 W/mm2 over 0.0624 mm2.

The die holds 7 x 3 bump sites whose pads lie inside it (x 25 to 325,
y 25 to 125), 11 of the VDD kind and 10 VSS. Two VDD sites lie inside the region and carry VDD_SW,
which leaves 9 for VDD.

=======  ============  =============  =====  ================  ==========
rail     power (mW)    current (mA)   bumps  per bump (mA)     limit (mV)
=======  ============  =============  =====  ================  ==========
VDD      100 to 131    142 to 187     9      16 to 21          16.8
VDD_SW   16 to 19      22 to 28       2      11 to 14          16.8
VSS      115 to 150    165 to 214     10     16 to 21          16.8
=======  ============  =============  =====  ================  ==========

A static analysis of the placed design, fed at the bumps, at 112 mW with
a uniform activity of 0.2, gave 12.1 mV on VDD, 13.2 mV on VSS and 6.3 mV
on VDD_SW (grid study, ``runs/2026-12-22-grid-study.rst``). It rests on an
assumed activity and is an estimate. Scaled linearly to 150 mW, the upper
estimate above, the drop on VSS would be 17.7 mV, above the 16.8 mV limit,
so the workload's power must be measured before the grid is judged
(design review F5). Sign-off judges the drop at the workload's activity.

Protocol models
---------------

The DRAM protocol is model-checked in Murphi (``make model``) at the
smallest size at which requests collide. The message model holds the
messages as this document gives them: two queues of four segments, six
frames, two DRAM pages of two segments, a one-entry map and transfers that
complete in any order. It checks ownership, data, order, and that no state
stops before both queues have passed all their segments. The map pipeline
model follows ``u_map`` register by register, one rule to a clock edge,
with three sets of two ways, the LRU bits, the request register and the
three stages, two miss slots and two page-table request slots, the
page-table queue, the holds of ``u_order`` and write-backs that complete in
any order, for runs of up to 8 operations. Three sets are the fewest with
which all three stages can be busy at once.

================  =========  ==========================
model             states     time (2 threads)
================  =========  ==========================
message           4,204,110  195 s
map pipeline      5,066,880  81 s
================  =========  ==========================

The message model leaves out beats, banks, the write buffer, the next-page
lookup, power-down, reset, BIST, the AXI ID limit, ``dram_enable``, error
responses and the free frames that a refill two or more segments beyond
the head needs, so the tail frame kept for a beat in the write buffer is
checked by the testbench alone. Its pool takes a page from the ring only
when empty, and its map has one entry. It keeps the margin of the
segment after the head and the limit of refill to the next segment after
a near spill, but it allows near spills whenever frames are short instead
of after a round of visits. It finds states in which no rule is enabled,
but not cycles of spills and refills that keep ingress from finishing.

The map pipeline model leaves out the clear sweep, BIST, reset, the set
hash and the bit fields of tags and entries, and it names entries by
number. It models ``u_order`` only by its holds and in-order answers.
Removes come only when no lookup of their entry is outstanding, so the
cancel of a fill by a remove is never reached, and no run has more than 8
operations.

The models pass only with these rules, each given above: the hold of a
write-back behind an older write-back of its entry, the map's port stall,
the fill's tag compare, the cancel of a pending fill by an insert, the
set interlock over the access and compare stages, the map's miss and
request slot credits, the holds of a free, a miss, a refill and a ring
read, the invalid spill page after a window empties, and the spill of a
near segment when frames are short. Each rule was removed once, and the
checker then failed. The interlock's compare against the update stage is
covered by the port stall and is kept for safety. With its one reserve
frame the message model needs more than 3 x ``QUEUES`` + 1 frames, and it
passes with 8 and hangs with DRAM empty at 6 and 7. The design, which also
spares the segment after the head, needs more than 3 x ``QUEUES`` frames
beyond its refill reserve (see Storage).

========================================================  =============================================================
counterexample                                            test
========================================================  =============================================================
two write-backs of one entry complete in reverse order    ``spill``: the DRAM model returns two page-table write
and leave a freed page in the page table                  responses of one entry in reverse order, then the page table
                                                          and the refilled data are checked
a map operation starts as the update stage writes         ``mapset``: back-to-back operations on two sets, with an
another set                                               assertion that no macro is read and written in one cycle
two misses of one entry install it in both ways           ``mapset``: two lookups of one evicted entry within the
                                                          page-table latency, with an assertion that no set holds an
                                                          entry twice
an insert over a pending miss, whose page-table read      ``mapset``, at the map's ports: the answer of a lookup miss
returns the old page, installs that page clean            is held while the entry is inserted and evicted, then the
                                                          answer and a later lookup are checked
========================================================  =============================================================

Verification
------------

A Python reference model of the port-level behaviour comes before the RTL.
The self-checking testbench drives the ports as *Dakara-SQ interface*
specifies, compares each beat and reply with the model, and checks the
AXI rules and the addresses that the block writes. Its runs, and the
review findings each one covers, are listed in *Dakara-SQ design review*.
The workload run feeds four queues at a quarter beat a cycle each, in and
out. Queues 0 and 1 are kept deep, so that their beats pass through DRAM
(spill and refill at half a beat a cycle in all), and queues 2 and 3 stay
resident. DRAM reads are answered 100 cycles after AR and writes 100 cycles
after their last W beat. The run is measured four times, over 4,096 cycles
each, with fills of 700 and 1,600 beats in queues 0 and 1 and the queues
fed in the orders 0, 2, 1, 3 and 0, 1, 2, 3. Each figure is the lowest of
the four, and sign-off's goals hold them to one beat a cycle in and out and
15 GB/s of spill and of refill. The design falls short of them. Ingress
writes one entry a cycle, so a cycle in which it loses its bank is not made
up, and refill and spill lose banks to ingress in turn. The run's activity gives
the power for sign-off and the IR drop. The stream run feeds 2, 3, 4, 8 and
``QUEUES`` queues in turn in bursts of 4, 8 and 16 beats with every
consumer ready, and requires a beat a cycle in and out over 256 cycles of
each case. Its figures are the lowest over these cases and a single queue's
stream. A workload in which two queues only take beats in and two only give
beats out cannot be sustained at one beat a cycle each way.
The 4,096 beats taken in over the window, less the 1,024 that fit on
chip, would need 0.75 beat a cycle of spill. The RTL carries
assertions on its own invariants (a frame allocated only when free, writes
only to resident frames, at most 8 credits, no two map operations on one
set, unique tags), which run in the testbench.

While the region is off, the testbench checks at the ports what its clamps
lead to: no AXI valid, and every AXI address, data, strobe, length and ID
output at 0 while ``pwr_ack`` is high outside ``rst_n``. It times the power handshake of an
idle block to the edge (``pwr_ack`` rises at a + 6 and falls at a + 18),
also after drains that the request left before isolation, and the end of a
BIST run to the edge through the TAP (done reads 0 half a cycle after the
2,780th edge from the start of the scan that sets the run bit, and 1 after
the 2,781st). A BIST run across a power cycle of the region (off from about
the 465th to the 580th edge of the run, while the second March element
walks the rows of the region's two 64-row macros) must end with both region
macros failing, the region powered and every always-on macro passing
(status ``c005``): the region's macros miss the writes of those rows and the
next read element finds them, which is what a real power cycle would also
cause.

The ``mapset`` run ends with free ring reads of slots whose writes are in
flight (*Interface*: a free ring read of a slot being written waits for the
write's B response). After a reset with 224 free pages, queue 3 spills
until the ring is empty and then drains, so that the pool returns batches to
the empty ring while the DRAM model holds their write responses. Queues 0,
7 and 1 then spill on shared map sets until the pool fetches the first
batch back, and the model holds each fetch's data, so that it decides when
the next fetch is presented. For each later batch, the model holds
page-table reads until one waits, stops taking read and write addresses so
that the command register fills and page-table requests wait behind it,
gives the held data, then the earlier fetch's data, and takes addresses
again 10 to 12 edges later, so that the command register frees at about the
edge at which the fetch is presented. The batch's write response follows
40 edges later, and the model fails any read of a slot before its write's
response.

The testbench does not force the region's outputs to unknown or random
values while the region is off: a bench that sign-off runs may not reach
inside the design, and sign-off's mutant and gate-level builds flatten it.
The own four-state simulation does that injection on the block under test,
beside a twin instance that gets the same inputs. With ``VDD_SW`` off it
forces every output of ``u_spill_refill`` (on netlists, every net that
leaves the region's fence) from two edges after ``pwr_ack`` rises until the
request falls, while ingress, egress, configuration packets and JTAG go on,
through a core reset with the region off. In its first pass the outputs are
unknown and no always-on register or block output may become unknown where
the twin's is known (RTL and the synthesized, placed and final netlists); in
its second pass (``--random``) they take new random values at every edge,
and every always-on register and every block output must equal the twin's
in every cycle (RTL and final netlist). Each pass fails, as it must, with
the clamps forced open.

Further checks cover what sign-off does not: a scan shift simulation
through all 16 chains, a four-state simulation with VDD_SW off in which no
AON register or block output becomes unknown, BIST on the final netlist,
the SLVT share (at most 32% of cells), and a check of the placed design
against this floorplan (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers).
