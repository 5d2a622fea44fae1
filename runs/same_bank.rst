Same-bank egress beat
=====================

The workload run's last phase sends 64-byte packets whose reads and writes
fall in the same four banks, and fails at ``678150f``::

   ERROR workload: reads and writes on the same banks: 1000 ingress and 999 egress beats per 1,000 cycles (cycle 65131)

A scratch copy of the testbench split the judged window into 1,000-cycle
windows and read 999, 1,000, 1,000 and 1,000 egress beats, and 1,000 over a
later 2,000-cycle window. One beat is lost once, and the rate after it is
full.

A second scratch copy printed the ports each cycle. In the judged window the
sink was always ready, the traffic manager offered a descriptor every cycle,
a read and a write command issued every cycle and ``mem_rvalid`` never
fell. ``out_tvalid`` was low in exactly one cycle, 63828. Slot 201 had come
back at 63823, one cycle after slot 203 of the same (odd) reorder half, and
left six cycles after its data instead of four. The same pattern explains
one gap before the window (slot 13 behind slot 15).

Diagnosis from reading ``bm_reorder_half``: its registered ``ready`` flag
looks at the filled bit of the wanted slot and at the head of the write
buffer only. A beat that waits second in the write buffer is seen a cycle
late, and the egress turn is lost. Internal signals were not probed.

Fixed in ``10695fc``. Each half now writes the beat of the slot at its read
pointer first, whether it arrives in that cycle or waits in the write
buffer, and the ``ready`` flag looks at every buffered beat. The write buffer
keeps four entries with a valid bit each in place of the ring, and its
occupancy follows the same count as before, so the scheduler's parity bound
still holds it. The reorder unit bench and ``make sim`` pass on it:

========================== ============= ===============
Run                        ``678150f``   ``10695fc``
========================== ============= ===============
Same-bank egress, seed 1   999           1,000
``make sim``               11 of 12      12 of 12
========================== ============= ===============

Other seeds, probed with the same bench binary and not judged: with seed 6
the same-bank phase reads 999 (998 in a build with waveform tracing), and a
waveform of it shows why. The four banks of the phase each take a write and a
read every four cycles at two cycles each, so they are busy in every cycle
and a beat lost to a start-up transient is never made up. In the traced
build's judged window (cycles 63,475 to 65,475) the scheduler found no read
with a credit in one cycle near its start (no bank of the four had one), the
returned data had one gap of three cycles, and out_tvalid fell in cycles
63,609, 63,610 and 63,612. After that it did not fall again. This start-up
loss is listed, not fixed.
