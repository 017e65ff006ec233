# Bilaspur-MTR

Bilaspur-MTR is the memory-transaction reconstructor of a UALink protocol analyzer. It watches
eight x4 links, pairs every response with its request in an outstanding table of 1,024 entries
per link, measures latency into histograms, and reports protocol violations as 64-bit records
merged into one 128-bit valid/ready stream. It is built in ASAP7 for an 800 MHz core clock as
two levels: the link partition `mtr_link`, hardened once and placed eight times, and the top
`mtr_top` with the shared logic (record merge, time stamp, violation counters, register port,
IEEE 1149.1 TAP and MBIST controller). The design holds 88 SRAM macros.

The partition's layout is in [doc/images/mtr_link_routed.png](doc/images/mtr_link_routed.png).
The specification is [doc/plan.rst](doc/plan.rst), the port and register behaviour
[doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration
[doc/integration.rst](doc/integration.rst).

**Release 1.2.1: commit 78211b1, signed off at commit 01c650a.** The design and layouts are
those of release 1.2.1. Both levels are signed off with power and static drop taken over the
peak workload alone, the window of the workload run in which every link carries four messages a
cycle and both histogram lanes update in every cycle ([doc/plan.rst](doc/plan.rst), section
Power and drop). `make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release` from a clean checkout of
01c650a, placed beside the locked set, builds release 1.2 from RTL to GDS, applies the
metal-only change of release 1.2.1 to its routed partition, and signs off the changed partition
(`signoff/mtr_link_eco.toml`, run `link-017`) and the top on the changed partition's views and
merged GDS (`signoff/mtr_top_eco.toml`, run `top-017`): both SIGNOFF PASS (30 and 31 checks)
with the lock, the frozen tables, the goals, the levels and the record judged, and every own
check of release 1.2.1 passed in the same run, 123 minutes in all. `make signoff-1.2
SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release` in a second clean checkout of the same commit signs off
release 1.2's own configurations (`signoff/mtr_link.toml` and `signoff/mtr_top.toml`, runs
`link-017-r1.2` and `top-017-r1.2`): both SIGNOFF PASS (29 and 30 checks), and every own check
of release 1.2 passed in the same run, 113 minutes in all. The run record is
[runs/017_power_over_the_peak_window.rst](runs/017_power_over_the_peak_window.rst).

| figure | over the whole workload run (`link-016`, `top-016`) | over the peak workload's window (`link-017`, `top-017`) | limit |
|---|---|---|---|
| window | 0 to 47,930 ns | 1,675 to 9,810 ns (`FIGURE peak_start_ns`, `FIGURE peak_end_ns`), 6,508 core cycles | |
| power of a partition at SS | 73.7 mW | 75.4 mW (68.5 mW of it SRAM) | |
| power of the block at SS | 594.1 mW | 608.4 mW | |
| partition drop, VDD / VSS | 0.28% (the worse rail) | 0.256% / 0.282% | 0.4% |
| top drop, VDD / VSS | 1.75% / 1.69% | 1.794% / 1.732% | 2.0% |
| sum of both levels | 2.03%, each level's worse rail | 2.050% VDD, 2.014% VSS; 2.076% with each level's worse rail (`make check-targets`) | 2.4% |

Release 1.2.1 adds `LINK_STATUS` bit 3, `overflow_seen`, to every partition: it is set in each
core cycle in which a record of the link is lost (to the one-per-cycle choice, a full FIFO or
the FIFO flush at MBIST start, also while `OVERFLOW_COUNT` is saturated), cleared by a write to
`OVERFLOW_COUNT`, and reset by `core_rst_n` only ([doc/interface.rst](doc/interface.rst)). The
change is a metal-only ECO on release 1.2's routed partition: the RTL, model and testbench
changes are patches in [eco/](eco/) that make applies to copies under `build/eco/src`, and the
stage `flow/mtr_link/metal_eco.tcl` maps the logic from its gate table
(`flow/mtr_link/eco_gates.tsv`) onto 14 combinational spares and the spare flop of clusters 19
and 21, taps the netlist's existing read condition of `LINK_STATUS` (design review R30), and
routes only the 28 changed nets on M2 to M4 while every other wire is held. No cell is added,
removed, moved or resized, and a chip on release 1.2's base layers takes the change with new
masks of V1, M2, V2, M3, V3 and M4 inside the partition ([doc/integration.rst](doc/integration.rst),
section Release 1.2.1; [doc/plan.rst](doc/plan.rst), section Overflow flag of release 1.2.1).
Releases 1.2 (9cfca96), 1.1 (6f784eb) and 1.0 (913ea84) still build from their own commits.

| figure | release 1.2 (`link-015`, `top-015`) | release 1.2.1 (`link-017`, `top-017`) | target of release 1.2.1 |
|---|---|---|---|
| sign-off | SIGNOFF PASS, both levels | SIGNOFF PASS with `--release`, the changed partition (30 checks) and the top on it (31) | SIGNOFF PASS with `--release` |
| equivalence | CI's proof and sign-off's check | sign-off's `equiv` against the resynthesized patched RTL and `rtl` against the patched RTL pass | both pass |
| cells | 24,176 placed in the partition | 24,176: none added, removed, moved or resized (frozen figures 0) | none |
| wiring | — | 28 nets changed (14 new, 11 branches of existing nets, 2 spare ties, 1 net whose pin moved), nothing on M5 and above; removed wire only on the two ties (103 pieces) and on the one net whose pin moved (2 pieces) | only the changed nets, listed with their count |
| partition timing, sign-off | setup +82.2 ps at SS, hold +14.5 ps at FF | setup +82.2 ps at SS, hold +14.5 ps at FF, every mode; new paths in the stage's timing: into the flag's register +571.8 / +36.9 ps, into `rb_rdata[3]` +184.2 / +84.4 ps (setup at SS / hold) | at least +70 ps and +10 ps |
| top timing, sign-off | setup +170.2 ps at SS, hold +18.6 ps at SS and +5.1 ps at FF | setup +170.2 ps at SS, hold +18.6 ps at SS and +5.1 ps at FF | at least +30, +5 and +5 ps |
| flat timing | setup +81.5 ps at SS, hold +18.6 / +7.8 ps at SS / FF | setup +81.5 ps, hold +18.6 / +7.8 ps | at least +20 and +5 ps |
| scan and MBIST on the final netlists | PASS, 136 chains, 44,560 flops | PASS: scan shift through 136 chains and 44,560 flops with the changed partition in its eight places (16 chains and 5,065 flops alone); both memory test runs BENCH PASS; chain lengths and order equal release 1.2's | pass, chains unchanged |
| coverage, mutants (patched RTL) | 99.2% / 98.9%, 96.7% | 99.2% / 98.9% lines and branches, 96.7% of all and 95.0% of control mutants caught | the limits' bars (90%, 85%, 70%) |
| spares | 22 clusters whole, reach 17.36 um | 15 used spares marked in the plan (clusters 19 and 21), the other 271 held as before; reach 17.36 um with every cluster, 47.71 um with clusters 19 and 21 left out | used marked, rest held, reach before and after |
| abstract | — | the partition's LEF equal to release 1.2's, pin for pin | unchanged |

![partition around link_regs after the change](doc/images/mtr_link_eco.png)

## Release 1.2

**Release 1.2: commit 9cfca96**, signed off in runs `link-015` and `top-015` and again over the
peak workload's window in runs `link-017-r1.2` and `top-017-r1.2` (SIGNOFF PASS with `--release`, 29 and 30 checks). The run
record is [runs/015_spare_cells_and_release_1_2.rst](runs/015_spare_cells_and_release_1_2.rst).

Release 1.2 adds spare cells to both levels, so that a chip team can make a small change of
function in the metal and via layers alone (design review R26 to R29). Every cluster holds two
inverters, two NAND2, two NOR2, an AOI22, an OAI22, an AO22, an XOR2, a x4 buffer and a tie-low
cell, in RVT, with every input on the tie and every output unloaded, and a scan flop of the
function's own master stitched into the chains; strip clusters carry no flop, and the cluster
nearest the TAP holds one `tck` flop of each edge instead. The partition has 22 clusters on its
free rows (286 cells, 28.55 um2) and the top 164 in its hub, spine, notch strip and strips
(2,097 cells, 199.91 um2). Neither the RTL, the outline, the slot map nor any pin changed. The
specification derives the clusters by region ([doc/plan.rst](doc/plan.rst), section Spare
cells), and the integration notes say how a metal-only fix is planned from the spare lists in
the hand-off set ([doc/integration.rst](doc/integration.rst), sections Spare cells and Release
1.2). Release 1.1 is commit 6f784eb (runs `link-014` and `top-014`) and release 1.0 is commit
913ea84 (runs `link-013` and `top-013`); each still builds from its own commit.

| figure | release 1.1 (`link-014`, `top-014`) | release 1.2 (`link-015`, `top-015`) | target of release 1.2 |
|---|---|---|---|
| spare clusters | none | every planned cluster whole: partition 22 (286 cells, 28.55 um2), top 164 (2,097 cells, 199.91 um2: hub 50, spine 52, notch strip 26, strips 36, channels none) | every planned cluster whole in both levels |
| reach to a whole cluster, worst cell of each region | none | partition rows 17.36 um; hub 15.88, spine 16.39, notch strip 17.15 um (bar 20); north, west, south and east strips 26.57, 23.76, 25.16, 19.14 um (bars 32.69, 28.64, 28.64, 28.29); channels hold no cell | within each region's bar (`make check-spares`) |
| chains | partition 16 of 315 to 316, top 8 of 489 to 490 | partition 16 of 316 to 317 (22 spares), top 8 of 505 (127 spares: 124 core_clk, 3 cfg_clk) with one lockup latch; scan shift simulation of the final netlists PASS through 136 chains and 44,560 flops | every scanned spare on a chain, balanced within one flop |
| partition utilization | 53.0% | 53.0% of the function (52.97%), 53.21% with spares | the function's 53.0% |
| placed cells, function and spares | 24,121 and 24,580 | partition 23,890 + 286 = 24,176; top 24,941 + 2,097 = 27,038 | within 52,000 and 28,000 |
| top setup at SS in sign-off, every mode | +138.5 ps | +170.2 ps, link 1's message inputs | at least +30 ps |
| flat timing setup at SS, hold at SS and FF | +34.9, +17.2, +7.2 ps | +81.5 ps (a bank's read address inside each partition), +18.6 and +7.8 ps (the top's violation counters) | at least +20, +5 and +5 ps |
| trunk skew, hierarchy skew | 14.4 ps, 41.6 ps | trunk 3.8 ps at SS and 14.2 ps at FF; hierarchy 40.5 and 52.7 ps over 44,485 registers, the spare flops among them | within 20 ps and 100 ps |
| the ECO stage's share of the top's setup | 0 ps | 0 ps (+147.5 ps before and after it, flow timing) | at most 10 ps |
| equivalence | CI's proof and sign-off's check pass | both pass with the spares in the netlists | both pass |
| message nets over a partition | none | none (64 partition chain wires) | none |
| power at SS over the peak workload's window | not measured over the window | 608.4 mW (`top-017-r1.2`); spares 0.23 mW (0.04%): 0.017 mW in each partition and 0.098 mW at the top, nearly all in the spare flops' clock pins | reported, with the spares' share |

![spare clusters of the partition](doc/images/mtr_link_spares.png) ![spare clusters of the top](doc/images/mtr_top_spares.png)

The figures of the next section come from release 1.2's runs `link-015` and `top-015` (commit
8992afd), except where a row names another run. Release 1.2.1's runs `link-017` and `top-017`
give the same slacks and areas. The partition's RTL is unchanged since the freeze at 4d7bafc; its build
changed for the spares, and `make check-link-keys` holds it to the stage keys of the release
build. The top's RTL changed once after the freeze, for boundary scan through the pad ring
(design review R18 to R23). Run records are in [runs/](runs/table.rst).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, functional and MBIST | 800 MHz (1.25 ns), SS 0.63 V 100 C, 5% OCV | partition: setup +82.2 ps at SS, hold +14.5 ps at FF; top: setup +170.2 ps at SS, hold +5.1 ps at FF; all four modes, three corners | `link-015`, `top-015` |
| flat timing of both levels | setup and hold in every mode at SS and FF | setup +81.5 ps at SS, hold +18.6 ps at SS and +7.8 ps at FF, every mode; link 1's message inputs +179.2 ps at SS | own check `make check-flat-timing` on both runs' netlists and SPEF |
| scan shift and capture | 100 MHz at SS and FF | setup +8.84 ns, hold +14.5 ps (partition); setup +1.02 ns, hold +5.1 ps (top) | `link-015`, `top-015` |
| uncertainty, derates, port budgets | 35/8 ps; 5%; 560/500/2200/8000/7000 ps; boundary register ports 6 ns with -5 ns minimum | sdc, constrained and exceptions checks pass at both levels | `link-015`, `top-015` |
| skew within a partition | 80 ps (designed to 60) | 22.2 ps alone, 25.7 ps in flat timing | `link-015`, flat timing |
| skew through the hierarchy | 100 ps (20 ps for the trunk) | 40.5 ps at SS, 52.7 ps at FF over every core_clk register of both levels, spare flops included; trunk 3.8 ps at SS, 14.2 ps at FF; sign-off's top skew 40.5 ps | flat timing, `top-015` |
| clock-pin slew | 60 ps at TT | partition 42.2 ps, top 39.8 ps | `link-015`, `top-015` |
| partition utilization | 53% at RTL freeze | 53.0% on the placed partition (cells, taps and macros over the core), the function's as at the freeze; 53.21% with the spares | own check `make check-targets`; spare stage report |
| SLVT share | at most 32% | partition 1.9%, top 2.6% of placed cells | `make check-targets` |
| static drop | 0.4% partition, 2.0% top, 2.4% in all at the peak workload | over the peak workload's window (1,675 to 9,810 ns of `test=workload`): partition 0.256% VDD, 0.282% VSS; top 1.794% VDD, 1.732% VSS; sum 2.050% VDD, 2.014% VSS, and 2.076% with each level's worse rail; power 75.4 mW a partition, 608.4 mW in all | `link-017`, `top-017`, `make check-targets` |
| sustained rate | 4 messages per link per cycle | 4000 per 1,000 cycles (`FIGURE msgs_per_kcycle`) | bench `test=workload` |
| input to record latency | at most 12 cycles | 7 cycles, asserted | bench `test=latency` |
| cells, partition | about 26,000 | 18,703 synthesized, 24,176 placed with taps, fill aside (23,890 of the function and 286 spares) | `link-015`, `make check-spares` |
| cells, top own logic | about 14,000 (ceiling 28,000 placed) | 16,438 synthesized, 27,038 placed (24,941 of the function and 2,097 spares) | `top-015`, `make check-spares` |
| macros | 88 | 11 per partition, 88 in all | — |
| scan | 16 chains per partition, 8 at the top, balanced within one flop | partition 16 chains of 316 to 317 flops (22 spares); top 8 chains of 505 (127 spares) with one lockup latch (core_clk to cfg_clk) | chain lists of the stitch stages, `make check-scan-link check-scan-top` |
| scan shift simulation | every chain of the final netlists | PASS at both levels: 136 chains, 44,560 flops, the spares among them, one lockup latch, flushed with 0s, 1s, alternating and scrambled bits, the partition's final netlist in its eight places | `make scan-sim-top SCAN_TOP_STAGE=final SCAN_LINK_STAGE=final` |
| SRAM enables held in scan shift | every read and write enable at 0 while `test_mode` and `scan_en` are 1 | PASS: no enable at any of the 88 macros' pins in 48 shift cycles with traffic arriving | bench `test=scan_hold` in `make sim` (not in sign-off's bench) |
| MBIST through the TAP | per-macro pass/fail and the first failing address | PASS on the final netlists of both levels, in two runs: a stuck-at-0 cell in link 3 bank 5 with stuck-at-1 cells in link 0's 11 macros, and the same stuck-at-0 cell with a stuck-at-1 cell in all 88 macros; each macro's result and first failing address checked | `make check-mbist-gates`, both runs in `make signoff` |
| boundary register through the pad ring (R18 to R20, R22, R23) | `EXTEST` and `SAMPLE/PRELOAD` with exact bit counts, `tdo_en` in all 16 states, five `tms`-high clocks with `tck` stopped, the pad ring's `tck` 5 ns late and early | PASS; the variants with rising-edge update stages and with controls decoded from the state fail as they must | bench `test=tap`, `make sim-tap-variants` |
| die area, fixed at RTL freeze | partition at most 13,093 um2, top at most 248,864 um2 | 13,092.2 um2 and 248,863 um2 | goals of `link-015`, `top-015` |
| no unknown control output after reset (R1, R21) | four-state simulation | PASS, also every TAP output from an unknown TAP state with `trst_n` low | `make sim4` |
| coverage | 90% lines and branches | partition 99.2% / 98.9%, top 99.0% / 98.5% | `link-015`, `top-015` |
| mutants | 85% of all, 70% of control | 96.7% of all and 95.0% of control at both levels | `link-015`, `top-015`; survivors in [runs/005](runs/005_rtl_freeze.rst) |
| DRC, LVS, routing | no marker beyond a stock block's | partition: 0 router markers, DRC (36 of 136 windows) and LVS pass; top: 0 router markers, DRC (506 of 2,530 windows) and LVS pass, no message wire over a partition (`make check-over-partitions`) | `link-015`, `top-015` |

## Outline

For the limits, from the routed layouts of `link-015` and `top-015` (`DIEAREA`), unchanged since release 1.0:

- partition `mtr_link`: die 78.462 x 166.860 um, 13,092.2 um2, core 74.142 x 162.540 um inside a
  2.16 um margin; 53.0% utilization of the function on the placed partition, 53.21% with spares;
- top `mtr_top`: an L in a bounding box of 548.64 x 453.60 um with the northeast notch of
  274.32 x 226.80 um (inner corner at 274.32, 226.80 um) left to the capture controller,
  186,647 um2 (sign-off's die area counts the bounding box, 248,863 um2).

## Releases and the hand-off set

Release 1.2.1 is commit 78211b1, signed off over the peak workload's window at 01c650a. From a
clean checkout (with the locked set beside it, so that sign-off's lock check applies):

    make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release     # release 1.2 to GDS, the metal-only change, release sign-off, own checks
    make handoff HANDOFF_RUN="link-017 and top-017" \
        HANDOFF_BEFORE_LINK=RUN_1.2_LINK HANDOFF_BEFORE_TOP=RUN_1.2_TOP  # release 1.2.1's set in build/handoff-1.2.1

The set's timing before the change comes from release 1.2's sign-off runs, which `make signoff`
of release 1.2.1 does not make: name their folders (by default `build/signoff/mtr_link` and
`build/signoff/mtr_top`, which `make signoff-1.2` writes). The set in
[runs/handoff_excerpt.rst](runs/handoff_excerpt.rst) was built from runs `link-016` and `top-016`
with runs `link-015` and `top-015` before the change. Runs `link-017` and `top-017` read the
same slacks, areas and counts as runs `link-016` and `top-016`.

`make handoff HANDOFF_RELEASE=1.2` builds release 1.2's set in `build/handoff-1.2`, and
`make signoff-1.2` signs off release 1.2's own configurations. Release 1.2.1's set holds the
changed partition's GDS, netlist, Liberty at SS, TT and FF, SPEF and SDC, its LEF compared with
release 1.2's (reported equal), the top's GDS merged again with it and the top's own files of
release 1.2, the constraint files written and read back on the new views, the spare list with
the 15 used spares marked, and an `eco/` folder with the gate table, the changed nets by kind
and their count, the masks that changed (V1, M2, V2, M3, V3 and M4; base layers and every layer
above M4 unchanged) and both levels' timing before and after. As for release 1.2, it holds the
chain lists, the TAP instruction table, the scan shift and memory test results on the final
netlists, and a manifest with each file's size and checksum, the commit and the sign-off runs
(integration notes, sections Hand-off set and Release 1.2.1; excerpt in
[runs/handoff_excerpt.rst](runs/handoff_excerpt.rst)).

## Test command

    .ci/run        # installs what is missing, then runs: make test

`make test` runs six parts side by side, each in a make of its own and with its share of 15
cores: sign-off's function checks (lock, design rules, bench, coverage, mutants) at the top and
at the partition; the partition's flow through global placement with its failure checks, the
equivalence check of that netlist with the RTL, the spare check on the stitched partition,
the floorplan and scan target checks, the top's
pins held to their sides, link order and slot map, and `signoff run --early` on both levels;
every testbench run in the simulator (`make sim`, which adds `test=scan_hold`), the survivor
proofs and the own checks on small broken inputs; and the four-state reset simulation with the
TAP variants (`make sim4 sim4-variants sim-tap-variants`); and sign-off's lock, design and
bench checks of release 1.2.1's partition configuration on the patched RTL and testbench
(`make eco-sources`, then `signoff run signoff/mtr_link_eco.toml --only lock,design,bench`).
The checks part also runs the self-tests of release 1.2.1's own checks. A part that fails
fails `make test`, and every part runs to its end. `.ci/run` in a clean clone of 9516cb8 with an
empty HOME, on all 15 cores of this machine with nothing else running, passed in 750 s for
`make test`, 12 minutes 30 s in all (6,713 CPU seconds in its parts): TAP variants 748 s, the
top's function checks 727 s, the partition's 645 s, the checks 446 s, the layout part 431 s,
and release 1.2.1's function checks 425 s.

| target | what it does |
|---|---|
| `make sim` | every testbench run in the simulator |
| `make sim-tap-variants`, `make sim4-variants` | copies of the TAP broken on purpose (`tests/variants/`); each target passes only if the tap or four-state run fails on every copy with the expected message |
| `make model` | the Murphi models of the tag protocol and the table pipeline (needs the `rumur` package; outside CI) |
| `make link-views` | the partition from RTL to GDS and its hand-off views (LEF, Liberty SS/TT/FF, netlist, SPEF, SDC) |
| `make top-views` | the top to GDS on the partition's views, and its own hand-off views |
| `make top-links`, `make top-usage-map` | each link's message inputs timed at the top with link 1's route in full; the share of routing tracks used, by tile and by region, as a picture |
| `make prove-survivors` | formal proofs that the surviving mutants equal the RTL (`prove-survivors-selftest`: each proof fails on a change that is not equivalent) |
| `make eco-sources`, `make eco-synth` | the patched RTL, model and testbench of release 1.2.1 under `build/eco/src`, and the patched partition resynthesized by the partition's own synthesis rule |
| `make link-metal-eco` | release 1.2.1's metal-only change on release 1.2's final partition of the same build, its GDS, and `check-eco-wiring` (net by net against release 1.2; `check-eco-wiring-selftest` on broken layouts) |
| `make sim-eco`, `make sim4-eco` | every patched testbench run on the patched RTL, each flag test on its own; the four-state run with the flag among the signals that must be known |
| `make check-spares-eco`, `make link-eco-picture` | the spare check on the changed partition with its used marks; the picture of the partition around `link_regs` |
| `make signoff` | release 1.2.1 from a clean checkout: release 1.2's levels to GDS, the metal-only change, the changed partition's views, the top's GDS merged again, both release 1.2.1 sign-off runs and the project's own checks (`make signoff-1.2` does the same for release 1.2's configurations) (`SIGNOFF_JOBS=N` sets sign-off's parallel jobs, `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_ARGS=--release` judges the release bars; `make check-link-keys` holds the partition's build to the signed-off one; `make check-over-partitions` counts the top's nets over a partition and fails on a message net) |
| `make report-clock-arrival` | the mean arrival of each clock at the top's registers, from which the port budgets count, at SS and FF on a top sign-off run (`FINAL_TOP` names its folder, `ARRIVAL_VIEWS` the partition's views) |
| `make check-spares` | each routed level held to its spare plan: clusters whole and in place, inputs tied, outputs unloaded, spare flops on their chain and planned clock, reach by region (`check-spares-link-placed` on the stitched partition, `check-spares-selftest` on broken inputs); `make report-spare-power` gives the spares' share of sign-off's power |
| `make link-spare-map`, `make top-spare-map` | pictures of each level's spare clusters by flop clock |
| `make handoff` | release 1.2.1's hand-off set in `build/handoff-1.2.1` (`HANDOFF_RELEASE=1.2` for release 1.2's in `build/handoff-1.2`), from the final layouts and their sign-off runs, which it makes first where they are missing ([integration notes](doc/integration.rst), section Hand-off set; `make handoff-selftest` shows its checks failing on broken inputs) |

## Tools

The build needs the machine's installed tools: the `signoff` command (sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD (pictures), KLayout (GDS), Verilator, Python 3, GNU make, ImageMagick (pictures), and
`rumur` for `make model`. Paths to the ASAP7 kit come from `FLOW_HOME` and `PDK_ROOT`.

## Closed and open

Closed:
- specification, interface, integration notes and the review table with the later cases R12 to
  R29 ([doc/](doc/plan.rst)), boundary scan through the pad ring, release 1.1's floorplan and
  release 1.2's spare cells included;
- Python reference model and the Murphi models of the tag protocol and the table pipeline
  (`make model`, outside CI; the larger pipeline configurations did not finish and are listed in
  the models' README). Neither models the TAP, which the testbench checks against a controller
  model of its own;
- the whole RTL at full size (`BANKS` = 8) and the testbench with twelve sign-off runs and a
  thirteenth in `make sim`, coverage and mutants above their bars; RTL freeze at commit 4d7bafc
  ([runs/005_rtl_freeze.rst](runs/005_rtl_freeze.rst)), with the one later change of the TAP
  ([runs/013](runs/013_boundary_scan_and_release.rst));
- the partition from RTL to GDS with scan stitched by placement, clock tree, routing, ECO stage
  and hand-off views, signed off (SIGNOFF PASS, release run `link-015`);
- the top from RTL to GDS on the partition's views: L floorplan with release 1.1's slot map and
  no message wire over a partition, scan stitching with a lockup latch, clock trunk, routing,
  ECO stage, power grid from the bumps, and hand-off views, signed off (SIGNOFF PASS, release
  run `top-015`);
- spare cells in both levels (22 clusters in the partition, 164 at the top), inserted after
  global placement by `flow/lib/spares.tcl` from each level's region table, on the chains and
  held to the plan by `make check-spares` on both routed levels (in `make signoff`) and on the
  stitched partition (in CI), with a self-test in CI;
- `make signoff` from a clean checkout: both levels to GDS, the metal-only change, both whole
  sign-off runs and the own checks (123 minutes for release 1.2.1 at 01c650a on this machine, with sign-off at 7 jobs beside a second release run);
- flat timing of both levels, the scan shift and MBIST simulations on the final netlists, the
  four-state reset simulation, the SLVT share, the summed drop and the partition's utilization;
- the hand-off set (`make handoff`, below) with the spare lists, release 1.0 (913ea84), release
  1.1 (6f784eb) and release 1.2 with every target of that release met
  ([runs/015](runs/015_spare_cells_and_release_1_2.rst));
- release 1.2.1, the overflow flag in `LINK_STATUS` as a metal-only change on release 1.2's
  routed partition: patches in `eco/`, the patched testbench's eleven flag tests, the stage
  `flow/mtr_link/metal_eco.tcl` with its gate table, the spare plan's used marks read by the
  spare check, sign-off of the changed partition and of the top on it with frozen tables, and
  its hand-off set, with every target of that release met
  ([runs/016](runs/016_metal_only_overflow_flag.rst));
- power and static drop over the peak workload's window at both levels, for release 1.2.1's
  configurations and release 1.2's, each within its share, so neither grid changed
  ([runs/017](runs/017_power_over_the_peak_window.rst)), and the documents' gaps against the
  design (register port, `TIME_LOW`, record merge, MBIST timing, the sweep at MBIST start,
  `viol_inc`, the notch pins and the port budgets' reference).

Open: nothing is listed in the pending list, [tb/pending](tb/pending), which stands beside the testbench in the locked set.

Weaknesses and notes:
- Release 1.2.1 uses spares of two clusters (19 and 21), where the plan and design review R31
  asked for four or more of the clusters nearest `link_regs`: with the netlist's read condition
  tapped and the registers' complement outputs, the logic needs 14 combinational spares and the
  flop, which the two clusters nearest the source registers and `rb_rdata[3]` hold. Clusters 18
  and 20 stay whole. With 19 and 21 left out, the partition's worst reach to a whole cluster
  is 47.71 um (2,149 function cells beyond the 20 um bar) in the northeast of the rows.
- The change removed existing wire in two places besides the used spares' ties: the net
  `u_regs._0264_`, whose only sink pin (the input of `rb_rdata[3]`'s data inverter) moved to
  the new logic, was routed again whole (2 old pieces). A change of function on an existing
  path must move at least one pin, and a wire left on a moved pin would short.
- Sign-off's frozen table names in `layers` the layers that must not change, so the changed
  partition's table lists V4 and every layer above it, leaving M1 to M4 and V1 to V3 free. The
  top's own layout is release 1.2's file, and sign-off refuses a frozen start equal to the
  judged file, so the top of release 1.2.1 is judged on a copy behind one DEF comment line and
  held to the original in every kind and on all 20 layers.
- The testbench cannot reach the faulty read terms of design review R30 from the top's pins,
  because the register bridge keeps one access outstanding and masks `rb_rdata` with `rb_ack`;
  only sign-off's equivalence catches them. `test=flag_saturated` presets the counter through
  a probe that reaches into the RTL, so it runs in `make sim-eco` only, not in sign-off's bench
  or on a netlist. The flag always equals `OVERFLOW_COUNT != 0` in every reachable state.
- The firmware cannot tell release 1.2.1 from release 1.2 by the `ID` register, and bit 3
  reads 0 on release 1.2.
- The partition's views of release 1.2.1 are written from the changed layout; the top's own
  Liberty and LEF views are release 1.2's, which were written with release 1.2's partition views.
- Sign-off's bench runs, which its mutant check replays, plant a stuck-at-1 cell in all 88
  macros and a stuck-at-0 cell in all 88, so none of them has some macros failing and others
  passing (the `tap` run's memory test has all passing). The own memory test on the final
  netlists keeps that case: stuck-at-1 cells in link 0 and a stuck-at-0 cell in link 3's bank 5.
- Four mutants survived sign-off's draws in `link-015` and `top-015`, the same four as in
  runs 011 to 014. `make prove-survivors`, in CI, proves three of them equal to the RTL: the check unit's limit
  difference with bit 1 stuck at 0 (every output and register), the table bank's age compare
  turned from `>= 0` into `>= 1` (by k-induction, from the first clock edge, with the SRAM
  wrapper cut), and the sweep pointer whose increment wins over its clear (with every reset
  held two cycles or more, except the sweep's row output in the second cycle of a reset, when
  the sweep reads nothing). The fourth, an SRAM read enable tied to 1, is caught by the
  testbench run `test=scan_hold` (in `make sim` and CI), which checks at the macro pins that
  scan shift holds every enable at 0. Sign-off's design check does not let its bench reach
  inside the design, so sign-off cannot run it and still counts all four as survivors
  ([runs/012](runs/012_scan_hold_and_memory_test.rst)).
- Sign-off adds the specification's SRAM estimate (2.0 and 1.2 mW a macro) to the power that
  the macro models' Liberty views already give, so it counts 68.5 mW of SRAM power a partition
  where the specification takes 19.6 mW. The drop figures rest on that larger power, and on
  each partition's current drawn along its centre line, as sign-off models a hardened block.
- Power and drop are taken over the peak workload's window of a zero-delay simulation, so glitch
  power is left out (sign-off's note), and the requirements' 1.25 times the peak workload is met
  through the linear scaling of static drop (2.4% at the peak), not by a run at that load.
  Releases 1.0 and 1.1 were not signed off over the window.
- Timing and power of paths through the SRAM macros are estimates: their views are typical only.
- Link 1's message inputs are the top's longest route, up to about 260 um from the west edge
  with two repeaters in the spine, and are judged against the partition's own setup arcs rather
  than the 100 ps of top wiring in its budget (design review R25): +170.2 ps at SS in sign-off.
  The spine's west end and the west strip carry two links' message wires; their busiest tile,
  at link 0's pins, uses 76.7% of its M4 and M6 tracks without the straps
  ([runs/014](runs/014_slot_map_and_release_1_1.rst)).
- The top's worst hold in sign-off is +5.1 ps at FF (release 1.1: +7.2 ps), on link 7's message
  inputs against the hold arcs of the partition's timing view. Flat timing, which times the
  partition's own paths there, reads +7.8 ps at FF, on a path between the top's violation
  counters; the ECO stage mends the flow's hold to 8 ps.
- Spare cells: the metal-only change of release 1.2.1 is the only one tried, on the partition;
  none has been tried at the top. The spare flops carry no `dont_touch`, because the tree
  builder stops on a register it may not touch; the spare check holds each one's master, but
  the flow does not forbid a later repair to resize one. The three cfg clock spares stand in
  the notch strip beside the register block, not in the hub, whose 50 clusters all carry core
  clock flops for 875 function cells. The spare check judges the reach with every cluster and
  only reports it with the used clusters left out whole, although 11 of their spares are
  still free. With no function cell
  in any channel, the channels' reach without a bar was exercised by the self-test only.
- The boundary register runs are zero-delay simulations with the bench's register 5 ns late
  and early; the margins at the pad ring rest on the port budgets that sign-off times. The
  bench's boundary register has 12 cells and no control cells.
- The hand-off constraint files are written at SS, one per mode; read back at FF they time
  the top's hold at 3.9 ps against 4.6 ps with the project's own constraints and 5.1 ps in
  sign-off (reported in the set, not judged).
- DRC ran on the windows that sign-off draws (36 of 136 for the partition, 506 of 2,530 for the
  top), not on the whole die.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `link/` partition units, `top/` top units, `lib/` wrappers of kit cells, `models/` simulation models of the two SRAM macros |
| `tb/`, `tests/cases/` | self-checking top-level testbench, its case files and the pending list (`tb/pending`), locked with the limits |
| `tests/formal/` | proofs that the surviving mutants equal the RTL |
| `model/` | Python reference model and case generator; `murphi/` protocol and pipeline models |
| `constraints/` | SDC per level and mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | flow library and per-level setup, floorplan, grid, clock, ECO and view scripts |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design descriptions for sign-off |
| `scripts/` | the project's own checks (floorplan and scan targets, nets over partitions, spare cells, scan shift simulation, flat timing, targets), the routing-use and spare maps, the spares' power share and the hand-off set |
| `runs/` | table and records of the runs that decided something, sign-off figures in `signoff.csv` |
| `doc/` | specification, interface, review, integration notes, pictures |
