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

Not fixed. A fix needs the wanted slot written ahead of older buffered beats,
or a bypass from the write buffer to egress, on a 512-bit path, and then
layout and sign-off again. The run stays failing and is listed in
``signoff/pending`` with what it stops.
