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

**Status: both levels are signed off.** `make signoff` from a clean checkout of commit 1d551a2
built both levels from RTL to GDS and hand-off views, and their whole sign-off runs ended in
SIGNOFF PASS: `link-012` (26 checks passed) and `top-012` (28 passed). The project's own checks
passed in the same run. Sign-off's lock check was not applicable in that clone, which has no
lock folder beside it; `signoff lock` passes in the working copy.

All figures below come from runs `link-012` and `top-012` (commit 1d551a2), except where a row
names another run. The RTL is unchanged since the freeze at 4d7bafc; the partition's outline
was resized after it to meet its 53% utilization on the placed layout. Run records are in
[runs/](runs/table.rst), the sign-off report excerpts in
[runs/011_centre_straps_and_outline.rst](runs/011_centre_straps_and_outline.rst); run 012
rebuilt both levels from a clean checkout with a changed testbench, and every sign-off figure
came out equal to run 011's
([runs/012_scan_hold_and_memory_test.rst](runs/012_scan_hold_and_memory_test.rst)).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, functional and MBIST | 800 MHz (1.25 ns), SS 0.63 V 100 C, 5% OCV | partition: setup +40.9 ps at SS, hold +13.6 ps at FF; top: setup +40.4 ps at SS, hold +6.1 ps at FF; all four modes, three corners | `link-012`, `top-012` |
| flat timing of both levels | setup and hold in every mode at SS and FF | setup +34.9 ps at SS, hold +6.2 ps at FF, every mode | own check `make check-flat-timing` on both runs' netlists and SPEF |
| scan shift and capture | 100 MHz at SS and FF | setup +8.79 ns, hold +13.6 ps (partition); setup +1.04 ns, hold +6.1 ps (top) | `link-012`, `top-012` |
| uncertainty, derates, port budgets | 35/8 ps; 5%; 560/500/2200/8000/7000 ps | sdc, constrained and exceptions checks pass at both levels | `link-012`, `top-012` |
| skew within a partition | 80 ps (designed to 60) | 20.5 ps alone, 23.1 ps in flat timing | `link-012`, flat timing |
| skew through the hierarchy | 100 ps (20 ps for the trunk) | 34.5 ps at SS, 33.3 ps at FF over every core_clk register of both levels; the eight partition clock pins within 10.9 ps (SS) | flat timing; the top flow's clock report |
| clock-pin slew | 60 ps at TT | partition 42.8 ps, top 41.5 ps | `link-012`, `top-012` |
| partition utilization | 53% at RTL freeze | 53.0% on the placed partition (cells, taps and macros over the core) | own check `make check-targets` |
| SLVT share | at most 32% | partition 1.8%, top 7.5% of placed cells | `make check-targets` |
| static drop | 0.4% partition, 2.0% top, 2.4% in all at the peak workload | partition 0.28%; top 1.75% VDD, 1.69% VSS; sum 2.03% | `link-012`, `top-012`, `make check-targets` |
| sustained rate | 4 messages per link per cycle | 4000 per 1,000 cycles (`FIGURE msgs_per_kcycle`) | bench `test=workload` |
| input to record latency | at most 12 cycles | 7 cycles, asserted | bench `test=latency` |
| cells, partition | about 26,000 | 18,703 synthesized, 24,121 placed with taps, fill aside | `link-012` |
| cells, top own logic | about 14,000 (ceiling 28,000 placed) | 16,460 synthesized, 25,306 placed | `top-012` |
| macros | 88 | 11 per partition, 88 in all | — |
| scan | 16 chains per partition, 8 at the top, balanced within one flop | partition 16 chains of 315 to 316 flops; top 8 chains of 489 to 490 with one lockup latch (core_clk to cfg_clk) | chain lists of the stitch stages, `make check-scan-link check-scan-top` |
| scan shift simulation | every chain of the final netlists | PASS at both levels: 136 chains, 44,257 flops, one lockup latch, flushed with 0s, 1s, alternating and scrambled bits | `make scan-sim-top SCAN_TOP_STAGE=final` |
| SRAM enables held in scan shift | every read and write enable at 0 while `test_mode` and `scan_en` are 1 | PASS: no enable at any of the 88 macros' pins in 48 shift cycles with traffic arriving | bench `test=scan_hold` in `make sim` (not in sign-off's bench) |
| MBIST through the TAP | per-macro pass/fail and the first failing address | PASS on the final netlists of both levels, in two runs: a stuck-at-0 cell in link 3 bank 5 with stuck-at-1 cells in link 0's 11 macros, and the same stuck-at-0 cell with a stuck-at-1 cell in all 88 macros; each macro's result and first failing address checked | `make check-mbist-gates`, both runs in `make signoff` |
| no unknown control output after reset (R1) | four-state simulation | PASS | `make sim4` |
| coverage | 90% lines and branches | partition 99.2% / 98.9%, top 99.0% / 98.0% | `link-012`, `top-012` |
| mutants | 85% of all, 70% of control | 96.7% of all and 95.0% of control at both levels | `link-012`, `top-012`; survivors in [runs/005](runs/005_rtl_freeze.rst) |
| DRC, LVS, routing | no marker beyond a stock block's | partition: 0 router markers, DRC (36 of 136 windows) and LVS pass; top: 0 router markers, DRC (506 of 2,530 windows) and LVS pass | `link-012`, `top-012` |

## Outline

For the limits, from the routed layouts of `link-012` and `top-012` (`DIEAREA`):

- partition `mtr_link`: die 78.462 x 166.860 um, 13,092.2 um2, core 74.142 x 162.540 um inside a
  2.16 um margin; 53.0% utilization on the placed partition;
- top `mtr_top`: an L in a bounding box of 548.64 x 453.60 um with the northeast notch of
  274.32 x 226.80 um (inner corner at 274.32, 226.80 um) left to the capture controller,
  186,647 um2 (sign-off's die area counts the bounding box, 248,863 um2).

## Test command

    .ci/run        # installs what is missing, then runs: make test

`make test` runs sign-off's function checks (lock, design rules, bench, coverage, mutants) at
both levels, every testbench run in the simulator (`make sim`, which adds `test=scan_hold`), the
partition's flow through global placement with its failure checks, the equivalence check of that
netlist with the RTL, the floorplan and scan target checks, the project's own checks on small
broken inputs, `signoff run --early` on both levels, and the survivor proofs with their
self-test. Other targets:

| target | what it does |
|---|---|
| `make sim` | every testbench run in the simulator |
| `make model` | the Murphi models of the tag protocol and the table pipeline (needs the `rumur` package; outside CI) |
| `make link-views` | the partition from RTL to GDS and its hand-off views (LEF, Liberty SS/TT/FF, netlist, SPEF, SDC) |
| `make top-views` | the top to GDS on the partition's views, and its own hand-off views |
| `make prove-survivors` | formal proofs that the surviving mutants equal the RTL (`prove-survivors-selftest`: each proof fails on a change that is not equivalent) |
| `make signoff` | both levels from a clean checkout to GDS, both whole sign-off runs and the project's own checks (`SIGNOFF_JOBS=N` sets sign-off's parallel jobs, `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | the hand-off set of both levels in `build/handoff`, from the final layouts and their sign-off runs, which it makes first where they are missing ([integration notes](doc/integration.rst), section Hand-off set; `make handoff-selftest` shows its checks failing on broken inputs) |

## Tools

The build needs the machine's installed tools: the `signoff` command (sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD (pictures), KLayout (GDS), Verilator, Python 3, GNU make, ImageMagick (pictures), and
`rumur` for `make model`. Paths to the ASAP7 kit come from `FLOW_HOME` and `PDK_ROOT`.

## Closed and open

Closed:
- specification, interface, integration notes and the review table with the later cases R12 to
  R17 ([doc/](doc/plan.rst));
- Python reference model and the Murphi models of the tag protocol and the table pipeline
  (`make model`, outside CI; the larger pipeline configurations did not finish and are listed in
  the models' README);
- the whole RTL at full size (`BANKS` = 8) and the testbench with twelve runs, coverage and
  mutants above their bars; RTL freeze at commit 4d7bafc
  ([runs/005_rtl_freeze.rst](runs/005_rtl_freeze.rst));
- the partition from RTL to GDS with scan stitched by placement, clock tree, routing, ECO stage
  and hand-off views, signed off (SIGNOFF PASS, run `link-012`);
- the top from RTL to GDS on the partition's views: L floorplan, scan stitching with a lockup
  latch, clock trunk, routing, ECO stage, power grid from the bumps, and hand-off views, signed
  off (SIGNOFF PASS, run `top-012`);
- `make signoff` from a clean checkout: both levels to GDS, both whole sign-off runs and the
  own checks, in 112 minutes on this machine;
- flat timing of both levels, the scan shift and MBIST simulations on the final netlists, the
  four-state reset simulation, the SLVT share, the summed drop and the partition's utilization.

Open: nothing is listed in [signoff/pending](signoff/pending).

Weaknesses and notes:
- Sign-off's bench runs, which its mutant check replays, plant a stuck-at-1 cell in all 88
  macros and a stuck-at-0 cell in all 88, so none of them has some macros failing and others
  passing (the `tap` run's memory test has all passing). The own memory test on the final
  netlists keeps that case: stuck-at-1 cells in link 0 and a stuck-at-0 cell in link 3's bank 5.
- Four mutants survived sign-off's draws in `link-012` and `top-012`, the same four as in
  `link-011` and `top-011`. `make prove-survivors`, in CI, proves three of them equal to the RTL: the check unit's limit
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
