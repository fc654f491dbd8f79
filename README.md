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

The picture shows the routed top of release 1.2, 167.9 x 341.8 um (release
1.3 changes the wires of 91 nets only), with the four
partitions as blocks around the spine; doc/images/prf_part_routed.png shows
the routed partition, 77.7 x 126.9 um.

**Release 1.3.** The debug port answers a read-only identification word at
byte address `0x110` (part number `0x4D50`, major revision 1, minor
revision 3; doc/interface.rst, section Debug port), which releases 1.0 to
1.2 answer DECERR. It is added by metal-only ECOs on release 1.2's final
layouts: the top builds the word from 42 of its spare cells, and the
partition routes one net again to remove the two M5.S.5 markers of its
whole-die DRC check. The frozen RTL, the locked testbench and the flow of
release 1.2 are unchanged, so make still rebuilds release 1.2 byte for
byte; the RTL, reference model and testbench changes are patches in
`eco/` that `make eco-sources` applies to copies in the build folder. Both
levels' release 1.3 layouts (`make eco-r13`, configurations
`signoff/prf_part_r13.toml` and `signoff/milo_prf_r13.toml`) gave SIGNOFF
PASS with `frozen` passing against release 1.2's layouts, and
`signoff run --release` on them, with the locked files compared, gave
SIGNOFF PASS for `prf_part_r13` (30 checks passed) and `milo_prf_r13`
(31 passed); their summary lines stand in signoff/reports/. The project's checks (`make checks-r13`) and the hand-off views
with their checks (`make handoff-r13`) passed on the same layouts. The
figures come from the layouts of commit e09a50c (later commits change
records and documents). A clean checkout of commit e09a50c with an empty
build folder ran `make signoff`'s targets: it rebuilt release 1.2's two
layouts and both release 1.3 ECO layouts byte for byte as the build behind
the figures (final DEF and GDS of all four compared with `cmp`), gave
SIGNOFF PASS in the whole runs of `prf_part`, `milo_prf`, both rehearsal
ECOs and both release 1.3 configurations, and passed `make checks` and
`make handoff`. To fit the session, its sequential loop was stopped after
the top's sign-off and the rest ran as three parallel streams of the same
targets; `make checks-r13` and `make handoff-r13`, the loop's last two
targets, were stopped there before they ended and ran only on the working
build. CI (`bash .ci/run`, with an empty HOME) passed on a fresh clone of
commit d99773e in 881 s. Changed from release 1.2
(release 1.2's figure in brackets; runs/r28 to runs/r33 give them all):

- The identification word, tested by the patched testbench in ordinary
  traffic, in the first cycle that the port accepts after each reset
  (core and debug, quiet and in mid-traffic), in core reset, at `0x111` to
  `0x114` and after writes; mutants of the patched RTL leave only the known
  clock-gate survivor (runs/r28_identification_word).
- The top's ECO (runs/r32_identification_eco): 42 spares of groups 01, 02,
  03, 15, 30 and 37, 144 pin edits, 42 new nets, no cell added, moved,
  resized or removed, the wires of every untouched net held; 91 nets
  rerouted on M1 to M7, three of them untouched nets beside one marker of
  the first route. Each revision bit is taken from a tie of its own through
  a gate of its own (doc/integration.rst, section "Release 1.3's
  changes"). The ECO netlist is proved equal to the patched RTL with every
  compare point proven, and the sign-off `rtl` check leaves no point to
  random cycles [22 of 11,322 in the rehearsal].
- The partition's ECO (runs/r29_partition_m5_line_ends): net `_03156_`
  routed again; `make drc-whole-part`-equivalent on its GDS passes with
  31,896 markers in the 9 stock rules [fails, 2 markers of M5.S.5].
- Flat timing over both levels: setup at SS +19.77 ps [+20.36], hold at FF
  +5.89 ps [+5.91]; the partition's least port-arrival margin 5.6 ps
  [5.4].
- Power: partition 87.592 mW [87.592], top 375.493 mW [375.487].
- Crosstalk measured with the router's crosstalk-aware timing on the
  extracted layouts (runs/r30_crosstalk): flat setup at SS -427.34 ps and
  hold at FF -22.73 ps with it [-305.91 and -22.29], the three worst ends
  being the read data registers that the ECO's long spare-driven nets
  reach. One cure in metal was tried and does not move the figure
  (runs/r33_crosstalk_cure_attempt); this stays open.

Open in release 1.3, each in signoff/pending with its best figure: the
crosstalk target above, release 1.1's standard-cell power targets
(partition 9.469 mW against 9.118, top 14.002 mW against 13.03) and the
two "tool:" rows on the sign-off DRC windows, tried again on release 1.3's
runs. The spine's mean register arrival is up to 6.5 ps behind two
partitions at FF [5.9], outside release 1.1's 5 ps; its cause is the
spine tree's wire, which does not speed up at FF (runs/r31_spine_clock_at_ff),
and no tree is rebuilt in a metal-only release.

**Release 1.2.** Both levels carry spare cells for metal-only changes, and
a scripted metal-only ECO stage is rehearsed on each. Both levels are
signed off on the layouts of commit 73b98b0 (the flow; later commits change
checks, records and documents). The partition's layout is that of the first
release 1.2 build (commit 78610a1). The top's differs from it in one
setting of the router: it no longer buffers nets into and over the
partitions against crosstalk, which no limit asks for, and so meets its
power target (runs/r27_top_power). The whole sign-off run of each level
gave SIGNOFF PASS, and the project's checks (`make checks`) and the
hand-off views with their checks (`make handoff`) passed on the same build.
The rehearsal ECO of each level (`make eco-part` and `make eco-top` and
each variant's whole sign-off run, which `make eco-rehearsal` runs
together) gave SIGNOFF PASS with its layout frozen against the released
one. A clean checkout of commit 73b98b0 with an empty build folder ran
`make signoff`: it rebuilt both levels to GDS byte for byte as the build
behind the figures below (final DEF and GDS of both levels compared with
`cmp`), gave SIGNOFF PASS in both whole sign-off runs, passed the project's
checks and the hand-off views, and exited 0 after 46 minutes. `signoff run --release`
on the same layouts, with the locked files compared, gave
SIGNOFF PASS for `prf_part` (29 checks passed) and `milo_prf` (30 passed);
their summary lines stand in signoff/reports/. `signoff lock` passes. CI
(`bash .ci/run`, with an empty HOME) passed on a fresh clone of commit
7a635f7 in 442 s; later commits change the README, the records, the documents and the
report excerpts only. The RTL, the testbench and the outlines are those of
release 1.1. Changed from release 1.1 (1.1's figure in brackets;
runs/r26_release_1_2 and runs/r27_top_power give them all):

- Spare groups of two scan flops, NAND2, NOR2, AOI22, OAI22, XOR2, AO22,
  two inverters, a buffer and both ties, every input tied and every output
  open (the plan's section "Spare cells"): 28 groups in the partition,
  2.744% of its standard-cell area, every logic cell within 13.25 um of a
  complete group (limit 15 um); 45 groups at the top, 2.234%, within
  18.43 um (limit 20 um) and none within 3 um of the rename input logic
  (`make spares-part`, `make spares-top`, runs/r21_spare_cells).
- The metal-only ECO stage (`make eco-part`, `make eco-top`,
  doc/integration.rst): the partition's rehearsal moves four gates of
  different kinds and one register onto spares, the top's three gates and
  one register, with the function unchanged, and each sign-off proves it
  against the released synthesis and the RTL with no cell moved
  (runs/r25_eco_rehearsals).
- The top's repair buffers of release 1.1 traced to the partition's
  write-back pins, which carry their wire since the partition no longer
  buffers them (runs/r22_top_repair_buffers), and, among them, to the
  router's crosstalk cures of nets into and over the partitions, now off
  at the top: its slew and load buffers fell from 1,505 to 312
  (runs/r27_top_power). The partition's port arrivals against its min
  budgets as a check, least margin 5.4 ps [2.4 ps, below the 5 ps kept]
  (runs/r23_budget_evidence); the skew split into macro lead, trees and
  taps (runs/r24_skew_split).
- Flat timing over both levels: setup at SS +20.36 ps [+5.16], hold at FF
  +5.91 ps [+6.94]; skew 89.2 ps at SS with the 314 spare flops among the
  sinks [87.6]; hold buffers 2.62% over both levels [2.83%], 701 in the
  partition [727]; the spine's mean register arrival 0.1 ps behind the
  partitions' mean at SS and 3.7 ps at FF.
- Power (sign-off): partition 87.592 mW [87.563], its spares drawing
  0.061 mW; top 375.487 mW [375.684] against its target of 376.122 mW,
  its spares and their strip trees drawing 0.195 mW and the partitions'
  0.244 mW. Three attempts are recorded; the third found the cause.

Open in release 1.2, each in signoff/pending with its best figure:

- Release 1.1's standard-cell power targets: partition 9.469 mW against
  9.118, top 13.996 mW against 13.03 (release 1.1 14.312 mW).
- The coverage of the sign-off DRC windows at both levels, and the
  project's whole-die DRC check, which fails on the partition with 2
  markers of one rule (below).

**Release 1.1.** Both levels are signed off on the layouts of commit
140ab33 (the flow; later commits add records, documents and the pinned
thread count that made those layouts): the whole
sign-off run of each level gave SIGNOFF PASS, the project's checks
(`make checks`) and the hand-off check with its failing cases passed on
the same build. Release 1.1 was made from a clean checkout of commit
9490652 with an empty build folder: `make signoff` rebuilt both levels to
GDS byte for byte as the build behind the figures below (final DEF and GDS
of both levels compared with `cmp`), ran both whole sign-off runs (SIGNOFF
PASS for both, ``record`` passing against runs/signoff.csv), the project's
checks and the hand-off views with their checks, and exited 0 after 39
minutes. `signoff run --release` on that build, with the locked files
compared, gave SIGNOFF PASS for `prf_part` (29 checks passed) and
`milo_prf` (30 passed); their summary lines
stand in signoff/reports/. CI (`bash .ci/run`, with an empty HOME) passed
on a fresh clone of commit 9490652 in 431 s. The RTL, the testbench and the outlines are
those of release 1.0. Changed from release 1.0 (1.0's figure in brackets;
runs/r20_release_1_1 gives them all):

- Partition min budgets derived from the released top, written beside the
  max budgets in constraints/prf_part.func.sdc, a 65 ps register-file clock
  lead and hold repair of the missed ends only: 727 partition hold buffers
  [2,261]; hold buffers over both levels 2.83% of cell area [5.95%]
  (runs/r17_partition_min_budgets).
- The spine's clock trees built from RVT cells as the partitions' are, the
  delays after the spine's tap sized for both corners: the spine's mean
  register arrival within 2.3 ps of every partition's at SS and 2.2 ps at
  FF [2.6 ps at SS, 12.3 to 14.4 ps late at FF]
  (runs/r18_clock_balance_at_both_corners).
- The top's repair rounds time the port budgets on the extracted wires and
  pad only missed ends: 2 hold buffers added after routing [645].
- Flat timing over both levels: hold at FF +6.94 ps [+1.25], setup at SS
  +5.16 ps [+6.53].
- Hand-off models written from the sign-off extraction, with the delay of
  the arcs between cell outputs: every port of both levels within 2 ps at
  SS, TT and FF, no named exception [four top inputs up to 16.8 ps
  optimistic, the partition up to 9.7 ps off]
  (runs/r19_models_from_the_signoff_extraction).
- Power (sign-off): partition 87.563 mW [87.884], top 375.684 mW
  [375.996]; the drivers without parasitics in flat timing are named and
  each shown to be a net without wire.

Open in release 1.1, each in signoff/pending with its best figure:

- Standard-cell power lower than release 1.0's by at least what the removed
  hold buffers drew: partition 9.442 mW against a target of 9.118 [9.764],
  since 0.267 mW of what those buffers drew was the switching of wires that
  stay; top 14.312 mW against 13.03 [13.338], since the timing repair keeps
  635 more repair buffers (1.68 mW) than in release 1.0, for a cause not
  found. Power recovery, tried at two stages of each level, saved
  0.008 mW in the partition and 0.068 mW at the top, and was not kept.
- The coverage of the sign-off DRC windows at both levels (below).

**Release 1.0.** Both levels were signed off. Release 1.0 was made at
commit dea31c7 from a clean checkout of commit 18db62b. Since then the
interface specification defines one more concurrent case (a restore that
meets a group's first cycle at `rn_out`), the testbench checks it, and the
whole-die DRC check runs in tiles on both levels; the RTL and the layouts
are unchanged. In a clean checkout of commit 1ea4c2f with an empty build
folder, `make signoff` rebuilt both levels to GDS byte for byte as the
build behind the figures below, ran their whole sign-off runs (SIGNOFF
PASS for both), the project's checks and the hand-off views, and exited 0.
`signoff run --release` then gave SIGNOFF PASS for `prf_part` (29 checks
passed) and `milo_prf` (30 passed); their summary lines stood in
signoff/reports/ at that commit. CI (`bash .ci/run`, with an empty HOME) passed on a
fresh clone of commit 84697ac in 307 s. Two items stay open, on the
coverage of the sign-off DRC, below.

## Targets and results

The RTL is frozen at commit 0dd81a8; release 1.3's RTL is that RTL with
the patch in `eco/`. The figures below are those of release 1.3, on the
ECO layouts of commit e09a50c, with release 1.2's (layouts of commit
73b98b0) in brackets. The sign-off figures come from the whole runs of the
release 1.3 configurations behind signoff/reports/ and runs/signoff.csv,
the others from the project's checks on the same build (`make
checks-r13`; the feed-model drop of `make ir-feed` stays release 1.0's);
the run records in runs/ give the rounds that set them.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, `prf_part` | slack >= 0 at 1.111 ns | +103.6 ps, routed and extracted [+103.6] | sign-off |
| Setup at SS, `milo_prf` | slack >= 0 at 1.111 ns | +21.2 ps on the partitions' views [+20.8]; +19.77 ps flat over both levels [+20.36] | sign-off; flat timing |
| Hold at FF, `prf_part` | slack >= 0 | +6.6 ps [+6.6] | sign-off |
| Hold at FF, `milo_prf` | slack >= 0 | +8.6 ps on the views [+8.5]; +5.89 ps flat [+5.91] | sign-off; flat timing |
| Flat timing over both levels, extracted | at least +5 ps setup at SS and hold at FF, func and shift | setup +19.77 ps [+20.36], hold +5.89 ps [+5.91] | flat timing |
| Rename throughput | 4 per cycle | 4.000 | bench `+test=workload` |
| Reads | 8 per cycle | 8.000 | bench `+test=workload` |
| Write-backs | 6 per cycle | 6.000 | bench `+test=workload` |
| Read latency | at most 4 cycles | 3 (asserted) | bench, every run |
| Rename latency | at most 3 cycles | 2 (asserted) | bench, every run |
| Insertion delay, port to any sink | at most 595 ps | 463.5 ps at SS [461.7] | flat timing |
| Skew over both levels, spare flops among the sinks | at most 100 ps | 90.9 ps at SS, 48.4 at FF, derates off [89.2, 46.9] | flat timing, `make skew-split` |
| Tap arrivals, SS and FF | within 15 ps | 4.9 and 4.5 ps [4.9, 4.5] | flat timing |
| Tap to sink (plan budget) | at most 300 ps | 272.1 ps (partition), 276.0 ps (spine) at SS [272.0, 274.3] | flat timing |
| Registers on port paths | within 50 ps of the level's mean | top 18.1 ps (SS), 15.9 ps (FF) [17.1, 14.9]; partition by sign-off's clocks check | flat timing, sign-off |
| Partition port arrivals against the min budgets | at least 5 ps | 5.6 ps least, at `rst_n` [5.4] | `make port-arrivals` |
| Hold buffers | under 10% of cell area; at most 3.0% over both levels and 1,130 in the partition | 2.62% over both levels [2.62%]; 701 in the partition [701] | design targets |
| SLVT cells | at most 28% | 0.46% over both levels [0.46%] | design targets |
| Spine against each partition, mean register arrival | within 5 ps at SS and FF (release 1.1) | -1.4 to +3.6 ps at SS; up to 6.5 ps behind two partitions at FF (not held) [-2.4 to +2.5, 5.9] | flat timing |
| Hand-off models | within 2 ps of the sign-off-extracted level, every port, SS, TT, FF | 1.3 ps at most (top), 0.9 (partition) [1.4, 0.9] | `make handoff-r13` |
| Spare cells | 1.5% to 3% of standard-cell area; every logic cell within 15 um (partition) and 20 um (top) of a complete group, after a change of one that it leaves unused | 2.744% and 13.25 um (partition), 2.234% and 20.00 um (top, 6 of 45 groups used) [13.25, 18.43] | `make checks-r13` (spares with the change file) |
| Power | each level's power no more than release 1.2's plus 0.1 mW | partition 87.592 mW, top 375.493 mW [87.592, 375.487] | sign-off power, `make power-breakdown` |
| Standard-cell power | release 1.1's targets 9.118 and 13.03 mW | partition 9.469 mW, top 14.002 mW (open) [9.469, 13.996] | sign-off power, `make power-breakdown` |
| Partition utilization | 54% | 54% as planned at RTL freeze; 54.07% as routed with the spares, 53.56% without (cells, taps and macros over the core); die 9,854 um2 against the 9,860 um2 outline | design targets, `make spares-part`, sign-off goal |
| Top utilization | as released | 81.04% as routed with the spares, 80.91% without | `make spares-top` |
| Static IR drop | 3% per rail, 1.5% a level | partition 0.397%, top 0.470% [0.397, 0.470]; 0.613% with the chip's M8 grid as the feed (release 1.0, not run again) | sign-off; `make ir-feed` |
| Identification word | `0x4D500013` at `0x110`, OKAY; DECERR at `0x114` | as specified, in every listed case | patched bench, `+test=axi` |
| ECO of the top | metal and vias only, no cell added, moved, resized or removed, only touched nets rerouted | 0 cells changed, 91 nets rerouted (88 of the change, 3 beside a marker), V7 to M9 unchanged | sign-off `frozen`, `scripts/eco_wiring.py` |
| Equivalence of the ECO netlist | every compare point proven | proven (equivalence checker); sign-off `equiv` and `rtl` pass with no point left to random runs [22 in the rehearsal] | `make eco-r13-lec`, sign-off |
| Whole-die DRC, `prf_part` | no class of error beyond a stock block's | 31,896 markers in the 9 stock rules [2 markers of M5.S.5 besides] | `drc_whole_die.py` on the ECO GDS |
| Crosstalk, flat | setup at SS and hold at FF at least 0 with crosstalk | -427.34 ps and -22.73 ps (open) [-305.91, -22.29] | `make crosstalk` on the ECO layouts |
| Cells | about 94,000 (estimate) | 57,105 synthesized over both levels (19,689 top and 4 x 9,354) | sign-off |

## What is closed and what is open

Closed: the specification (doc/interface.rst) with release 1.3's
identification word, the plan and its review table, the reference model,
the RTL of both levels (frozen, with release 1.3's patch), the testbench
(twelve runs, 100% of lines and branches, the mutant bars met on both
levels and on the patched top), the constraints of both modes, both levels
from synthesis to GDS at the 54% outline with spare cells, release 1.3's
metal-only ECOs of both levels with their whole sign-off and release runs
passing and `frozen` passing against release 1.2, the equivalence of the
top's ECO netlist with the patched RTL, the partition's whole-die DRC
check, the power bound of release 1.3 at both levels, flat timing and the
clock figures over both levels, the scan shift simulation through all 31
chains on the ECO netlists, the four-state run of the patched RTL, every
design target, the spares after the change, and release 1.3's hand-off
views with their checks (doc/integration.rst).

Open, each in signoff/pending with its figure:

- Crosstalk. With the router's crosstalk-aware timing on the extracted
  layouts, flat setup at SS is -427.34 ps and hold at FF -22.73 ps on
  release 1.3 (runs/r30_crosstalk, measured again on the ECO layouts with
  `make crosstalk` and the release 1.3 folders). The router's terms follow
  each net's wire capacitance more than its extracted couplings, and one
  cure in metal (double spacing on 189 top nets) took 60% of their coupling
  but 7% of their crosstalk delay (runs/r33_crosstalk_cure_attempt).
  Shielding has no command in the router and was not tried. Sign-off does
  not judge crosstalk; doc/integration.rst asks for a chip-level noise
  analysis of the named nets.
- Release 1.1's standard-cell power targets at both levels (above).
- Two rows marked "tool:", because the sign-off command draws its DRC
  windows with weight on the windows that hold cells: 36 of 104 windows a
  run in the partition and 119 of 595 at the top, again on release 1.3's
  runs. The project's whole-die check stands in (`make drc-whole`); on
  release 1.3's partition it passes, and on release 1.2's top it passed
  with markers in the 13 rules of the top's run only. It was not run on
  release 1.3's top, which differs from release 1.2's in the wires of 91
  nets.

Weak points, recorded in the run records: the ECO's hit and merge nets run
up to 46 um from single-drive spares, and the three read data registers
that they reach are the worst ends with crosstalk. Flat hold at FF is
+5.89 ps, 0.89 ps over its target, and the partition's least port-arrival
margin is 5.6 ps at `rst_n`. The spine's mean register arrival is up to
6.5 ps behind two partitions at FF, outside release 1.1's 5 ps, because the
spine tree has more wire, which does not speed up at FF
(runs/r31_spine_clock_at_ff). The top's reach to an unused complete spare
group is 19.997 um against 20 um after the change. A spare flop that a
change uses must be stitched into a scan chain by the same change
(doc/integration.rst). The feed-model drop of `make ir-feed` is release
1.0's. The top's mutant check leaves one survivor, a clock gate's scan
enable inverted, which changes no output (runs/r13_top_mutant_survivors).
The signoff `lock` check of a release 1.3 configuration has two items,
since the locked limits are matched by configuration name; both include
the locked limits files, which `signoff lock` compares.

## Building

You need the machine's tools: `signoff` (the project's sign-off command),
the synthesis, router, simulator and equivalence tools that tools/README.rst
names, the ASAP7 platform at `$FLOW_HOME/platforms/asap7`, KLayout's Python
module for the GDS merge, ImageMagick for the pictures, Python 3 with
pytest, and Debian's rumur for `make model`. build/ may be a link to a folder
of your choice.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model and script tests, bench with coverage and mutants on both levels, lock, design and bench on release 1.3's patched top, synthesis of both levels, placement of the partition with its checks, equivalence of its netlists, scan shift and four-state checks, and the early sign-off checks of both levels |
| `make signoff` | Every level from a clean checkout to GDS and its whole sign-off run, the project's own checks and the hand-off views, then the rehearsal ECOs and release 1.3's ECOs with their sign-off runs, checks and views |
| `make eco-r13` | Release 1.3's metal-only ECOs of both levels and their whole sign-off runs; `make checks-r13` and `make handoff-r13` run the checks and views on them |
| `make bench-r13` | Lock, design and bench on release 1.3's patched top (in `make ci`) |
| `make signoff-part` | The partition alone, from the sources to its whole sign-off run |
| `make checks` | The project's own checks on the built layouts: scan shift at both levels, the four-state run, the design targets, flat timing with the clock figures over both levels, the power breakdown, the spares of each level, the partition's port arrivals and the skew split, with their failing cases |
| `make eco-rehearsal` | The rehearsal metal-only ECO of each level on its released layout, and each variant's whole sign-off run |
| `make handoff` | The hand-off views of both levels (doc/integration.rst), with their checks; `make handoff-cases` shows each check failing on a bad input |
| `make ir-feed`, `make ir-pin-model` | The top's IR drop fed at a chip-level M8 grid, and with the partition's supply pins stated one a strap (outside `make signoff`) |
| `make drc-whole` | The flow's DRC deck over each level's whole die, flat in tiles of 20 um, judged against the rules of the level's whole sign-off run (outside `make signoff`; 8 minutes for the partition on five cores, an hour for the top on four) |
| `make model` | The Murphi models (outside CI) |

tools/ holds everything that names the tools themselves.
