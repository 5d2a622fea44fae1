B1 functional ECO
=================

B1 is B0 with the AHB-Lite slave's patch (``eco/rtl.patch``), brought into
B0's routed database by ``make b1``. B0's placement, pins, outline and clock
trees stay, except for the cells that the patch and the clock pin repair
change. The plan (B1 revision) gives the RTL change and its reasons.

RTL and testbench runs
----------------------

The runs below decided the RTL patch. Rates are ingress and egress beats per
1,000 cycles of the workload's same-bank phase, at seeds 1 to 20, with the
memory served max(2, beats) cycles a command from two cycles after the port.

============================================= ==================================
Run                                           Same-bank phase
============================================= ==================================
B0's RTL, 4 credits (bench of ``40a3c21``)    985 to 991 in, 989 to 994 out
B1's RTL, 4 credits (``make b1-rate-seeds``   985 to 991 in, 989 to 994 out
on ``bb1001f``)
B1's RTL, 5 credits (same run)                1,000 and 1,000 at every seed
Write credit with the first staging pop, 4    995 and 996 (995 and 994 at
credits (scratch build y)                     seed 6, 1,000 at seed 7)
B0's write lane, controller one cycle faster  1,000 at seeds 1 to 6, 999 egress
(``+service_latency=1``, scratch build z)     at 7 to 20
First-pop write, controller one cycle faster  1,000 and 1,000 at every seed
(scratch build z)
============================================= ==================================

The mixed window and the drain read 1,000 in every one of these runs. The
scratch builds were not committed, and their new path was not synthesized.

``make b1-sim`` on ``bb1001f`` passed 12 of 12 top-level runs and 36 of 36
unit runs, ``ack_margin`` at 1,176 ps, 2, 3 and 5 ns among them. The same
unit bench on A0's and B0's slave fails at 3 and 5 ns.

``make model`` and ``make model-faults`` on ``1da3c75`` passed: the
handshake model holds 363,408 states (7 s) with B1's slave, and each of the
23 fault runs of the three models ends on its own check. An earlier version
of the model found that the slave of ``2caa7fd`` raised its request without
looking at the ready flag, so that with three fabric edges in the core's
reset and sweep the core could take it with the next access's fields. The
patch of ``3221cba`` added the ready flag to the rise (fault 13 keeps the
old rise).

``make b1-mutants-fail`` on ``0710333`` planted the bank credit's
``within_limit`` of bank 8 inverted and the scheduler's parity preference
stuck at 0 in copies of B1's sources; ``credit_limit`` and ``read_order``
failed on them::

   ERROR memory: 1 command(s) to bank 8 with 2 outstanding and MEM_CREDITS 2 (cycle 1824)
   ERROR read_order: reads past a waiting oldest issued in the order P1 P2, expected P2 P1 (cycle 1509)

How the patch is found
----------------------

No tool computes a functional patch, so ``flow/b1_patch.py`` compares the
patched RTL's synthesized netlist with A0's, which B0's database implements
up to scan, tree, repair buffers and sizes. Every endpoint (output port,
register, macro and clock gate input) is compared by the structure of its
cone, blind to sizes, threshold voltage, buffers and inverter pairs. Cones
of another structure get 2,048 random patterns, and those that agree are
proved equal pair by pair. What is left changed is copied into the database
with new names, cut at every B0 net of the same structure or of the same
value once a proof confirms the pair. New registers take the scan twin of
their cell, a clock from the nearest leaf of their clock's tree and a place
in that clock's scan chain. Dead logic is then swept.

``make b1`` on the patch of ``3221cba`` (``21f41af``):

============================================= ===========================
Figure                                        Value
============================================= ===========================
Endpoints compared                            56,986
Same structure, proved equal, changed         43,657, 13,263, 66
Registers added, removed                      11, 1 (``ack_low_seen``)
Cells copied, nets shared with B0 by value    106, 1
B0 cells removed (old cones, their hold and   137
repair buffers, the register)
Nets whose pins changed                       289
Fabric scan chain                             81 flip-flops (71 - 1 + 11)
============================================= ===========================

The stages and their times on this machine: synthesis of the patched copy
16 s, patch 107 s (most of it the proofs), place 38 s, route 63 s, B0's hold
ECO 29 s and B0's final stage 20 s.

Placement, clock pins and routing
---------------------------------

The 117 new cells are placed with every other cell locked, and none of B0's
moved. The clock pin repair (``flow/b1_clock.tcl``) then runs on the
database in memory. It read the worst register, clock gate or SRAM clock
pin at 87.9 ps at SS, on a queue clock gate behind
``clknet_leaf_22_core_clk``, and brought it to 54.5 ps in four rounds with 6
buffers beside leaf buffers at the same depth and 14 stronger drivers. Its
second pass on the routed wires added one more buffer.

The reroute takes the wires off every changed net and times B0's unchanged
nets on B0's extracted parasitics, so that its repair touches only what the
patch made. It added 25 cells and resized 5, hold went from -4.8 to +5.2 ps,
the global route read 145 gcell edges over their adjusted capacity around
the rerouted nets, and the detailed router ended with no violation and no
antenna fault. B0's own hold ECO and final stage follow unchanged::

   b1: routed, worst slack max 80.6 ps, worst slack min 1.8 ps
   eco: after the ECO, worst slack min 8.1 ps at FF
   final: worst slack max 80.6 ps, worst slack min 6.5 ps

Checks of the layout
--------------------

=============================================== =================================
Check                                           Result on ``21f41af``
=============================================== =================================
``make b1-equivalence``                         proved equal to the patched RTL
``make check-b1-pins``                          2,540 ports and the die equal to B0's
``make check-b1-except``                        201 cells listed, each changed
``make check-b1-cell-area``                     +1.81% against A0 (16,468.0 um2),
                                                B0 +1.73%
``make check-b1-clock-pins``                    25,831 register, clock gate and SRAM
                                                clock pins at most 45.6 ps at TT
Sign-off ``frozen`` (``--only frozen,goals``)   7 of 7 kept items; 233 cells added,
                                                137 removed, 13 resized, 7 moved,
                                                788 nets rerouted
=============================================== =================================

The clock report also measures the 237 nets that drive leaf buffers
standing elsewhere than in A0, or new ones (design review B0-6). The
slowest reads 118.1 ps at TT, the net of a dequeue wait buffer's clock gate
with 9 moved leaf buffers over 146 um. In all, 71 clock buffer inputs read
over 60 ps at TT, at worst 135.7 ps on the trunk that feeds the SRAM clock
buffers (A0 has 15 such pins, at worst 98.7 ps). They are measured and not
judged: the limit is on the clock pins of registers, clock gates and SRAMs.
Upsizing their drivers in place left 73 pins over the limit, because their
slew comes from long wires, and cost 195 hold cells, so it is not done.

What failed on the way
----------------------

- A repair on global routes alone resized 1,564 of B0's cells and moved
  others, so that frozen placement counted 319 changes and 5,108 nets were
  rerouted. Timing B0's unchanged nets on B0's parasitics, repairing hold
  only where it misses and forbidding cell moves cured it.
- Cones copied whole were long (143 cells for a 6-bit compare whose sum B0
  already had). Sharing nets by proved value brought the trial patch to 15.
- The incremental global route kept stale guides on 25 to 51 changed nets.
  Their guides are now cleared, and the stage stops if any pin lies a gcell
  away from its guides.
- The first clock repair put new buffers one level below a leaf buffer,
  which made the reorder return registers 25 ps late and cost 422 hold
  cells. New buffers now stand beside the leaf buffer on its input net.
- Judging clock buffer inputs as well cost 93 to 122 buffers and up to 260
  hold cells and left 3.1 ps of port register margin, so only the clock
  pins of registers, clock gates and SRAMs are judged.
- A patch that adds or removes a clock gate stops the patch stage, since a
  new gate would need a place in the tree. The AHB-Lite patch has none.
