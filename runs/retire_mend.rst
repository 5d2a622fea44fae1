Retire mend
===========

A defect of the allocator that A0, B0 and B1 of releases 1.0 to 1.3 share
was mended in the RTL of A0 (``3cc136b``), and all three revisions were
built again from it for release 1.4: A0 from synthesis, B0 by its script on
A0's routed database, B1 by the patches of ``eco/`` on B0's. This record
gives the cause, the tests and the layout runs.

Cause
-----

``bm_alloc_pool`` retired a full current slot only in a cycle in which no
free reached it. A free to the full block cleared a bit for the next cycle,
so the block stayed current, and each allocation made while it read full
went to the next slot. A stream of frees to the full block therefore spent
the next block before the pool asked for a refill, and the refill bound of
the allocator chapter (Refills) no longer held. At full rate, with five
credits and reads that follow the writes for half of the returns, a 64-byte
packet was refused for buffer space with nearly every block free. The rule
that retires a full next slot had the same condition.

The slot is now retired on the full, active and write-back terms alone. A
free that reaches a slot in the cycle in which it is retired matches no
slot and goes to the merge queue, where P0 takes the block's write-back
ahead of it, as it already did for a free to a block that waits for its
write-back. No register was added.

Tests
-----

``bm_alloc_pool_tb`` drives one pool alone, for each pool with its own
width, ``REUSE_THRESHOLD`` and fastest packets: A is current with every
segment free, a listed block B with ``REUSE_THRESHOLD`` free segments is
next, reservations come at the pool's fastest rate, and once A reads full a
free of one of A's segments arrives in every cycle in which it reads full.
The bench plays the block engine, claims every ask the next cycle
(``refill_fastest``) or at the chapter's largest ``D`` (``refill_at_bound``),
judges refusals by the DROP_BUFFER rule, and wants A retired by ``r + 2``
and the ask by ``r + 3``.

.. list-table::
   :header-rows: 1

   * - Pool
     - RTL of ``1dc44d4``
     - RTL of ``3cc136b``
   * - 0
     - A never retired; count 0 at ``r + 31``, 65 of 224 packets refused
     - A retired at ``r + 2``, ask at ``r + 3``; lowest count 10 (1 at the
       bound)
   * - 1
     - A never retired, ask at ``r + 32``; 8 of 57 packets refused (9 at
       the bound)
     - A retired at ``r + 2``, ask at ``r + 3``; lowest count 5 (1 at the
       bound)
   * - 2
     - A never retired, no ask; no refusal at its packet spacing
     - A retired at ``r + 2``, ask at ``r + 3``; lowest count 2 (0 at the
       bound, no refusal)
   * - 3
     - A never retired, ask at ``r + 26``; no refusal
     - A retired at ``r + 2``, ask at ``r + 3``; lowest count 1 (0 at the
       bound, no refusal)

The allocator bench's ``same_cycle`` test wanted the old rule and now
wants a full block retired although a free reaches it; it fails on the RTL
before the mend. The old rule is the unit mutant ``held_retire`` in ``make
unit-mutants-fail``.

A0's sign-off mutant run on the mended RTL left the next slot's retiring
term stuck at 0 alive, and B1's draw of release 1.3 bit 0 of the free
buffer's write index. The pool bench's ``next_retire_free`` (a free to the
next block in the cycle in which it retires, with the current block given
room while an earlier write-back waits) and the allocator bench's
``free_buffer`` (a second free entering the F0 buffer behind a held one)
now refuse both (mutants ``held_next`` and ``buffer_index``, ``c6b719c``).

Layout
------

A0 was built from synthesis on ``3cc136b`` with ``make final THREADS=8``:
79,979 synthesized cells, 13,159.4 um2 of cells in the floorplan, 6 um2
more than release 1.3, so the core is one site wider (832 rows of 8,314
sites) and the die 451.116 um by 226.80 um (integration notes, Pins). The
flow ended with +79.4 ps of setup and +9.4 ps of hold, no global route
overflow and no router violation. The setup ECO found nothing to repair,
so A0 has 16,436.7 um2 of standard cells against release 1.3's 16,631.6.

B0 cell area
~~~~~~~~~~~~

B0 cut from that A0 by the script of release 1.3 came to +3.12% of A0's
standard-cell area, against at most 2%. With both setup repairs changing
only the cells of failing paths (``96b831d``) it came to +2.21%. Most of
the rest was hold padding at output ports that met hold: the script read
the constraints once, on A0's database, so the port budgets counted from a
register that was no longer at B0's mean clock arrival. With the
constraints read again before the repairs (``ba920d6``) B0 is +0.96% and B1
+1.03%. The trials are in the B0 outline record (Cell area of release 1.4).

B1
~~

B1 on the B0 of ``ba920d6``: the patch copies 103 cells and 11 registers
and changes the pins of 257 nets. ``make b1-except`` lists 181 cells, and
the change bounds follow the rule in B1's configuration: 258 cells added
(B0 now has 10 slow clock nets) and 771 nets routed again. B1's pins equal
B0's, and every register, clock gate and SRAM clock pin reads at most
46.4 ps at TT; 118 clock buffer inputs read over 60 ps, at worst 186.1 ps
(not judged, ``b1_clock_buffer_inputs``).

Rates
-----

``make rate-seeds`` and ``make b1-rate-seeds`` on the mended RTL read what
they read on ``0e60431``: 999 mixed egress beats per 1,000 cycles at seed
17 in both benches and 1,000 at the others; in the workload's same-bank
phase 999 at seeds 6 and 7 and 998 at 19 on A0's bench, and down to 985
ingress and 989 egress on B1's. The long-window rates are in
``long_window.rst``.

Not run
-------

The Murphi allocator model was not updated for the new retire rule. The
pool bench does not check the merge queue's order for a free that follows
its block to the write-back; the allocator bench's audit covers the block
coming back whole.
