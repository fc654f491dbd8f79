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

The picture shows the routed top of release 2.0, 167.9 x 341.8 um, with the
four partitions as blocks around the spine; doc/images/prf_part_routed.png
shows the routed partition, 77.7 x 126.9 um. Both were drawn from the
build of runs/r38_flat_timing_limit_and_derate by `make top-routed-image`
and `make part-routed-image`.

**Release 2.0.** Both levels are laid out again on release 1.3's outlines,
pins, macro placement, H-tree plan and spare-cell plan, with crosstalk
counted in every repair after placement, clock tree and route, and the
router's noise cures on at both levels (runs/r35_crosstalk_closure). The
identification word is in the RTL with revision 2.0 (`0x4D500020` at
`0x110`, doc/interface.rst, section Debug port), each revision bit a tie
cell and a gate of its own that synthesis and layout keep, so that a later
revision is one metal connection a bit (runs/r34_identification_word_in_rtl,
doc/integration.rst, section "Revision changes"). The testbench is release
1.3's patched one with the expected revision changed, and main's build no
longer applies release 1.3's patches. Release 1.3 stays buildable from its
commit (e09a50c for its layouts, 8c19c63 for its documents), as 1.0 to 1.2
from theirs.

The layouts behind the figures below were built from an empty build
folder with the flow of commit 49f7b14, which buffers every top input that
meets logic, and `make signoff SIGNOFF_FLAGS=--record` ran on them at
commit ba649ef (runs/r38_flat_timing_limit_and_derate). The first release
build (runs/r37_release_2_0, layouts of commit 37dafb4) predates those
buffers, and its top failed sign-off on one unbuffered input. The
partition is the same in both builds. Flat timing and the crosstalk
measurement give the partitions' register files the 10% derate of
sign-off's timing rule. Changed from release 1.3 (release 1.3's figure in
brackets):

- Crosstalk, flat over both levels with the router's crosstalk-aware
  timing on the whole runs' extraction (`make crosstalk`): setup at SS
  +10.13 ps and hold at FF +3.15 ps in func and shift, no end failing
  [-427.34, -22.73, 1,862 setup ends failing]. Without crosstalk, setup
  +93.10 ps and hold +6.99 ps [+19.77, +5.89].
- Both whole runs gave SIGNOFF PASS, `prf_part` with 28 checks passed and
  `milo_prf` with 29, and both release runs, with the locked files
  compared, SIGNOFF PASS (29 and 30 passed). Partition setup +86.1 ps at
  SS and hold +11.0 ps at FF [+103.6, +6.6]; top setup +83.0 ps and hold
  +15.5 ps on the partitions' views [+21.2, +8.6].
- Noise cures at both levels: at the top, 8,161 buffers on 7,684 nets at
  the global-route repair (runs/r35_crosstalk_closure). Top
  standard-cell power 16.54 mW against the bound of 15.40 mW (10% over
  release 1.3's 14.002), partition 10.04 mW against 10.42 [9.469];
  power_mw 88.166 and 380.325 mW [87.592, 375.493].
- Clocks, flat: insertion 452.5 ps at SS [463.5], skew 99.9 ps at SS and
  44.9 ps at FF [90.9, 48.4], taps within 6.0 and 3.3 ps. The spine is
  15.2 to 18.7 ps behind the partitions at SS and 9.4 to 12.7 ps at FF
  [up to 6.5 at FF], outside 5 ps (runs/r36_spine_clock_release_2_0).
- Hold buffers 3.97% of cell area over both levels [2.62%], SLVT 7.81% of
  cells [0.46%], IR drop 0.330% and 0.474% [0.397, 0.470], partition
  utilization 55.3% as routed [54.07%].
- Equivalence: both levels' final netlists proved equal to the RTL with
  every compare point proven (`make lec-final`).
- Whole-die DRC (`make drc-whole`): PASS at both levels, 33,530 markers
  in the partition's 9 stock rules and 398,173 in the top's 13.
- Rehearsal ECOs: SIGNOFF PASS at both levels with `frozen` (29 and 30
  checks passed); the top's rehearsal netlist is proved equal to the RTL,
  the partition's proof ends inconclusive (open).
- CI (`bash .ci/run`, with an empty HOME) passed on a fresh clone of
  commit 580fd3c in 813 s, and of commit 211f21d (which changes only the
  chosen-nets crosstalk script, its tests and run records) in 814 s.

**Release 1.3** (the make targets named here are those of its commit, 8c19c63). The debug port answers a read-only identification word at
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

The RTL is frozen at commit 0dd81a8, with release 2.0's identification
word added (runs/r34_identification_word_in_rtl). The figures below are
those of release 2.0, from the build of runs/r38_flat_timing_limit_and_derate
(layouts with the flow of commit 49f7b14, runs of commit ba649ef), with
release 1.3's in brackets.
The sign-off figures come from the whole runs, the others from the
project's checks and the crosstalk measurement on the same build.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, `prf_part` | slack >= 0 at 1.111 ns | +86.1 ps [+103.6] | sign-off |
| Setup at SS, `milo_prf` | slack >= 0 at 1.111 ns | +83.0 ps on the partitions' views [+21.2]; +93.10 ps flat [+19.77] | sign-off; flat timing |
| Hold at FF, `prf_part` | slack >= 0 | +11.0 ps [+6.6] | sign-off |
| Hold at FF, `milo_prf` | slack >= 0 | +15.5 ps on the views [+8.6]; +6.99 ps flat [+5.89] | sign-off; flat timing |
| Flat timing over both levels, extracted, register files derated 10% | at least +5 ps setup at SS and hold at FF, func and shift | setup +93.10 ps, hold +6.99 ps | `make flat-timing` |
| Crosstalk, flat, register files derated 10% | setup at SS and hold at FF at least 0, func and shift | setup +10.13 ps, hold +3.15 ps [-427.34, -22.73] | `make crosstalk` |
| Sign-off, both levels | SIGNOFF PASS | PASS at both levels, and PASS with `--release` | sign-off |
| Rename throughput, reads, write-backs | 4, 8, 6 per cycle | 4.000, 8.000, 6.000 | bench `+test=workload` |
| Read and rename latency | at most 4 and 3 cycles | 3 and 2 (asserted) | bench, every run |
| Identification word | `0x4D500020` at `0x110`, OKAY | as specified, in every listed case | bench, `+test=axi` |
| Revision bits | a tie and a gate of their own each, kept through synthesis and layout | 8 of 8 in the synthesized and the routed top | `make revision-bits`, `revision-bits-final` |
| Insertion delay, port to any sink | at most 595 ps | 452.5 ps at SS [463.5] | flat timing |
| Skew over both levels, spare flops among the sinks | at most 100 ps | 99.9 ps at SS, 44.9 at FF [90.9, 48.4] | flat timing |
| Tap arrivals, SS and FF | within 15 ps | 6.0 and 3.3 ps [4.9, 4.5] | flat timing |
| Spine against each partition, mean register arrival | within 5 ps at SS and FF | 15.2 to 18.7 ps behind at SS, 9.4 to 12.7 at FF (open) [up to 6.5 at FF] | flat timing |
| Hold buffers | under 10% of cell area | 3.97% over both levels [2.62%]; 4.07% in the partition | design targets |
| SLVT cells | at most 28% | 7.81% over both levels [0.46%] | design targets |
| Static IR drop | 1.5% a level | partition 0.330%, top 0.474% [0.397, 0.470] | sign-off |
| Partition utilization | stated as routed | 55.3% as routed (cells, taps and macros over the core), 54% planned | design targets |
| Standard-cell power (sign-off power, macros and partitions left out) | at most 10% over release 1.3's | partition 10.04 mW against 10.42 [9.469]; top 16.54 mW against 15.40 (open) [14.002] | sign-off power |
| Power | stated | partition 88.166 mW, top 380.325 mW [87.592, 375.493] | sign-off power |
| Equivalence, final netlists | every compare point proven | both levels proven | `make lec-final` |
| Whole-die DRC | no class of error beyond a stock block's | PASS at both levels: `prf_part` 33,530 markers in 9 stock rules, `milo_prf` 398,173 in 13 | `make drc-whole` |
| Rehearsal ECOs | SIGNOFF PASS with `frozen`, netlists proven | SIGNOFF PASS at both levels (29 and 30 checks); top netlist proven, partition proof inconclusive (open) | `make eco-rehearsal` |
| Hand-off views | within 2 ps of the sign-off-extracted level, every port, SS, TT and FF | 0.7 ps at most (top), 1.1 (partition) [1.3, 0.9] | `make handoff` |
| Spare cells | 1.5% to 3% of standard-cell area; every logic cell within 15 um (partition) and 20 um (top) of a complete group | partition 2.575%, 13.52 um, 28 of 28 groups complete; top 1.795%, 41 of 43 groups complete, 21.15 um at worst, 21 cells beyond 20 um (open) [2.744%, 13.25; 2.234%, 18.43] | `make spares-part`, `spares-top` |
| Partition port arrivals against the min budgets, register files derated 10% | at least 5 ps | 17.0 ps least, at `rst_n` [5.6] | `make port-arrivals` |
| Cells | about 94,000 (estimate) | 88,357 placed over both levels (35,749 top and 4 x 13,152) | design targets |

## What is closed and what is open

The figures above come from the build of runs/r38_flat_timing_limit_and_derate:
layouts with the flow of commit 49f7b14, whose flow files equal those of
every later commit, and runs of commit ba649ef. Later commits change
records and documents.

Closed: the specification with release 2.0's identification word, the RTL
with the word and its revision bits, the reference model, the testbench
(twelve runs, 100% of lines and branches, the mutant bars met on both
levels), both levels from synthesis to GDS on release 1.3's outlines with
crosstalk counted in every repair and the noise cures on, both levels'
whole runs and release runs, the crosstalk target over both levels in
func and shift, flat timing over both levels against its +5 ps target
with the register files derated as sign-off derates them, the whole-die
DRC of both levels, the equivalence of both final netlists, both
rehearsal ECOs' sign-off runs and the top's rehearsal proof, the design
targets of cell budgets, IR and utilization, the partition's power bound,
the partition's port arrivals, the skew split, the revision bits in both
netlists, the hand-off views with their checks, CI, and `signoff lock`.

Open, each in signoff/pending with its figure:

- The top's standard-cell power, 16.54 mW against the bound of 15.40 mW:
  the noise cures sharpen nearly every net of the spine. With the cures
  off in the global-route repair alone, setup with crosstalk missed by
  23.4 ps in the level (runs/r35_crosstalk_closure). Release 1.1's
  targets (9.118 and 13.03 mW), missed by releases 1.1 to 1.3 (partition
  9.442 to 9.469 mW, top 13.996 to 14.312 mW), are replaced by this bound.
- The top's spare cells: two of its 43 groups have cells more than 3 um
  from their centre (g34 and g41), so they no longer count as complete,
  and 21 logic cells, buffers that the noise cures added in the spine, lie
  up to 21.15 um from a complete group against the 20 um of the plan.
  `make checks` fails on it, and its failing case cannot run on a layout
  that fails. The cause was not looked into.
- The spine's mean register arrival, 15.2 to 18.7 ps behind the
  partitions at SS and 9.4 to 12.7 ps at FF (runs/r36_spine_clock_release_2_0).
- The proof of the partition's rehearsal netlist (`make lec-eco-part`)
  ends inconclusive: the rehearsal moves a register onto a spare flop, and
  with the registers free the proof pairs no register with it. The same
  proof started from a reset (`rst_n` low for two cycles) ended
  equivalent by hand; the target was left as it is. `make signoff` fails
  on this item and on `make checks`.
- Two rows marked "tool:", because the sign-off command draws its DRC
  windows with weight on the windows that hold cells: 36 of 104 windows in
  the partition's run and 119 of 595 in the top's, again on this build's
  runs. The project's whole-die check stands in.

Weak points: skew is 99.9 ps at SS against 100 ps, and flat hold at FF
+6.99 ps without crosstalk (1.99 ps over its target) and +3.15 ps with it. The router's crosstalk
model counts each net's wire, not its extracted couplings, so its figures
are a bound (doc/integration.rst, section Crosstalk). The top's mutant
check leaves two survivors, a clock gate's scan enable inverted, which
changes no output (runs/r13_top_mutant_survivors), and a revision bit's
gate input stuck at 1 on a bit that is 0, which changes no output either
(runs/r34_identification_word_in_rtl).

## Building

You need the machine's tools: `signoff` (the project's sign-off command),
the synthesis, router, simulator and equivalence tools that tools/README.rst
names, the ASAP7 platform at `$FLOW_HOME/platforms/asap7`, KLayout's Python
module for the GDS merge, ImageMagick for the pictures, Python 3 with
pytest, and Debian's rumur for `make model`. build/ may be a link to a folder
of your choice.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model and script tests, lock, design, bench, coverage and mutants on both levels, synthesis of both levels, placement of the partition with its checks, equivalence of its netlists, scan shift and four-state checks, and the early sign-off checks of both levels |
| `make signoff` | Both levels from the sources to GDS, then their whole sign-off runs, the project's checks, the crosstalk measurement, the whole-die DRC of both levels, the hand-off views, the rehearsal ECOs with their sign-off runs and proofs, and the proofs of both final netlists, as four streams side by side; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv from its runs |
| `make signoff-part` | The partition alone, from the sources to its whole sign-off run |
| `make checks` | The project's own checks on the built layouts: scan shift at both levels, the four-state run, the design targets, flat timing with the clock figures over both levels, the power breakdown, the spares of each level, the partition's port arrivals, the skew split and the revision bits, with their failing cases |
| `make crosstalk` | Flat timing over both levels with and without the router's crosstalk-aware timing, on the whole runs' extraction, with the crosstalk of the nets into and over the partitions and of the partition's write-back nets; `make crosstalk-try` runs it on sign-off's extraction alone, ahead of the whole runs |
| `make lec-final` | Equivalence of both levels' final netlists with the RTL |
| `make eco-rehearsal` | The rehearsal metal-only ECO of each level on its released layout, each variant's whole sign-off run and the proof of its netlist |
| `make handoff` | The hand-off views of both levels (doc/integration.rst), with their checks; `make handoff-cases` shows each check failing on a bad input |
| `make drc-whole` | The flow's DRC deck over each level's whole die, flat in tiles of 20 um on six jobs, judged against the rules of the level's whole sign-off run |
| `make ir-feed`, `make ir-pin-model` | The top's IR drop fed at a chip-level M8 grid, and with the partition's supply pins stated one a strap (outside `make signoff`) |
| `make model` | The Murphi models (outside CI) |

tools/ holds everything that names the tools themselves.
