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

Decision
--------

The window stays at 16. The window moves the placed total by -3.5% to +8.3%,
close to the plan's -3% to +7%, and every size meets the period with the
scheduler at least 55 ps clear. No size comes near 50,000 cells. The design
places about 87,000 cells whatever the window, because it has 25,000
flip-flops against the 14,000 planned and 22,000 buffers against 6,000, so the
planned size is what needs correcting, not the window. Eight entries would
save 3,000 cells with half the commands to pick from, and their effect on
the sustained rate has not been simulated.

Not checked
-----------

The sustained rate was not simulated at 8 or 32 entries. The figures rest on
the fakeram views, which are typical-only, so slacks through SRAMs are
estimates.
