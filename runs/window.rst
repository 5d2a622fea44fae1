Bank scheduler window
=====================

The plan sets ``BANK_WINDOW`` within 8 to 32 once the first placement has
counted the cells, to come nearest to the planned 50,000 placed cells. The
design was synthesized and placed at 8, 16 and 32 entries, each in a build
folder of its own, with the RTL's default of 16 untouched. A SystemVerilog
configuration in the build folder sets the parameter on ``u_backend``:

.. code-block:: sh

   n=8
   mkdir -p build/window/$n
   printf 'config window_%s;\n  design work.tomatillo_bm;\n  instance tomatillo_bm.u_backend use #(.BANK_WINDOW(%s));\nendconfig\n' \
     $n $n > build/window/$n/window.sv
   make place BUILD=build/window/$n RTL_EXTRA=build/window/$n/window.sv SYNTH_CONFIG=window_$n
   make unit-slack BUILD=build/window/$n RTL_EXTRA=build/window/$n/window.sv SYNTH_CONFIG=window_$n \
     UNIT=u_backend.u_bank_scheduler

The flow was at commit ``b1208f1``. Each run took about 100 s on 8 threads.
Cell counts leave out taps. Slacks are at SS with ideal clocks after detailed
placement. The scheduler's slack is the worst of the paths that start or end
in its registers.

========================================= ========= ========= =========
Figure                                    8         16        32
========================================= ========= ========= =========
Cells after synthesis                     75,710    78,552    85,477
Cells after placement                     84,157    87,204    94,461
Flip-flops                                24,619    25,211    26,779
Buffers after placement                   20,855    21,766    23,026
Cells named under the scheduler           610       1,210     2,794
Placed total against 16 entries           -3.5%     0         +8.3%
Worst setup slack, whole design           55.1 ps   31.7 ps   61.6 ps
Worst setup slack, scheduler              93.6 ps   55.4 ps   74.2 ps
Utilization after placement               53.1%     53.1%     53.3%
========================================= ========= ========= =========

The scheduler's worst path at 16 and 32 entries is its own pick loop
(``grant_last`` to ``grant_last``), and at 16 a credit return into it::

   unit_slack: into u_backend.u_bank_scheduler 55.4 ps,
     u_backend.u_bank_credit.credit_return[12]$_SDFF_PP0_/QN -> u_backend.u_bank_scheduler.grant_last[12]$_SDFF_PP0_/D

Decision at the first placement
-------------------------------

The window stayed at 16. The window moves the placed total by -3.5% to +8.3%,
close to the plan's -3% to +7%, and every size meets the period with the
scheduler at least 55 ps clear. No size comes near 50,000 cells. The design
places about 87,000 cells whatever the window, because it has 25,000
flip-flops against the 14,000 planned and 22,000 buffers against 6,000, so the
planned size is what needs correcting, not the window. Eight entries would
save 3,000 cells with half the commands to pick from, and their effect on
the sustained rate has not been simulated.

Rate at 8, 16 and 32
--------------------

Once the scheduler let only bursts of one or two beats pass the oldest
entry, with a further rule that stopped every pass from 128 outstanding
read beats on, the workload run was simulated at each size over seeds 1 to
20. Each bench was built from a copy
of that RTL with the parameter's default changed (the committed sources
untouched), without C++ optimisation to shorten the build, and run with
``+test=workload +seed=N``.

================================ ========== ========== ==========
Figure, seeds 1 to 20            8          16         32
================================ ========== ========== ==========
Ingress, fill and mixed window   1,000 all  1,000 all  1,000 all
Egress, mixed window and drain   1,000 all  1,000 all  1,000 all
Same-bank phase, egress          999 at 1,  999 at 1,  999 at 1,
                                 6, 7;      6, 7;      6, 7;
                                 998 at 19  998 at 19  998 at 19
================================ ========== ========== ==========

The three sizes gave the same figures at every seed. The rule on
outstanding beats was then dropped (see the design review, S1), and the
window of 8 without it read 1,000 in the mixed window and the drain at
every seed, and in the same-bank phase 999 at seeds 6 and 7 and 998 at
seed 19. The
same-bank phase, where four banks are busy in every cycle, is discussed in
its own run record.

Decision
~~~~~~~~

The window is set to 8. It places about 3,000 fewer cells than 16, and it
keeps full rate in the mixed window and the drain at every seed, as 16 and
32 do. Passing the oldest entry is now limited to short bursts, so the
extra entries of a deeper window found nothing more to issue.

Not checked
-----------

The rate at 8 and 32 entries rests on the workload run alone, at 20 seeds;
the other testbench runs were not repeated at those sizes. The figures rest
on the fakeram views, which are typical-only, so slacks through SRAMs are
estimates.
