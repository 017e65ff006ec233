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

**Release 1.1: commit 6f784eb.** `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of commit 06955e8, placed beside the locked set, built both levels from RTL to GDS and hand-off
views in 112 minutes, and both whole sign-off runs, run with `--release`, ended in SIGNOFF
PASS with the lock, the die-area goals and the record judged: `link-014` (29 checks passed)
and `top-014` (30 passed). Every own check passed in the same run. Commit 6f784eb differs from
06955e8 only in documents; in the same clone it left every stage key unchanged, and `make
handoff` built the hand-off set there. CI's rehearsal of 6f784eb failed in its layout part,
on the new check of the top's pins, which lacked the flow's environment; commit 4b9bb9c mends
that recipe and changes no build input. The run record is
[runs/014_slot_map_and_release_1_1.rst](runs/014_slot_map_and_release_1_1.rst).

Release 1.1 changes the top's slot map so that no message wire runs over a partition (design
review R24 and R25): links 0 and 1 stand in the north row and enter on the west edge, and links
2 to 7 stand in the south row above their own pins. Neither the RTL nor the partition changed;
the top's pin map and abstract did ([integration notes](doc/integration.rst), section Release
1.1). Release 1.0 is commit 913ea84, with its release runs `link-013` and `top-013`, and still
builds from that commit.

| figure | release 1.0 (`top-013`) | release 1.1 (`top-014`) | target of release 1.1 |
|---|---|---|---|
| top setup at SS in sign-off, every mode | +1.0 ps, link 3's message inputs | +138.5 ps, link 1's message inputs | at least +30 ps |
| routed top's setup before the ECO stage, flow timing | -2.1 ps (+3.8 ps from the ECO stage) | +131.1 ps (+0 ps from the ECO stage) | ECO stage adds at most 10 ps |
| flat timing setup at SS, every mode | +23.3 ps | +34.9 ps | at least +20 ps |
| flat timing hold at SS and FF, every mode | +0.1 ps, +5.1 ps | +17.2 ps, +7.2 ps; worst at FF a scan path in the record merge whose two flip-flops sit 42 ps apart on the tree | at least +5 ps at both |
| core clock trunk, own skew script, SS and FF | 31.9 ps, 21.8 ps (not measured then) | 14.4 ps, 13.4 ps; split at SS: trunk 14.4, partition trees 23.1, top registers 37.5, hierarchy 41.6 ps | at most 20 ps |
| top signal nets routed over a partition | 326, 272 of them link 3's messages | 64 partition chain wires, no message | none carrying a message |
| link 1's message inputs at SS, flat timing | +171.4 ps | +145.2 ps | reported |
| wire length, placed cells, SLVT share | 615,902 um, 25,737, 11.2% | 522,648 um, 24,580, 1.4% | |
| top clock skew in sign-off, drop VDD/VSS | 49.8 ps, 1.75%/1.69% | 37.6 ps, 1.75%/1.69% | 100 ps, 2.0% |

![routed top](doc/images/mtr_top_routed.png)

All figures below come from runs `link-014` and `top-014` (commit 06955e8), except where a row
names another run. The partition's RTL is unchanged since the freeze at 4d7bafc, and its build
equals the one signed off in runs 012 and 013 (`make check-link-keys`; the keys were renewed
after a comment change in its constraints, and the rebuilt partition's netlist, DEF, views and
GDS, date records aside, are byte for byte release 1.0's). The top's RTL changed once after the
freeze, for boundary scan through the pad ring (design review R18 to R23). Run records are in
[runs/](runs/table.rst).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, functional and MBIST | 800 MHz (1.25 ns), SS 0.63 V 100 C, 5% OCV | partition: setup +40.9 ps at SS, hold +13.6 ps at FF; top: setup +138.5 ps at SS, hold +7.2 ps at FF; all four modes, three corners | `link-014`, `top-014` |
| flat timing of both levels | setup and hold in every mode at SS and FF | setup +34.9 ps at SS, hold +17.2 ps at SS and +7.2 ps at FF, every mode; link 1's message inputs +145.2 ps at SS | own check `make check-flat-timing` on both runs' netlists and SPEF |
| scan shift and capture | 100 MHz at SS and FF | setup +8.79 ns, hold +13.6 ps (partition); setup +1.01 ns, hold +7.2 ps (top) | `link-014`, `top-014` |
| uncertainty, derates, port budgets | 35/8 ps; 5%; 560/500/2200/8000/7000 ps; boundary register ports 6 ns with -5 ns minimum | sdc, constrained and exceptions checks pass at both levels; at SS `tdo_en`, the worst TAP output, keeps +2.79 ns | `link-014`, `top-014` |
| skew within a partition | 80 ps (designed to 60) | 20.5 ps alone, 23.1 ps in flat timing | `link-014`, flat timing |
| skew through the hierarchy | 100 ps (20 ps for the trunk) | 41.6 ps at SS, 44.4 ps at FF over every core_clk register of both levels; trunk 14.4 ps at SS, 13.4 ps at FF; sign-off's top skew 37.6 ps | flat timing, `top-014` |
| clock-pin slew | 60 ps at TT | partition 42.8 ps, top 38.3 ps | `link-014`, `top-014` |
| partition utilization | 53% at RTL freeze | 53.0% on the placed partition (cells, taps and macros over the core) | own check `make check-targets` |
| SLVT share | at most 32% | partition 1.8%, top 1.4% of placed cells | `make check-targets` |
| static drop | 0.4% partition, 2.0% top, 2.4% in all at the peak workload | partition 0.28%; top 1.75% VDD, 1.69% VSS; sum 2.03% | `link-014`, `top-014`, `make check-targets` |
| sustained rate | 4 messages per link per cycle | 4000 per 1,000 cycles (`FIGURE msgs_per_kcycle`) | bench `test=workload` |
| input to record latency | at most 12 cycles | 7 cycles, asserted | bench `test=latency` |
| cells, partition | about 26,000 | 18,703 synthesized, 24,121 placed with taps, fill aside | `link-014` |
| cells, top own logic | about 14,000 (ceiling 28,000 placed) | 16,438 synthesized, 24,580 placed | `top-014` |
| macros | 88 | 11 per partition, 88 in all | — |
| scan | 16 chains per partition, 8 at the top, balanced within one flop | partition 16 chains of 315 to 316 flops; top 8 chains of 489 to 490 with one lockup latch (core_clk to cfg_clk) | chain lists of the stitch stages, `make check-scan-link check-scan-top` |
| scan shift simulation | every chain of the final netlists | PASS at both levels: 136 chains, 44,257 flops, one lockup latch, flushed with 0s, 1s, alternating and scrambled bits, the partition's final netlist in its eight places | `make scan-sim-top SCAN_TOP_STAGE=final SCAN_LINK_STAGE=final` |
| SRAM enables held in scan shift | every read and write enable at 0 while `test_mode` and `scan_en` are 1 | PASS: no enable at any of the 88 macros' pins in 48 shift cycles with traffic arriving | bench `test=scan_hold` in `make sim` (not in sign-off's bench) |
| MBIST through the TAP | per-macro pass/fail and the first failing address | PASS on the final netlists of both levels, in two runs: a stuck-at-0 cell in link 3 bank 5 with stuck-at-1 cells in link 0's 11 macros, and the same stuck-at-0 cell with a stuck-at-1 cell in all 88 macros; each macro's result and first failing address checked | `make check-mbist-gates`, both runs in `make signoff` |
| boundary register through the pad ring (R18 to R20, R22, R23) | `EXTEST` and `SAMPLE/PRELOAD` with exact bit counts, `tdo_en` in all 16 states, five `tms`-high clocks with `tck` stopped, the pad ring's `tck` 5 ns late and early | PASS; the variants with rising-edge update stages and with controls decoded from the state fail as they must | bench `test=tap`, `make sim-tap-variants` |
| die area, fixed at RTL freeze | partition at most 13,093 um2, top at most 248,864 um2 | 13,092.2 um2 and 248,863 um2 | goals of `link-014`, `top-014` |
| no unknown control output after reset (R1, R21) | four-state simulation | PASS, also every TAP output from an unknown TAP state with `trst_n` low | `make sim4` |
| coverage | 90% lines and branches | partition 99.2% / 98.9%, top 99.0% / 98.5% | `link-014`, `top-014` |
| mutants | 85% of all, 70% of control | 96.7% of all and 95.0% of control at both levels | `link-014`, `top-014`; survivors in [runs/005](runs/005_rtl_freeze.rst) |
| DRC, LVS, routing | no marker beyond a stock block's | partition: 0 router markers, DRC (36 of 136 windows) and LVS pass; top: 0 router markers, DRC (506 of 2,530 windows) and LVS pass, no message wire over a partition (`make check-over-partitions`) | `link-014`, `top-014` |

## Outline

For the limits, from the routed layouts of `link-014` and `top-014` (`DIEAREA`):

- partition `mtr_link`: die 78.462 x 166.860 um, 13,092.2 um2, core 74.142 x 162.540 um inside a
  2.16 um margin; 53.0% utilization on the placed partition;
- top `mtr_top`: an L in a bounding box of 548.64 x 453.60 um with the northeast notch of
  274.32 x 226.80 um (inner corner at 274.32, 226.80 um) left to the capture controller,
  186,647 um2 (sign-off's die area counts the bounding box, 248,863 um2).

## Release 1.1 and the hand-off set

Release 1.1 is commit 6f784eb. From a clean checkout (with the locked set beside it, so that
sign-off's lock check applies):

    make signoff SIGNOFF_JOBS=11 SIGNOFF_ARGS=--release    # both levels to GDS, release sign-off, own checks
    make handoff HANDOFF_RUN="link-014 and top-014"       # the hand-off set in build/handoff, naming the runs

The set holds, for both levels, the GDS (the top with the eight partitions merged), LEF,
final netlist, Liberty at SS, TT and FF, SPEF, one constraint file per mode written with every
sign-off helper resolved and read back at SS and FF, the chain list, the TAP instruction table
with the pad ring's connection, the scan shift and memory test results on the final netlists,
and a manifest with each file's size and checksum, the commit and the sign-off runs. The
integration notes describe it (sections Hand-off set and Release 1.1, with the pins moved since
release 1.0); the manifest and the read-back table of the release set are in
[runs/handoff_excerpt.rst](runs/handoff_excerpt.rst).

## Test command

    .ci/run        # installs what is missing, then runs: make test

`make test` runs five parts side by side, each in a make of its own and with its share of 15
cores: sign-off's function checks (lock, design rules, bench, coverage, mutants) at the top and
at the partition; the partition's flow through global placement with its failure checks, the
equivalence check of that netlist with the RTL, the floorplan and scan target checks, the top's
pins held to their sides, link order and slot map, and `signoff run --early` on both levels;
every testbench run in the simulator (`make sim`, which adds `test=scan_hold`), the survivor
proofs and the own checks on small broken inputs; and the four-state reset simulation with the
TAP variants (`make sim4 sim4-variants sim-tap-variants`). A part that fails fails `make test`,
and every part runs to its end. `.ci/run` in a clean clone of 4b9bb9c with an empty HOME, on all 15 cores of this machine with nothing else running, passed in 1,088 s for `make test` and 18 minutes in all (9,062 CPU seconds in its parts). The slowest part is the TAP variants on their one core (1,086 s); the function checks of the top took 884 s, of the partition 997 s, the layout part 722 s and the checks 676 s.

| target | what it does |
|---|---|
| `make sim` | every testbench run in the simulator |
| `make sim-tap-variants`, `make sim4-variants` | copies of the TAP broken on purpose (`tests/variants/`); each target passes only if the tap or four-state run fails on every copy with the expected message |
| `make model` | the Murphi models of the tag protocol and the table pipeline (needs the `rumur` package; outside CI) |
| `make link-views` | the partition from RTL to GDS and its hand-off views (LEF, Liberty SS/TT/FF, netlist, SPEF, SDC) |
| `make top-views` | the top to GDS on the partition's views, and its own hand-off views |
| `make top-links`, `make top-usage-map` | each link's message inputs timed at the top with link 1's route in full; the share of routing tracks used, by tile and by region, as a picture |
| `make prove-survivors` | formal proofs that the surviving mutants equal the RTL (`prove-survivors-selftest`: each proof fails on a change that is not equivalent) |
| `make signoff` | both levels from a clean checkout to GDS, both whole sign-off runs and the project's own checks (`SIGNOFF_JOBS=N` sets sign-off's parallel jobs, `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_ARGS=--release` judges the release bars; `make check-link-keys` holds the partition's build to the signed-off one; `make check-over-partitions` counts the top's nets over a partition and fails on a message net) |
| `make handoff` | the hand-off set of both levels in `build/handoff`, from the final layouts and their sign-off runs, which it makes first where they are missing ([integration notes](doc/integration.rst), section Hand-off set; `make handoff-selftest` shows its checks failing on broken inputs) |

## Tools

The build needs the machine's installed tools: the `signoff` command (sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD (pictures), KLayout (GDS), Verilator, Python 3, GNU make, ImageMagick (pictures), and
`rumur` for `make model`. Paths to the ASAP7 kit come from `FLOW_HOME` and `PDK_ROOT`.

## Closed and open

Closed:
- specification, interface, integration notes and the review table with the later cases R12 to
  R25 ([doc/](doc/plan.rst)), boundary scan through the pad ring and release 1.1's floorplan
  included;
- Python reference model and the Murphi models of the tag protocol and the table pipeline
  (`make model`, outside CI; the larger pipeline configurations did not finish and are listed in
  the models' README). Neither models the TAP, which the testbench checks against a controller
  model of its own;
- the whole RTL at full size (`BANKS` = 8) and the testbench with twelve sign-off runs and a
  thirteenth in `make sim`, coverage and mutants above their bars; RTL freeze at commit 4d7bafc
  ([runs/005_rtl_freeze.rst](runs/005_rtl_freeze.rst)), with the one later change of the TAP
  ([runs/013](runs/013_boundary_scan_and_release.rst));
- the partition from RTL to GDS with scan stitched by placement, clock tree, routing, ECO stage
  and hand-off views, signed off (SIGNOFF PASS, release run `link-014`);
- the top from RTL to GDS on the partition's views: L floorplan with release 1.1's slot map and
  no message wire over a partition, scan stitching with a lockup latch, clock trunk, routing,
  ECO stage, power grid from the bumps, and hand-off views, signed off (SIGNOFF PASS, release
  run `top-014`);
- `make signoff` from a clean checkout: both levels to GDS, both whole sign-off runs and the
  own checks, in 112 minutes on this machine with sign-off at 11 jobs (release 1.1);
- flat timing of both levels, the scan shift and MBIST simulations on the final netlists, the
  four-state reset simulation, the SLVT share, the summed drop and the partition's utilization;
- the hand-off set (`make handoff`, below), release 1.0 (913ea84) and release 1.1 with every
  margin target of that release met ([runs/014](runs/014_slot_map_and_release_1_1.rst)).

Open: nothing is listed in the pending list, [tb/pending](tb/pending), which stands beside the testbench in the locked set.

Weaknesses and notes:
- Sign-off's bench runs, which its mutant check replays, plant a stuck-at-1 cell in all 88
  macros and a stuck-at-0 cell in all 88, so none of them has some macros failing and others
  passing (the `tap` run's memory test has all passing). The own memory test on the final
  netlists keeps that case: stuck-at-1 cells in link 0 and a stuck-at-0 cell in link 3's bank 5.
- Four mutants survived sign-off's draws in `link-014` and `top-014`, the same four as in
  runs 011 to 013. `make prove-survivors`, in CI, proves three of them equal to the RTL: the check unit's limit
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
- Link 1's message inputs are the top's longest route, up to about 260 um from the west edge
  with two repeaters in the spine, and are judged against the partition's own setup arcs rather
  than the 100 ps of top wiring in its budget (design review R25): +138.5 ps at SS in sign-off.
  The spine's west end and the west strip carry two links' message wires; their busiest tile,
  at link 0's pins, uses 76.7% of its M4 and M6 tracks without the straps
  ([runs/014](runs/014_slot_map_and_release_1_1.rst)).
- The top's worst hold paths are scan paths between its own registers, +7.2 ps at FF in sign-off
  and in flat timing, held there by the ECO stage's 8 ps margin.
- The boundary register runs are zero-delay simulations with the bench's register 5 ns late
  and early; the margins at the pad ring rest on the port budgets that sign-off times. The
  bench's boundary register has 12 cells and no control cells.
- The hand-off constraint files are written at SS, one per mode; read back at FF they time
  the top within 0.4 ps of the project's own constraints (reported in the set, not judged).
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
| `scripts/` | the project's own checks (floorplan and scan targets, nets over partitions, scan shift simulation, flat timing, targets), the routing-use map and the hand-off set |
| `runs/` | table and records of the runs that decided something, sign-off figures in `signoff.csv` |
| `doc/` | specification, interface, review, integration notes, pictures |
