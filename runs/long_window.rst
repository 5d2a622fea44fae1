Rates over long windows
=======================

The ``same_bank`` run of B1's testbench and the ``half_follow`` run of both
testbenches took their rates over 20,000 cycles, from 3,000 cycles after the
traffic manager's first return. Runs of the same traffic over 100,000 and
300,000 cycles read lower than the listed figures, because at MEM_CREDITS 4
the loss comes late. Both runs now take the window length as
``+window_cycles=N`` and print the rates of each 20,000-cycle part before
the whole window's line. ``half_follow`` takes MEM_CREDITS as
``+mem_credits=N``. ``make b1-same-bank`` measures 100,000 cycles and
``make half-follow`` 300,000, each at MEM_CREDITS 4 and 5, and both scripts
now also refuse a run whose window, credits or parts differ from what was
asked, and a run that refused a packet. ``make half-follow-fails`` and
``make b1-same-bank-fails`` show each of these refused on the stand-in
benches.

Every run below is on the RTL of ``3cc136b``, whose allocator retires a
full slot even when a free reaches it in that cycle. No run refused a
packet (RX equal to ADMITTED, DROPQ and DROPBUF 0) and no scoreboard or
counter check failed.

Same-bank traffic
-----------------

``make b1-same-bank``, 32 seeds, 100,000 cycles, bank window 8, beats per
1,000 cycles:

============ ================= ================= ========================
MEM_CREDITS  Ingress           Egress            Lowest 20,000-cycle part
============ ================= ================= ========================
4            950.66 to 992.36  963.75 to 999.96  885.40 in, 886.00 out
5            998.02 to 1,000   999.88 to 1,000   996.40 in, 999.70 out
============ ================= ================= ========================

At 4, seeds 9, 15, 21 and 29 fall into a spell at about 884 in and out
that starts between 60,000 and 100,000 cycles. Over 300,000 cycles these
spells last 100,000 to 160,000 cycles and end at full rate, and the four
seeds read 934.47 to 947.24 ingress and 938.93 to 951.59 egress. Seeds 2,
4, 6, 11 and 28 settle at about 996 in and out after 40,000 to 80,000
cycles. At 5 every lost beat falls in the first 100,000 cycles, and 300,000
cycles read at least 999.34 ingress and 999.96 egress. Six seeds (1, 2, 9, 15, 21, 29) with
``BANK_WINDOW=32`` read down to 950.02 ingress and 963.11 egress at 4, and
999.10 and 999.91 at 5.

A probe of seed 9 at 4 (a scratch copy of the testbench, not committed)
found ``in_tready`` low in 4,934 cycles of the window, every one after
``admit_hold``, 4,419 of them with the write lane's job queue within 12
entries of full, in stalls of 9 to 11 cycles.

Half-follow traffic
-------------------

``make half-follow``, seeds 1 to 8, 300,000 cycles, beats per 1,000 cycles:

============ ============ ================== ================= ========================
Testbench    MEM_CREDITS  Ingress            Egress            Lowest 20,000-cycle part
============ ============ ================== ================= ========================
A0 and B0    4            999.40 to 999.70   999.98 to 999.99  998.65 in, 999.85 out
A0 and B0    5            1,000              999.99            1,000 in, 999.90 out
B1           4            997.59 to 998.44   999.96 to 999.97  995.25 in, 999.70 out
B1           5            999.81 to 1,000    999.97 to 999.98  998.55 in, 999.75 out
============ ============ ================== ================= ========================

Ingress starts to lose after 60,000 to 100,000 cycles on A0's and B0's
bench and within the first 40,000 on B1's at 4, and the loss grows through
the window. Over 1,000,000 cycles B1's bench read 996.64 and 997.01
ingress at 4 (seeds 7 and 5), with parts down to 993.60 in the middle of
the run, and 999.58 and 999.63 at 5 (seeds 6 and 7). A0's bench read
998.76 at 4 (seed 2). The traffic manager keeps returning a packet a cycle,
so its stock of held packets drains, from 6,000 to 5,275 at B1's seed 7
after 300,000 cycles and to 2,641 after 1,000,000. The same probe at B1's
seed 7 at 4 found 724 cycles of ``in_tready`` low, all after ``admit_hold``
and 645 with the job queue within 12 entries of full, in stalls of 9 to
11 cycles, which is why the parts move in steps of 0.45. The writes fall
behind the reads on the shared banks, as in same-bank traffic.

Floors
------

The listed figures are the lowest of these runs, rounded down:

===================== ===================== =====================
Traffic               MEM_CREDITS 4         MEM_CREDITS 5
===================== ===================== =====================
Same-bank             950 in, 963 out       998 in, 999 out
Half-follow           997 in, 999 out       999 in, 999 out
===================== ===================== =====================

They hold over the windows of the make targets only. A longer window or a
single part can read lower, as above.

With 4 jobs, ``make b1-same-bank`` took 75 to 77 s and ``make half-follow``
92 to 99 s with their benches built, while a layout ran on the same
machine. Building B1's bench adds about 2.5 minutes and A0's about 1. The follow-delay variants and the
workload's same-bank phase were not run again.
