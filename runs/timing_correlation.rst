Flow timing against sign-off timing
===================================

The routed block of ``087f3bf`` passed sign-off at +97.0 ps of setup at SS
and +3.5 ps of hold at FF (whole run on ``c18cdce``). On the same layout the
flow's route stage had read setup at +57.0 ps, and its hold ECO had read hold
at +12.0 ps. Both stages claimed to time extracted wires. The difference was
traced endpoint by endpoint on the worst paths of both reports, with timing
sessions of the router on the final database of ``087f3bf``, one cause at a
time.

Causes
------

The extraction never reached the timer. The router's ``extract_parasitics``
hands its result to the timer only through ``write_spef`` and ``read_spef``,
and its log says so::

   [INFO LPN-0014] Timing and power keep their estimates until write_spef
   and read_spef bring them this extraction; -for_timing brings it at once.

The route stage therefore reported setup on its global-route estimates, and
the ECO timed hold on placement estimates that its own repair had made
(``EST-0328``). Its figure of -21.4 ps before the ECO was timed on no wires
at all.

The port budgets were taken on the wrong wires. Every port delay counts from
the register nearest the mean clock arrival, and the route stage chose that
register when it read the constraints, before any wire was known. At SS it
chose ``g_queue[129].value[0]`` with a late arrival of 444.5 ps. Sign-off
chose ``g_queue[75].value[5]`` at 380.1 ps. The worst setup endpoint of
both reports, ``u_ingress.remaining[5]``, is reached from ``in_tuser``, and a
port path moves with its reference register.

The two extractions differ. With the same rules file, the router's
extraction gives 191.5 pF on the signal nets, 7.3% more than the 178.5 pF of
sign-off's SPEF, and 1.6% less resistance. The options ``-cc_model``,
``-context_depth`` and ``-coupling_threshold`` changed neither figure, and
neither did setting the cut layers' resistance before extraction, as
sign-off does.

On ``mem_rdata[247]``, the net of the worst hold path, the router reads
2.68 fF and sign-off 2.48 fF. On that path, timed at FF with either SPEF, the
router's wires make the data path 2.2 ps longer and bring the capture clock
6.9 ps and the reference register 5.4 ps earlier, so that the path reads
+5.9 ps against +2.2 ps (arrivals in ps)::

   router's SPEF   reference 204.3   data at D 252.3   capture clock 230.3
   sign-off SPEF   reference 209.7   data at D 255.5   capture clock 237.2

The rest was checked and is not a cause. Sign-off's constraints as read
(``effective.sdc``) hold exactly the flow's derates (5% early and late on
cells and nets, 10% on the seven fakeram cells), the flow's uncertainties
(35 ps and 60 ps setup, 10 ps hold) and the flow's case analysis. Setup
endpoints launched from SRAM outputs read within 0.7 ps of sign-off in the
flow, so the fakeram derate is applied there too. Loading both corners in
one session moved the worst setup by 0.3 ps and the worst hold by 1.2 ps.
What remains on sign-off's own SPEF is the difference between the two
timers, and sign-off's copy of the sequential Liberty views, which drops the
clock gates' ``when`` conditions. None of the worst paths' data arcs pass a
clock gate.

Figures by cause
----------------

Each step changes one thing from the row above, in a session of the router
on the final database of ``087f3bf`` with ``constraints/func.sdc``.
"Taken again" means that the constraints were read again once the wires were
annotated, so that the reference register is chosen on them.

============================================================  ===========  ========
Setup at SS                                                   Slack        Change
============================================================  ===========  ========
Both corners, global-route estimates, budgets from no wires   +56.9 ps
Budgets taken again on the estimates                          +78.9 ps     +22.0
The router's extraction read through a SPEF                   +92.6 ps     +13.7
Sign-off's SPEF in place of the router's extraction           +98.4 ps     +5.8
SS alone                                                      +98.1 ps     -0.3
Sign-off's own timer (``c18cdce``)                            +97.0 ps     -1.1
============================================================  ===========  ========

============================================================  ===========  ========
Hold at FF                                                    Slack        Change
============================================================  ===========  ========
FF alone, placement estimates, budgets taken again            +12.7 ps
The router's extraction read through a SPEF                   +5.9 ps      -6.8
Sign-off's SPEF in place of the router's extraction           +2.2 ps      -3.7
Sign-off's own timer (``c18cdce``)                            +3.5 ps      +1.3
============================================================  ===========  ========

The first hold row reads 0.7 ps above the ECO stage's +12.0 ps, because that
stage made its estimates before the delay cells were legalized. On sign-off's
SPEF, with the budgets still taken on no wires, hold at FF read -3.2 ps and
setup at SS +89.4 ps.

Over the endpoints, the flow's timing after the fix reads hold at FF between
3.2 ps worse and 3.5 ps better than sign-off on sign-off's thousand worst
hold endpoints (0.6 ps better on average), and setup at SS between 34 ps
worse and 16 ps better on its thousand worst setup endpoints (12 ps worse on
average). The setup spread follows the reference register: at SS the router's
extraction puts its chosen register at 371.4 ps, 8.7 ps ahead of sign-off's,
which moves every port path.

Fix
---

The route, ECO and final stages now extract the routed wires, write the
SPEF, read it back for each corner loaded, and read the constraints again
before they report or repair (``4948dfa``). The ECO stage keeps timing FF
alone. The router's extraction stays the flow's own, so that ``make`` builds
from a clean checkout. Sign-off's SPEF was not made an input of the ECO,
because it describes the layout before the ECO and none of the nets that the
ECO adds.

The ECO's hold margin is 4 ps (``63d92a7``), from the 3.5 ps by which the
flow's hold at FF can read better than sign-off's.

On its extracted wires the ECO then started from -2.5 ps, with 14 endpoints
under its margin, and its repair inserted 673 delay cells and left +14.4 ps. By default the
router's hold repair also keeps slack in hand at ends that already meet the
margin, and the 673 cells sat on some 600 endpoints, nearly all the
``mem_rdata`` to ``return_data`` paths. The tool set's option to pad only
the ends that miss the margin now goes to the ECO (``61adf8b``,
``450946f``). It took 14 cells.

Results
-------

Each flow figure comes from the stage log named, each sign-off figure from
``signoff run signoff/tomatillo_bm.toml --only timing`` on the same layout,
except for ``c18cdce``, which is the whole run. The rebuilt layouts come from
``make final THREADS=8``, which reproduced the route stage of ``087f3bf``
(the same hold cells and the same figures before the ECO).

.. list-table::
   :header-rows: 1

   * - Layout
     - Timing
     - Setup at SS
     - Hold at FF
     - Hold at SS
     - Setup at FF
   * - ``087f3bf``
     - flow before the fix (route, ECO)
     - +57.0 ps
     - +12.0 ps
     - \-
     - \-
   * - ``087f3bf``
     - flow after the fix, sessions of ``4948dfa`` (both corners, FF alone,
       SS alone)
     - +92.6 ps
     - +5.9 ps
     - +29.0 ps
     - +311.5 ps
   * - ``087f3bf``
     - sign-off, ``c18cdce``
     - +97.0 ps
     - +3.5 ps
     - +26.0 ps
     - +308.6 ps
   * - ``63d92a7`` rebuilt, 673 ECO cells
     - flow (final, ECO)
     - +92.6 ps
     - +14.4 ps
     - \-
     - \-
   * - ``63d92a7`` rebuilt, 673 ECO cells
     - sign-off, ``--only timing``
     - +98.4 ps
     - +13.8 ps
     - +32.3 ps
     - +308.2 ps
   * - ``450946f`` rebuilt, 14 ECO cells
     - flow (final, ECO)
     - +92.6 ps
     - +4.5 ps
     - \-
     - \-
   * - ``450946f`` rebuilt, 14 ECO cells
     - sign-off, ``--only timing``
     - +97.0 ps
     - +3.1 ps
     - +12.9 ps
     - +308.5 ps

The ECO's log on ``450946f``::

   eco: before the ECO, worst slack min -2.5 ps at FF
   eco: after the ECO, worst slack min 4.5 ps at FF
   final: worst slack max 92.6 ps, worst slack min 4.0 ps

The final stage reads hold over both corners in one session, 0.5 ps under
the ECO's FF alone, because with both corners loaded the reference register
is the one nearest the mean at both. Timed alone in sessions of the router on
the final database of ``450946f``, the block read hold at SS +15.9 ps and
setup at FF +311.5 ps.

Sign-off read the worst hold at FF on ``mem_rdata[233]`` to
``u_backend.u_reorder.return_data[233]``, 2.2 ps under the flow. Over
sign-off's hundred worst hold endpoints at FF the flow read between 4.0 ps
worse and 3.6 ps better, within the ECO's margin. Over the thousand worst
it read up to 6.7 ps better, but only where sign-off read more than 15 ps.

Both sign-off runs on the rebuilt layouts were stopped in their timing audit
(the checks clocks, sdc, constrained and exceptions), after electrical,
parasitics, corners and slack had passed. The constraints did not change, so
these checks were left to the next whole run. The shift mode and TT were not
compared. The router reported no violation after the ECO, and DRC, LVS and
the other sign-off checks were not run on the rebuilt layouts.

Open
----

The router's extraction still reads 7% more capacitance than sign-off's, so
setup at SS reads 4 to 6 ps worse in the flow than at sign-off. No option of
``extract_parasitics`` was found that closes that gap.

The route stage still repairs on its global-route estimates with the port
budgets taken when the stage opens, before any wire is known. On the layout
of ``087f3bf`` that put its reference register 64 ps late at SS. It was left
as it is, because the ECO now corrects hold on extracted wires and setup
keeps over 90 ps.
