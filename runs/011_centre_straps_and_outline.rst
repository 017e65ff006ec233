=============================================================
011 Supply straps on the partitions' centres, and the outline
=============================================================

Run 010 left two targets missed: the top's static drop (2.29% VDD, 2.23% VSS against 2.0%,
run ``top-010``) and the partition's utilization (54.1% placed against 53% within one point).
This run mends both and is the first whole ``make signoff`` from a clean checkout.

Findings
--------

Drop. Sign-off's ir check of ``top-010`` wrote each segment's current
(``ir/VDD.current.csv``). The partition's whole current enters the top's grid on its M6 supply
pins along the partition's vertical centre line: on ``u_link5`` (centre x = 310.581 um) each of
the 60 VDD pins, 2.7 um apart, took about 2 mA there, and about 0.9 mA of it ran 5.0 um west and
east along the 0.288 um M6 pin to the nearest M7 straps (x = 305.56 and 316.36 um)::

   M6,305.5600,103.4840,M6,310.5810,103.4840,9.136e-04
   M6,310.5810,108.8840,M6,316.3600,108.8840,9.127e-04
   M6,305.5600,103.4840,M7,305.5600,103.1850,7.578e-04

At 0.38 ohm a square in sign-off, 5.0 um of 0.288 um M6 is 6.6 ohm, about 6 mV of the 14.5 mV
worst drop, which sat at the partitions' centres; the top's own cells between the partitions
dropped 2 to 9 mV. The M7 pitch of 10.8 um was counted from the core's edge, so the straps
fell wherever that pitch put them over each partition.

Utilization. The outline was sized from the synthesized cells, the macros and an estimate of
the taps at 53%. The placed partition of ``link-010`` held 3,432.0 um2 of cells and taps
against 3,297.2 um2 estimated: 493 port buffers, the repair of the valid inputs' tighter
budget, and taps where the macros cut the rows, 4.1% of the cells.

Fixes
-----

- The top's M7 pitch is an eighth of the partitions' pitch, with one VDD/VSS pair (0.544 um,
  0.544 um apart) centred on each partition's centre line. The grid step finds the partitions
  by query and stops if they do not stand on one pitch.
- The partition's floorplan counts 4.1% on top of the synthesized cells and taps. The core
  grows from 72.522 to 74.142 um wide; the height (162.540 um) stays, set by the macro columns.
  The top's slot pitch steps from 84.24 to 86.40 um, and the L from 535.68 to 548.64 um wide.
  The wider die puts one more M9 strap under an east bump, and the committed bump feed points
  were written again from the grid step.
- The floorplan check now allows one point of utilization, as the target check does. The
  layout of ``link-010`` (54.1%) fails it.

Trials
------

Each judged by sign-off's ir check alone (``--only ir`` or ``--only power,ir``), on copies:

=====================================================  ==========  ==========
layout                                                 VDD         VSS
=====================================================  ==========  ==========
``top-010``: M7 every 10.8 um from the core edge       2.29 %      2.23 %
M7 pairs on the centres, ``link-010`` partition        1.72 %      1.64 %
the same on the resized partition (1)                  1.75 %      not run
=====================================================  ==========  ==========

(1) Sign-off takes a hardened block's power from its own whole run, and the resized partition
had none yet, so this trial gave it the 73.74 mW of ``link-010`` by ``[power.macro_mw]`` in a
scratch copy of the configuration; the VSS half was stopped once VDD had been read.

Clean checkout
--------------

``make signoff SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 231c48f
on this machine: both levels from RTL to GDS and views, both whole sign-off runs, then the
project's own checks. The clone has no lock folder beside it, so sign-off's lock check was not
applicable there; ``signoff lock`` in the working copy passed. While the partition's sign-off
ran, a floorplan check started from the working copy against the clone's build rebuilt the
clone's floorplan-to-placement stages; the rebuilt placement was bit for bit the one the
clone had made (the stitch stage's content key did not change), and no later stage ran again.

Sign-off
--------

Both whole runs of the clean checkout ended in SIGNOFF PASS. The partition's, ``link-011``::

   PASS  slack        72 of 72 items passed, 583 s
   PASS  drc          3 of 3 items passed, 983 s
           note: the deck ran on 36 of the die's 136 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1168 s
           note: static, with ideal supplies: VDD over its 60 pin shapes on M6; VSS over its 61 pin shapes on M6
   SIGNOFF PASS mtr_link: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Setup +40.9 ps at SS, hold +13.6 ps at FF, skew 20.5 ps, clock-pin slew 42.8 ps, drop 0.28%,
73.7 mW, die 78.462 x 166.860 um (13,092.2 um2), 18,703 synthesized and 24,121 placed cells,
coverage 99.2% lines and 98.9% branches, mutants 96.7% (control 95.0%).

The top's, ``top-011``, on the partition's views and GDS of the same checkout::

   PASS  slack        84 of 84 items passed, 590 s
   PASS  ir           2 of 2 items passed, 2218 s
           pass drop/VDD: 1.7516 % (at most 2), 11 mV at u_link6 (404.271, 102.134)
           pass drop/VSS: 1.6916 % (at most 2), 10.7 mV at u_link6 (404.271, 103.1)
   PASS  drc          3 of 3 items passed, 4865 s
           note: the deck ran on 506 of the die's 2530 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mtr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +40.4 ps at SS (``msg3_rsp_data[68]`` into link 3), hold +6.1 ps at FF, top clock skew
28.3 ps, clock-pin slew 41.5 ps, 593.9 mW, 16,460 synthesized and 25,306 placed cells, no router
marker. The die's bounding box is 548.64 x 453.60 um (248,863 um2, sign-off's die area); the L
itself is 186,647 um2. Both runs wrote their figures to ``runs/signoff.csv`` (``--record``).

Own checks
----------

The project's own checks ran as the last steps of the same ``make signoff``, on the final
netlists and SPEF of ``link-011`` and ``top-011``; all passed, and the target exited 0 after
117 minutes on this machine: 12 for the layouts of both levels, 21 for the partition's sign-off, 81
for the top's and 4 for the own checks::

   mode     corner  setup_ps  hold_ps  partition_skew_ps  hierarchy_skew_ps  failures
   func     SS      34.9      22.8     23.1               34.5               0
   func     FF      299.4     6.2      19.2               33.3               0
   PASS scan shift mtr_top: 136 chains, 44257 flops, 1 lockup latches, each flushed with 0s, 1s, alternating and scrambled bits
   utilization  pass  mtr_link: 53.0% of a 74.1 x 162.5 um core (cells and taps 3434.6 um2, macros 2949.4 um2), target 53% within 1 point
   ir_drop      pass  sum 2.03% of mtr_link 0.28% and mtr_top 1.75%, limit 2.4%

=====================================  ==============================================
check                                  result
=====================================  ==============================================
flat timing, every mode, SS and FF     setup +34.9 ps, hold +6.2 ps, partition skew
                                       23.1 ps, skew through the hierarchy 34.5 ps (SS)
                                       and 33.3 ps (FF)
scan shift, both levels                PASS, 136 chains, 44,257 flops, one lockup latch
memory test through the TAP            PASS, stuck-at-0 in link 3, stuck-at-1 in link 0
four-state reset simulation            PASS
SLVT share                             1.8% partition, 7.5% top
summed drop                            PASS, 2.03% against 2.4%
partition utilization (placed)         PASS, 53.0% against 53% within 1 point
floorplan and scan targets             PASS at both levels
=====================================  ==============================================

The scan shift simulation of the partition's final netlist found the floorplan-to-placement
stages' keys changed by the check run from the working copy (see above) and rebuilt those
stages in the clone, again equal to the judged ones, before it read the final database.

After the run, the memory test gained a second run with a stuck-at-1 cell in all 88 macros
(commit f61b7ae). It was run from the working copy on the final netlists of ``link-011`` and
``top-011``, not inside ``make signoff``::

   mtr_tb.dut.u_link3.g_bank[5].u_bank.u_sram.u_macro: bit 9 of word 77 stuck at 0
   BENCH PASS
   stuck-at-0 cell planted in 1 macros, stuck-at-1 cell in 88
   BENCH PASS

Surviving mutants
-----------------

Sign-off's mutant check caught 29 of 30 mutants (19 of 20 control) at each level. Four
survived in ``link-011`` and ``top-011``. ``make prove-survivors`` builds each from the
committed RTL and proves it against the original (26 s); ``make prove-survivors-selftest``
applies a change that is not equivalent to each proof, and every one fails::

   late             mutant  PASS   expected PASS  ok      12.0 s  1800 signals equal
   pointer          mutant  PASS   expected PASS  ok       8.8 s  engine_0 (abc pdr) returned PASS
   aged_both        mutant  PASS   expected PASS  ok       1.7 s  ... successful proof by k-induction.
   pointer          broken  FAIL   expected FAIL  ok       4.1 s  ... step 2

- ``check_unit.sv`` bit 1 of ``oldest - chk_entry`` stuck at 0 (top, all): proved equal, every
  output and register of the check unit, with no assumption. The difference is read only by a
  signed compare with 0.
- ``table_bank.sv`` ``now - head >= 0`` turned into ``>= 1`` (top, control): proved by
  k-induction at both places that use it, with the sweep's time base in the loop and the SRAM
  wrapper cut out, from the first state after a clock edge, in which threshold and late time
  come from one ``time_now``. Equal memory contents at that point are taken as given.
- ``timeout_sweep.sv`` reset of bank 2's sweep pointer taken out of the increment's condition
  (partition, control; sign-off names it ``rst_n`` stuck at 1). The increment then wins over
  the clear in a cycle in which reset is low and the sweep reads, which only the first cycle of
  a reset allows, since ``ready`` comes from registers that reset sets one cycle later. Proved
  equal at every output from the third cycle on, with every reset held for two cycles or more
  (the specification asks 32), except the sweep's row output in the second cycle of a reset,
  when the sweep issues no read. Whether that row reaches the partition's outputs was not
  checked. The bench's ``test=timeout`` ran with the mutant and passed (21 us of simulated
  time).
- ``sram_128x64.sv`` read enable of bank 5's macro stuck at 1 (partition, all): not proved. The
  extra reads return data that nothing uses, also in the memory test, as argued at freeze.

Sign-off's check still counts all four as survivors, and the proofs are not part of CI.
