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

## Status: release 1.4

Release 1.4 is A0, B0 and B1 built again from RTL in which a free that
reaches a full allocator slot no longer holds back its retirement
(`3cc136b`). Releases 1.0 to 1.3 share that defect: a stream of frees to
the full block let allocations spend the next block before the refill was
asked for, and a 64-byte packet could be refused for buffer space with
nearly every block free. `make` builds all three revisions from one
commit: A0 from synthesis, B0 by its script on A0's routed database, and B1
by the patches in `eco/` on B0's. The RTL synthesizes to 13,159 um2 of
cells (`make final` on `3cc136b`), so A0's core is one site wider than in release 1.3, and the east
pins and some north and south pins move by up to 0.096 um (integration
notes, Pins). The new layout runs the same stages, B0 script and B1
patches as release 1.3, so no ECO script or patch fell out of use. B0's
script now repairs setup on failing paths alone and reads the constraints
again before its repairs, so that the port budgets count from B0's own
mean clock arrival (`96b831d`, `ba920d6`); without that, B0 came to 3.12%
over A0's standard-cell area against the 2% allowed, and now to 0.96%
(`runs/b0.rst`).

- A0: `make signoff-a0 THREADS=8 SIGNOFF_FLAGS=--record`, started in the
  working tree at `3cc136b`, ended SIGNOFF PASS with 28 checks in 3,237 s
  and wrote A0's figures to `runs/signoff.csv`. The project's checks in the
  same target passed: xcheck of the final netlist, scan shift, SLVT share
  and starting utilization.
- B0: `make signoff-b0 THREADS=8 SIGNOFF_FLAGS=--record` in the working
  tree at `eaee248`, on the B0 that `make b0` cut from that A0, ended
  SIGNOFF PASS with 29 checks in 3,299 s and wrote B0's figures to
  `runs/signoff.csv`. The project's checks in the same target passed: scan
  shift through all 8 chains, SLVT share, starting utilization,
  standard-cell area (+0.96% against A0), pins and the equivalence of B0's
  final netlist with the RTL.
- B1: `make signoff-b1 THREADS=8 SIGNOFF_FLAGS=--record` in the working
  tree at `82f7699`, on the B1 that `make b1` patched onto that B0, ended
  SIGNOFF PASS with 29 checks in 2,987 s and wrote B1's figures to
  `runs/signoff.csv`. Its frozen check found no change outside the except
  list of 181 cells, with 165 cells added and 563 nets routed again
  (bounds 258 and 771). The project's checks in the same target passed:
  scan shift, SLVT share, pins equal to B0's, the except list,
  standard-cell area (+1.03% against A0), every register, clock gate and
  SRAM clock pin at most 46.4 ps at TT, and the equivalence of B1's final
  netlist with the patched RTL.

Closed in release 1.4:

- The retire rule: a full slot is retired whether or not a free reaches
  it, and a free that meets the retirement goes to the merge queue behind
  the block's write-back. The pool-alone bench (`bm_alloc_pool_tb`, in
  `make unit`) builds the failing case for each pool with its own
  `REUSE_THRESHOLD` and fastest packets; it refused packets or never
  retired the block in all four pools on release 1.3's RTL (`1dc44d4`) and
  passes on the mended RTL (`make unit` on `c6b719c`, and in CI;
  `runs/retire_mend.rst`).
- The rates of same-bank and half-follow traffic are measured over 100,000
  and 300,000 cycles, at MEM_CREDITS 4 and 5, and the listed figures are
  those that hold over those windows (`runs/long_window.rst`).

B1 keeps what release 1.1 added to B0:

- The AHB-Lite handshake: after a fabric reset the slave keeps its request
  until the core answers it, so no stale acknowledge ends the next access.
  `ack_margin` passes at 1,176 ps, 2, 3 and 5 ns of acknowledge delay
  (`make b1-sim` on `c195acf`), the top-level run `reset_alone` resets each
  domain alone across an access, and the protocol model of the handshake
  passes with B1's slave and finds both faults of the old one (`make model`
  and `make model-faults` on `1da3c75`).
- The testbench's memory model serves each bank max(2, beats) cycles a
  command, as specified.
- The bank credit's `within_limit` and the scheduler's parity preference
  are visible at the ports in B1's bench (`make b1-mutants-fail`, in CI).
- Every register, clock gate and SRAM clock pin of B1 reads at most
  46.4 ps at TT (`make check-b1-clock-pins` on the B1 of `ba920d6`), and
  B1's pins are B0's, every one (`make check-b1-pins`, same B1).

Open: same-bank traffic stays below full rate. At the reset value of
MEM_CREDITS 4, B1's testbench measures down to 950 ingress and 963 egress
beats per 1,000 cycles over 100,000 cycles, and at 5 down to 998 ingress
and 999 egress (`make b1-same-bank` on the RTL of `3cc136b`; interface,
Memory channel, which lists these floors). Traffic in which half the reads
follow the writes' bank group loses up to 2.5 ingress beats per 1,000 cycles
over 300,000 cycles at 4 (`make half-follow` on the RTL of `3cc136b`), and
the loss builds up over longer runs. The workload's mixed window lost one
beat at seed 17 of 20 (`make rate-seeds` and `make b1-rate-seeds` on the
RTL of `3cc136b`). These stand in
`signoff/pending`, with the `ack_margin` row of A0 and B0 and B1's
unjudged clock buffer inputs, and the other weaknesses below stay open too.

## RTL changes

A0's RTL and scripts change only with a reason from a report, a review
finding or a failing test, named in the commit message. B0 is a script on
A0's routed database (`flow/b0.tcl`, `make b0`). B1's RTL and testbench
changes are patches in `eco/`, which `make b1` applies to a copy under
`build/b1/src`, so one commit builds all three revisions.

The RTL was first frozen at `aa52ddc`. These changes followed, each with
its reason: `bm_alloc_pool` reads its slots by role from copies padded to
every role code (`6b9872a`, an inconclusive equivalence check),
`bm_reorder_half` writes the slot that egress wants first (`10695fc`, a
lost egress beat), the bank scheduler lets only bursts of one or two beats
pass its oldest read, with a window of 8 (`c74e063`, the seed regression
and the scheduler's review), `bm_reorder_half` holds `ready` low while its
write buffer is full (`b447f3b`, a beat lost when bursts return out of
command order), every allocator slot that asks for a block may take a
free one (`554380b`, a packet refused with most of the buffer free), the
free engine merges a free into the open entry of its word and reuses the
place of an entry that leaves (`cdc2457`, `50f1f52`), a pool parks frees to
a fetching slot and a free to a block that waits for its write-back goes to
the merge queue (`2d40404`), all three for reads held back by frees, and
the allocator's block engine orders its searches by each pool's time left
and starts no crossing while a refill waits (`c955da9`, refills late when
several pools searched at once), and a free no longer holds back the
retirement of a full allocator slot (`3cc136b`, a packet refused with
nearly every block free).
Releases 1.0 and 1.1 were signed off at `961e557`, `3e9ca9b` and
`5300b96`, release 1.2 at `fdc1d35`, `4f5d1c4` and `a3e16e7`, and release
1.3 at `d954997`, `4a7a9a5` and `7853484`, and release 1.4 at `3cc136b`,
`eaee248` and `82f7699` (`runs/whole_signoff.rst`).

## Targets

Figures marked (est.) rest on the typical-only SRAM views. Runs are named by
commit, and `runs/runs.rst` lists every run.

| Target | Limit | A0 (`3cc136b`) | B0 (`eaee248`) | B1 (`82f7699`) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks, `--record` | PASS, 29 checks, `--record` | PASS, 29 checks, `--record` |
| Setup slack, sign-off, func SS | at least 0 | +80.1 ps (est.) | +50.1 ps (est.) | +48.9 ps (est.) |
| Hold slack, sign-off, func FF | at least 0 | +7.1 ps (est.) | +5.4 ps (est.) | +5.9 ps (est.) |
| Clock slew at TT, worst register clock pin | at most 60 ps | 36.3 ps | 46.4 ps | 39.6 ps; 46.4 ps at a clock gate over every register, gate and SRAM clock pin (`make check-b1-clock-pins`) |
| Port registers from the mean clock arrival, `core_clk` at SS | at most 58.8 ps | 22.0 ps | 50.5 ps | 50.6 ps |
| Static IR drop, worst rail | 3% | 1.09% (est.) | 1.00% (est.) | 1.00% (est.) |
| DRC | no rule beyond a stock block's | 0 in 212 of 1,058 windows | 0 in 194 of 966 windows | 0 in 194 of 966 windows |
| LVS | pass | pass | pass | pass |
| Equivalence | proved against its RTL | A0 RTL: sign-off equiv and rtl | A0 RTL: sign-off equiv and rtl, `make b0-equivalence` | patched RTL: sign-off equiv and rtl, `make b1-equivalence` |
| Frozen against the start | no change but those listed | \- | against A0 (ports, logic, north pin order): 0 changes | against B0: 0 changes outside the except list of 181 cells, 165 cells added, 563 nets routed again (bounds 258 and 771) |
| Ingress and egress rate, judged seed | 1,000 beats per 1,000 cycles | 1,000 and 1,000 (sign-off bench) | same RTL | 1,000 and 1,000 (sign-off bench) |
| Rate over seeds 1 to 20 (mixed window, drain) | 1,000 beats per 1,000 cycles | open: 999 mixed egress at seed 17, 1,000 at the others (`make rate-seeds` on the RTL of `3cc136b`) | same RTL | open: the same (`make b1-rate-seeds` on the RTL of `3cc136b`) |
| Same-bank traffic | 1,000 beats per 1,000 cycles | open: 999 at seeds 6 and 7, 998 at 19 (`make rate-seeds`, faster bank model, same run) | same RTL | open: down to 950.66 in and 963.75 out over 100,000 cycles at MEM_CREDITS 4, 998.02 in and 999.88 out at 5 (`make b1-same-bank` on the RTL of `3cc136b`), 985 in and 989 out in the workload (`make b1-rate-seeds` on the RTL of `3cc136b`) |
| Half-follow traffic | 1,000 beats per 1,000 cycles | open: 999.40 in, 999.98 out at worst over 300,000 cycles at MEM_CREDITS 4, 1,000 in, 999.99 out at 5 (`make half-follow` on the RTL of `3cc136b`) | same RTL | open: 997.59 in, 999.96 out at 4, 999.81 in, 999.97 out at 5 (same run) |
| `ack_margin` (acknowledge 1,176 ps, 2, 3 and 5 ns late) | passes | open: fails at 3 ns, a listed miss (`make unit`) | same RTL | passes at all four (`make b1-sim` on `c195acf`) |
| Descriptor latency | at most 8 cycles | 7 | 7 | 7 |
| Die area | A0 at most 103,000 um2, B0 and B1 at most 93,100 um2 | 102,313 um2 | 93,056 um2 | B0's die |
| Starting utilization | A0 50%, B0 55% | 49.95% | 54.97% (`make b0-checks`) | B0's floorplan |
| Standard-cell area against A0 | at most +2% | \- | +0.96% (`make b0-checks`) | +1.03% (`make check-b1-cell-area`) |
| Pins on the kept edges | west, east and south at A0's coordinates, north in order and spacing | \- | 599, 653 and 1,108 kept, 178 moved by 20.52 um (`make check-b0-pins`) | all 2,538 equal to B0's (`make check-b1-pins`) |
| SLVT share | at most 35% of cells | 5.2% | 5.7% | 5.7% |
| Placed cells | about 50,000 (ceiling 100,000) | 95,786 routed, 79,989 synthesized | 97,464 routed | 97,509 routed |
| Power on the workload | none set | 118.2 mW (est.) | 119.2 mW (est.) | 119.5 mW (est.) |
| Coverage | 90% of lines and branches | 99.6% and 99.4% | 99.6% and 99.4% | 99.7% and 99.7% |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 | 27 of 30, 16 of 20 |
| Scan shift, xcheck | every chain shifts, no unknown control output | pass (8 chains), pass | pass (8 chains), same RTL | pass (8 chains); xcheck not run |
| CI | passes on a clean clone | passed in 11 minutes on `8f4ac57` | same | same |

The placed cell count is far above the planned 50,000, and `doc/plan.rst`
(Budgets) gives the figures and the reasons. The design is flat, one level,
so no timing across a hierarchy is needed.

## Open weaknesses

- Same-bank traffic, where reads and writes share four banks that are then
  busy in every cycle, misses full rate. With the traffic manager returning
  the oldest held packet in the bank group of the latest write, B1 reads
  950.66 to 992.36 ingress and 963.75 to 999.96 egress beats per 1,000
  cycles over 100,000 cycles at MEM_CREDITS 4, and 998.02 to 1,000 ingress
  and 999.88 to 1,000 egress at 5 (`make b1-same-bank` on the RTL of
  `3cc136b`, 32 seeds). At 4 the loss comes late. Four seeds fall, after
  60,000 cycles or more, into spells of 100,000 to 160,000 cycles at about
  884 ingress and egress, so 300,000 cycles read down to 934. In the
  workload's same-bank phase B1 reads 985 to 991 ingress and 989 to 994
  egress (`make b1-rate-seeds` on the RTL of `3cc136b`). The plan (B1 revision)
  derives the cause at 4 credits for in-order streams. At 5, a read picked
  to a bank one cycle before the write lane claims it can take the bank's
  last credit, which puts the in-order writes a cycle behind (traced on one
  seed). No bound is derived, so the floors that `make b1-same-bank` holds
  (950 and 963 at 4, 998 and 999 at 5) are the lowest figures measured over
  its window. A0 and B0, on their faster bank model, read 999 at seeds 6
  and 7 and 998 at 19 (`make rate-seeds` on the RTL of `3cc136b`). The figures stand
  in `signoff/pending` and `runs/long_window.rst`.
- When half the reads follow the writes' bank group and half go to the
  oldest packets, `make half-follow` on the RTL of `3cc136b` reads, over
  300,000 cycles at MEM_CREDITS 4, 999.40 to 999.70 ingress and 999.98 to
  999.99 egress beats per 1,000 cycles on A0's and B0's bench, and 997.59
  to 998.44 and 999.96 to 999.97 on B1's. At 5 it reads at least 999.81
  ingress and 999.97 egress. The ingress loss builds up over the run, and
  1,000,000 cycles on B1's bench read down to 996.64 (runs with
  `+window_cycles=1000000` on the bench of `860d8b1`, run table and
  `runs/long_window.rst`). Each lost ingress
  cycle falls in a stall of 9 to 11 cycles in which admission holds, mostly
  with the write lane's job queue nearly full, so the writes fall behind
  the reads on the shared banks (a probe of one seed in a scratch copy of
  the bench of `860d8b1`, run table row nn). A trace of A0's
  bench on the RTL of `02d9217` at seeds 1 to 8 (run table row hh) found
  each lost egress cycle behind one or two one-beat reads that passed the
  oldest read while the write lane held its bank's last credit. Returns
  come in command order, so the oldest beat came back late and the reorder
  buffer had no beat in hand. The two changes
  considered, an egress start delay and reads first for a bank's last
  credit, would by reasoning move the loss elsewhere, and neither was run.
  Seeds within 997 ingress and 999 egress at 4, and 999 at 5, count as
  listed misses (`signoff/pending`, `runs/long_window.rst`).
- The workload's mixed window reads 999 egress beats at seed 17 (`make
  rate-seeds` and `make b1-rate-seeds` on the RTL of `3cc136b`, as on
  `0e60431`), where release 1.2 read 1,000. A trace on the RTL of `02d9217` put the lost beat on a one-beat read that passed an 8-beat
  read held for its bank's credit about 480 cycles earlier, with about 500
  read beats in flight, so the pass gained nothing and only reordered the
  returns. Allowing a pass only while fewer than 128 read beats are in
  flight gave 1,000 at all 20 seeds in both benches in a scratch copy of
  `02d9217` (run table row ii), but
  it changes the scheduler and is not in the layouts of release 1.3 or
  1.4. It stands
  in `signoff/pending`, and both targets fail on that seed.
- The workload runs draw every in-order read latency as 24 cycles. At 24 to
  40 the workload's same-bank phase read 999 egress beats at seed 1 in
  both benches on the RTL of release 1.2 (`runs/core_mend.rst`), so the
  spread stays at one cycle there; the same-bank runs draw 24 to 40.
- The allocator bench's `full_next` test no longer starts from an empty
  third slot.
- The allocator's Murphi model (`make model`) was not updated for the
  parked frees, the merge queue's new rule or the retire rule, and was not
  run on release 1.3's or 1.4's RTL. The searching case of the refill bound is measured by the
  allocator bench's `refill_search` run, not derived.
- A0's and B0's testbench keeps the old memory model, which starts a bank's
  next command a cycle early, and their `ack_margin` unit run fails as a
  listed miss at 3 ns (`signoff/pending`). Both are closed in B1 only,
  because A0 and B0 keep their AHB-Lite slave and testbench.
- B1's request register takes no fabric reset, so `fabric_clk` must run for
  three cycles while the core is in reset or its sweep (interface, Resets).
  No run starts the fabric clock late; only the handshake model covers that
  case (design review B1-3).
- A core reset just after the core has acknowledged an access may end it
  with ERROR although the core completed it (design review B1-4), as the
  interface allows.
- The interface's timing rules near resets (Resets) were checked by
  simulation probes at the rated clocks, which cannot show the windows in
  which either outcome is allowed; the rule for a packet refused for both
  headroom and space rests on a forced probe, since no run refuses one so.
  The DROP_BUFFER bound counts a freed segment as in use for 2,048 cycles
  after its read command, a bound derived by hand from the free path's
  queues. Probes of the bench runs saw at most 59 cycles from a read
  command to the segment's cleared bit; none measured when a block counts
  free again.
- In B1, 118 clock buffer inputs inside the tree read over 60 ps at TT, at
  worst 186.1 ps at a split buffer of B0's clock repair (`make
  check-b1-clock-pins` on the B1 of `ba920d6`). The limit applies to
  register, clock gate and SRAM clock pins, which all pass at 46.4 ps or
  less. The figure stands in
  `signoff/pending`.
- B0's global route leaves 4 gcell edges over their adjusted capacity
  after the repairs (24 allowed, `make b0` on `ba920d6`); the detailed
  router resolves them with no violation.
- The mutant runs' survivors. A0's draw of release 1.4 (sign-off started
  at `3cc136b`) left 4 of 30 and 4 of 20 in control logic: the scheduler's
  `within_minus_2_2` reset value, the bank credit's `within_limit` of bank
  8, `free_clear` of a slot hit stuck at 0, a bit of the block engine's
  search order, the next slot's retiring term stuck at 0, the reset values
  of `mem_wlast` and `read_done`, and `start_move` held at 1 in the block
  engine's `job_lane`. Unit checks kill the first six (`make
  unit-mutants-fail`, in CI), the retiring term's since `c6b719c`, as well
  as the free buffer's write index mutant that B1's draw of release 1.3
  left. The reset value of `read_done` and `start_move` held at 1 are not
  visible at any port (read in the RTL and checked by simulation, not
  proved). The sign-off's mutant check runs the top-level bench alone, so
  its counts do not move. B0's draw (sign-off at `eaee248`) left the same
  eight. B1's draw left seven: the same without `within_minus_2_2` and
  `within_limit`, which B1's bench kills, and with bit 0 of the free
  buffer's write index stuck at 0, which the allocator bench's
  `free_buffer` test kills.
- B1's `fabric_clk` minimum period is 1,011.9 ps at SS against B0's
  628.5 ps (the views of `eaee248`), about half of the 2.0 ns period; the
  path was not looked into.
- The scheduler's parity count is not proved to stay within plus or minus
  3; the reorder halves no longer depend on it to keep their beats, only
  for full rate in command order.
- The flow's extraction gives about 7% more capacitance than sign-off's, so
  the flow reads setup 4 to 6 ps worse and hold up to 3.5 ps better (layout
  of `087f3bf`); the hold ECO keeps 8 ps in hand
  (`runs/timing_correlation.rst`).
- DRC is judged by the sign-off command on a sample of windows.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, the B0 outline and the B1 revision
- `doc/interface.rst`: ports, registers and the memory channel, as seen from outside
- `doc/integration.rst`: every revision's outline, pins, supply, clocks and port timing, and what the chip must provide
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something,
  the whole sign-off runs in `runs/whole_signoff.rst`, the B0 runs in `runs/b0.rst`, the B1 runs in `runs/b1.rst`, the reorder buffer and allocator mends of release 1.2 in `runs/core_mend.rst`, the retire mend and layout of release 1.4 in `runs/retire_mend.rst`, and the rates over long windows in `runs/long_window.rst`
- `eco/`: B1's patches to the RTL and the testbench

## Building

You need the ASAP7 platform of the installed flow scripts, the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst` (which
also says which tool runs each step), Verilator, KLayout, and the machine's
`signoff` command, which is the project's sign-off. `make model` also needs
the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the lock, design, testbench, coverage and mutants, the same sign-off of B1's lock, design and testbench, B1's mutant and same-bank runs, the half-follow runs of both benches, the layout through scan stitching, equivalence of its netlist with the RTL, the early sign-off, the floorplan and scan check, the project's own checks and the unit testbenches, each also shown failing on a bad input. The steps run side by side, and each keeps its log in `build/ci` |
| `make final` | A0 from synthesis to its routed database, DEF, netlist and GDS in `build/flow/final` |
| `make b0` | B0 cut from A0's routed database, to its database, DEF, netlist and GDS in `build/b0/final` |
| `make b1` | B1: the patches of `eco/` applied to a copy under `build/b1/src`, synthesized, and brought into B0's routed database by ECO, to its database, DEF, netlist and GDS in `build/b1/final` |
| `make signoff` | Every revision to GDS, the whole sign-off on each configuration (`signoff/tomatillo_bm.toml`, `signoff/tomatillo_bm_b0.toml`, `signoff/tomatillo_bm_b1.toml`), the project's own checks on each final netlist and layout, B0's checks against A0, B1's against B0, their equivalence, the seed regression of both RTL versions and B1's same-bank runs; `make signoff-a0`, `make signoff-b0` and `make signoff-b1` run one revision; `SIGNOFF_FLAGS` passes `--record` or `--release` |
| `make b0-checks` | B0 against A0: starting utilization 55%, standard-cell area at most 2% more, and the pins; `make b0-checks-fail` shows each of them, and the B0 stage's port register check, refusing a bad input |
| `make b1-checks` | B1 against B0 and A0: pins, the sign-off's frozen except list, standard-cell area and every register, clock gate and SRAM clock pin at TT; `make b1-checks-fail` shows the pin and clock pin checks refusing a bad input |
| `make equivalence`, `make b0-equivalence`, `make b1-equivalence` | Equivalence of the stitched A0 netlist or of B0's final netlist with the RTL, or of B1's final netlist with the patched RTL |
| `make sim` | The twelve top-level testbench runs in Verilator, the `half_follow` run at seeds 1 to 8 at MEM_CREDITS 4 and 5, then `make unit` |
| `make half-follow` | The `half_follow` run at seeds 1 to 8 at MEM_CREDITS 4 and 5 over 300,000 cycles (`HALF_FOLLOW_WINDOW`), on A0's and B0's bench and on B1's, failing on a seed below full rate unless it stays within the listed figures of `signoff/pending` (997 ingress and 999 egress beats per 1,000 cycles at 4, 999 at 5); it prints the rates of each 20,000-cycle part too, and `make half-follow-fails` shows it refusing a stand-in bench |
| `make unit` | The unit testbenches of `tb/unit`, built by the simulator four at a time, with a verdict for each run and the time of the whole target |
| `make rate-seeds` | The workload run at seeds 1 to 20, failing on any seed below full rate in the mixed window or the drain; `BANK_WINDOW=N` builds a bench with another window |
| `make b1-sim`, `make b1-unit`, `make b1-rate-seeds` | The same targets on B1's patched RTL and testbench; `make b1-mutants-fail` shows B1's bench refusing the two mutants that A0's and B0's sign-off left alive |
| `make b1-same-bank` | B1's `same_bank` test at 32 seeds at MEM_CREDITS 4 and 5 over 100,000 cycles (`SAME_BANK_WINDOW`), failing below the listed floors; it prints the rates of each 20,000-cycle part too, and `make b1-same-bank-fails` shows it refusing a stand-in bench |
| `make model` | The Murphi protocol models, the AHB-Lite handshake among them (outside CI); `make model-faults` shows each check catching its fault |
| `make views` | The hand-off views of A0, B0 and B1, each checked: GDS, LEF, the netlist, a timing model and SPEF for each corner and an SDC for each mode, in `build/views/a0`, `build/views/b0` and `build/views/b1` |
| `make pin-tables` | The pin tables `doc/pins_a0.csv`, `doc/pins_b0.csv` and `doc/pins_b1.csv` from the final DEFs |
| `make layout-image` | The picture above, from the final DEF or `LAYOUT_DEF` |
| `make clock-report CLOCK_STAGE=route` | Insertion delay, spread and port registers against the mean arrival, from the routed layout |

`build/` holds every result and may be a link to a cache folder. The routed
databases of every revision stay there (`build/flow/final`,
`build/b0/final` and `build/b1/final`) and are rebuilt by `make final`,
`make b0` and `make b1`.
