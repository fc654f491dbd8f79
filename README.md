# milo-prf

milo-prf is the integer rename unit and 8-read, 6-write physical register
file of a server core, in ASAP7 for 900 MHz at the slow corner. Each cycle it
renames four operations against a map of 32 architectural onto 128 physical
registers, with a circular free list and 128 checkpoints in two SRAM banks,
and serves eight read ports and six 64-bit write-back ports from four
identical hardened partitions (`prf_part`, twelve 128x64 register-file
macros each) under a top level (`milo_prf`) that holds rename, the first
write-back stage, the clock H-tree and an AXI4-Lite debug port.

<img src="doc/images/prf_part_routed.png" width="300" alt="Routed partition prf_part">

The design is **not signed off**. The partition `prf_part` passes its whole
sign-off run (SIGNOFF PASS), which a clean clone repeats byte for byte. The
top level is routed to GDS, but its sign-off run fails on static IR drop and
on an M4 spacing fault inside a partition; signoff/pending lists both with
their figures. The picture shows the routed partition; doc/images/milo_prf.png
shows the placed top.

## Targets and results

The RTL is frozen at commit 0dd81a8. Figures come from the runs named
(runs/ holds the table and the records). The whole sign-off runs behind
signoff/reports/ and runs/signoff.csv were made at commit ca9a7a9: prf_part
SIGNOFF PASS (27 passed), milo_prf SIGNOFF OPEN (27 passed, ir and drc
open).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, `prf_part` | slack >= 0 at 1.111 ns | +33.8 ps, routed and extracted | r06_partition_backend |
| Setup at SS, `milo_prf` | slack >= 0 at 1.111 ns | +19.7 ps, routed and extracted | r10_top_route |
| Hold at FF, `prf_part` | slack >= 0 | +5.0 ps | r06_partition_backend |
| Hold at FF, `milo_prf` | slack >= 0 | +12.6 ps | r10_top_route |
| Rename throughput | 4 per cycle | 4.000 | bench `+test=workload` |
| Reads | 8 per cycle | 8.000 | bench `+test=workload` |
| Write-backs | 6 per cycle | 6.000 | bench `+test=workload` |
| Read latency | at most 4 cycles | 3 (asserted) | bench, every run |
| Rename latency | at most 3 cycles | 2 (asserted) | bench, every run |
| Insertion delay, port to any sink | at most 595 ps | 437.9 ps at SS after the top's global route, flat with the partitions' views | r07_top_clock_tree |
| Skew over both levels | at most 100 ps | 162.5 ps at SS, flat with the views (open) | r10_top_route |
| Tap arrivals, SS and FF | within 15 ps | 12.1 and 7.8 ps | r10_top_route |
| Flat timing over both levels, extracted | slack >= 0 in func and shift, SS and FF | setup -15.0 ps in func at SS (open), hold +4.98 ps at least | `make flat-timing` at commit 77ea2fd |
| Hold buffers | under 10% of cell area | partition 4.48% (project script), 5.05% (flow) | r06_partition_backend |
| SLVT cells | at most 28% | partition 0.65% | r06_partition_backend |
| Partition utilization | 54% | 46.4% routed (open: 54% did not route) | r02_partition_channels |
| Static IR drop | 3% per rail, 1.5% a level | partition 1.17%; top 10.3% (open) | r06, r10_top_route |
| Cells | about 94,000 (estimate) | 57,286 synthesized over both levels | r01_first_synthesis, sign-off |

## What is closed and what is open

Closed: the specification (doc/interface.rst) with the Murphi models'
finding in it, the plan and its review table, the reference model, the RTL
of both levels (frozen), the testbench (twelve runs, 100% of lines and
branches, mutant bars met on both levels), the constraints of both modes,
and the partition from synthesis to GDS and views with its whole sign-off
run passing.

Open, each with its figure in signoff/pending: the top's IR drop, an M4
spacing fault in the partition that the partition's sampled DRC did not
check but the top's did, flat skew over both levels, flat setup at SS
(-15.0 ps), the partition's 54% utilization and its 250 ps tap-to-sink
budget. CI (`bash .ci/run`) passed on a fresh clone of commit 77ea2fd.

## Building

You need the machine's tools: `signoff` (the project's sign-off command),
the synthesis, router, simulator and equivalence tools that tools/README.rst
names, the ASAP7 platform at `$FLOW_HOME/platforms/asap7`, KLayout's Python
module for the GDS merge, ImageMagick for the pictures, Python 3 with
pytest, and Debian's rumur for `make model`. build/ may be a link to a folder
of your choice.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model and script tests, bench with coverage and mutants on both levels, synthesis of both levels, placement of the partition with its checks, equivalence of its netlists, scan shift and four-state checks, and the early sign-off checks of both levels |
| `make signoff` | Every level from a clean checkout to GDS and its whole sign-off run, then the project's own checks |
| `make signoff-part` | The partition alone, from the sources to its whole sign-off run |
| `make model` | The Murphi models (outside CI) |

tools/ holds everything that names the tools themselves.
