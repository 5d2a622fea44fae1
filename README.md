# Tomatillo-BM

Tomatillo-BM is one packet buffer manager slice of a 3.2 Tb/s router network
processor, implemented flat in ASAP7 at 850 MHz with 22 SRAM macros. It takes
packets of 64 to 2,048 bytes from a 512-bit AXI4-Stream, stores each as one
or two segments in 16 MB of external memory, sends a descriptor to the
traffic manager for every admitted packet, and returns dequeued packets in
order on a second 512-bit stream. It comes in three revisions: A0; B0,
which gives a full-width strip along A0's north edge to the traffic
manager; and B1, a functional ECO on B0's routed block that makes the
AHB-Lite register handshake safe against a reset of either clock domain
alone.

![Layout of tomatillo_bm, revision A0](doc/layout.png)

## Status: release 1.1

Release 1.1 is B1, made by `make b1` from B0's routed database and the
patches in `eco/` at `5300b96`, beside A0 and B0 exactly as released in
1.0. B1's RTL patch touches only the AHB-Lite slave. Its testbench patch
serves the memory at the bank time that the interface specifies, with
new runs for one-domain resets, credit limits and read order.

- B1: `make signoff-b1 THREADS=8 SIGNOFF_FLAGS=--release` on a clean clone
  of `5300b96` rebuilt A0, B0 and B1 from synthesis to GDS, with final DEFs
  byte for byte those of the working tree, and ended SIGNOFF PASS with
  30 checks passed in 4,367 s, the record compared (26 of 26
  figures) and no sign-off item left open. Among them are bench, coverage, mutants,
  gate simulation, equivalence with the patched RTL, crossings, frozen
  against B0's routed DEF, slack in both modes at every corner, clocks,
  power, IR drop, DRC, LVS and the timing audit. The project's checks in
  the same target passed. Later commits change documents and CI steps,
  not the layout.
- B1 was recorded first: `make signoff-b1 THREADS=8 SIGNOFF_FLAGS=--record`
  in the working tree at `da58b2e` ended SIGNOFF PASS with 29 checks in
  4,477 s and wrote B1's 24 figures to `runs/signoff.csv`. The project's
  checks in the same target passed: scan shift through every chain, SLVT
  share, B1's pins, frozen except list, cell area and clock pins, and the
  equivalence of B1's final netlist with the patched RTL.
- A0 and B0 keep their RTL, testbench and scripts. On this machine `make b0`
  rebuilt both from synthesis three times, in the working tree at `a2e772d`
  and in clean clones of `fd98797` and `1907514`, with byte-identical final
  DEFs. The release
  runs' own DEFs were not kept, and the stage logs give the figures recorded
  for the release layouts (`runs/b0.rst`).

Release 1.0 was the layout of A0 and B0 at `3e9ca9b`: `make signoff-a0
SIGNOFF_FLAGS=--release` on a clean clone of `961e557` ended SIGNOFF PASS
with 29 checks, and `make signoff-b0 SIGNOFF_FLAGS=--release` on a clean
clone of `3e9ca9b` with 30, each with the record compared
(`runs/whole_signoff.rst`).

Closed in release 1.1, in B1:

- The AHB-Lite handshake: after a fabric reset the slave keeps its request
  until the core answers it, so no stale acknowledge ends the next access.
  `ack_margin` passes at 1,176 ps, 2, 3 and 5 ns of acknowledge delay
  (`make b1-sim` on `bb1001f`), the top-level run `reset_alone` resets each
  domain alone across an access (both release runs' bench), and the
  protocol model of the handshake passes with B1's slave and finds both
  faults of the old one (`make model` and `make model-faults` on
  `1da3c75`).
- The testbench's memory model serves each bank max(2, beats) cycles a
  command, as specified. Every B1 rate figure is taken with it (`make
  b1-rate-seeds` on `bb1001f`, the B1 sign-off runs' bench).
- The bank credit's `within_limit` and the scheduler's parity preference
  are visible at the ports in B1's bench: `credit_limit` and `read_order`
  fail on each mutant (`make b1-mutants-fail` on `0710333`, and in the CI
  of `931d0d0`).
- Every register, clock gate and SRAM clock pin of B1 reads at most
  45.6 ps at TT (`make check-b1-clock-pins` in the release run of
  `5300b96`), and the nets that drive moved leaf buffers are measured.
- B1's pins are B0's, every one (`make check-b1-pins`, same run).

Open: same-bank traffic at MEM_CREDITS 4 stays below full rate against the
specified bank time (985 to 991 ingress and 989 to 994 egress beats per
1,000 cycles in B1, `make b1-rate-seeds` on `bb1001f`), because at 4 credits each bank's command must be picked
within three cycles, which in-order streams cannot keep at a block change.
The plan (B1 revision) derives it, and full rate holds at MEM_CREDITS 5,
which a controller that accepts 5 commands per bank can be given. It stands
in `signoff/pending` with the `ack_margin` row of A0 and B0 and the row of
B1's unjudged clock buffer inputs, and the other weaknesses below stay open
too.

## A0 freeze

A0 is frozen at `95769f2`, the commit whose RTL, testbench and scripts the
whole A0 sign-off ran on. From there on, A0's RTL and scripts change
only with a reason from a report, a review finding or a failing test, named
in the commit message. Since then the testbench's tests each run in an
initial block of their own, which shortened its build and changes no run's
output (`runs/ci_time.rst`), and the unit testbenches and the seed
regression run in `make sim`, CI and `make signoff`. B0 is a script on A0's
routed database (`flow/b0.tcl`, `make b0`), and A0's RTL and scripts stay as
they are, so `make` still rebuilds A0. B1's RTL and testbench changes are
patches in `eco/`, which `make b1` applies to a copy under `build/b1/src`,
so the sources of A0 and B0 stay as they were released.

Earlier freezes: the RTL was first frozen at `aa52ddc`. Three RTL changes
followed, each with its reason: `bm_alloc_pool` reads its slots by role from
copies padded to every role code (`6b9872a`, an inconclusive equivalence
check), `bm_reorder_half` writes the slot that egress wants first
(`10695fc`, a lost egress beat), and the bank scheduler lets only bursts of
one or two beats pass its oldest read, with a window of 8 (`c74e063`, the
seed regression and the scheduler's review).

## Targets

Figures marked (est.) rest on the typical-only SRAM views. Runs are named by
commit, and `runs/runs.rst` lists every run.

| Target | Limit | A0 (release run, `961e557`) | B0 (release run, `3e9ca9b`) | B1 (release run, `5300b96`) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS with `--release`, 29 checks | PASS with `--release`, 30 checks | PASS with `--release`, 30 checks |
| Record of the main figures | within 2% of `runs/signoff.csv` | 24 of 24 (record of `95769f2`) | 24 of 24 (record of `fa639d1`) | 26 of 26 (record of `da58b2e`) |
| Setup slack, sign-off, func SS | at least 0 | +79.5 ps (est.) | +81.2 ps (est.) | +79.4 ps (est.) |
| Hold slack, sign-off, func FF | at least 0 | +6.2 ps (est.) | +6.1 ps (est.) | +5.8 ps (est.) |
| Clock slew at TT, worst register clock pin | at most 60 ps | 31.7 ps | 42.9 ps | 41.5 ps |
| Clock slew at TT, worst register, clock gate or SRAM clock pin (project's clock report) | at most 60 ps | \- | 73.0 ps at a clock gate (`make b1-clock-report` of `2ab2ae4` on B0's final database; not judged for B0) | 45.6 ps (`make check-b1-clock-pins`) |
| Port registers from the mean clock arrival, `core_clk` at SS | at most 58.8 ps | 24.3 ps | 49.3 ps | 47.7 ps |
| Static IR drop, worst rail | 3% | 1.09% (est.) | 1.32% (est.) | 1.32% (est.) |
| DRC | no rule beyond a stock block's | 0 in 207 of 1,035 windows | 0 in 189 of 945 windows | 0 in 189 of 945 windows |
| LVS | pass | pass | pass | pass |
| Equivalence | proved against its RTL | A0 RTL: sign-off equiv and rtl, `make equivalence` | A0 RTL: sign-off equiv and rtl, `make b0-equivalence` | patched RTL: sign-off equiv and rtl, `make b1-equivalence` |
| Frozen against the start | no change but those listed | \- | against A0 (ports, logic, north pin order): 0 changes | against B0 (ports, pins, pin order, outline, placement, clock trees): 0 changes beyond the 201 cells listed |
| Cells added, nets rerouted by the ECO | at most 261 and 867 (plan, B1 revision) | \- | \- | 233 and 788 |
| Ingress and egress rate, judged seed | 1,000 beats per 1,000 cycles | 1,000 and 1,000 | 1,000 and 1,000 | 1,000 and 1,000 (specified bank time) |
| Rate over seeds 1 to 20 (mixed window, drain) | 1,000 beats per 1,000 cycles | 1,000 at every seed (`make rate-seeds` on `95769f2`, windows 8, 16 and 32) | same RTL | 1,000 at every seed (`make b1-rate-seeds` on `bb1001f`, specified bank time) |
| Same-bank phase over seeds 1 to 20 | 1,000 beats per 1,000 cycles | open: 999 at seeds 6 and 7, 998 at 19 (`make rate-seeds` on `95769f2`, faster bank model) | same RTL | at MEM_CREDITS 5: 1,000 at every seed; at 4: open, 985 to 991 in and 989 to 994 out, derived (`make b1-rate-seeds` on `bb1001f`) |
| `ack_margin` (acknowledge 1,176 ps, 2, 3 and 5 ns late) | passes | open: fails at 3 ns, a listed miss (`make unit` in the CI of `931d0d0`) | same RTL | passes at all four (`make b1-sim` on `bb1001f`) |
| Descriptor latency | at most 8 cycles | 7 | 7 | 7 |
| Die area | A0 at most 103,000 um2, B0 and B1 at most 93,100 um2 | 101,630 um2 | 92,402 um2 | 92,402 um2 |
| Starting utilization | A0 50%, B0 55% | 50.0% | 55.03% (`make b0-checks`) | B0's floorplan |
| Standard-cell area against A0 | at most +2% | \- | +1.73% (`make b0-checks`) | +1.81% (`make check-b1-cell-area`) |
| Pins on the kept edges | west, east and south at A0's coordinates, north in order and spacing | \- | 599, 653 and 1,108 kept, 178 moved by 20.52 um (`make b0-checks`) | all 2,538 equal to B0's (`make check-b1-pins`) |
| SLVT share | at most 35% of cells | 4.5% | 4.8% | 4.8% |
| Placed cells | about 50,000 (ceiling 100,000) | 92,916 routed | 96,294 routed | 96,390 routed |
| Power on the workload | none set | 118.2 mW (est.) | 119.2 mW (est.) | 119.6 mW (est.) |
| Coverage | 90% of lines and branches | 99.6% and 99.4% | 99.6% and 99.4% | 99.7% and 99.7% |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 30 of 30, 18 of 20 |
| Scan shift, xcheck | every chain shifts, no unknown control output | pass, pass | pass, same RTL | pass (8 chains), pass (`make xcheck` on the patched copy of `bb1001f`) |
| CI | passes on a clean clone | passed in 10 minutes on `6fdfc8e` | \- | B1's lock, design, bench and mutant runs in CI, passed in 10 minutes on `931d0d0` |

The placed cell count is far above the planned 50,000, and `doc/plan.rst`
(Budgets) gives the figures and the reasons. The design is flat, one level,
so no timing across a hierarchy is needed.

## Open weaknesses

- Same-bank traffic, where reads and writes share four banks that are then
  busy in every cycle, misses full rate at MEM_CREDITS 4. Against the
  specified bank time, B1 reads 985 to 991 ingress and 989 to 994 egress
  beats per 1,000 cycles at every seed (`make b1-rate-seeds` on `bb1001f`),
  and 1,000 at MEM_CREDITS 5. The plan (B1 revision) derives the cause and
  a fresh review checked it for in-order streams (design review B1-1); that
  no schedule that looks ahead could do better is asserted, not proved.
  Taking the write's credit with its first staging pop read 995 and 996 in
  a scratch build on `bb1001f`, and 1,000 only against a controller one
  cycle faster (runs y and z of `runs/runs.rst`);
  it is not adopted, since it still misses against the specified latency
  and adds an untimed path of about twelve gates. A0 and B0, on their
  faster bank model, read 999 at seeds 6 and 7 and 998 at 19 (`make
  rate-seeds` on `95769f2`). The regressions list these figures and do not
  fail on them, and they stand in `signoff/pending`.
- A0's and B0's testbench keeps the old memory model, which starts a bank's
  next command a cycle early, and their `ack_margin` unit run fails as a
  listed miss at 3 ns (`signoff/pending`). Both are closed in B1 only,
  because A0 and B0 keep their RTL and testbench.
- B1's request register takes no fabric reset, so `fabric_clk` must run for
  three cycles while the core is in reset or its sweep (interface, Resets).
  No run starts the fabric clock late; only the handshake model covers that
  case (design review B1-3).
- A core reset just after the core has acknowledged an access may end it
  with ERROR although the core completed it (design review B1-4), as the
  interface now allows.
- B1's mutant run: the two survivors of its control draw change the reset values of `u_backend.u_write_lane.mem_wlast` and `u_staging.read_done`, which no port shows, as in A0 and B0 (`runs/whole_signoff.rst`). The `within_limit` and parity preference mutants that survived A0's and B0's draws were not drawn for B1; `make b1-mutants-fail` (in CI) plants each in a copy of B1's sources and shows `credit_limit` and `read_order` failing on them.
- In B1, 71 clock buffer inputs inside the tree read over 60 ps at TT, at
  worst 135.7 ps on the trunk to the SRAM clock buffers, and 237 nets that
  drive moved or new leaf buffers reach 118.1 ps (`make
  check-b1-clock-pins` in the release run of `5300b96`). The limit applies to register, clock gate and SRAM
  clock pins, which all pass; A0 has 15 such buffer inputs, at worst 98.7 ps.
  The figure stands in `signoff/pending`.
- B1's standard-cell area is +1.81% against A0, 30 um2 under the 2% budget
  (`make check-b1-cell-area` in the release run of `5300b96`), and its
  goal of at most 261 cells added is met by 233 (same run). A later ECO on B1 has little room.
- B1's reroute reads 145 gcell edges over their adjusted capacity in global
  routing around the rerouted nets (`make b1` on `21f41af`), and B0's up to 10 (3 in the run of
  `3e9ca9b`); the detailed router resolves them with no violation in both
  (`runs/b1.rst`, `runs/b0.rst`).
- B1's `fabric_clk` minimum period is 1,037.7 ps at SS against B0's 685.3
  ps (B1's views of `21f41af`, B0's of `3e9ca9b`), within the 2.0 ns
  period; the path was not looked into.
- The scheduler's parity count can reach plus or minus 3 while a reorder
  half's write buffer holds 4 beats; no run has overflowed it, but the
  bound is not proved (design review S2).
- The flow's extraction gives about 7% more capacitance than sign-off's, so
  the flow reads setup 4 to 6 ps worse and hold up to 3.5 ps better (layout
  of `087f3bf`); the hold ECO keeps 8 ps in hand
  (`runs/timing_correlation.rst`).
- DRC is judged by the sign-off command on a sample of windows (207 of
  1,035 for A0 and 189 of 945 for B0 in their release runs, and 189 of 945
  for B1).
- The recorded A0 run of `95769f2` ran the testbench of that commit. The
  testbench was then restructured for build time with the same output for
  every run, and both 1.0 release runs ran the restructured one on the same
  RTL; every A0 figure came out equal.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, the B0 outline and the B1 revision
- `doc/interface.rst`: ports, registers and the memory channel, as seen from outside
- `doc/integration.rst`: every revision's outline, pins, supply, clocks and port timing, and what the chip must provide
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something,
  the whole sign-off runs in `runs/whole_signoff.rst`, the B0 runs in `runs/b0.rst` and the B1 runs in `runs/b1.rst`
- `eco/`: B1's patches to the RTL and the testbench

## Building

You need the ASAP7 platform of the installed flow scripts, the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst` (which
also says which tool runs each step), Verilator, KLayout, and the machine's
`signoff` command, which is the project's sign-off. `make model` also needs
the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the lock, design, testbench, coverage and mutants, the same sign-off of B1's lock, design and testbench, the layout through scan stitching, equivalence of its netlist with the RTL, the early sign-off, the floorplan and scan check, the project's own checks and the unit testbenches, each also shown failing on a bad input. The steps run side by side, and each keeps its log in `build/ci` |
| `make final` | A0 from synthesis to its routed database, DEF, netlist and GDS in `build/flow/final` |
| `make b0` | B0 cut from A0's routed database, to its database, DEF, netlist and GDS in `build/b0/final` |
| `make b1` | B1: the patches of `eco/` applied to a copy under `build/b1/src`, synthesized, and brought into B0's routed database by ECO, to its database, DEF, netlist and GDS in `build/b1/final` |
| `make signoff` | Every revision to GDS, the whole sign-off on each configuration (`signoff/tomatillo_bm.toml`, `signoff/tomatillo_bm_b0.toml`, `signoff/tomatillo_bm_b1.toml`), the project's own checks on each final netlist and layout, B0's checks against A0, B1's against B0, their equivalence, and the seed regression of both RTL versions; `make signoff-a0`, `make signoff-b0` and `make signoff-b1` run one revision; `SIGNOFF_FLAGS` passes `--record` or `--release` |
| `make b0-checks` | B0 against A0: starting utilization 55%, standard-cell area at most 2% more, and the pins; `make b0-checks-fail` shows each of them, and the B0 stage's port register check, refusing a bad input |
| `make b1-checks` | B1 against B0 and A0: pins, the sign-off's frozen except list, standard-cell area and every register, clock gate and SRAM clock pin at TT; `make b1-checks-fail` shows the pin and clock pin checks refusing a bad input |
| `make equivalence`, `make b0-equivalence`, `make b1-equivalence` | Equivalence of the stitched A0 netlist or of B0's final netlist with the RTL, or of B1's final netlist with the patched RTL |
| `make sim` | The twelve top-level testbench runs in Verilator, then `make unit` |
| `make unit` | The unit testbenches of `tb/unit`, built by the simulator four at a time, with a verdict for each run and the time of the whole target |
| `make rate-seeds` | The workload run at seeds 1 to 20, failing on any seed below full rate in the mixed window or the drain; `BANK_WINDOW=N` builds a bench with another window |
| `make b1-sim`, `make b1-unit`, `make b1-rate-seeds` | The same targets on B1's patched RTL and testbench; `make b1-mutants-fail` shows B1's bench refusing the two mutants that A0's and B0's sign-off left alive |
| `make model` | The Murphi protocol models, the AHB-Lite handshake among them (outside CI); `make model-faults` shows each check catching its fault |
| `make views` | The hand-off views of A0, B0 and B1, each checked: GDS, LEF, the netlist, a timing model and SPEF for each corner and an SDC for each mode, in `build/views/a0`, `build/views/b0` and `build/views/b1` |
| `make pin-tables` | The pin tables `doc/pins_a0.csv`, `doc/pins_b0.csv` and `doc/pins_b1.csv` from the final DEFs |
| `make layout-image` | The picture above, from the final DEF or `LAYOUT_DEF` |
| `make clock-report CLOCK_STAGE=route` | Insertion delay, spread and port registers against the mean arrival, from the routed layout |

`build/` holds every result and may be a link to a cache folder. The routed
databases of every revision stay there (`build/flow/final`,
`build/b0/final` and `build/b1/final`) and are rebuilt by `make final`,
`make b0` and `make b1`.
