=====================================================
017 Power and drop over the peak workload's window
=====================================================

The requirements hold the static drop at the peak workload, all eight links at full rate with
every histogram updating. Runs 015 and 016 took the switching activity of ``test=workload`` over
the whole run, 47,930 ns in the simulator, of which only 1,675 to 9,810 ns carries four
messages on every link with both histogram lanes updating in every cycle. The rest is reset,
the clear pass, the first 600 cycles of traffic, the drain and the register reads without
traffic at the end of the run. The workload run now prints ``FIGURE peak_start_ns`` and
``FIGURE peak_end_ns`` at the two ends of that window, and both levels' limits take power and
drop between them (``[power]`` ``from_ns`` and ``to_ns``). The layouts are release 1.2's and
release 1.2.1's, unchanged.

Figures
-------

Over the window a partition draws 1.70 mW more than over the whole run. The SRAM part, 68.5 mW
of the macro models' Liberty power and the specification's estimate, does not move, and the
standard cells go from 5.2 to 6.9 mW, since their switching lies in the window. Every drop
stays within its share, so neither grid changed::

   drop/VDD: 0.25603 % (at most 0.4), 1.61 mV at g_hist[0].u_hist.u_sram.u_macro (6.34, 150.48)
   drop/VSS: 0.2819 % (at most 0.4), 1.78 mV at g_hist[0].u_hist.u_sram.u_macro (6.34, 150.48)
   drop/VDD: 1.7938 % (at most 2), 11.3 mV at u_link6 (404.271, 102.134)
   drop/VSS: 1.7324 % (at most 2), 10.9 mV at u_link6 (404.271, 103.1)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - whole workload run (``link-016``, ``top-016``)
     - peak window (``link-017``, ``top-017``)
   * - power of a partition at SS
     - 73.74 mW
     - 75.44 mW
   * - of which standard cells
     - 5.2 mW
     - 6.9 mW
   * - power of the block at SS
     - 594.09 mW
     - 608.38 mW
   * - partition drop, worse rail (VSS)
     - 0.28%
     - 0.282%
   * - top drop, VDD / VSS
     - 1.75% / 1.69%
     - 1.794% / 1.732%
   * - sum of each level's worse rail
     - 2.03%
     - 2.076%

The pending list had taken the locked rows ``mtr_link*:ir`` and ``mtr_top*:ir``. The first
power run of the partition over the window passed and failed only the pending item, because
nothing failed under its row, so both rows were removed.

Runs
----

``--record`` runs of the working build renewed ``runs/signoff.csv``: whole runs of both
partition configurations, and power, drop and bench of both top configurations, since only
those figures moved. The sign-off runs were then made from two clean checkouts of 01c650a
beside the locked set, each building release 1.2 and release 1.2.1 from RTL:

- ``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release``: runs ``link-017``
  (``mtr_link_eco``) and ``top-017`` (``mtr_top_eco``), then the own checks of release 1.2.1,
  all of which passed in 123 minutes;
- ``make signoff-1.2 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release``: runs ``link-017-r1.2``
  (``mtr_link``) and ``top-017-r1.2`` (``mtr_top``), then the own checks of release 1.2, all of
  which passed in 113 minutes.

All four ended in SIGNOFF PASS with the lock, the goals and the record judged, with the same
slacks, areas and counts as runs 015 and 016 and the power and drop above in both pairs. The
check lines of ``link-017`` and ``top-017``, as sign-off printed them::

   N/A rebuilt no [[rebuilt]] view is listed
   PASS lock 2 of 2 items passed, 0 s
   N/A antenna the kit has no antenna rules
   PASS size 2 of 2 items passed, 68 s
   PASS structure 7 of 7 items passed, 77 s
   PASS placement 4 of 4 items passed, 117 s
   PASS design 14 of 14 items passed, 132 s
   PASS frozen 19 of 19 items passed, 139 s
   PASS grid 7 of 7 items passed, 152 s
   PASS crossings 6 of 6 items passed, 215 s
   PASS lvs 7 of 7 items passed, 230 s
   PASS equiv 6 of 6 items passed, 316 s
   PASS parasitics 3 of 3 items passed, 366 s
   PASS electrical 25 of 25 items passed, 366 s
   PASS corners 17 of 17 items passed, 369 s
   PASS slack 72 of 72 items passed, 370 s
   PASS routing 6 of 6 items passed, 400 s
   PASS rtl 6 of 6 items passed, 879 s
   PASS exceptions 3 of 3 items passed, 1086 s
   PASS constrained 33 of 33 items passed, 1087 s
   PASS clocks 20 of 20 items passed, 1087 s
   PASS sdc 38 of 38 items passed, 1088 s
   PASS coverage 3 of 3 items passed, 1215 s
   PASS macros 11 of 11 items passed, 1282 s
   PASS bench 15 of 15 items passed, 1291 s
   PASS drc 3 of 3 items passed, 1309 s
   PASS power 3 of 3 items passed, 1368 s
   PASS ir 2 of 2 items passed, 1500 s
   PASS gatesim 24 of 24 items passed, 1569 s
   PASS mutants 2 of 2 items passed, 1645 s
   N/A levels no macro is a hardened block with a gds and no netlist
   PASS goals 6 of 6 items passed, 0 s
   N/A faults no [[fault]] is listed for this run
   PASS record 18 of 18 items passed, 0 s
   SIGNOFF PASS mtr_link_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

::

   N/A rebuilt no [[rebuilt]] view is listed
   PASS lock 2 of 2 items passed, 0 s
   N/A antenna the kit has no antenna rules
   PASS size 2 of 2 items passed, 71 s
   PASS structure 7 of 7 items passed, 81 s
   PASS design 14 of 14 items passed, 153 s
   PASS equiv 6 of 6 items passed, 161 s
   PASS placement 4 of 4 items passed, 182 s
   PASS frozen 28 of 28 items passed, 203 s
   PASS rtl 6 of 6 items passed, 466 s
   PASS crossings 15 of 15 items passed, 473 s
   PASS grid 7 of 7 items passed, 684 s
   PASS parasitics 3 of 3 items passed, 769 s
   PASS electrical 25 of 25 items passed, 770 s
   PASS corners 17 of 17 items passed, 773 s
   PASS slack 84 of 84 items passed, 774 s
   PASS power 5 of 5 items passed, 833 s
   PASS bench 17 of 17 items passed, 838 s
   PASS macros 7 of 7 items passed, 853 s
   PASS lvs 7 of 7 items passed, 856 s
   PASS coverage 3 of 3 items passed, 1022 s
   PASS ir 2 of 2 items passed, 1343 s
   PASS gatesim 24 of 24 items passed, 1877 s
   PASS routing 6 of 6 items passed, 2107 s
   PASS mutants 2 of 2 items passed, 3400 s
   PASS exceptions 3 of 3 items passed, 3973 s
   PASS clocks 44 of 44 items passed, 3974 s
   PASS constrained 33 of 33 items passed, 3975 s
   PASS sdc 40 of 40 items passed, 3990 s
   PASS drc 3 of 3 items passed, 4845 s
   PASS levels 1 of 1 items passed, 0 s
   PASS goals 2 of 2 items passed, 0 s
   N/A faults no [[fault]] is listed for this run
   PASS record 18 of 18 items passed, 0 s
   SIGNOFF PASS mtr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``link-017-r1.2`` passed 29 checks and ``top-017-r1.2`` 30, the frozen table being release
1.2.1's alone. Release 1.2's own checks after them read flat timing at +81.5 ps setup at SS and
+18.6 / +7.8 ps hold at SS / FF, the summed drop of each level's worse rail at 2.08% (limit
2.4%), and the spares' power over the window at 0.017 mW in each partition and 0.098 mW at the
top (0.04% of the block).

Not checked
-----------

Glitch power is left out, because the activity comes from a zero-delay run. The drop at 1.25
times the peak workload is taken from the linear scaling of static drop, not from a run at
that load. Releases 1.0 and 1.1 were not signed off over the window, and the hand-off set of
release 1.2.1 was not built again (its files do not hold power or drop).
