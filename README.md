# Bilaspur-MTR

Bilaspur-MTR is the memory-transaction reconstructor of a UALink protocol analyzer. It watches
eight x4 links, pairs every response with its request in an outstanding table of 1,024 entries
per link, measures latency into histograms, and reports protocol violations as 64-bit records
merged into one 128-bit valid/ready stream. It is built in ASAP7 for an 800 MHz core clock as
two levels: the link partition `mtr_link`, hardened once and placed eight times, and the top
`mtr_top` with the shared logic (record merge, time stamp, violation counters, register port,
IEEE 1149.1 TAP and MBIST controller). The design holds 88 SRAM macros.

![routed link partition](doc/images/mtr_link_routed.png)

The top's layout is in [doc/images/mtr_top_routed.png](doc/images/mtr_top_routed.png).
The specification is [doc/plan.rst](doc/plan.rst), the port and register behaviour
[doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration
[doc/integration.rst](doc/integration.rst).

**Status: the design is not signed off.** The partition `mtr_link` is signed off: its whole sign-off run `link-pass` ended in
SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, goals and faults not
applicable). The top `mtr_top` is routed and stitched, but its whole sign-off run has not
been made. Open items stand in [signoff/pending](signoff/pending). Unless a row names another run,
the partition's figures come from its layout built at commit 9ebe45b (RTL unchanged since the freeze at 4d7bafc), the top's from the runs named in the table (run records in
[runs/](runs/table.rst)).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, functional and MBIST | 800 MHz (1.25 ns), SS 0.63 V 100 C, 5% OCV | partition: setup +60.3 ps at SS, hold +13.4 ps at FF, all four modes, three corners | sign-off `link-final`, equal in `link-pass` |
| | | top: setup +38.6 ps at SS and hold +5.4 ps at FF in sign-off's slack check; 5 pins of the scan enable net over the slew limit; trunk skew at the eight partition clock pins 19.9 ps (SS) on the routed layout | top runs 007 and 008 (slack and electrical only; flow's own trunk figure) |
| scan shift and capture | 100 MHz at SS and FF | partition: setup +8.81 ns, hold +13.4 ps | `link-final` |
| uncertainty, derates, port budgets | 35/8 ps; 5%; 560/500/2200/8000/7000 ps | sdc check passes at both levels | `link-final`; early runs in CI |
| skew within a partition | 80 ps (designed to 60) | 19.4 ps; port skew 11.6 ps | `link-final` |
| skew through the hierarchy | 100 ps | not measured (flat timing open) | — |
| clock-pin slew | 60 ps at TT | 41.4 ps | `link-final` |
| partition utilization | 53% at RTL freeze | 53.8% (cells, taps and macros over the core inside the 2.16 um margin); sign-off reads 78.3% over the row area alone | own floorplan check; `link-final` |
| SLVT share | at most 32% | partition 3.6% of placed cells | placement report |
| static drop, partition share | 0.4% (2.4% in all at the peak workload) | 0.28% VDD (1.8 mV) | `link-final` |
| static drop, top share | 2.0% | not measured | — |
| sustained rate | 4 messages per link per cycle | 4000 per 1,000 cycles (`FIGURE msgs_per_kcycle`) | bench `test=workload` |
| input to record latency | at most 12 cycles | 7 cycles, asserted | bench `test=latency` |
| cells, partition | about 26,000 | 18,709 synthesized, 23,845 placed with taps, fill aside | `link-final` |
| cells, top own logic | about 14,000 | 16,468 synthesized | top synthesis |
| macros | 88 | 11 per partition, 88 in all | — |
| scan | 16 chains per partition, 8 at the top, balanced within one flop | partition 16 chains of 315 to 316 flops; top 8 chains of 489 to 490 with one lockup latch (core_clk to cfg_clk) | chain lists of the stitch stages |
| scan shift simulation | every chain of the final netlists | partition final netlist: PASS (0s, 1s, alternating, scrambled); top: PASS on the stitched placed netlist, final open | `make scan-sim-link SCAN_LINK_STAGE=final` |
| MBIST through the TAP | per-macro pass/fail and first failing address | RTL and the partition's gate netlists in sign-off's gatesim: PASS; top's final netlist open | bench `test=mbist_fault`, `link-gatesim` |
| coverage | 90% lines and branches | partition 99.2% / 98.9%, top 99.0% / 98.0% | coverage runs, see runs/005 |
| mutants | 26 of 30, 14 of 20 control | partition 28/30 and 18/20 (27/30 and 17/20 in `link-final`), top 28/30 and 19/20 | mutant runs, see runs/005 |
| DRC, LVS, routing, antennas | no marker; ASAP7 no class beyond a stock block's | partition: 0 router markers, DRC and LVS pass (DRC on 36 windows of the die) | `link-final` |

## Test command

    .ci/run        # installs what is missing, then runs: make test

`make test` runs sign-off's function checks (lock, design rules, bench, mutants) at both levels,
the partition's flow through global placement with its failure checks, the equivalence check of
that netlist with the RTL, the floorplan and scan target checks, and `signoff run --early` on
both levels. Other targets:

| target | what it does |
|---|---|
| `make sim` | every testbench run in Verilator |
| `make model` | the Murphi models of the tag protocol and the table pipeline (needs the `rumur` package; outside CI) |
| `make link-views` | the partition from RTL to GDS and its hand-off views (LEF, Liberty SS/TT/FF, netlist, SPEF, SDC) |
| `make top-gds` | the top to GDS on the partition's views |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and the project's own checks |

## Tools

The build needs the machine's installed tools: the `signoff` command (sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD (pictures), KLayout (GDS), Verilator, Python 3, GNU make, and `rumur` for `make model`.
Paths to the ASAP7 kit come from `FLOW_HOME` and `PDK_ROOT`.

## Closed and open

Closed:
- specification, interface, integration notes and the review table with the later cases R12 to R17
  ([doc/](doc/plan.rst));
- Python reference model and the Murphi models of the tag protocol and the table pipeline
  (`make model`, outside CI; the larger pipeline configurations did not finish and are listed in
  the models' README);
- the whole RTL at full size (`BANKS` = 8) and the testbench with twelve runs, coverage and mutants
  above their bars; RTL freeze at commit 4d7bafc ([runs/005_rtl_freeze.rst](runs/005_rtl_freeze.rst));
- the partition from RTL to GDS with scan stitched by placement, clock tree, routing, ECO stage
  and hand-off views (LEF, Liberty for SS, TT and FF each written with one corner loaded, netlist,
  SPEF, SDC), signed off (SIGNOFF PASS, run `link-pass`);
- the top floorplan (L outline, slot grid, spine and strips, pins in link order, bumps at 50 um
  pitch with M8 and M9 straps), scan stitching with a lockup latch, clock trunk and routing.

Open (each in [signoff/pending](signoff/pending)):
- a whole sign-off run of the top, and with it the top's timing, drop, DRC and LVS figures;
- flat timing and skew through the hierarchy, the summed drop, the MBIST and scan shift
  simulations on the top's final netlist, which all read that run's outputs;
- six surviving mutants, each explained in runs/005, and a testbench check of the sweep's absolute
  phase after reset.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `link/` partition units, `top/` top units, `lib/` wrappers of kit cells, `models/` simulation models of the two SRAM macros |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its case files |
| `model/` | Python reference model and case generator; `murphi/` protocol and pipeline models |
| `constraints/` | SDC per level and mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | flow library and per-level setup, floorplan, grid, clock and ECO scripts |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design descriptions for sign-off |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift simulation, flat timing, targets) |
| `runs/` | table and records of the runs that decided something |
| `doc/` | specification, interface, review, integration notes, pictures |
