# Tomatillo-BM

Tomatillo-BM is one packet buffer manager slice of a 3.2 Tb/s router network
processor, implemented flat in ASAP7 at 850 MHz with 22 SRAM macros. It takes
packets of 64 to 2,048 bytes from a 512-bit AXI4-Stream, stores each as one
or two segments in 16 MB of external memory, sends a descriptor to the
traffic manager for every admitted packet, and returns dequeued packets in
order on a second 512-bit stream.

![Layout of tomatillo_bm](doc/layout.png)

The design is not signed off. The first whole sign-off run (`8a295b7`) ran
every check in both modes and ended SIGNOFF FAIL with 18 checks passed; its
record is `runs/whole_signoff.rst`. The fixes that it called for are in, and
a second whole run (`dced795`, whose bench predates the directed tests of the
second review) passed 27 checks, among them bench, coverage,
gatesim, equivalence, structure, crossings, clocks, sdc, slack, electrical,
power, IR drop, DRC and LVS. Its two failures were bookkeeping: a pending row
for mutants that no longer covered anything, and the missing
`runs/signoff.csv`, both mended since. What stays open stands in
`signoff/pending`:

- The workload run's phase with reads and writes on the same four banks
  loses one egress beat in its first 1,000 cycles (999 against 1,000). A
  reorder-buffer half flags the wanted slot a cycle late when it waits behind
  a higher slot of the same half in its write buffer. While that run fails,
  coverage and the mutants cannot run, and the gate-level runs of it fail
  too. Power and IR drop take their activity from that run, so they cannot
  run either. Their figures below, like coverage's, come from the second
  whole run, before the phase was added.

## RTL freeze

The RTL is frozen at `aa52ddc`, after the allocator and dequeue changes that
the sign-off run and the tests called for. From there on, an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit message. One change has followed: `bm_alloc_pool` reads its slots by
role from copies padded to every role code, because out-of-range reads left
the equivalence check inconclusive. It has been through synthesis, scan
stitching, equivalence and the testbench, not yet through layout and
sign-off, whose figures here come from `dced795`.

## Targets

Figures marked (est.) rest on the typical-only SRAM views. Runs are named by
commit, and `runs/runs.rst` lists every run. Routed figures come from the
flow's own timing unless the row names sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.176 ns, slack at least 0 | +58.8 ps placed, +42.3 ps routed (est.) | `make final` at `dced795` |
| Hold at FF | slack at least 0 | +15.0 ps routed (est.) | `make final` at `dced795` |
| Sign-off slack, every mode and corner | at least 0 | setup +74.1 ps at SS, hold +7.5 ps at FF (est.) | whole sign-off at `dced795` |
| Ingress rate | 1,000 beats per 1,000 cycles | 1,000 | `+test=workload` at `678150f` |
| Egress rate | 1,000 beats per 1,000 cycles | 1,000 | `+test=workload` at `678150f` |
| Descriptor latency | at most 8 cycles | 7 | `+test=latency` at `678150f` |
| Placed cells | about 50,000 (ceiling 100,000) | 87,679 placed, 96,305 routed | `make final` at `dced795` |
| SLVT share | at most 35% of cells | 4.5% routed | `make final` at `dced795` |
| Starting utilization | 50% | 50.0% | `make ci` on a clean clone of `f9d8a09` |
| Routing | no overflow, no violation | 0 and 0 | `make final` at `dced795` |
| Testbench | every run passes | 11 of 12 (`+test=workload` fails in its same-bank phase) | `make sim` at `678150f` |
| Coverage | 90% of lines and branches | 99.6% and 99.4% | whole sign-off at `dced795` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 14 of 20 | `signoff run --only bench,mutants` at `aa52ddc` |
| Static IR drop | 3% per rail | 1.04% on VDD, 1.04% on VSS (est.) | whole sign-off at `dced795` |
| DRC | no rule beyond a stock block's | none in 212 of 1,058 windows | whole sign-off at `dced795` |
| LVS | pass | pass | whole sign-off at `dced795` |

The placed cell count is far above the planned 50,000, and `doc/plan.rst`
(Budgets) gives the figures and the reasons. The design is flat, one level,
so no timing across a hierarchy is needed.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the memory channel, as seen from outside
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something,
  the whole sign-off runs in `runs/whole_signoff.rst`

## Building

You need the ASAP7 platform of the installed flow scripts, the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst` (which
also says which tool runs each step), Verilator, KLayout, and the machine's
`signoff` command, which is the project's sign-off. `make model` also needs
the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the lock, design, testbench, coverage and mutants, the layout through scan stitching, equivalence of its netlist with the RTL, the early sign-off, the floorplan and scan check, and the project's own checks, each also shown failing on a bad input |
| `make model` | The Murphi protocol models (outside CI) |
| `make sim` | The twelve testbench runs in Verilator |
| `make signoff` | Every stage to GDS, then the whole sign-off and the project's own checks on the final netlist and layout |
| `make views` | The hand-off views: GDS, LEF, SPEF, a timing model for each corner, the netlist and the SDC, in `build/flow/views` |
| `make clock-report CLOCK_STAGE=route` | Insertion delay, spread and port registers against the mean arrival, from the routed layout |

`build/` holds every result and may be a link to a cache folder.
