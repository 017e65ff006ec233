# Bilaspur-MTR

Bilaspur-MTR is the memory-transaction reconstructor of a UALink protocol analyzer. It watches
eight x4 links, pairs every response with its request in an outstanding table of 1,024 entries
per link, measures latency into histograms, and reports protocol violations as 64-bit records
merged into one 128-bit valid/ready stream. It is built in ASAP7 for an 800 MHz core clock as
two levels: the link partition `mtr_link`, hardened once and placed eight times, and the top
`mtr_top` with the shared logic (record merge, time stamp, violation counters, register port,
IEEE 1149.1 TAP and MBIST controller). The design holds 88 SRAM macros.

![routed top](doc/images/mtr_top_routed.png)

The partition's layout is in [doc/images/mtr_link_routed.png](doc/images/mtr_link_routed.png).
The specification is [doc/plan.rst](doc/plan.rst), the port and register behaviour
[doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration
[doc/integration.rst](doc/integration.rst).

**Release 1.0: commit 913ea84.** `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of commit 2720071, placed beside the locked limits, built both levels from RTL to GDS and
hand-off views in 107 minutes, and both whole sign-off runs, run with `--release`, ended in
SIGNOFF PASS with the lock, the die-area goals and the record judged: `link-013` (29 checks
passed) and `top-013` (30 passed). Every own check passed in the same run. Commit 913ea84
differs from 2720071 only in CI, one hand-off check and documents; in the same clone it left
every stage key unchanged, and `make handoff` built the hand-off set there. The run record is
[runs/013_boundary_scan_and_release.rst](runs/013_boundary_scan_and_release.rst).

All figures below come from runs `link-013` and `top-013` (commit 2720071), except where a row
names another run. The partition's RTL is unchanged since the freeze at 4d7bafc and its build
is the one signed off in run 012 (`make check-link-keys`). The top's RTL changed once after the
freeze, for boundary scan through the pad ring (design review R18 to R23): `EXTEST`,
`SAMPLE/PRELOAD`, the `bsr_` ports, `tdo_en`, and the TAP's update stages on the falling edge.
Run records are in [runs/](runs/table.rst).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, functional and MBIST | 800 MHz (1.25 ns), SS 0.63 V 100 C, 5% OCV | partition: setup +40.9 ps at SS, hold +13.6 ps at FF; top: setup +1.0 ps at SS, hold +4.4 ps at FF; all four modes, three corners | `link-013`, `top-013` |
| flat timing of both levels | setup and hold in every mode at SS and FF | setup +23.3 ps at SS, hold +0.1 ps at SS and +5.1 ps at FF, every mode | own check `make check-flat-timing` on both runs' netlists and SPEF |
| scan shift and capture | 100 MHz at SS and FF | setup +8.79 ns, hold +13.6 ps (partition); setup +1.02 ns, hold +4.4 ps (top) | `link-013`, `top-013` |
| uncertainty, derates, port budgets | 35/8 ps; 5%; 560/500/2200/8000/7000 ps; boundary register ports 6 ns with -5 ns minimum | sdc, constrained and exceptions checks pass at both levels; at SS the new ports keep +2.80 ns (`tdo_en`) and +3.78 ns (`bsr_extest`) | `link-013`, `top-013` |
| skew within a partition | 80 ps (designed to 60) | 20.5 ps alone, 23.1 ps in flat timing | `link-013`, flat timing |
| skew through the hierarchy | 100 ps (20 ps for the trunk) | 67.8 ps at SS, 44.6 ps at FF over every core_clk register of both levels; sign-off's top skew 49.8 ps | flat timing, `top-013` |
| clock-pin slew | 60 ps at TT | partition 42.8 ps, top 41.0 ps | `link-013`, `top-013` |
| partition utilization | 53% at RTL freeze | 53.0% on the placed partition (cells, taps and macros over the core) | own check `make check-targets` |
| SLVT share | at most 32% | partition 1.8%, top 11.2% of placed cells | `make check-targets` |
| static drop | 0.4% partition, 2.0% top, 2.4% in all at the peak workload | partition 0.28%; top 1.75% VDD, 1.69% VSS; sum 2.03% | `link-013`, `top-013`, `make check-targets` |
| sustained rate | 4 messages per link per cycle | 4000 per 1,000 cycles (`FIGURE msgs_per_kcycle`) | bench `test=workload` |
| input to record latency | at most 12 cycles | 7 cycles, asserted | bench `test=latency` |
| cells, partition | about 26,000 | 18,703 synthesized, 24,121 placed with taps, fill aside | `link-013` |
| cells, top own logic | about 14,000 (ceiling 28,000 placed) | 16,438 synthesized, 25,737 placed | `top-013` |
| macros | 88 | 11 per partition, 88 in all | — |
| scan | 16 chains per partition, 8 at the top, balanced within one flop | partition 16 chains of 315 to 316 flops; top 8 chains of 489 to 490 with one lockup latch (core_clk to cfg_clk) | chain lists of the stitch stages, `make check-scan-link check-scan-top` |
| scan shift simulation | every chain of the final netlists | PASS at both levels: 136 chains, 44,257 flops, one lockup latch, flushed with 0s, 1s, alternating and scrambled bits, the partition's final netlist in its eight places | `make scan-sim-top SCAN_TOP_STAGE=final SCAN_LINK_STAGE=final` |
| SRAM enables held in scan shift | every read and write enable at 0 while `test_mode` and `scan_en` are 1 | PASS: no enable at any of the 88 macros' pins in 48 shift cycles with traffic arriving | bench `test=scan_hold` in `make sim` (not in sign-off's bench) |
| MBIST through the TAP | per-macro pass/fail and the first failing address | PASS on the final netlists of both levels, in two runs: a stuck-at-0 cell in link 3 bank 5 with stuck-at-1 cells in link 0's 11 macros, and the same stuck-at-0 cell with a stuck-at-1 cell in all 88 macros; each macro's result and first failing address checked | `make check-mbist-gates`, both runs in `make signoff` |
| boundary register through the pad ring (R18 to R20, R22, R23) | `EXTEST` and `SAMPLE/PRELOAD` with exact bit counts, `tdo_en` in all 16 states, five `tms`-high clocks with `tck` stopped, the pad ring's `tck` 5 ns late and early | PASS; the variants with rising-edge update stages and with controls decoded from the state fail as they must | bench `test=tap`, `make sim-tap-variants` |
| die area, fixed at RTL freeze | partition at most 13,093 um2, top at most 248,864 um2 | 13,092.2 um2 and 248,863 um2 | goals of `link-013`, `top-013` |
| no unknown control output after reset (R1, R21) | four-state simulation | PASS, also every TAP output from an unknown TAP state with `trst_n` low | `make sim4` |
| coverage | 90% lines and branches | partition 99.2% / 98.9%, top 99.0% / 98.5% | `link-013`, `top-013` |
| mutants | 85% of all, 70% of control | 96.7% of all and 95.0% of control at both levels | `link-013`, `top-013`; survivors in [runs/005](runs/005_rtl_freeze.rst) |
| DRC, LVS, routing | no marker beyond a stock block's | partition: 0 router markers, DRC (36 of 136 windows) and LVS pass; top: 0 router markers, DRC (506 of 2,530 windows) and LVS pass | `link-013`, `top-013` |

## Outline

For the limits, from the routed layouts of `link-013` and `top-013` (`DIEAREA`):

- partition `mtr_link`: die 78.462 x 166.860 um, 13,092.2 um2, core 74.142 x 162.540 um inside a
  2.16 um margin; 53.0% utilization on the placed partition;
- top `mtr_top`: an L in a bounding box of 548.64 x 453.60 um with the northeast notch of
  274.32 x 226.80 um (inner corner at 274.32, 226.80 um) left to the capture controller,
  186,647 um2 (sign-off's die area counts the bounding box, 248,863 um2).

## Release 1.0 and the hand-off set

Release 1.0 is commit 913ea84. From a clean checkout (with the locked limits beside it, so
that sign-off's lock check applies):

    make signoff SIGNOFF_JOBS=11 SIGNOFF_ARGS=--release    # both levels to GDS, release sign-off, own checks
    make handoff                                           # the hand-off set in build/handoff

The set holds, for both levels, the GDS (the top with the eight partitions merged), LEF,
final netlist, Liberty at SS, TT and FF, SPEF, one constraint file per mode written with every
sign-off helper resolved and read back at SS and FF, the chain list, the TAP instruction table
with the pad ring's connection, the scan shift and memory test results on the final netlists,
and a manifest with each file's size and checksum, the commit and the sign-off runs. The
integration notes describe it (sections Hand-off set and Release 1.0); the manifest and the
read-back table of the release set are in [runs/handoff_excerpt.rst](runs/handoff_excerpt.rst).

## Test command

    .ci/run        # installs what is missing, then runs: make test

`make test` runs five parts side by side, each in a make of its own and with its share of 15
cores: sign-off's function checks (lock, design rules, bench, coverage, mutants) at the top and
at the partition; the partition's flow through global placement with its failure checks, the
equivalence check of that netlist with the RTL, the floorplan and scan target checks and
`signoff run --early` on both levels; every testbench run in the simulator (`make sim`, which
adds `test=scan_hold`), the survivor proofs and the own checks on small broken inputs; and the
four-state reset simulation with the TAP variants (`make sim4 sim4-variants sim-tap-variants`).
A part that fails fails `make test`, and every part runs to its end. A rehearsal of `.ci/run` in a clean clone of eb454b8 with an empty HOME, held to 4 of the machine's 15 cores, passed in 2,156 s (36 minutes; 8,400 CPU seconds). The slowest part on 15 cores is expected to be the TAP variants on their one core (1,011 CPU seconds), so about 17 minutes is expected there; that figure is estimated, not measured.

| target | what it does |
|---|---|
| `make sim` | every testbench run in the simulator |
| `make sim-tap-variants`, `make sim4-variants` | copies of the TAP broken on purpose (`tests/variants/`); each target passes only if the tap or four-state run fails on every copy with the expected message |
| `make model` | the Murphi models of the tag protocol and the table pipeline (needs the `rumur` package; outside CI) |
| `make link-views` | the partition from RTL to GDS and its hand-off views (LEF, Liberty SS/TT/FF, netlist, SPEF, SDC) |
| `make top-views` | the top to GDS on the partition's views, and its own hand-off views |
| `make prove-survivors` | formal proofs that the surviving mutants equal the RTL (`prove-survivors-selftest`: each proof fails on a change that is not equivalent) |
| `make signoff` | both levels from a clean checkout to GDS, both whole sign-off runs and the project's own checks (`SIGNOFF_JOBS=N` sets sign-off's parallel jobs, `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_ARGS=--release` judges the release bars; `make check-link-keys` holds the partition's build to run 012's) |
| `make handoff` | the hand-off set of both levels in `build/handoff`, from the final layouts and their sign-off runs, which it makes first where they are missing ([integration notes](doc/integration.rst), section Hand-off set; `make handoff-selftest` shows its checks failing on broken inputs) |

## Tools

The build needs the machine's installed tools: the `signoff` command (sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD (pictures), KLayout (GDS), Verilator, Python 3, GNU make, ImageMagick (pictures), and
`rumur` for `make model`. Paths to the ASAP7 kit come from `FLOW_HOME` and `PDK_ROOT`.

## Closed and open

Closed:
- specification, interface, integration notes and the review table with the later cases R12 to
  R23 ([doc/](doc/plan.rst)), boundary scan through the pad ring included;
- Python reference model and the Murphi models of the tag protocol and the table pipeline
  (`make model`, outside CI; the larger pipeline configurations did not finish and are listed in
  the models' README). Neither models the TAP, which the testbench checks against a controller
  model of its own;
- the whole RTL at full size (`BANKS` = 8) and the testbench with twelve sign-off runs and a
  thirteenth in `make sim`, coverage and mutants above their bars; RTL freeze at commit 4d7bafc
  ([runs/005_rtl_freeze.rst](runs/005_rtl_freeze.rst)), with the one later change of the TAP
  ([runs/013](runs/013_boundary_scan_and_release.rst));
- the partition from RTL to GDS with scan stitched by placement, clock tree, routing, ECO stage
  and hand-off views, signed off (SIGNOFF PASS, release run `link-013`);
- the top from RTL to GDS on the partition's views: L floorplan, scan stitching with a lockup
  latch, clock trunk, wires across a partition at twice the spacing, routing, ECO stage, power
  grid from the bumps, and hand-off views, signed off (SIGNOFF PASS, release run `top-013`);
- `make signoff` from a clean checkout: both levels to GDS, both whole sign-off runs and the
  own checks, in 107 minutes on 11 cores of this machine;
- flat timing of both levels, the scan shift and MBIST simulations on the final netlists, the
  four-state reset simulation, the SLVT share, the summed drop and the partition's utilization;
- the hand-off set (`make handoff`, below) and release 1.0.

Open: nothing is listed in the pending list, [tb/pending](tb/pending), which stands beside the testbench in the locked set.

Weaknesses and notes:
- Sign-off's bench runs, which its mutant check replays, plant a stuck-at-1 cell in all 88
  macros and a stuck-at-0 cell in all 88, so none of them has some macros failing and others
  passing (the `tap` run's memory test has all passing). The own memory test on the final
  netlists keeps that case: stuck-at-1 cells in link 0 and a stuck-at-0 cell in link 3's bank 5.
- Four mutants survived sign-off's draws in `link-013` and `top-013`, the same four as in
  runs 011 and 012. `make prove-survivors`, in CI, proves three of them equal to the RTL: the check unit's limit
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
- Timing and power of paths through the SRAM macros are estimates: their views are typical only.
- The top's margins are thin: setup +1.0 ps at SS in sign-off and hold +0.1 ps at SS in flat
  timing. Both repeat exactly at the flow's fixed thread counts. The worst setup paths are link
  3's message inputs, which cross link 2 on M7 and pass four repeaters in the crowded south
  strip first ([runs/013](runs/013_boundary_scan_and_release.rst)).
- The boundary register runs are zero-delay simulations with the bench's register 5 ns late
  and early; the margins at the pad ring rest on the port budgets that sign-off times. The
  bench's boundary register has 12 cells and no control cells.
- The hand-off constraint files are written at SS, one per mode; at FF their port budgets still
  count from SS's reference register, 2.1 ps off the project's own constraints on the top's
  functional setup (reported in the set, not judged).
- DRC ran on the windows that sign-off draws (36 of 136 for the partition, 506 of 2,530 for the
  top), not on the whole die.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `link/` partition units, `top/` top units, `lib/` wrappers of kit cells, `models/` simulation models of the two SRAM macros |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its case files |
| `tests/formal/` | proofs that the surviving mutants equal the RTL |
| `model/` | Python reference model and case generator; `murphi/` protocol and pipeline models |
| `constraints/` | SDC per level and mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | flow library and per-level setup, floorplan, grid, clock, ECO and view scripts |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design descriptions for sign-off |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift simulation, flat timing, targets) |
| `runs/` | table and records of the runs that decided something, sign-off figures in `signoff.csv` |
| `doc/` | specification, interface, review, integration notes, pictures |
