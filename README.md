# milo-prf

milo-prf is the integer rename unit and 8-read, 6-write physical register
file of a server core, in ASAP7 for 900 MHz at the slow corner. Each cycle it
renames four operations against a map of 32 architectural onto 128 physical
registers, with a circular free list and 128 checkpoints in two SRAM banks,
and serves eight read ports and six 64-bit write-back ports from four
identical hardened partitions (`prf_part`, twelve 128x64 register-file
macros each) under a top level (`milo_prf`) that holds rename, the first
write-back stage and an AXI4-Lite debug port.

<img src="doc/images/prf_part_routed.png" width="300" alt="Routed partition prf_part">

The design is **not signed off**. The partition `prf_part` is routed, has its
GDS and views, and passes its whole sign-off run (SIGNOFF PASS). The top
level is placed at full size; its clock tree, routing, GDS and sign-off run
are open. The picture shows the routed partition; doc/images/milo_prf.png
shows the placed top.

## Targets and results

Figures come from commit CURRENT_COMMIT and the runs named; runs/ holds the
table and the records. "Placed" figures are at SS with ideal clocks, scan
flops, clock gates, 5% derates and 35 ps of setup uncertainty.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, `prf_part` | 1.111 ns, slack >= 0 | +33.8 ps routed, extracted (sign-off) | r06_partition_backend |
| Core clock at SS, `milo_prf` | 1.111 ns, slack >= 0 | placed WNS +90.9 ps; +64.8 ps after global route, 144 tracks of overflow | r05_top_placement |
| Hold at FF, `prf_part` | slack >= 0 | +5.0 ps routed (sign-off) | r06_partition_backend |
| Hold at FF, `milo_prf` | slack >= 0 | not run (no clock tree yet) | |
| Rename throughput | 4 per cycle | 4.000 | bench `+test=workload` |
| Reads | 8 per cycle | 8.000 | bench `+test=workload` |
| Write-backs | 6 per cycle | 6.000 | bench `+test=workload` |
| Read latency | at most 4 cycles | 3 (asserted) | bench, every run |
| Rename latency | at most 3 cycles | 2 (asserted) | bench, every run |
| Insertion delay | at most 595 ps | partition 268.8 ps from its pin at SS (plan: 250 from the tap, open); top not built | r06_partition_backend |
| Skew over both levels | at most 100 ps | not built | |
| Tap arrivals, SS and FF | within 15 ps | not built | |
| Hold buffers | under 10% of cell area | partition 5.05% | r06_partition_backend |
| SLVT cells | at most 28% | partition 0.46% routed; top 0.29% placed | r06_partition_backend |
| Partition utilization | 54% | 46.4% routed (open: 54% did not route) | r02_partition_channels, r06 |
| Static IR drop | 3% per rail (1.5% a level) | partition 1.17% (VDD), 1.10% (VSS); top not run | r06_partition_backend |
| Cells | about 94,000 (estimate) | 56,950 at first synthesis | r01_first_synthesis |

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan and its review
table, the reference model, the RTL of both levels, the testbench (twelve
runs, passing on both levels in the sign-off command's bench check, with
coverage and the mutant bars met), the constraints of both modes, the
floorplan, scan swap and stitch, and placement of both levels, with
equivalence of the synthesized and placed partition netlists to the RTL.

Open: the top level's timing after global route, the clock trees (H-tree
and partition trees), routing, GDS, the hand-off views from a routed
partition, the whole sign-off run of each level, flat timing, the project's
own target scripts on routed data, and the 54% utilization target.
signoff/pending lists each open sign-off item with its figure.

## Building

You need the machine's tools: `signoff` (the project's sign-off command),
the synthesis, router, simulator and equivalence tools that tools/README.rst
names, the ASAP7 platform at `$FLOW_HOME/platforms/asap7`, Python 3 with
pytest, and Debian's rumur for `make model`. build/ may be a link to a
folder of your choice.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model and script tests, bench with coverage and mutants on both levels, synthesis of both levels, placement of the partition with its checks, equivalence of its netlists, and the early sign-off checks of both levels |
| `make synth-part synth-top` | Synthesis of each level |
| `make part-place top-place` | Floorplan to detailed placement of each level |
| `make model` | The Murphi models (outside CI) |
| `make signoff` | Every level from a clean checkout to the whole sign-off run |

tools/ holds everything that names the tools themselves.
