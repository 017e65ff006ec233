==============================================================
015 Release 1.2: spare cells for metal-only changes
==============================================================

Release 1.1 carried no spare cell, so any change of function after the base layers would have
needed every mask again. Release 1.2 adds clusters of spare cells to both levels (design review
R26 to R29). The RTL, the outline, the slot map and the pins did not change.

Insertion
---------

A new stage, ``spares``, runs after global placement at both levels and before the chains are
stitched (``flow/lib/spares.tcl``). It reads the level's region table and pitch from its
settings and finds the rows, the halos, the hard blockages, the partitions and the die's inner
corner by query. Grid regions take bands at most 21 um apart; each band's row is split by
blocks and blockages into stretches, and each stretch gets clusters at most 21 um apart. Strips
take a cluster every 40 um on their centre line, without a flop. The clusters are placed fixed,
and the detailed placer then moved the function's cells aside by at most 1.0 um in the
partition and 1.2 um at the top. The spare stage writes the plan (``spares.txt``) that the own
check reads.

.. list-table:: Clusters of run 015
   :header-rows: 1
   :widths: 22 12 12 14 14 13 13

   * - region
     - clusters
     - spare cells
     - area um2
     - function cells
     - worst reach
     - bar
   * - partition rows
     - 22
     - 286
     - 28.55
     - 23,890
     - 17.36 um
     - 20 um
   * - top hub
     - 50
     - 650
     - 64.88
     - 875
     - 15.88 um
     - 20 um
   * - top spine
     - 52
     - 677
     - 67.69
     - 17,934
     - 16.39 um
     - 20 um
   * - top notch strip
     - 26
     - 338
     - 33.74
     - 2,973
     - 17.15 um
     - 20 um
   * - top north strip
     - 5
     - 60
     - 4.67
     - 535
     - 26.57 um
     - 32.69 um
   * - top west strip
     - 11
     - 132
     - 10.26
     - 464
     - 23.76 um
     - 28.64 um
   * - top south strip
     - 14
     - 168
     - 13.06
     - 2,128
     - 25.16 um
     - 28.64 um
   * - top east strip
     - 6
     - 72
     - 5.60
     - 32
     - 19.14 um
     - 28.29 um
   * - top channels (six)
     - 0
     - 0
     - 0
     - 0
     - no cell
     - none

The top's 164 clusters hold 2,097 cells (199.91 um2): 1,804 combinational cells, 164 tie
cells, 127 scan flops (124 on ``core_clk``, 3 on ``cfg_clk``, all in the notch strip beside the
register block) and one ``tck`` flop of each edge in spine cluster 129, the cluster nearest the
TAP's flops. The partition's 22 clusters hold 286 cells, 22 of them scan flops on ``core_clk``.
Its utilization is the function's 53.0% as at the freeze (52.97% in the spare stage's report)
and 53.21% with spares; the die did not change.

.. image:: ../doc/images/mtr_link_spares.png
   :width: 30%
.. image:: ../doc/images/mtr_top_spares.png
   :width: 60%

Chains
------

The spare flops are stitched by placement with the others. The partition's 16 chains hold 316
to 317 flops (5,065, of which 22 are spares), and the top's 8 chains hold 505 each (4,040, of
which 127 are spares), with one lockup latch where chain 2 passes to ``cfg_clk``. The point to
point scan wire grew from 10,791 to 10,838 um in the partition and from 17,227 to 20,113 um at
the top, where the hub's 50 flops have few function flops near them.

With the new order top chain 2 ends on ``u_reg_block.reg_rdata[30]``, a ``cfg_clk`` register,
where release 1.1's ended on the cfg reset synchronizer. Sign-off's crossing check failed on
the old entry for that crossing to ``scan_out``::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reg_block.reg_rdata[30] (cfg_clk) to scan_out[2] (core_clk)
   fail static/u_cfg_reset_sync.stage2: u_cfg_reset_sync.stage2, scan_out*: matches no crossing

The entry now names the new register (commit 528ccf3), and the crossing check passed on the
same layout (15 of 15 items). The first release run had been started before this was seen and
was stopped.

Timing, skew and power
----------------------

The spares changed the detailed placement around their sites, and with it the repairs. The
partition's setup in sign-off rose from +40.9 to +82.2 ps, the top's from +138.5 to +170.2 ps
(still on link 1's message inputs). The top's hold at FF fell from +7.2 to +5.1 ps in sign-off,
now on link 7's message inputs against the partition's hold arcs; flat timing, which times the
partition's own paths there, reads +7.8 ps at FF, on a path between the top's violation
counters. The ECO stage took nothing from the top's setup (+147.5 ps before and after it in
the flow's timing) and mended the flow's hold at FF from +2.0 to +8.1 ps.

The spare flops join the tree like the registers around them. In flat timing the earliest
register of the top at SS is a hub spare (``spare_40_flop``, 499.8 ps), and the whole
hierarchy spreads 40.5 ps at SS and 52.7 ps at FF over 44,485 registers, spares included. The
trunk to the partitions' clock pins spreads 3.8 ps at SS and 14.2 ps at FF.

Sign-off's power per instance gives the spares' share. The 22 spares of a partition draw
0.017 mW of its 73.7 mW, nearly all in the flops' clock pins, and the top's 2,097 draw 0.098 mW
of the 4.19 mW of its own cells. With the eight partitions that is 0.23 mW of the top's
594.1 mW (0.04%).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.1 (``link-014``, ``top-014``)
     - release 1.2 (``link-015``, ``top-015``)
   * - partition setup at SS, hold at FF, sign-off
     - +40.9 ps, +13.6 ps
     - +82.2 ps, +14.5 ps
   * - top setup at SS in sign-off, every mode (target at least +30 ps)
     - +138.5 ps, link 1's message inputs
     - +170.2 ps, link 1's message inputs
   * - top hold in sign-off, SS and FF
     - +17.1 ps, +7.2 ps
     - +18.6 ps, +5.1 ps
   * - routed top's setup before the ECO stage, flow timing (ECO share at most 10 ps)
     - +131.1 ps, unchanged by it
     - +147.5 ps, unchanged by it
   * - flat timing setup at SS, every mode (at least +20 ps)
     - +34.9 ps
     - +81.5 ps, a bank's read address in each partition
   * - flat timing hold at SS and FF, every mode (at least +5 ps)
     - +17.2 ps, +7.2 ps
     - +18.6 ps, +7.8 ps
   * - trunk skew, flat timing, SS and FF (at most 20 ps)
     - 14.4 ps, 13.4 ps
     - 3.8 ps, 14.2 ps
   * - skew through the hierarchy, flat timing, SS and FF (at most 100 ps)
     - 41.6 ps, 44.4 ps
     - 40.5 ps, 52.7 ps
   * - link 1's message inputs at SS, flat timing
     - +145.2 ps
     - +179.2 ps
   * - placed cells, partition and top
     - 24,121 and 24,580
     - 24,176 (286 spares) and 27,038 (2,097 spares)
   * - cell area in sign-off, partition and top
     - 3,559.1 and 3,502.8 um2
     - 3,579.0 and 3,687.6 um2
   * - wire length in sign-off, top
     - 522,648 um
     - 531,826 um
   * - power at the peak workload, top
     - 593.4 mW
     - 594.1 mW, of which spares 0.23 mW
   * - top clock skew and clock-pin slew in sign-off
     - 37.6 ps, 38.3 ps
     - 40.5 ps, 39.8 ps
   * - static drop, VDD and VSS, top
     - 1.75%, 1.69%
     - 1.75%, 1.69%
   * - SLVT share, partition and top
     - 1.8%, 1.4%
     - 1.9%, 2.6%

Release run
-----------

``make signoff SIGNOFF_JOBS=11 SIGNOFF_ARGS=--release`` ran in a fresh clone of 8992afd placed
beside the locked set and exited 0 after 101 minutes. Both levels were built from RTL, and
both release runs ended in SIGNOFF PASS with the lock, the die-area goals and the record
judged::

   SIGNOFF PASS mtr_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mtr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed in the same run: flat timing (above), the scan shift simulation through
136 chains and 44,560 flops of the final netlists, both memory test runs, the four-state run,
the SLVT shares, the partition's utilization (53.0%, measured on the placed partition before
the spares), the summed drop (2.03%), the floorplan and scan checks, the nets over partitions
(64, no message net), the spare check on both routed levels and the partition's stage keys::

   check-spares mtr_link: PASS
   rows    rows  22/22     286     28.55     23890  17.36     output2392  20.00   PASS
   check-spares mtr_top: PASS
   spine   spine    52/52     677     67.69     17934  16.39     u_viol._08728_  20.00   PASS

Every figure of the release run equals that of the working build of 528ccf3 and 8992afd.

What failed on the way
----------------------

The first insertion split a band's row at every tap cell as well as at the halos, so each
stretch between two taps got clusters of its own: 25 clusters in the partition, four in some
bands. Only blocks and blockages now split a row, and taps only move a cluster aside.

The record of sign-off's main figures moved with the spares beyond its 2% (and 25 ps for a
slack): the top's cell area rose 5.3% (3,502.8 to 3,687.6 um2) and the partition's setup slack
from +40.9 to +82.2 ps. The record was renewed ahead of the release run from runs of the working
build of 528ccf3 with ``--only`` and ``--record``: the partition's size, placement, routing,
slack, timing, power and bench checks, then its LVS, power and bench again, so that the top
counted the partitions' power of a run that had judged their GDS, then the top's placement,
routing, slack, power and bench. A first top run had recorded 4.19 mW, the top's own cells
alone, because the partition's run beside it had read no GDS. The top's timed endpoints
(48,362 to 48,870) stayed within 2% and kept release 1.1's record.

CI
--

CI now stitches the placed partition's chains and runs the spare check on it, and runs the
check's self-test. ``.ci/run`` in a clean clone of 9cfca96 with an empty HOME, on all 15 cores
with nothing else running, passed in 1,002 s for ``make test`` (release 1.1: 1,088 s); the
layout part took 613 s and the checks 589 s.

What was not run
----------------

The spare cells were judged as built: no metal-only fix was tried on either level, so the
claim that a fix needs only M1 to M6 (partition) or M1 to M7 (top) rests on the wiring rules
of the integration notes, not on a rerouted layout. The spare flops are free of ``dont_touch``,
as the tree builder needs; no later repair resized one in this run (the spare check holds each
master), but nothing in the flow forbids it. The reach of the channels is reported without a
bar and, with no function cell in any channel, was exercised by the check's self-test only.
DRC ran on sign-off's sampled windows (36 of 136 in the partition, 506 of 2,530 at the top).
The first release run, started before the crossing entry was renewed, and a second one started
before the record was renewed were both stopped; their figures are not used.
