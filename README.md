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

The picture shows the routed top, 167.9 x 341.8 um, with the four
partitions as blocks around the spine; doc/images/prf_part_routed.png shows
the routed partition, 77.7 x 126.9 um.

**Release 1.0.** Both levels are signed off. Release 1.0 was made at
commit dea31c7 from a clean checkout of commit 18db62b. Since then the
interface specification defines one more concurrent case (a restore that
meets a group's first cycle at `rn_out`), the testbench checks it, and the
whole-die DRC check runs in tiles on both levels; the RTL and the layouts
are unchanged. In a clean checkout of commit 1ea4c2f with an empty build
folder, `make signoff` rebuilt both levels to GDS byte for byte as the
build behind the figures below, ran their whole sign-off runs (SIGNOFF
PASS for both), the project's checks and the hand-off views, and exited 0.
`signoff run --release` then gave SIGNOFF PASS for `prf_part` (29 checks
passed) and `milo_prf` (30 passed); their summary lines stand in
signoff/reports/. CI (`bash .ci/run`, with an empty HOME) passed on a
fresh clone of commit 84697ac in 307 s. Two items stay open, on the
coverage of the sign-off DRC, below.

**Release 1.1 (open, not signed off).** The flow after release 1.0
(commits from 2a5e7b2 on) changes the back end of both levels; the RTL,
the bench and the outlines are as released, and release 1.0 stays
buildable from its commit. What stands so far, each from one build of
this flow on the commit named, none of it yet from a clean checkout:

- Partition hold buffers 727 (release 1.0: 2,261; target at most 1,130),
  from derived min budgets, a 65 ps register-file clock lead and hold
  repair without padding (record "Partition min budgets and hold
  attribution", commit 2a5e7b2). The partition's whole sign-off run on that
  layout passed every check but ``record``, whose figures runs/signoff.csv
  still holds for release 1.0: setup +108.5 ps, hold +8.66 ps, power
  87.563 mW (release 1.0: 87.884).
- Standard-cell power of the partition 9.442 mW against 9.764 in release
  1.0; the removed hold buffers drew 0.646 mW, so the target (lower by at
  least that) is missed by 0.32 mW. A trial of power recovery at the
  clock-tree stage ended with one router violation and was not kept.
- The top's ECO rounds added 6 hold buffers instead of 604, and the top
  held 1,138 (release 1.0: 2,325), on the partition above and the spine
  balanced with five buffers; that layout had no sign-off or flat run.
- The spine balance at both corners (commit e9ebf34) and the hand-off
  models from the sign-off extraction with the full adder's arc (commit
  41053a4) have not been built to the end.

Open for release 1.1: the top built on this flow, both levels' whole
sign-off and ``--release`` runs, flat timing (hold at FF of at least +5 ps
in func and shift, setup at SS of at least +5 ps), the spine within 5 ps
of the partitions at SS and FF, the hand-off check within 2 ps on every
port, the power breakdown of the top before and after, the hold share of
both levels, the specification's clock, SLVT, IR and utilization figures
renewed, runs/signoff.csv renewed, and a test of the hold chain counter
on a bad input. Until then release 1.0, below, is the signed-off state.

## Targets and results

The RTL is frozen at commit 0dd81a8. The layouts are those of commit
2068773. The sign-off figures come from the whole runs of both levels
behind signoff/reports/ and runs/signoff.csv, the others from the project's
checks on the same build (`make checks`, `make ir-feed`,
`make ir-pin-model`); the run records in runs/ give the rounds that set
them.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, `prf_part` | slack >= 0 at 1.111 ns | +97.2 ps, routed and extracted | sign-off |
| Setup at SS, `milo_prf` | slack >= 0 at 1.111 ns | +11.8 ps on the partitions' views; +6.53 ps flat over both levels | sign-off; flat timing |
| Hold at FF, `prf_part` | slack >= 0 | +6.1 ps | sign-off |
| Hold at FF, `milo_prf` | slack >= 0 | +12.8 ps on the views; +1.25 ps flat | sign-off; flat timing |
| Flat timing over both levels, extracted | slack >= 0 in func and shift, SS and FF | setup +6.53 ps, hold +1.25 ps at least | flat timing |
| Rename throughput | 4 per cycle | 4.000 | bench `+test=workload` |
| Reads | 8 per cycle | 8.000 | bench `+test=workload` |
| Write-backs | 6 per cycle | 6.000 | bench `+test=workload` |
| Read latency | at most 4 cycles | 3 (asserted) | bench, every run |
| Rename latency | at most 3 cycles | 2 (asserted) | bench, every run |
| Insertion delay, port to any sink | at most 595 ps | 433.0 ps at SS | flat timing |
| Skew over both levels | at most 100 ps | 58.7 ps at SS, 51.3 at FF (derates off; 120.2 and 84.6 with them) | flat timing |
| Tap arrivals, SS and FF | within 15 ps | 3.9 and 3.5 ps | flat timing |
| Tap to sink (plan budget) | at most 300 ps | 261.0 ps (partition), 261.7 ps (spine) at SS | flat timing |
| Registers on port paths | within 50 ps of the level's mean | top 11.4 ps (SS), 13.4 ps (FF); partition by sign-off's clocks check | flat timing, sign-off |
| Hold buffers | under 10% of cell area | 5.95% over both levels | design targets |
| SLVT cells | at most 28% | 1.32% over both levels | design targets |
| Partition utilization | 54% | 54.5% routed (54.0% without taps), die 9,854 um2 against the 9,860 um2 outline | design targets, sign-off goal |
| Static IR drop | 3% per rail, 1.5% a level | partition 0.310%, top 0.489%; 0.613% with the chip's M8 grid as the feed | sign-off; `make ir-feed` |
| Cells | about 94,000 (estimate) | 57,075 synthesized over both levels, 79,949 placed | sign-off |

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan and its review
table, the reference model, the RTL of both levels (frozen), the testbench
(twelve runs, 100% of lines and branches, the mutant bars met on both
levels), the constraints of both modes, both levels from synthesis to GDS at
the 54% outline with their whole sign-off runs passing, flat timing and the
clock figures over both levels, the scan shift simulation through all 31
chains on the final netlists, the four-state run, every design target, and
the hand-off views with their checks (doc/integration.rst).

Open, each in signoff/pending with its figure, both marked "tool:"
because the sign-off command draws its DRC windows with weight on the
windows that hold cells:

- The partition's sign-off DRC checks 36 of its 104 windows a run. 53
  passing runs on the final layout cover 102 windows together, and the two
  lowest at the left edge were never drawn.
- The top's sign-off DRC checks 119 of its 595 windows a run, most of them
  in the spine. Three passing runs cover 190 windows, and the 442 over the
  partitions would take over a hundred more runs of 15 minutes.

The project's own check stands in for both. It runs the same deck flat over
each level's whole die in tiles of 20 um (`make drc-whole`), and it passed
on both levels with markers only in the rules that stock blocks break
(runs/r15_drc_coverage).

Weak points, recorded in the run records: flat hold is +1.25 ps at FF on
the write-back valid inputs into W1, and that path rests on a buffer of the
router's hold padding, which on the final top added 604 buffers in one
round (runs/r14_top_on_the_54_partition). The spine's clock tree is
balanced against the partitions' at SS, and at FF its registers arrive
12 to 14 ps after theirs (runs/r16_clock_balance_across_corners). The
partition's clock tree on the 54% floorplan takes 261 ps from its tap, and
the plan's split of the 550 ps tree budget moved from 300/250 to
250/300 ps. The top's mutant check leaves one survivor, a clock gate's scan
enable inverted, which changes no output (runs/r13_top_mutant_survivors).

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
| `make signoff` | Every level from a clean checkout to GDS and its whole sign-off run, then the project's own checks and the hand-off views |
| `make signoff-part` | The partition alone, from the sources to its whole sign-off run |
| `make checks` | The project's own checks on the built layouts: scan shift at both levels, the four-state run, the design targets and flat timing with the clock figures over both levels |
| `make handoff` | The hand-off views of both levels (doc/integration.rst), with their checks; `make handoff-cases` shows each check failing on a bad input |
| `make ir-feed`, `make ir-pin-model` | The top's IR drop fed at a chip-level M8 grid, and with the partition's supply pins stated one a strap (outside `make signoff`) |
| `make drc-whole` | The flow's DRC deck over each level's whole die, flat in tiles of 20 um, judged against the rules of the level's whole sign-off run (outside `make signoff`, about 35 minutes on six cores) |
| `make model` | The Murphi models (outside CI) |

tools/ holds everything that names the tools themselves.
