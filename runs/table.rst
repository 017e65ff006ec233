=============================
Runs of the link partition
=============================

Each row is one run of the partition's flow that decided something. Slack is sign-off's
where it ran, else the flow's own on extracted wires at the slow corner (setup) and the
worse of the slow and fast corners (hold). Overflow is that left after global routing's
last iteration, DRC the router's markers at the end of detailed routing, and area the
flow's design area, which counts every cell including taps and buffers.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 001 FIFO pin access
     - global route
     - +40.6 ps
     - 0
     - +10.9 ps
     - 0
     - stopped
     - 6,500 um2
   * - 002 port buffers
     - views, timing sign-off
     - +32.6 ps
     - 0
     - +8.2 ps
     - 0
     - 0
     - 6,507 um2
   * - 003 macro drop
     - views, full sign-off
     - +79.6 ps
     - 0
     - +14.0 ps
     - 0
     - 0
     - not kept
   * - 004 macro straps
     - views, layout sign-off
     - +60.3 ps
     - 0
     - +13.4 ps
     - 0
     - 0
     - 6,560 um2
   * - 015 spare cells
     - GDS, whole sign-off ``link-015`` from a clean checkout (release)
     - +82.2 ps
     - 0
     - +14.5 ps
     - 0
     - 0
     - 6,584 um2
   * - 016 overflow flag, metal-only change on run 015's routed partition
     - GDS, whole sign-off ``link-016`` (``mtr_link_eco``) from a clean checkout (release)
     - +82.2 ps
     - 0
     - +14.5 ps
     - 0
     - 0
     - 6,584 um2
   * - 017 run 016's layouts, power and drop over the peak workload's window
     - whole sign-off ``link-017`` (``mtr_link_eco``) and ``link-017-r1.2`` (``mtr_link``) from clean checkouts (release)
     - +82.2 ps
     - 0
     - +14.5 ps
     - 0
     - 0
     - 6,584 um2

Run 001's figures are those of global routing, since detailed routing stopped there.

Whole sign-off runs of the partition, on run 004's layout:

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - verdict
     - setup, hold
     - drop
     - notes
   * - link-final
     - every check, with --record
     - FAIL (26 passed)
     - +60.3 ps SS, +13.4 ps FF
     - 0.28%
     - gatesim failed: the planted fault's path did not match the flattened netlist's
       instance names, so no fault was planted there
   * - link-gatesim
     - gatesim
     - 24 of 24 pass
     - 
     - 
     - after the SRAM models took a path with one wildcard

The whole run ``link-pass`` on the same layout, after the model fix, ended in SIGNOFF PASS with
28 checks passed; its figures equal those of ``link-final``.

Run 010 gave the partition's valid inputs 760 ps instead of 660 and built its layout and views
again (commit 4b2a826). Its whole sign-off run ``link-010`` ended in SIGNOFF PASS with 28
checks passed: setup +62.9 ps at SS, hold +11.7 ps at FF, skew 18.1 ps, drop 0.28%, die
76.842 x 166.860 um, 18,703 synthesized and 23,790 placed cells.

Run 011 sized the outline so that the placed partition is at 53% utilization (core 74.142 x
162.540 um, die 78.462 x 166.860 um) and was built from a clean checkout by ``make signoff``
at commit 231c48f. Its whole sign-off run ``link-011`` ended in SIGNOFF PASS with 26 checks
passed (lock not applicable in the clone): setup +40.9 ps at SS, hold +13.6 ps at FF, skew
20.5 ps, clock-pin slew 42.8 ps, drop 0.28%, 18,703 synthesized and 24,121 placed cells, flow
design area 6,565 um2, no router marker.

Runs of the top
===============

Rows are layouts of ``mtr_top`` on the partition's views of their day. Slack is sign-off's
where it ran, else the flow's own on extracted wires at the slow corner (setup) and the worse
of the slow and fast corners (hold). Overflow is that left after global routing, DRC the
router's markers at the end of detailed routing, and area the flow's design area.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 006 hard strips
     - routed, fill stopped
     - +31.0 ps
     - 0
     - +0.5 ps
     - 0
     - 530
     - 106,290 um2
   * - 006 soft strips, pins one track in
     - GDS
     - +54.9 ps
     - 0
     - -1.6 ps, mended
     - 0
     - 265
     - 106,303 um2
   * - 007 clock repeaters, pins two tracks in
     - GDS, timing sign-off
     - -39.8 ps
     - -68.6 ps
     - +5.1 ps
     - 0
     - 0
     - 106,485 um2
   * - 008 hold on missed ends only
     - GDS, timing sign-off
     - +38.6 ps
     - 0
     - +5.4 ps
     - 0
     - 0
     - not kept
   * - 009 chains stitched, 1.6 um M8 and M9
     - GDS, sign-off without drc
     - -17.7 ps
     - -20.9 ps
     - met, figure not kept
     - 0
     - 0
     - 106,347 um2
   * - 010 delay cells out of setup repair
     - GDS
     - -13.7 ps
     - -22.6 ps
     - +6.2 ps
     - 0
     - 0
     - 106,490 um2
   * - 010 valid-bit budget of the partition
     - GDS, whole sign-off ``top-010a``
     - +30.9 ps
     - 0
     - +4.8 ps
     - 0
     - 0
     - 106,478 um2
   * - 010 M9 at 2 um, M8 pair every 6.25 um
     - GDS, whole sign-off ``top-010``
     - +37.3 ps
     - 0
     - +2.7 ps
     - 0
     - 0
     - 106,430 um2
   * - 011 M7 pairs on the partitions' centres, resized partition
     - GDS, whole sign-off ``top-011`` from a clean checkout
     - +40.4 ps
     - 0
     - +6.1 ps
     - 0
     - 0
     - 108,622 um2
   * - 013 boundary-scan TAP, first layout
     - GDS, sign-off slack only
     - -22.4 ps
     - -66.5 ps
     - +5.0 ps
     - 0
     - 0
     - 108,646 um2
   * - 013 wires across a partition at twice the spacing
     - GDS, whole sign-off ``top-013`` from a clean checkout (release)
     - +1.0 ps
     - 0
     - +4.4 ps
     - 0
     - 0
     - 108,657 um2
   * - 014 release 1.1 slot map, first layout
     - GDS, flow reports and flat timing
     - +137.1 ps
     - 0
     - +4.2 ps
     - 0
     - 0
     - 108,595 um2
   * - 014 link 1's pins south of the TAP, hold mended to 8 ps
     - GDS, whole sign-off ``top-014`` from a clean checkout (release)
     - +138.5 ps
     - 0
     - +7.2 ps
     - 0
     - 0
     - 108,529 um2
   * - 015 spare cells
     - GDS, whole sign-off ``top-015`` from a clean checkout (release)
     - +170.2 ps
     - 0
     - +5.1 ps
     - 0
     - 0
     - 108,714 um2
   * - 016 top on the partition of the metal-only change, own layout unchanged
     - GDS merged again, whole sign-off ``top-016`` (``mtr_top_eco``) from a clean checkout (release)
     - +170.2 ps
     - 0
     - +5.1 ps
     - 0
     - 0
     - 108,714 um2
   * - 017 run 016's layouts, power and drop over the peak workload's window
     - whole sign-off ``top-017`` (``mtr_top_eco``) and ``top-017-r1.2`` (``mtr_top``) from clean checkouts (release)
     - +170.2 ps
     - 0
     - +5.1 ps
     - 0
     - 0
     - 108,714 um2

Run 011's whole run ``top-011`` ended in SIGNOFF PASS with 28 checks passed: drop 1.75% VDD
and 1.69% VSS, top clock skew 28.3 ps, clock-pin slew 41.5 ps, 593.9 mW, 25,306 placed cells
(record 011).

Run 012 changed only the testbench and rebuilt both levels from a clean checkout of 1d551a2: the
layouts and every recorded sign-off figure equal run 011's, and ``link-012`` and ``top-012``
ended in SIGNOFF PASS (record 012).

Run 013 laid the top out again for the boundary-scan TAP on the unchanged partition. Its first
layout missed setup by 22.4 ps in sign-off on link 3's message wires over link 2; with those
wires at twice the spacing, the release run ``top-013`` from a clean checkout ended in SIGNOFF
PASS with 30 checks passed, beside ``link-013`` with 29 (record 013).

Run 014 moved the top to release 1.1's slot map, with links 0 and 1 in the north row and no
message wire over a partition, on the unchanged partition. At global route the worst setup went
from -32.3 ps (release 1.0) to +133.0 ps. The first layout read flat hold at FF at +4.2 ps;
with link 1's pins moved south of the TAP and hold mended to 8 ps in the ECO stage, the release
run ``top-014`` from a clean checkout ended in SIGNOFF PASS beside ``link-014`` (record 014).

Run 015 added spare-cell clusters to both levels after global placement (record 015): 22 in
the partition and 164 at the top, with their flops on the chains. The release runs
``link-015`` and ``top-015`` from a clean checkout ended in SIGNOFF PASS with 29 and 30 checks
passed, after the record of the main figures had been renewed for the spares.

Run 016 made release 1.2.1's overflow flag as a metal-only change on run 015's routed
partition, with 15 spares of clusters 19 and 21 and 28 changed nets on M2 to M4 (record 016).
The top's own layout is run 015's. The release runs ``link-016`` and ``top-016`` of the
configurations ``mtr_link_eco`` and ``mtr_top_eco`` from a clean checkout ended in SIGNOFF PASS,
with frozen tables against run 015's layouts.

Run 017 signed off the layouts of runs 015 and 016 again with power and drop over the peak
workload's window of ``test=workload`` (1,675 to 9,810 ns) instead of the whole run (record
017). A partition draws 75.44 mW there and the block 608.38 mW; the partition drops 0.282% and
the top 1.794%, each within its share, so neither grid changed. The release runs
``link-017``, ``top-017``, ``link-017-r1.2`` and ``top-017-r1.2`` from clean checkouts ended in
SIGNOFF PASS.
