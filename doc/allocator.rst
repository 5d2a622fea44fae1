Allocator
=========

Each pool owns two slots, and each slot holds one block with its bitmap in
flip-flops (64, 32, 8 or 4 bits for pools 0 to 3). One slot is current and
the other is next. A set bit is a segment in use, and a bitmap reads as full
after reset. The pool's count of unreserved segments is the free bits of its
active slots less the reservations not yet allocated. Reservations are taken
off at once, while frees and newly loaded blocks are added one or two cycles
late, so the count never exceeds what the slots hold. ``pool_free_one`` and
``pool_free_two`` are registered from the count after this cycle's
reservations.

Allocation and free
-------------------

======= ================================================================
Cycle   Work
======= ================================================================
A0      ``alloc_valid`` and ``alloc_pool`` are registered
A1      The pool takes the lowest zero of its current slot, or of the next
        slot if the current one is full, and sets it. A free applied in the
        same cycle is not visible to this pick
A2      ``alloc_done`` and ``alloc_segment`` leave from flip-flops
F0      A free enters a two-entry buffer. ``free_ready`` is high while the
        buffer holds at most one free after this cycle
F1      The head free is compared with the blocks of all eight slots
======= ================================================================

At F1 a free to an active slot clears the bit and adds one to the count in
the next cycle, a free to a retiring slot clears the bit and adds nothing,
and a free to a slot that is still fetching waits. Every other free goes
to the merge queue, and waits at F1 while all four entries are in use. A
free whose bit is already clear, in a slot or in the bitmap macro, raises
``ev_free_clear`` and changes nothing.

The current slot is retired when it is full, the next slot is active and no
free clears a bit of the current slot in that cycle. The slots then swap
roles, the retired block is written back, and the pool asks for a new block.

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
               writes in the next cycle, and a write when the move queue could
               overflow
P1    read     The macro reads the word
P2    capture  The word is registered, and the bits to change are decoded
P3    modify   A write-back puts the slot's bitmap into its lane, frees clear
               their bits, and the word is written. A fetch loads its lane
               into the slot. Free bits are counted per 8-bit group
P4    account  Free counts before and after give each lane's crossing, the
               frees that found a clear bit, and a fetched block's count
===== ======== =================================================================

A free to a retiring slot waits at F1 only in the cycle in which P3 writes
that slot's lane. The crossings of one word are registered as one record
and join the move queue of eight records in the cycle after P4.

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
listed to in use       Pop of the list head for an empty slot    Head descriptor read, lane  3
                                                                 read through P0 to P3
in use to full         Write-back in P3                          Bitmap word only            0
full to listed         Count rises from below to at least the    Two descriptor writes, none 2 or 1
                       threshold                                 into an empty list
listed to free         Count reaches all segments                Descriptors read and        3 to 6
                                                                 written, state word written
full to free           Count reaches all segments from below     State word read and written 3
                       the threshold
====================== ========================================= =========================== ======

The block engine does one move at a time, taking crossings and refills in
turn, and the cycles above are its own. After a core reset it first writes
all 128 state words as free, and ``init_done`` rises once all eight slots
are then active. A search takes the lowest free block of the lowest word
that a registered 128-bit summary marks, and loads the slot with all
segments free, without a bitmap read.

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
no crossing of it can reach the move queue after the pop.

Rates
-----

Frees at one a cycle, four to a bitmap word, use half of one macro's port.
Frees to different words cost one read-modify-write each, at up to one a
cycle over the four macros. A long run of crossings faster than about one
in three cycles fills the move queue and holds frees back at F1.
