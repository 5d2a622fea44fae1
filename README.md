# Tomatillo-BM

Tomatillo-BM is one packet buffer manager slice of a 3.2 Tb/s router network
processor, implemented flat in ASAP7 at 850 MHz with 22 SRAM macros. It takes
packets of 64 to 2,048 bytes from a 512-bit AXI4-Stream, stores each as one
or two segments in 16 MB of external memory, sends a descriptor to the
traffic manager for every admitted packet, and returns dequeued packets in
order on a second 512-bit stream.

The design is not signed off. The open items stand in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) | not yet measured | |
| Fabric clock | 500 MHz | not yet measured | |
| Ingress rate | 1,000 beats per 1,000 cycles | not yet measured | |
| Egress rate | 1,000 beats per 1,000 cycles | not yet measured | |
| Descriptor latency | at most 8 cycles | not yet measured | |
| Placed cells | about 50,000 | not yet measured | |
| SLVT share | at most 35% of cells | not yet measured | |
| Starting utilization | 50% | not yet measured | |
| Static IR drop | 3% per rail | not yet measured | |

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the memory channel, as seen from outside
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something

## Building

You need the ASAP7 platform of the installed flow scripts, the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`, and
the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the lock, design and testbench, the layout through global placement, equivalence of its netlist with the RTL, the early sign-off and the floorplan check |
| `make model` | The Murphi protocol models (outside CI) |
| `make signoff` | Every stage to GDS, then the whole sign-off |

`build/` holds every result and may be a link to a cache folder.
