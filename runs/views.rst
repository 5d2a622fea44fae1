Hand-off views of A0 and B0
===========================

The views were built with ``make views THREADS=8`` on ``1248211``, from an
empty ``build/views`` and the routed database of ``make final``. B0's script
had not landed, so B0's views were built on a stand-in, a copy of A0's final
files in ``build/b0/final``. Every B0 figure below is therefore A0's, and says
nothing of B0's own layout.

Reserved M7 strips in the abstract
----------------------------------

``write_abstract_lef -bloat_occupied_layers`` blocks every layer that the
block uses over the whole die. M7 carries the supply straps and some signal
wires in the free strips, so the abstract blocked all of M7, the five
reserved strips included, although the routing blockages keep the block's
metal out of them::

   LAYER M7 ;
    RECT  0 0 451.17 226.8 ;

The abstract is now written the same way and its M7 obstruction is replaced
by the free strips less the supply pins, 125 rectangles around 40 pin shapes.
The strips come from the database's M7 blockages. The check reads the same
strips from the routed DEF, finds no M7 obstruction or pin shape in them, and
finds no M7 wire or M6 to M7 cut of the DEF's 21,121 routing lines on M7
inside them. The nearest block metal stands 0.07 to 0.20 um outside a strip
edge. OpenROAD reads the new abstract as a block of 2,540 terms and 137
obstructions.

Timing model of the slow corner
-------------------------------

The earlier views extracted the wires once, in the slow session, and wrote
the SPEF, but that session never read the SPEF back. The timer sees no
extracted wires until then, so the slow model was timed without wires. The
fast session read the slow session's SPEF. Both sessions also read the
constraints before any wires were known, so the registers that the port
budgets count from were chosen on unwired timing.

Each corner session now extracts, writes and reads its own SPEF, and reads
the constraints after it. The kit's rules hold one model, so both SPEFs carry
191.458 pF, and the new fast model is the same as the old one to the figure.
The slow model moved as follows (first table entries, SS).

=================================== ========= =========
Figure                              Before    After
=================================== ========= =========
``core_clk`` latest register        247.7 ps  372.1 ps
``core_clk`` earliest register      114.1 ps  227.5 ps
``fabric_clk`` latest register      48.7 ps   60.3 ps
Ingress setup, worst                228.3 ps  146.5 ps
Ingress clock to output, latest     336.7 ps  608.5 ps
Egress clock to output, latest      378.0 ps  762.3 ps
Memory clock to output, latest      423.9 ps  605.0 ps
=================================== ========= =========

The constraints of each mode are written out in a session with both corners
and both SPEFs loaded, where the mean-arrival procedure picks one register that
is right at both corners. On A0 that is
``u_queue_acct.u_array.g_queue[136].value[8]`` for ``core_clk`` (+0.02 ps
from the mean at SS and at FF) and ``u_ahb_slave.ack_low_seen`` for
``fabric_clk`` (-0.03 ps at SS, +0.06 ps at FF). In a slow session alone, on
unwired timing, the mean was 207.3 ps, against 344.5 ps with the wires.

Checks and times
----------------

Every check passed on both folders, and ``make views-check-fails`` saw each
of the seven faults of its list refused, last on the stricter SPEF check of
the commit after this record's run. The netlist has 2,538 port bits and
98,937 nets, and each SPEF holds exactly those nets.

======================= ====== ======
Step                    A0     B0
======================= ====== ======
LEF                     2 s    2 s
Slow corner             39 s   39 s
Fast corner             38 s   39 s
Functional constraints  24 s   28 s
Shift constraints       22 s   24 s
Checks                  31 s   38 s
======================= ====== ======

The whole target took 366 s for both revisions, with the copies of GDS and
netlist and the content stamps of the flow's stages. The machine was shared
with other runs, and an earlier build of each revision alone took 163 s
(A0) and 144 s (B0). A second ``make views`` rebuilt nothing and took 20 to
41 s, most of it in hashing the routed files. ``make views-check-fails``
took 5 minutes. Each session ran on four threads.

OpenROAD read the abstract and both timing models, and KLayout the GDS, once
by hand. Not checked: B0's own views, and any top-level flow placing or timing
the block from its views. The abstract carries no antenna figures.

Both revisions' own layouts
---------------------------

``make views THREADS=8`` then ran in the working tree of ``fa639d1`` on the
A0 of ``95769f2`` and the B0 that ``make b0`` cut from it, in 6.5 minutes
for both. Every check passed on both revisions. B0's own checks read::

   views: LEF pins PASS: 2538 signal pins for 2538 ports, supplies VDD, VSS
   views: SPEF slow PASS: 100776 of 100776 nets, 96183 of them connected twice or more, total 234.042 pF
   views: Liberty slow PASS: ... insertion at 0 ps slew core_clk 227.2 to 386.5 ps, fabric_clk 58.1 to 67.7 ps
   VIEWS CHECK PASS

The integration notes give both revisions' figures from this run. Not
checked: any top-level flow placing or timing the block from these views.

B0 after the clock leaf repair
------------------------------

``make views THREADS=8`` ran again in the working tree of ``3e9ca9b``, after
``make b0`` had cut B0 with the clock leaf repair. A0's views were up to
date and were not rebuilt. B0's were rebuilt in about 100 s of sessions,
and every check passed::

   views: LEF pins PASS: 2538 signal pins for 2538 ports, supplies VDD, VSS
   views: Liberty slow PASS: ... insertion at 0 ps slew core_clk 222.7 to 416.7 ps, fabric_clk 55.8 to 65.4 ps
   views: SPEF slow PASS: 100837 of 100837 nets, 96239 of them connected twice or more, total 232.511 pF
   VIEWS CHECK PASS

The integration notes give B0's figures from this run. The repair added
clock buffers and a later tree branch under some clock gates, so B0's
``core_clk`` insertion now reaches 416.7 ps at SS against 386.5 ps before.

Both revisions from a clean checkout
------------------------------------

``make views THREADS=8`` ran in the clean clone of ``3e9ca9b`` in which the
B0 release run had rebuilt A0 and B0 from synthesis, after that clone was
brought to ``0f976d5`` (documents only). It built A0's GDS and every view
of both revisions in about 7.5 minutes, beside a CI run, and every check
passed on both; each figure equalled the working tree's::

   views: SPEF slow PASS: 97459 of 97459 nets, 93222 of them connected twice or more, total 199.181 pF
   VIEWS CHECK PASS
   views: SPEF slow PASS: 100837 of 100837 nets, 96239 of them connected twice or more, total 232.511 pF
   VIEWS CHECK PASS

B1
--

``make views-b1 THREADS=8`` ran in the working tree on B1's layout of
``21f41af`` (the views rule of ``37318a8``), beside the B1 sign-off. Each
corner and each mode had a session of its own, about 2.5 minutes in all, and
every check passed::

   views: Liberty slow PASS: 2538 of 2538 ports (1274 in, 1264 out), core_clk 4755 arcs, fabric_clk 159 arcs, insertion at 0 ps slew core_clk 222.7 to 424.5 ps, fabric_clk 55.8 to 71.8 ps
   views: SPEF slow PASS: 100933 of 100933 nets, 96335 of them connected twice or more, total 233.326 pF
   VIEWS CHECK PASS

The integration notes give B1's figures from this run. The A0 and B0 views
were not rebuilt on this machine.
