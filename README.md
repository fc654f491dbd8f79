# milo-prf

milo-prf is the integer rename unit and 8-read, 6-write physical register
file of a server core, in ASAP7 for 900 MHz at the slow corner. Each cycle it
renames four operations against a map of 32 architectural onto 128 physical
registers, with a circular free list and 128 checkpoints in two SRAM banks,
and serves eight read ports and six 64-bit write-back ports from four
identical hardened partitions (`prf_part`, twelve 128x64 register-file
macros each) under a top level (`milo_prf`) that holds rename, the first
write-back stage, the clock H-tree and an AXI4-Lite debug port.

<img src="doc/images/milo_prf_routed.png" width="300" alt="Routed top level milo_prf with its four partitions">

Both levels are **signed off**: the partition `prf_part` and the top
`milo_prf` each pass their whole sign-off run (SIGNOFF PASS), and the
project's own checks pass, with the open items below. The picture shows the
routed top, the four partitions as blocks around the spine;
doc/images/prf_part_routed.png shows the routed partition.

## Targets and results

The RTL is frozen at commit 0dd81a8. Figures come from the runs named
(runs/ holds the table and the records). The whole sign-off runs behind
signoff/reports/ and runs/signoff.csv were made on the layouts of commit
d477ee4 with the pending list of commit 47faf1e: prf_part SIGNOFF PASS
(27 passed), milo_prf SIGNOFF PASS (29 passed). The project's checks were
run on the same build (run record r11_grid_and_clock_balance).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, `prf_part` | slack >= 0 at 1.111 ns | +33.8 ps, routed and extracted | sign-off, r11 |
| Setup at SS, `milo_prf` | slack >= 0 at 1.111 ns | +44.1 ps on the partitions' views; +8.21 ps flat over both levels | sign-off; `make flat-timing`, r11 |
| Hold at FF, `prf_part` | slack >= 0 | +5.0 ps | sign-off, r11 |
| Hold at FF, `milo_prf` | slack >= 0 | +7.9 ps on the views; +4.98 ps flat | sign-off; `make flat-timing`, r11 |
| Rename throughput | 4 per cycle | 4.000 | bench `+test=workload` |
| Reads | 8 per cycle | 8.000 | bench `+test=workload` |
| Write-backs | 6 per cycle | 6.000 | bench `+test=workload` |
| Read latency | at most 4 cycles | 3 (asserted) | bench, every run |
| Rename latency | at most 3 cycles | 2 (asserted) | bench, every run |
| Insertion delay, port to any sink | at most 595 ps | 421.0 ps at SS, flat over both levels | `make flat-timing`, r11 |
| Skew over both levels | at most 100 ps | 94.8 ps at SS, 51.7 at FF (derates off; 155.4 and 88.4 with them) | `make flat-timing`, r11 |
| Tap arrivals, SS and FF | within 15 ps | 7.0 and 2.6 ps | `make flat-timing`, r11 |
| Tap to sink | at most 250 ps | 236.1 ps (partition), 201.7 ps (spine) at SS | `make flat-timing`, r11 |
| Registers on port paths | within 50 ps of the level's mean | top 10.5 ps (SS), 14.4 ps (FF); partition by sign-off's clocks check | `make flat-timing`, sign-off |
| Flat timing over both levels, extracted | slack >= 0 in func and shift, SS and FF | setup +8.21 ps, hold +4.98 ps at least | `make flat-timing`, r11 |
| Hold buffers | under 10% of cell area | 4.39% over both levels | `make design-targets-top`, r11 |
| SLVT cells | at most 28% | 0.90% over both levels | `make design-targets-top`, r11 |
| Partition utilization | 54% | 46.4% routed (open: 54% did not route) | r02_partition_channels |
| Static IR drop | 3% per rail, 1.5% a level | partition 1.170%, top 0.486% (open item on the pin model, below) | sign-off, r11 |
| Cells | about 94,000 (estimate) | 57,286 synthesized over both levels | r01_first_synthesis, sign-off |

## What is closed and what is open

Closed: the specification (doc/interface.rst) with the Murphi models'
finding in it, the plan and its review table, the reference model, the RTL
of both levels (frozen), the testbench (twelve runs, 100% of lines and
branches, mutant bars met on both levels), the constraints of both modes,
both levels from synthesis to GDS and views with their whole sign-off runs
passing, flat timing and the clock figures over both levels, the scan shift
simulation through all 31 chains on the final netlists, the four-state
run, and the design targets but utilization.

Open, each in signoff/pending with its figure:

- The partition's utilization is 46.4% against the planned 54%.
- The partition's sign-off DRC checks 36 of its 130 windows a run; ten
  draws passed, but their union was not counted, so part of the partition
  may have had no DRC of its own.
- The top's IR passes with each partition supply strap stated as 24 pins
  in the partition's abstract; with one pin a strap, the analysis draws a
  partition's whole current at its middle row and the drop was 1.77% on
  VSS, over the 1.5% share.

A fresh clone of commit 81e5724 rebuilt both levels with `make signoff`
byte for byte and both sign-off runs passed again; `make signoff` exits 2
on the partition's utilization, which the design-targets check fails.
CI (`bash .ci/run`) passed on fresh clones of commits 39a5601 and 04c64bd
(run record r11_grid_and_clock_balance).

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
| `make checks` | The project's own checks on the built layouts: scan shift at both levels, the four-state run, the design targets and flat timing with the clock figures over both levels |
| `make ir-feed` | The top's IR drop fed only at a chip-level M8 grid, at four grid positions (the plan's first feed model; outside `make signoff`) |
| `make model` | The Murphi models (outside CI) |

tools/ holds everything that names the tools themselves.
