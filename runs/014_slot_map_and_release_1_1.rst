=========================================================
014 Release 1.1: no message wire over a partition
=========================================================

Release 1.0's worst setup paths were link 3's message wires, which entered on the south edge
under link 2 and rose 181 um on M7 over link 2's partition, where no repeater can stand. Their
delay rested on how the router spaced them and how sign-off's extraction lumped their coupling,
and a change of the TAP alone had moved the top from +40.4 ps to +1.0 ps there (record 013).
Release 1.1 changes the slot map so that every message wire runs in a strip or the spine:
links 0 and 1 in the north row, links 2 to 7 in the south row, each under its own pins except
links 0 and 1, which enter on the west edge. Neither the RTL nor the partition changed.

The partition's constraint file got a corrected comment on its message budget (design review
R25), which changed every stage key of the partition. Rebuilt from e6a836e at the same thread
count, its netlist, DEF, abstract, Liberty at SS, TT and FF, SPEF and GDS (date records aside)
are byte for byte release 1.0's, so ``runs/mtr_link_stage_keys.txt`` was renewed from that
build and the partition is the one signed off in ``link-013``.

Floorplan and pins
------------------

The floorplan script sizes the strips from the partition's pin counts as before; only the
spine's least height changed, to the messages of links 0 and 1 and link 2's north pins
(840 wires, 50.4 um against 72.9 um built). The pin script counts the places of every
edge region at two tracks per pin and stops where a group does not fit::

   west edge level with the spine: 399 pins in 759 places along 72.90 um of M4
   west edge level with the spine, link 1: 388 pins in 455 places along 43.74 um of M4
   west edge level with the spine, TAP: 11 pins in 303 places along 29.16 um of M4
   west edge beside link 0: 388 pins in 1738 places along 166.86 um of M4
   south edge under link 2: 388 pins in 817 places along 78.46 um of M5

``make check-floorplan-pins`` (new, in CI) and ``make check-floorplan-top`` hold the pin sides,
the link order round the southwest corner and the slot map. Run on release 1.0's placed top,
the check fails as it must::

   msg1_req_data[0]: on the south edge, wanted west, and 387 more of the link 1 messages
   the north row holds u_link0, u_link3 from west to east, wanted u_link0, u_link1

Global route against release 1.0
--------------------------------

Both layouts were judged at global route, in the flow's timing with global-route parasitics.
Release 1.0's figures are from its build of 2720071; link 1's path is taken from the same
database by ``flow/mtr_top/links.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure at global route
     - release 1.0
     - 1.1, first layout (af0133b)
     - 1.1 (5304d5b)
   * - setup, func and MBIST, SS
     - -32.3 ps
     - +133.0 ps
     - +123.1 ps
   * - setup, shift and capture, SS
     - +1,011.9 ps
     - +971.3 ps
     - +983.8 ps
   * - setup, func, FF
     - +269.9 ps
     - +385.4 ps
     - +396.2 ps
   * - hold, every mode, SS
     - +10.2 ps
     - +9.6 ps
     - +18.2 ps
   * - hold, every mode, FF
     - +5.5 ps
     - +5.2 ps
     - +5.2 ps
   * - overflow, first round
     - 74 tracks, 72 of them over the partitions
     - 9 tracks, 4 over the partitions, 1 in the spine
     - 6 tracks, none in the spine
   * - overflow, last round
     - none after 4 rounds
     - none after 3 rounds
     - none after 2 rounds
   * - nets with pins on both sides of a partition
     - 326
     - 64
     - 64
   * - worst message path, SS
     - link 3, -34.7 ps, 6 repeaters, 267 um reach
     - link 1, +133.5 ps, 2 repeaters, 155 um reach
     - link 1 (routed: +131.1 ps, 2 repeaters, 185 um reach)

Global routing reports overflow only, and neither layout had any left, so the use of the
tracks was mapped from the routed layouts (``make top-usage-map``, share of the M4 and M6 or
M5 and M7 tracks taken by signal wires in tiles of 5.4 um; straps not counted):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - region, horizontal layers
     - release 1.0
     - 1.1, first layout
     - 1.1
   * - spine west end, mean / 95th percentile / worst tile
     - 8.0% / 23.7% / 50.2%
     - 16.2% / 41.2% / 81.4%
     - 17.1% / 30.1% / 76.7%
   * - west strip
     - 0.7% / 6.1% / 10.4%
     - 3.2% / 22.0% / 74.4%
     - 3.3% / 20.6% / 70.2%
   * - south strip
     - 14.0% / 47.0% / 64.6%
     - 4.1% / 15.8% / 37.5%
     - 4.1% / 15.1% / 34.6%
   * - over the partitions, vertical layers, mean / 95th percentile
     - 1.5% / 12.2%
     - 0.3% / 2.5%
     - 0.3% / 2.5%

.. image:: ../doc/images/mtr_top_usage_r10.png
   :width: 45%
.. image:: ../doc/images/mtr_top_usage_r11.png
   :width: 45%

The spine's west end and the west strip now carry what the plan put there, two links' message
wires and link 0's turn round its partition, and were the only regions that got worse. In the
first layout link 1's pins stood in the north half of the spine's height, right under link 0's,
so link 1's wires ran east along the spine's north side through the tiles where link 0's wires
turn out of the west strip into its pins; the 95th percentile there was 41.2%. Link 1's pins
now take the south 60% of that edge, below the TAP, and its wires run east under link 0's. The
95th percentile fell to 30.1%. The worst tile (76.7%, at x 35 um just under link 0) is link 0's
own pin access and stays. The router left no marker in either layout.

The worst paths
---------------

Every message path is now judged against the partition's own setup arcs with repeaters in the
strips or the spine. The worst setup path of the top in sign-off is link 1's longest route, and
the worst hold paths are scan paths between the top's own registers::

   setup/func/SS | 0.13849 ns (at least 0), msg1_rsp_data[59] to u_link1/rsp_data[51]
   hold/func/SS | 0.017124 ns (at least 0), link_bist_data$_DFF_P_/QN to link_bist_addr[2]$_DFF_P_/SI
   hold/func/FF | 0.007175 ns (at least 0), u_merge.g_skid[3].second_data[59]$_DFFE_PP_/QN to u_merge.g_skid[3].first_data[4]$_DFFE_PP_/SI

Link 1's route in the flow's timing of the routed top (``make top-links``), two repeaters from
the west edge to the partition's pin, 81.7 ps from the input delay to the pin against the
plan's estimate of 125 ps::

   1091.1 ^ input external delay
   1108.1 ^ msg1_rsp_data[59] (in)
   1137.6 ^ load_slew7111/Y (BUFx6f_ASAP7_75t_SL)
   1169.5 ^ rebuffer4118/Y (BUFx6f_ASAP7_75t_SL)
   1172.8 ^ u_link1/rsp_data[51] (mtr_link)
   1303.8   data required time (partition's setup arc 176.7 ps)
    131.1   slack (MET)

Flat timing reads link 1's message inputs at +145.2 ps setup and +105.8 ps hold at SS, and
+394.9 ps and +43.4 ps at FF. Release 1.0's worst message inputs, link 3's, read +23.3 ps in
flat timing at SS. Flat timing's worst setup path now lies inside link 6's partition
(``u_check.chk_msg[2][47]`` to ``u_check.hist_bin[5]``, +34.9 ps), where the partition's own
run reads +40.9 ps.

The core clock trunk, measured by flat timing at the first cells behind each partition's clock
pin, spreads 14.4 ps at SS and 13.4 ps at FF (release 1.0: 31.9 ps and 21.8 ps, over the plan's
20 ps, which nothing measured then). The split of the hierarchy's skew at SS::

   trunk to the partitions' clock pins    14.4 ps (plan 20)
   widest partition tree                  23.1 ps (plan 60, limit 80)
   top's own registers                    37.5 ps
   whole hierarchy                        41.6 ps (limit 100)

Hold and the ECO stage
----------------------

Flat timing of the first layout read the top's worst hold at FF as +4.2 ps, on a scan path in
the record merge whose two flip-flops sit on clock branches 44.5 ps apart::

   u_merge.g_skid[3].second_data[33]$_DFFE_PP_/QN -> u_merge.g_skid[3].second_data[17]$_DFFE_PP_/SI
   4.2   slack (MET)

The flow read the same layout at +5.6 ps after its ECO stage, which mended hold to the flow's
5 ps margin. The ECO stage now mends hold to 8 ps; in the second layout it re-routed 30 nets
and took the routed hold at FF from +3.7 ps to +8.3 ps. Setup was not touched by the ECO
stage in either layout (+137.1 ps and +131.1 ps before and after it).

Release run
-----------

``make signoff SIGNOFF_JOBS=11 SIGNOFF_ARGS=--release`` ran in a fresh clone of 06955e8 placed
beside the locked set and exited 0 after 112 minutes. Both levels were built from RTL, and
both release runs ended in SIGNOFF PASS with the lock, the die-area goals and the record
judged::

   SIGNOFF PASS mtr_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mtr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed in the same run: flat timing (table below), the scan shift simulation
through 136 chains of the final netlists, both memory test runs, the four-state run, the
SLVT shares (1.8% and 1.4%), the partition's utilization (53.0%), the summed drop (2.03%), the
floorplan checks, the nets over partitions (64, no message net) and the partition's stage
keys. Every figure of the release run equals that of the working build of 5304d5b.

Figures before and after
------------------------

Release 1.0's figures are from its release runs ``link-013`` and ``top-013`` and the own
checks of that build. Release 1.1's are from its release runs ``link-014`` and ``top-014`` and
the own checks of the same ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.0
     - release 1.1
   * - top setup at SS in sign-off, every mode (target at least +30 ps)
     - +1.0 ps, link 3's message inputs
     - +138.5 ps, link 1's message inputs
   * - top hold in sign-off, SS and FF
     - +14.1 ps, +4.4 ps
     - +17.1 ps, +7.2 ps
   * - routed top's setup before the ECO stage, flow timing (ECO gain at most 10 ps)
     - -2.1 ps, +1.7 ps after it
     - +131.1 ps, unchanged by it
   * - flat timing setup at SS, every mode (at least +20 ps)
     - +23.3 ps
     - +34.9 ps, inside link 6
   * - flat timing hold at SS and FF, every mode (at least +5 ps)
     - +0.1 ps, +5.1 ps
     - +17.2 ps, +7.2 ps, top scan paths
   * - core clock trunk, flat timing, SS and FF (at most 20 ps)
     - 31.9 ps, 21.8 ps (not measured then)
     - 14.4 ps, 13.4 ps
   * - skew through the hierarchy, flat timing, SS and FF
     - 67.8 ps, 44.6 ps
     - 41.6 ps, 44.4 ps
   * - top clock skew in sign-off (own registers)
     - 49.8 ps
     - 37.6 ps
   * - top signal nets routed over a partition
     - 326, of which 272 carry link 3's messages
     - 64 partition chain wires, none carrying a message
   * - link 1's message inputs at SS, flat timing
     - +171.4 ps (pins under link 1 in the south row)
     - +145.2 ps
   * - wire length (sign-off)
     - 615,902 um
     - 522,648 um
   * - placed cells of the top, SLVT share
     - 25,737, 11.2%
     - 24,580, 1.4%
   * - static drop, VDD and VSS
     - 1.75%, 1.69%
     - 1.75%, 1.69%
   * - power at the peak workload
     - 593.9 mW
     - 593.4 mW


What was not run
----------------

The global routes are not kept in the databases, so routing use was mapped from the routed
layouts, and without the supply straps, which take further tracks in the spine. DRC ran on
sign-off's 506 sampled windows of the top's 2,530. The first layout of release 1.1 (af0133b)
got flat timing and the flow's reports only; its whole sign-off run was stopped when the pins
moved. The whole run of the second layout in the working build (5304d5b) passed every check
but two, which were mended outside the layout. The crossing at the end of top chain 1 had moved
with the placement from a register-block flop to the cfg reset synchronizer, and its entry now
names that register. The partition's own run beside it had judged a GDS whose date records
differed, so sign-off did not count the partitions' power and failed the levels check; power,
drop, levels, slack, placement and routing were run again beside the partition's release 1.0
run, whose GDS is the same, and that run wrote ``runs/signoff.csv``. The release run of a clean
checkout then judged everything together.

The hand-off set was built in the release clone at 6f784eb (``runs/handoff_excerpt.rst``).
CI's rehearsal of 6f784eb in a clean clone then failed in its layout part: the new check of
the top's pins ran without the flow's environment, which the top's settings read for the
partition's views. Commit 4b9bb9c gives the recipe that environment. Pulled into the release
clone, it rebuilt no stage, but the KLayout technology file depends on ``mk/top.mk``, so the
top's GDS was merged again with new date records. Sign-off's hash of the GDS no longer matched,
and ``make handoff`` began a new sign-off run of the top, which was stopped. The GDS was put
back from the hand-off set, whose copy carries the hash of ``top-014``; the set of 6f784eb
stands as release 1.1's.
