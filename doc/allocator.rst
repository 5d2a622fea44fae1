Allocator
=========

Each pool owns two slots, and pool 3 owns three. A slot holds one block with
its bitmap in flip-flops (64, 32, 8 or 4 bits for pools 0 to 3). One slot is
current and another is next. Pool 3's third slot holds a block ready for
the change after next. A set bit is a segment in use, and a bitmap reads
as full after reset.

The pool's count of unreserved segments is the free bits of its active slots
less the reservations not yet allocated. Reservations are taken off at once
and frees are added a cycle late, so the count never exceeds what the slots
hold. A fetched block is always a listed one and holds at least
``REUSE_THRESHOLD`` free segments. Those are added in the cycle after its lane
is read, the earliest count from which a reservation's allocation finds the
lane in the slot, and the rest two cycles after the lane is loaded.
``pool_free_one`` and ``pool_free_two`` are registered from the count after
this cycle's reservations.

Allocation and free
-------------------

======= ================================================================
Cycle   Work
======= ================================================================
A0      ``alloc_valid`` and ``alloc_pool`` are registered
A1      The pool takes the lowest zero of its current slot, or of the next
        slot if the current one is full (in pool 3, of the third if both
        are full), and sets it. A free applied in the same cycle is not
        visible to this pick
A2      ``alloc_done`` and ``alloc_segment`` leave from flip-flops
F0      A free enters a two-entry buffer. ``free_ready`` is high while the
        buffer holds at most one free after this cycle
F1      The head free is compared with the blocks of all nine slots and
        the four write-back registers
======= ================================================================

At F1 a free to an active slot clears the bit and adds one to the count in
the next cycle. A free to a slot that is still fetching is parked in the
pool, which holds up to four, and its bit is cleared and counted as the
slot's bitmap loads. A free that reaches F1 in the load cycle is cleared
with the load. Every other free goes to the merge queue, a free to a block
that waits for its write-back among them. A free waits at F1 only when its
pool's four parking places are taken, when it repeats a parked free, or
when the merge queue is full and holds no open entry of its word. A free
whose bit is already clear, in a slot, in a parking place or in the bitmap
macro, raises ``ev_free_clear`` and changes nothing.

The current slot is retired when it is full, the next slot is active and no
earlier write-back of the pool is waiting. The next slot becomes current (in
pool 3 the third becomes next), the block goes to the pool's write-back
register, and the emptied slot asks for a block in the next cycle. A free
that reaches a slot in the cycle in which it is retired matches no slot and
goes to the merge queue, behind the block's write-back. A free therefore
never holds back a retirement. If it did, each allocation made while the
full block waited would take a segment of the next block, and a stream of
frees to the full block would spend the next block before its refill was
asked for.

A full next slot is retired on the same terms while the current one still
has room. That happens when a free reaches the full current block while an
earlier write-back of the pool waits, so that the current block gains room
after the allocations have filled the next one. Without it the pool would
keep a full next block and refuse every two-segment packet.

Bitmap port
-----------

The merge queue holds four entries of one bitmap word each, with up to four
frees. A free joins the open entry of its word, the one with fewer than four
frees, unless P0 takes that entry in the same cycle. Otherwise it opens an
entry, in the place that P0 empties if no other is free, so a word has at
most one open entry, and it is the youngest of its word. An open entry is
held back while the free at F1 is for its word, so frees that alternate
between words still gather four to a read-modify-write. An entry that was
held and missed the free, because it went to a slot, is not held again
until it takes one. P0 takes a fetch, a write-back or the oldest ready
entry, and only the oldest entry of a word is ready.

===== ======== =================================================================
Stage Name     Work
===== ======== =================================================================
P0    select   Skips a word whose write is still ahead in P1, a macro that P2
               writes in the next cycle, and a merge entry when the move queue
               could overflow
P1    read     The macro reads the word. A fetch adds ``REUSE_THRESHOLD`` to
               its pool's count in the next cycle
P2    capture  The word is registered, and the bits to change are decoded
P3    modify   A write-back marks every segment of its lane in use, frees clear
               their bits, and the word is written. A fetch loads its lane
               into the slot. Free bits are counted per 8-bit group
P4    account  Free counts before and after give each lane's crossing, the
               frees that found a clear bit, and a fetched block's count
===== ======== =================================================================

A block is written back only when it is full. A free to it may enter the
merge queue while the write-back waits, but P0 takes the write-back first,
because a write-back goes ahead of every merge entry and is held back by
the same P1 and P2 conditions as an entry of its word. A write-back
therefore crosses no threshold and needs no room in the move queue. The crossings of one word are registered as one record and
join the move queue of eight records in the cycle after P4.

Block lifecycle
---------------

``REUSE_THRESHOLD`` is 16, 8, 2 and 1 for pools 0 to 3. The block state
macro holds two bits per block. The allocator writes only free (``00``) and
owned (``11``), because the slots, the lists and the bitmap counts already
tell a full, listed or in-use block apart.

====================== ========================================= =========================== ======
Move                   Cause                                     Memory work                 Cycles
====================== ========================================= =========================== ======
free to in use         Free block search for an empty slot       State word read and written 5
listed to in use       Pop of the list head for an empty slot    Head descriptor read, lane  2
                                                                 read through P0 to P3
in use to full         Write-back in P3                          Bitmap word only            0
full to listed         Count rises from below to at least the    Two descriptor writes, none 2 or 1
                       threshold                                 into an empty list
listed to free         Count reaches all segments                Descriptors read and        3 to 6
                                                                 written, state word written
full to free           Count reaches all segments from below     State word read and written 3
                       the threshold
====================== ========================================= =========================== ======

After a core reset the block engine first writes all 128 state words as
free, and ``init_done`` rises once every pool's current and next slots are
active. A search takes the lowest free block of the lowest word that a
registered 128-bit summary marks, and loads the slot with all segments free,
without a bitmap read.

Lists
-----

Each pool has a doubly linked list of listed blocks in the block
descriptors (``prev`` in bits 23:12, ``next`` in bits 11:0). The head, the
tail and the tail's ``prev`` are kept in registers, so a block is appended
with two descriptor writes and no read. The head's ``prev`` and the tail's
``next`` are never read, so popping the head and removing the head or the
tail write no descriptor. Removing a block from the middle reads and writes
both neighbours.

The head is popped only while no free to it is at F1, in the merge queue,
in P1 to P4 or in the move queue, so its lane holds every earlier free and
no crossing of it can reach the move queue after the pop. While frees to the
head are still in flight, the slot takes a free block instead.

Refills
-------

The block engine does one job at a time, and the cycles in the lifecycle
table are its own. Refills come before crossings. A pop is chosen a cycle
ahead, lowest pool first, so that its head is checked for frees in flight in
the cycle that claims it. Searches come after pops. They are ordered a cycle
ahead by each pool's time left at its fastest packets, which is its count of
unreserved segments times 1, 2, 8 and 11 beats for pools 0 to 3, least time
first and ties to the lower pool. A crossing starts only while no slot asks
for a pop and, while a free block exists, none asks for a search. That holds
also in the cycle after a claim, in which the engine skips searches while its
summary of free words settles. A slot that asks takes the list head, or a free block
when the list is empty or its head is held back. Pool 3's third slot asks
only while the pool's count is 2 or less, so that listed blocks otherwise
stay in the list and gather frees.

A pool needs its refills fastest when its packets arrive at one beat a cycle
and its listed blocks hold exactly ``REUSE_THRESHOLD`` free segments. Fresh
blocks hold four times as many segments and give four times the time. Count
from the cycle ``r`` in which a reservation takes the current block's last
segment. The block is retired at ``r + 2``, and the slot asks for a block at
``r + 3`` and is claimed at ``r + 3 + D``, where ``D`` is the engine's delay.
The fetch is issued a cycle later and read a cycle after that, so admission
sees the block's first ``REUSE_THRESHOLD`` segments at ``r + 7 + D``. That must
be no later than the first reservation that the pool's other segments cannot
cover:

====== =================== =================================== ========= ==========
Pool   Segments after r    Fastest packets for the pool        Needed by Largest D
====== =================== =================================== ========= ==========
0      16                  1 beat, one segment                 r + 17    10
1      7 or 8              2 beats, or 4 beats for two         r + 16    9
2      2                   8 beats                             r + 24    17
3      2, in two slots     11 beats, or 25 beats for two       r + 22    15
====== =================== =================================== ========= ==========

With two slots, pool 3 would need the refill by ``r + 11``, when a packet of
two 1,024-byte segments follows one of 11 beats. The write-back, the pop and
the fetch cannot be done in that time, so pool 3 keeps a third slot, and the
third slot must hold a block whenever the current one fills. It therefore
takes a free block on the same terms as the next slot.

A free block needs no fetch. The search is claimed 4 cycles after it starts,
and admission sees all of the block's segments 2 cycles after the claim, so
a search counts 1 cycle more than a pop in ``D``, and a search that replaces
a busy head's pop 2 cycles more.

``D`` is 1 for a pop and 2 for a search with the engine idle. A crossing
that started before the slot asked holds the refill for at most 5 more cycles
(an unlink from the middle of a list, the longest job), and no crossing
starts while it waits. A fetch that meets writes to its bitmap macro is
issued up to 2 cycles late. Other refills add the rest: a pop holds the
engine for 2 cycles, or 4 if its fetch meets writes, and a search for 6,
because the cycle after its claim is skipped while the summary settles.

At one beat a cycle, another pool's slot asks beside a pool's own only
because a packet of that pool ended just before the pool's block filled, or
took a segment of both. A pop waits only for the job in progress and for
pops of lower pools that asked after that job started, because pops come
before searches and no crossing starts while one is wanted. The lower
pools' packets end before the pool's block fills, so a job that starts after
their slots asked holds none of their pops, and at most two lower pops (of a
packet of pools 1 and 0, 3 beats) fall between that job and the pool's own
pop. With every fetch meeting writes, this gives a largest ``D`` of 7, 9, 12
and 12 for pools 0 to 3. Pool 1 reaches 10 only when its first packet also
takes a pool 0 segment, which is a beat longer and moves its bound to 10.

A search waits only for the job in progress and for searches of pools with
less time left. A pool on its listed bound has 16 beats left in pools 0 to 2
and 22 in pool 3 when it asks, and a pool with a fresh block beside its
emptied slot has 4 times as much, so only another pool on its listed bound
can come first. The order is taken again each time the engine is free, from
counts 2 cycles old, so a pool whose packets take its segments during a job
comes before one whose segments stay unused. The search bound is not derived
in closed form, and the ``refill_search`` test below measures it.

The allocator unit testbench builds both cases with packets at one beat a
cycle, sweeping the job in progress, the other pools' packets and the bitmap
writes over many arrangements. ``refill_bound`` has pools 1 and 3 pop beside
lower pools' pops, a middle unlink and fetches that meet bitmap writes, in
1,400 arrangements. ``refill_search`` has each pool search at once with the
lower pools (pools 1 to 3 for pool 0), which hold fresh or listed blocks
beside their emptied slots, with a middle unlink or a run of releases, in
3,424 arrangements. A first packet that also takes a segment of another pool
is longer, and the test raises that arrangement's bound by the extra beats.
In both tests no reservation was refused and no allocation was late (``make
unit`` on ``c955da9``). The table gives the largest ``D`` measured:

====== ================== ======================================= ==========
Pool   ``refill_bound``   ``refill_search``, nearest to the bound Bound
====== ================== ======================================= ==========
0      \-                 7, bound 10                             10
1      7                  9, bound 9                              9
2      \-                 15, bound 17                            17
3      7                  14, bound 15                            15
====== ================== ======================================= ==========

Rates
-----

Frees at one a cycle, four to a bitmap word, use half of one macro's port,
also when two streams of frees alternate between two words of one macro.
Frees to different words cost one read-modify-write each, at up to one a
cycle over the four macros. A long run of crossings faster than about one
in three cycles fills the move queue and holds frees back at F1.
