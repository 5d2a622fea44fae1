Sign-off timing and electrical checks
=====================================

The first routed block (routing stage at ``68e4c1b``, final views at
``5d0ef59``) met setup and hold in the flow's own extracted timing, at
+44.6 ps and +8.1 ps. Sign-off reads the same layout with its own extraction
and picks its own reference register for the port budgets, and it found
three kinds of miss.

Runs
----

A whole sign-off run was started on that layout by mistake, because ``make
-n signoff`` still runs a recipe line that calls make. It was stopped after
30 minutes, in its DRC and routing checks, and left no verdict. Its timing
sessions had finished::

   func FF hold:  -0.0045  mem_credit[0] -> u_backend.u_bank_credit.credit_return[0]
   func SS slew:  u_backend.u_reorder.u_half_odd.g_entry[3].u_gate.u_icg/SE  0.334874  (limit 0.320000)

Its DRC windows are listed under DRC below.

``signoff run signoff/tomatillo_bm.toml --only slack,electrical,clocks`` was
then run on the next layout, which had 15 ps of hold margin after global
route. The clocks check was stopped after an hour in its port survey, so it
gave no figure::

   FAIL  electrical   10 of 13 items passed, 840 s
       fail slew/func/SS: 21 pins over; worst u_queue_acct.u_array.g_queue[246].u_gate.u_icg/SE 0.3391 ns (at most 0.32)
       fail port_buffers: 541 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
   PASS  slack        42 of 42 items passed, 848 s

Causes and fixes
----------------

Hold at FF on input ports. The flow and sign-off each take the register
nearest the mean arrival as the reference of the port budgets, and they
picked different ones. ``mem_credit[0]`` passes one AND gate to its register,
and sign-off read its hold 12 ps worse than the flow did. The routing stage
now repairs hold to 15 ps, which sign-off read as +3.2 ps on the same path.

Slew on the scan enable. The enable is held by case analysis, so the layout
tool sees no slew on its tree and never repaired an ``INVx1`` that drives ten
scan enable pins over 37 um. The routing stage now lifts the case analysis
for the repair of limits alone, with 10% of the slew limit in hand.

Port buffers. Synthesis and the repairs had left about 1,200 ports driving
logic or driven by it directly. The clock tree stage now puts a buffer on
every port that has none, marks every port's buffer ``dont_touch``, and the
scan chains start after their port buffers. Only ``scan_en`` and
``test_mode``, which are held constant in both modes, have none.

The port buffers crowded the 12 um pin channels of the staging SRAMs, and the
global route overflowed on one edge there, which widening those channels to
16 um removed.

On ``c71390c``, ``--only slack,electrical`` passed both checks::

   PASS  electrical   13 of 13 items passed, 614 s
   PASS  slack        42 of 42 items passed, 619 s
   figures: period_ns=1.176 setup_slack_ns=0.051557 hold_slack_ns=0.010888

The port buffers cost the worst input path (``in_tuser[4]``) about 34 ps of
setup at SS, which still leaves +51.6 ps.

Results
-------

=================================== ================ ================ =================
Figure                              ``68e4c1b``      15 ps hold       ``c71390c``
=================================== ================ ================ =================
Flow setup at SS, routed            +44.6 ps         +45.6 ps         +31.1 ps
Flow hold, routed                   +8.1 ps          +15.0 ps         +15.0 ps
Sign-off setup, func SS             +85.8 ps         +85.3 ps         +51.6 ps
Sign-off hold, func FF              -4.5 ps          +3.2 ps          +10.9 ps
Sign-off slew misses at SS          48               21               0
Sign-off port buffers               not run          541 missing      pass
Ports without a buffer (flow count) 1,198            1,198            2
Cells                               92,812           92,739           95,679
=================================== ================ ================ =================

DRC
---

The stopped whole run checked 27 windows of the first layout and marked
12,782 shapes. Held against the classes that stock blocks break, which the
sign-off command lists, almost all are stock classes: via arrays under the
supply straps (``V5.M6.AUX.2`` 2,945, ``V4.M5.AUX.2`` 2,940, ``V2.M3.AUX.2``
1,435, ``V6.M7.AUX.2`` 60), cell abutment (``LIG.S.4-5`` 2,044, ``V0.S.1``
79, ``GATE.S.1`` 33) and wire rules that the technology LEF does not give the
router (``M4.S.5`` 796, ``M5.S.5`` 136, ``M4.S.3`` 129, ``M4.S.4`` 5). The
deck writes 2,025 markers of its M1 spacing rule under a blank name. The
classes beyond a stock block's, which remain open, are these:

============== ======= ==========================================================
Rule           Markers Where
============== ======= ==========================================================
M4.S.2         70      M4 pin edge of a bitmap SRAM, x 293 um
GCUT.AUX.1     65      south band under the block descriptor SRAMs, x 116 to 128 um
M4.W.5         6       same place
M5.W.5         4       west of a bitmap SRAM, x 290 um
M2.A.1         4       south band, x 128 um, and x 176 um
V1.M2.EN.2     3       one column at x 176.8 um, beside the command queue SRAMs
M2.W.1, M2.S.2 1 each  south band, x 118 to 128 um
M2.S.6         1       same place
============== ======= ==========================================================

Not checked
-----------

Before the whole runs of ``runs/whole_signoff.rst``, the clocks check had not
given a figure on any layout. The second whole run (``dced795``) passed it,
with the core port registers within 27.4 ps of the mean at SS. The flow's own
report (``make clock-report CLOCK_STAGE=route``) puts the port registers of
``c71390c`` within 33.6 ps of the mean at SS, against a limit of 58.8 ps.
The DRC classes above were not yet traced to their cause, and DRC, LVS,
power and IR drop have not run on the current layout.
