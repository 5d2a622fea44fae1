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
the next cycle. A free to a slot that is still fetching, or to a block that
waits for its write-back, waits at F1. Every other free goes to the merge
queue, and waits at F1 while all four entries are in use. A free whose bit
is already clear, in a slot or in the bitmap macro, raises ``ev_free_clear``
and changes nothing.

The current slot is retired when it is full, the next slot is active, no
free reaches the current slot in that cycle and no earlier write-back of the
pool is waiting. The next slot becomes current (in pool 3 the third becomes
next), the block goes to the pool's write-back register, and the emptied slot
asks for a block in the next cycle. A full next slot is retired on the same
terms while the current one still has room. That happens when a free reaches
the current block in the cycle in which a two-segment reservation fills it
and the next block, and without it the pool would keep a full next block and
refuse every two-segment packet.

Bitmap port
-----------

The merge queue holds four entries of one bitmap word each, with up to four
frees. A free joins the entry of its word that took a free in the previous
cycle, or opens one. Such an entry is held back while the free at F1 is for
its word, unless it is full, so a run of frees to one word costs one
read-modify-write. P0 takes a fetch, a write-back or the oldest ready entry.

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

A block is written back only when it is full and frees to it wait until the
write-back is issued, so a write-back crosses no threshold and needs no room
in the move queue. The crossings of one word are registered as one record and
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
the cycle that claims it. Searches come after pops, lowest pool first, and
crossings after both. A slot that asks takes the list head, or a free block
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

``D`` is 1 for a pop and 2 for a search with the engine idle. A job that
starts in the cycle in which the slot asks holds the refill for at most 6
cycles (an unlink from the middle of a list, the longest job), and a fetch
that meets writes to its bitmap macro is issued up to 2 cycles late.
Crossings and frees therefore delay a refill by at most 8 cycles, within
every pool's largest ``D``. Each pop of a lower pool that waits at the same
time adds 2 cycles, or 4 if its own fetch meets writes, and each search of a
lower pool adds 6, because the engine skips the cycle after a claim while
its summary of free words settles:

====== ======================= =============================== =============================== ==========
Pool   D, crossings and frees  D, every lower pool popping     D, every lower pool searching   Largest D
====== ======================= =============================== =============================== ==========
0      8 (pop), 8 (search)     8                               8                               10
1      8, 8                    10 to 12                        14                              9
2      8, 8                    12 to 16                        20                              17
3      8, 8                    14 to 20                        26                              15
====== ======================= =============================== =============================== ==========

Pools 1 and 3 can miss the bound by up to 3 and 5 cycles when lower pools
pop within a few cycles of them, during the longest job, with fetches that
meet writes. When the lower pools search instead, pools 1, 2 and 3 can miss
it by up to 5, 3 and 11 cycles. Searches happen only when a list is empty
or its head is held back, and the block that a search brings holds four
times the listed segments, so only a slot whose neighbours were popped from
the list just before it emptied runs on the listed bound. The allocator unit
testbench's ``refill_bound`` test builds the popping case with packets at
one beat a cycle in 1,400 arrangements, and measures a largest ``D`` of 9
for both pools, with no reservation refused and no allocation late (``make
unit`` on ``554380b``). The searching case is not built by a test.

Rates
-----

Frees at one a cycle, four to a bitmap word, use half of one macro's port.
Frees to different words cost one read-modify-write each, at up to one a
cycle over the four macros. A long run of crossings faster than about one
in three cycles fills the move queue and holds frees back at F1.
