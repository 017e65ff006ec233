RTL freeze
==========

The RTL is frozen as it stands at commit 4d7bafc, the last change under ``rtl/link``,
``rtl/top`` and ``rtl/lib``. Later commits changed only the simulation models of the two
SRAM macros (``rtl/models``, fault planting by a path with one wildcard). Any later RTL change
needs a reason from a report, a review finding or a failing test.

Freeze was declared when the testbench reached the coverage bar at both levels and the
partition's layout passed sign-off's layout and timing groups.

.. list-table::
   :header-rows: 1

   * - figure
     - partition ``mtr_link``
     - top ``mtr_top``
     - run
   * - line coverage
     - 99.21 % (375 of 378)
     - 98.97 % (771 of 779)
     - coverage runs tb-cov-link and tb-cov-top
   * - branch coverage
     - 98.86 % (173 of 175)
     - 97.99 % (390 of 398)
     - the same
   * - mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
     - mutant runs tb-mut-link and tb-mut-top-final

Outlines
--------

The partition's outline comes from its first synthesis at 53% utilization (cells, taps and
macros over the core): a die of 76.896 x 166.860 um, 12,830.9 um2, with a core of
72.576 x 162.540 um inside a 2.16 um margin. The height is 2.17 times the width, because the
four bank macros and one histogram macro of each column set it at this cell count.

The top's outline is an L in a bounding box of 535.68 x 453.60 um, with the northeast quarter
(267.84 x 226.80 um, from the inner corner at x = 267.84 um, y = 226.80 um) left to the
capture controller. Its area is 182,238 um2. These figures are read from the routed DEFs of
both levels (``DIEAREA``).

These were the outlines at freeze. Run 011 sized the partition for 53% on its placed layout,
which grew it to a die of 78.462 x 166.860 um and the top's L to 548.64 x 453.60 um
(186,647 um2); the RTL did not change. The README gives the current outline.

Coverage gaps left
------------------

Counter saturation arms (``link_regs``, ``viol_counters``), case defaults in ``mbist_ctrl``,
``reg_block`` and ``reg_bridge``, the ``tms`` = 1 arms of Capture-DR and Capture-IR in
``jtag_tap``, and the reset branch of ``sync_2ff``. No exclusion is used.

Surviving mutants
-----------------

The table above gives the figures at freeze. After it the testbench gained a stuck-at-1 cell
in every macro of link 0 in the single-macro memory test, with each macro's first failing
address worked out from the march order, and an absolute check of the sweep phase after two
core resets in ``test=timeout``. The RTL did not change. The mutant runs ``build/tbmut/top``
and ``build/tbmut/link`` then caught 29 of 30 and 19 of 20 (control) at both levels.

- ``mtr_top.sv`` ``link_bist_data`` stuck at 1 and ``mbist_collar.sv`` ``data_q`` stuck at 1:
  caught by ``test=mbist_fault`` with the stuck-at-1 cells of link 0. Only link 0's collars
  hold such a cell, so the same mutant drawn in links 1 to 7 would survive.
- ``table_bank.sv`` aged test on the forwarded path stuck at 0, and a sweep pointer that keeps
  its place through a reset: caught by the sweep-phase check of ``test=timeout``.
- ``check_unit.sv`` bit 1 of ``oldest - entry`` stuck at 0: equivalent by argument. The
  difference is read only by a signed compare with 0, which depends on bit 31 alone. No proof
  is committed.
- ``table_bank.sv`` ``now - head >= 0`` turned into ``>= 1``: equivalent by argument after the
  first clock edge. The forms differ only when ``now`` equals ``head``; the threshold and the
  late time are loaded from one ``time_now``, so their difference is always negative with a
  30-bit limit, and in the first cycle from a zero start ``expire`` has no reader. No proof is
  committed.
- ``sram_128x64.sv`` read enable stuck at 1: only adds reads whose data is not used, also in
  the memory test; equivalent by argument.
- ``timeout_sweep.sv`` increment enable ``rst_n & sweep_read`` turned into ``sweep_read``
  (partition mutant 105): differs only under a core reset of one cycle while the sweep runs,
  below the specified minimum of 32 cycles, so no test is written for it.
