Reorder buffer and allocator mends
==================================

Two defects of the RTL that A0, B0 and B1 shared were mended in the RTL of
A0, and all three revisions were built again from it: A0 from synthesis, B0
by its script on A0's routed database, B1 by the patches of ``eco/`` on
B0's. This record gives the causes, the tests and the layout runs.

Reorder buffer
--------------

Each reorder half has one SRAM port, which the egress read takes before the
half's pending write. A returned beat that is not written in its cycle goes
into a write buffer of four entries, which was pushed without a check for
room. The scheduler's parity count keeps runs of one slot parity short only
while the memory returns bursts in command order. A controller that returns
the bursts of different banks in another order, as the memory channel
allows, could fill the four entries of one half while egress read it every
other cycle, and the next beat was lost. Egress then waited for it for good.

The half now holds its registered ``ready`` low while all four entries will
be taken in the next cycle (``b447f3b``). Egress does not read the half in
that cycle, so the pending write takes the port. In a cycle with a read at
most three entries were taken, so an arriving beat finds one; in a cycle
without a read the write frees an entry or writes the beat itself. No flip-
flop was added.

Allocator
---------

Pool 3 keeps a third slot, because two slots cannot meet its refill bound
(the plan, Allocator). The third slot asked only for a listed block, and the
block engine searched for a free block only for an empty next slot. While
pool 3's list was empty or its head was held back by frees in flight, the
third slot stayed empty, and a packet of two 1,024-byte segments could be
refused with most of the buffer free. Every slot that asks for a block now
asks for a search too (``554380b``), so it takes a free block when the list
cannot serve it. Pools 0 to 2 asked for searches on the same terms already.
The allocator chapter's refill tables were derived again: with every lower
pool searching, pools 1, 2 and 3 can miss their bound by up to 5, 3 and 11
cycles, a case that no test builds.

Tests
-----

Each new run fails on the RTL of ``3923b38`` and passes on the mended RTL:

================================== ==================================================
Run                                Failure on ``3923b38``
================================== ==================================================
``bm_reorder_tb`` ``parity_run``   egress stopped for good, 19 of 120 packets out
``bm_reorder_tb`` ``bank_order``   egress stopped for good at every seed 1 to 20, for
seeds 1 to 3                       example 499 of 622 packets out at seed 1
``bm_allocator_tb`` ``empty_list`` pool 3 refused 4 reservations on an empty list with
                                   at least 261,320 of 262,144 units free
Top-level ``return_order`` (in     parity runs did not drain in 20,000 cycles, and
``protocol+return_order``)         the 64-byte stream did not drain in 40,000 cycles
================================== ==================================================

``return_order`` runs three phases, each after a core reset: 240 held
64-byte packets dequeued oldest first while the memory model returns long
runs of one slot parity, 1,500 packets of mixed lengths with the bursts of
different banks returned in random order 1 to 100 cycles after their
service, and 4,000 64-byte packets in the same order. The allocator bench's
``full_next`` test assumed the empty third slot and now checks that the
current and next blocks hold one free segment each.

On the mended RTL, ``make sim`` passed 12 of 12 top-level runs and 34 of 35
unit runs with ``ack_margin`` as the listed miss, and ``make b1-sim`` 12 of
12 and 41 of 41. ``make rate-seeds`` and ``make b1-rate-seeds`` on
``2cf4332`` gave the figures of the released RTL at every seed. Synthesis
gave 77,268 cells against 77,523, with the same 25,266 flip-flops.

The memory model's random state was found to restart from zero in every
clocked evaluation, so every in-order read of every earlier run started 24
cycles after its service, not 24 to 40. The state now persists, and the
in-order spread is a setting (``+latency_spread``) that stays 1 in the
workload runs, because at 24 to 40 the workload's same-bank phase reads 999
egress beats per 1,000 cycles at seed 1 in both benches. The same-bank runs
of B1 draw 24 to 40.

Layout
------

The first A0 of the mended RTL came out one site narrower than the released
one, because synthesis gave 14 um2 less cell area and the core is sized for
50%. That moves the east die edge by 0.054 um and the north and south pins
by up to that much. Keeping the released width was tried twice, and B0 broke
its 2% cell area budget both times, so release 1.2 keeps the derived
outline and the integration notes give its pins.

=========================================== ========== ======= ========== ========== ==========
Run                                         A0 setup,  A0      B0 edges   B0 setup,  B0 cell
                                            hold (ps)  edges   over       hold (ps)  area
=========================================== ========== ======= ========== ========== ==========
8,287 sites, 16 um staging channels (kept)  +91.3,     0       1, then 6  +84.8,     +1.23%
                                            +10.7                         +8.3
8,288 sites, 16 um channels                 \-         1       \-         \-         \-
8,288 sites, 17 um channels, 18 um centre   +72.8,     0       11, then   +46.9,     +3.18%
gap                                         +9.4               18         +8.9
8,288 sites, 16 um channels, one edge       +78.1,     1       4, then 5  +51.1,     +2.14%
allowed over in A0                          +11.8                         +9.2
=========================================== ========== ======= ========== ========== ==========

Setup and hold are the final stage's own timing at SS and FF, edges are
gcell edges over their adjusted capacity at global route (before and after
B0's repair), and the cell area is B0's standard-cell area against A0's
(``make b0-checks``). Every router run ended with no violation. On 8,288
sites the east staging column's channel left one edge one track over
(capacity 20, usage 21, at 63.8 um, 46.7 um), which A0's routing stage does
not allow. With wider staging channels, B0's cut read -71.8 ps of setup
before its repair, against -52.6 ps on the kept outline, and its repair
added the area.

B1's clock pin repair met a crowded leaf on this B0: ``clknet_leaf_90_core_clk``
behind the strongest buffer left seven clock gate pins at 61 to 65 ps at TT,
all within 10 um of the leaf buffer, so no pin counted as far. The repair
now gives the farther half of such slow pins a new buffer (``c2c642b``).
Moving every slow pin left a net with no load, which the estimate SPEF
drops, and the routed repair stopped on it. With the half, every register,
clock gate and SRAM clock pin of B1 reads at most 45.2 ps at TT.

================================ =========================================
B1 figure                        Value
================================ =========================================
Cells added by the patch         111 (100 logic cells, 11 registers)
Nets whose pins changed          258
Global route edges over          41, as B0's route leaves them
Final setup, hold (flow)         +84.5 ps, +8.3 ps
Frozen check                     170 cells added, 565 nets rerouted,
                                 bounds 249 and 774
Standard-cell area against A0    +1.33%
================================ =========================================
