Reads that half follow the writes, judged
=========================================

The ``half_follow`` run of the top-level testbench sends 64-byte packets at
one beat a cycle to queues 0 to 15 in turn, from the end of the sweep on.
The traffic manager holds the first 6,000 descriptors. From then on it
returns one held packet a cycle, with even chance the oldest held packet or
the oldest held packet whose segment lies in the bank group of the latest
write command, and it follows the writes to a new group after a random 0 to
47 cycles. Read data comes back 24 to 40 cycles after a read's service
starts, MEM_CREDITS stays at 4, and ``out_tready`` and ``desc_ready`` stay
high. The rates are taken over 20,000 cycles, from 3,000 cycles after the
first return, and are judged as the workload run judges its mixed window: at
least 1,000 beats in and out per 1,000 cycles. The run then returns the rest,
waits for every packet to leave and checks the counters.

The follow mode of the traffic manager was part of B1's testbench patch, and
only B1's ``same_bank`` run with ``+follow_percent=50`` made this traffic.
It now sits in A0's and B0's testbench, and ``eco/tb.patch`` leaves it as it
is, so ``half_follow`` runs on both benches. A0's and B0's bench keeps its
own memory model, which starts a bank's next command a cycle early, and B1's
serves each bank at the specified bank time. On B1's bench ``half_follow``
gives the same figures as ``same_bank +follow_percent=50`` at every seed.
B1's other runs did not change: ``make same-bank`` printed the same tables
at 32 seeds on the benches of the old and new patch, and the runs
``credit_limit+read_order+protocol+return_order`` and
``reset_alone+core_reset`` printed the same lines but for the source line
of ``$finish``.

``make half-follow`` runs seeds 1 to 8 on both benches and fails on any
seed below full rate, on a failed scoreboard or counter check, or on a run
that crashes, times out or ends without a verdict.
``make half-follow-fails`` shows it refusing a stand-in bench with one such
miss at each of seeds 2 to 8.

Runs
----

Before is the RTL of ``db05a61``, whose free engine merges a free only into
the queue entry that took the free before it. After is ``cdc2457``, which
lets a free merge into any open entry of its word. Both ran the testbench
of ``58396ea``, the first in a scratch copy with ``bm_free_engine.sv`` of
``db05a61``.

A failing seed prints::

   half-follow: seed 1 ingress 1000.00 egress 969.75 beats per 1,000 cycles, 6634 descriptors held, 0 cycles without a return
   half-follow: below full rate of 1000 beats per 1,000 cycles
   ERROR half_follow: half-follow rate: 1000 ingress and 969 egress beats per 1,000 cycles (cycle 29302)

Egress beats per 1,000 cycles (ingress read 1,000.00 at every seed of all
four runs):

.. list-table::
   :header-rows: 1

   * - Seed
     - A0 and B0 bench, ``db05a61``
     - A0 and B0 bench, ``cdc2457``
     - B1 bench, ``db05a61``
     - B1 bench, ``cdc2457``
   * - 1
     - 969.75
     - 998.80
     - 976.60
     - 998.95
   * - 2
     - 974.90
     - 998.55
     - 970.05
     - 998.75
   * - 3
     - 974.45
     - 999.25
     - 973.95
     - 998.20
   * - 4
     - 973.75
     - 998.80
     - 971.40
     - 998.75
   * - 5
     - 974.30
     - 998.40
     - 973.35
     - 998.60
   * - 6
     - 969.85
     - 999.10
     - 974.20
     - 999.15
   * - 7
     - 979.20
     - 998.35
     - 977.00
     - 999.15
   * - 8
     - 984.65
     - 999.30
     - 969.90
     - 999.10

Every seed of all four runs fails. The mend of ``cdc2457`` takes egress from
969.75 to 984.65 up to 998.20 to 999.30, and ingress is at full rate in
both. The scoreboard and the counters passed at every seed, so no packet was
lost or changed. Each run takes about 3 s of simulation.

Open
----

Egress stays up to 1.8 beats per 1,000 cycles below full rate after the
mend, on both benches, so ``make half-follow`` fails at ``cdc2457``. The
cause of the rest was not traced here.

With a bank window of 32 (``make half-follow BANK_WINDOW=32``), every seed
gave the figures of the window of 8, except B1's bench on ``db05a61`` at
seeds 4 and 6 (976.05 and 976.20). No run was made at MEM_CREDITS 5, which
``half_follow`` does not set.
