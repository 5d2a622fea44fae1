# Tomatillo-BM

Tomatillo-BM is one packet buffer manager slice of a 3.2 Tb/s router network
processor, implemented flat in ASAP7 at 850 MHz with 22 SRAM macros. It takes
packets of 64 to 2,048 bytes from a 512-bit AXI4-Stream, stores each as one
or two segments in 16 MB of external memory, sends a descriptor to the
traffic manager for every admitted packet, and returns dequeued packets in
order on a second 512-bit stream.

![Layout of tomatillo_bm](doc/layout.png)

The design is not signed off. No whole sign-off run has finished yet, and the
open items stand in `signoff/pending`: a testbench run that drops 2,048-byte
packets for buffer space after a long back-pressure, the mutants that it
stops, and DRC. The RTL is not frozen.

## Targets

Figures marked (est.) rest on the typical-only SRAM views. Runs are named by
commit: the CI run is `make ci` on a clean clone of `42cbba8`, the placement
figures come from the window record at `b1208f1` (`runs/window.rst`), and the
routed figures from the routing stage at `c71390c`, timed by the flow itself
rather than by sign-off. `runs/runs.rst` lists every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.176 ns, slack at least 0 | +31.7 ps placed, +31.1 ps routed (est.) | `b1208f1`, `c71390c` |
| Hold at FF | slack at least 0 | +15.0 ps routed (est.) | `c71390c` |
| Sign-off slack, every mode and corner | at least 0 | setup +51.6 ps at SS, hold +10.9 ps at FF (est.) | `signoff run --only slack,electrical` on `c71390c` |
| Ingress rate | 1,000 beats per 1,000 cycles | 1,000 | CI, `+test=workload` |
| Egress rate | 1,000 beats per 1,000 cycles | 1,000 | CI, `+test=workload` |
| Descriptor latency | at most 8 cycles | 7 | CI, `+test=latency` |
| Placed cells | about 50,000 (ceiling 100,000) | 87,204 | `b1208f1` |
| SLVT share | at most 35% of cells | 1.7% placed | `b1208f1` |
| Starting utilization | 50% | 50.0% | CI, floorplan |
| Routing | no overflow, no violation | 0 and 0 | `68e4c1b`, `c71390c` |
| Testbench | every run passes | 11 of 12 (`+test=backpressure +seed=2` fails) | CI, `74fdf24` |
| Mutants caught | 26 of 30, 14 of 20 in control | 22 of 30, 14 of 20 | `615ebb2` |
| Static IR drop | 3% per rail | not measured | |
| DRC and LVS | no class beyond a stock block's | not measured | |

The placed cell count is far above the planned 50,000, and `doc/plan.rst`
(Budgets) gives the figures and the reasons. The design is flat, one level,
so no timing across a hierarchy is needed.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the memory channel, as seen from outside
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something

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
| `make signoff` | Every stage to GDS, then the whole sign-off |

`build/` holds every result and may be a link to a cache folder.
