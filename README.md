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

**Status: the design is not signed off.** The partition `mtr_link` is signed off: its whole sign-off run `link-010` ended in SIGNOFF PASS (28 checks passed). The top `mtr_top` ended its whole run `top-010` in SIGNOFF OPEN: 28 checks passed, DRC and LVS among them, and only the static drop is open (2.29% against the top's 2.0%). The project's own checks pass except the summed drop and the partition's utilization.

The partition's figures come from run `link-010`, its whole sign-off run on the layout built at
commit 4b2a826. The top's come from run `top-010` on the layout built at commit 791649d. The
RTL is unchanged since the freeze at 4d7bafc. Run records are in [runs/](runs/table.rst), the
sign-off report excerpts in [runs/010_valid_budget_and_repair.rst](runs/010_valid_budget_and_repair.rst).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, functional and MBIST | 800 MHz (1.25 ns), SS 0.63 V 100 C, 5% OCV | partition: setup +62.9 ps at SS, hold +11.7 ps at FF; top: setup +37.3 ps at SS, hold +2.7 ps at FF; all four modes, three corners | `link-010`, `top-010` |
| flat timing of both levels | setup and hold in every mode at SS and FF | setup +28.5 ps at SS, hold +3.3 ps at FF, every mode | own check `make check-flat-timing` on both runs' netlists and SPEF |
| scan shift and capture | 100 MHz at SS and FF | setup +8.81 ns, hold +11.7 ps (partition); setup +1.04 ns, hold +2.7 ps (top) | `link-010`, `top-010` |
| uncertainty, derates, port budgets | 35/8 ps; 5%; 560/500/2200/8000/7000 ps | sdc, constrained and exceptions checks pass at both levels | `link-010`, `top-010` |
| skew within a partition | 80 ps (designed to 60) | 18.1 ps alone, 21.7 ps in flat timing | `link-010`, flat timing |
| skew through the hierarchy | 100 ps (20 ps for the trunk) | 44.1 ps at SS, 49.7 ps at FF over every core_clk register of both levels; the eight partition clock pins within 18.9 ps (SS) | flat timing; the top flow's clock report |
| clock-pin slew | 60 ps at TT | partition 41.5 ps, top 40.0 ps | `link-010`, `top-010` |
| partition utilization | 53% at RTL freeze | **54.1%** on the placed partition, 55.6% on its final layout (cells, taps and macros over the core); listed as a miss | own check `make check-targets` |
| SLVT share | at most 32% | partition 2.6%, top 6.8% of placed cells | `make check-targets` |
| static drop | 0.4% partition, 2.0% top, 2.4% in all at the peak workload | partition 0.28%, top **2.29% VDD, 2.23% VSS (open)**, sum **2.58% (over)** | `link-010`, `top-010`, `make check-targets` |
| sustained rate | 4 messages per link per cycle | 4000 per 1,000 cycles (`FIGURE msgs_per_kcycle`) | bench `test=workload` |
| input to record latency | at most 12 cycles | 7 cycles, asserted | bench `test=latency` |
| cells, partition | about 26,000 | 18,703 synthesized, 23,790 placed with taps, fill aside | `link-010` |
| cells, top own logic | about 14,000 (ceiling 28,000 placed) | 16,460 synthesized, 25,371 placed | `top-010` |
| macros | 88 | 11 per partition, 88 in all | — |
| scan | 16 chains per partition, 8 at the top, balanced within one flop | partition 16 chains of 315 to 316 flops; top 8 chains of 489 to 490 with one lockup latch (core_clk to cfg_clk) | chain lists of the stitch stages, `make check-scan-link check-scan-top` |
| scan shift simulation | every chain of the final netlists | PASS at both levels: 136 chains, 44,257 flops, one lockup latch, flushed with 0s, 1s, alternating and scrambled bits | `make scan-sim-top SCAN_TOP_STAGE=final` |
| MBIST through the TAP | per-macro pass/fail and the first failing address | PASS on the final netlists of both levels: a stuck-at-0 cell in link 3 bank 5 and stuck-at-1 cells in all 11 macros of link 0, each macro's result and first failing address checked | `make check-mbist-gates` |
| no unknown control output after reset (R1) | four-state simulation | PASS | `make sim4` |
| coverage | 90% lines and branches | partition 99.2% / 98.9%, top 99.0% / 98.0% | `link-010`, `top-010` |
| mutants | 85% of all, 70% of control | 29 of 30 and 19 of 20 at both levels | mutant runs in [runs/005](runs/005_rtl_freeze.rst) |
| DRC, LVS, routing | no marker beyond a stock block's | partition: 0 router markers, DRC and LVS pass; top: 0 router markers, DRC (497 of 2,484 windows) and LVS pass | `link-010`, `top-010` |

## Test command

    .ci/run        # installs what is missing, then runs: make test

`make test` runs sign-off's function checks (lock, design rules, bench, coverage, mutants) at
both levels, the partition's flow through global placement with its failure checks, the
equivalence check of that netlist with the RTL, the floorplan and scan target checks, the
project's own checks on small broken inputs, and `signoff run --early` on both levels. Other
targets:

| target | what it does |
|---|---|
| `make sim` | every testbench run in the simulator |
| `make model` | the Murphi models of the tag protocol and the table pipeline (needs the `rumur` package; outside CI) |
| `make link-views` | the partition from RTL to GDS and its hand-off views (LEF, Liberty SS/TT/FF, netlist, SPEF, SDC) |
| `make top-views` | the top to GDS on the partition's views, and its own hand-off views |
| `make signoff` | both levels from a clean checkout to GDS, both whole sign-off runs and the project's own checks |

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
  and hand-off views, signed off (SIGNOFF PASS, run `link-010`);
- the top from RTL to GDS on the partition's views: L floorplan, scan stitching with a lockup
  latch, clock trunk, routing, ECO stage, power grid from the bumps, and hand-off views;
- flat timing of both levels, the scan shift and MBIST simulations on the final netlists, the
  four-state reset simulation, and the SLVT share.

Open (the first two in [signoff/pending](signoff/pending)):
- the top's static drop: 2.29% VDD and 2.23% VSS against its 2.0% share, with M8 and M9 already
  at their densest 2 um straps; sign-off counts each partition's 73.7 mW at its centre and an
  SRAM power of 68.5 mW a partition (the macro models' own plus the specification's 19.6 mW),
  and the summed drop of both levels is 2.58% against 2.4%
  ([runs/010](runs/010_valid_budget_and_repair.rst));
- the partition's utilization, 54.1% on the placed layout against 53% within one point;
- `make signoff` has not been run whole from a clean checkout. `make layouts` from a clean
  checkout rebuilt both levels' final DEFs bit for bit equal to those that sign-off judged; the
  sign-off runs and own checks were then run one by one with the same commands.

Weaknesses found and not yet mended:
- Only link 0's memory collars hold a stuck-at-1 cell in the tests, so a collar data bit stuck at
  1 in links 1 to 7 would go unseen; three surviving mutants rest on arguments, not proofs
  ([runs/005](runs/005_rtl_freeze.rst)).
- The floorplan check allows 3 points of utilization and the target check 1 point.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `link/` partition units, `top/` top units, `lib/` wrappers of kit cells, `models/` simulation models of the two SRAM macros |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its case files |
| `model/` | Python reference model and case generator; `murphi/` protocol and pipeline models |
| `constraints/` | SDC per level and mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | flow library and per-level setup, floorplan, grid, clock, ECO and view scripts |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design descriptions for sign-off |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift simulation, flat timing, targets) |
| `runs/` | table and records of the runs that decided something, sign-off figures in `signoff.csv` |
| `doc/` | specification, interface, review, integration notes, pictures |
