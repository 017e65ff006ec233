================================
Hand-off set of release 1.2.1
================================

The set was made in the clean clone of the release run (record 016) by ``make handoff-set
HANDOFF_RUN="link-016 and top-016" HANDOFF_BEFORE_LINK=build/release-1.2/link-015
HANDOFF_BEFORE_TOP=build/release-1.2/top-015``, with the clone at commit 482e68e and the two
folders linked to the kept runs ``link-015`` and ``top-015`` of release 1.2. ``make handoff``
had refused the top's merged GDS, which make had written again; the judged file was restored
first (record 016), and ``make handoff-set`` took 259 s. Both sign-off reports had been
touched to keep make from running the top's sign-off again, so the manifest gives their time
as 00:54, where ``top-016`` ended at about 00:39. The lines below are copied from the set's
``eco/summary.txt``, ``timing_readback.txt``, ``tests/summary.txt`` and ``MANIFEST.txt``. Release
1.2's set and its excerpt stand at commit 815873c.

The change
----------

::

   Metal-only change of mtr_link, release 1.2.1 against release 1.2
   written by make handoff from build/mtr_link_eco and the sign-off runs link-016 and top-016
   
   abstract of mtr_link: equal against release 1.2 (eco/abstract.txt)
   masks of mtr_link: 6 layers changed (M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0)
   base layers: unchanged
   layers above M4: unchanged
   cell placements: equal

   wiring against release 1.2 net by net (eco/wiring.txt):
   changed nets listed: 28
   nets whose wiring or pins differ: 28
   pieces removed from tie nets: 103
   pieces removed from moved nets: 2
   faults: 0

Timing before and after
-----------------------

::

   Worst slack in ps at sign-off, release 1.2 (build/release-1.2/link-015 and build/release-1.2/top-015) and release 1.2.1 (build/signoff/mtr_link_eco and build/signoff/mtr_top_eco), the worse of the items CHECK/MODE/CORNER and output_CHECK/MODE/CORNER
   
   ========  =======  ======  ======  ======  ======  ====  =====  ======
   level     mode     corner   setup   setup   setup  hold   hold    hold
                                 1.2   1.2.1  change   1.2  1.2.1  change
   ========  =======  ======  ======  ======  ======  ====  =====  ======
   mtr_link  func     SS        82.2    82.2    +0.0  32.1   32.9    +0.8
   mtr_link  func     TT       203.8   206.2    +2.4  23.0   23.0    +0.0
   mtr_link  func     FF       252.6   252.4    -0.2  14.5   14.5    +0.0
   mtr_link  shift    SS      8842.9  8844.9    +2.0  32.1   32.9    +0.8
   mtr_link  shift    TT      8953.8  8956.2    +2.4  23.0   23.0    +0.0
   mtr_link  shift    FF      9002.6  9002.4    -0.2  14.5   14.5    +0.0
   mtr_link  capture  SS      8832.2  8832.2    +0.0  32.1   32.9    +0.8
   mtr_link  capture  TT      8953.8  8956.2    +2.4  23.0   23.0    +0.0
   mtr_link  capture  FF      9002.6  9002.4    -0.2  14.5   14.5    +0.0
   mtr_link  mbist    SS        82.2    82.2    +0.0  32.1   32.9    +0.8
   mtr_link  mbist    TT       203.8   206.2    +2.4  23.0   23.0    +0.0
   mtr_link  mbist    FF       252.6   252.4    -0.2  14.5   14.5    +0.0
   mtr_top   func     SS       170.2   170.2    +0.0  18.6   18.6    +0.0
   mtr_top   func     TT       320.5   320.5    +0.0  12.6   12.6    +0.0
   mtr_top   func     FF       406.1   406.1    +0.0   5.1    5.1    +0.0
   mtr_top   shift    SS      1017.3  1017.3    +0.0  18.6   18.6    +0.0
   mtr_top   shift    TT      1096.3  1096.3    +0.0  12.6   12.6    +0.0
   mtr_top   shift    FF      1139.2  1139.2    +0.0   5.1    5.1    +0.0
   mtr_top   capture  SS      1017.3  1017.3    +0.0  18.6   18.6    +0.0
   mtr_top   capture  TT      1096.3  1096.3    +0.0  12.6   12.6    +0.0
   mtr_top   capture  FF      1139.2  1139.2    +0.0   5.1    5.1    +0.0
   mtr_top   mbist    SS       170.2   170.2    +0.0  18.6   18.6    +0.0
   mtr_top   mbist    TT       320.5   320.5    +0.0  12.6   12.6    +0.0
   mtr_top   mbist    FF       406.1   406.1    +0.0   5.1    5.1    +0.0
   ========  =======  ======  ======  ======  ======  ====  =====  ======

Read-back of the constraint files
---------------------------------

::

   Worst slack in ps over every endpoint, with the set's netlist and SPEF (sign-off runs link-016 and top-016)
   project: the project's constraints of the mode in the flow's timing tool
   flow, OpenSTA: the set's constraint file read alone in a fresh session
   sign-off: the worse of its items CHECK/MODE/CORNER and output_CHECK/MODE/CORNER
   
   ========  =======  ======  =======  ======  =======  ========  =======  ====  =======  ========
   level     mode     corner    setup   setup    setup     setup     hold  hold     hold      hold
                              project    flow  OpenSTA  sign-off  project  flow  OpenSTA  sign-off
   ========  =======  ======  =======  ======  =======  ========  =======  ====  =======  ========
   mtr_link  func     SS         68.5    68.5     82.2      82.2     30.1  30.1     30.1      32.9
   mtr_link  func     FF        243.3   240.9    252.6     252.4     14.5  12.3     12.3      14.5
   mtr_link  shift    SS       8818.5  8818.5   8840.8    8844.9     30.1  30.1     31.7      32.9
   mtr_link  shift    FF       8993.3  8990.9   9009.4    9002.4     14.5  12.3     12.3      14.5
   mtr_link  capture  SS       8818.5  8818.5   8832.2    8832.2     30.1  30.1     30.1      32.9
   mtr_link  capture  FF       8993.3  8990.9   9002.6    9002.4     14.5  12.3     12.3      14.5
   mtr_link  mbist    SS         68.5    68.5     82.2      82.2     30.1  30.1     30.1      32.9
   mtr_link  mbist    FF        243.3   240.9    252.6     252.4     14.5  12.3     12.3      14.5
   mtr_top   func     SS        160.1   160.1    170.1     170.2     18.6  18.6     18.6      18.6
   mtr_top   func     FF        405.7   407.5    407.4     406.1      4.6   3.9      4.1       5.1
   mtr_top   shift    SS       1017.2  1017.2   1017.3    1017.3     18.6  18.6     18.6      18.6
   mtr_top   shift    FF       1139.2  1139.2   1139.2    1139.2      4.6   3.9      4.1       5.1
   mtr_top   capture  SS       1017.2  1017.2   1017.3    1017.3     18.6  18.6     18.6      18.6
   mtr_top   capture  FF       1139.2  1139.2   1139.2    1139.2      4.6   3.9      4.1       5.1
   mtr_top   mbist    SS        160.1   160.1    170.1     170.2     18.6  18.6     18.6      18.6

Tests on the set's netlists
---------------------------

::

   scan_shift_mtr_link: SCAN PASS, 16 chains, 5065 flops, on build/scan-eco/mtr_link_final.v
   scan_shift_mtr_top: SCAN PASS, 136 chains, 44560 flops, on build/scan-eco/mtr_link_final.v, build/scan-eco/mtr_top_final.v
   mbist_one_link: BENCH PASS, stuck-at-0 cell planted in 1 macros, stuck-at-1 cell in 11, on mtr_link/mtr_link.v of this set, mtr_top/mtr_top.v of this set
   mbist_all_links: BENCH PASS, stuck-at-0 cell planted in 1 macros, stuck-at-1 cell in 88, on mtr_link/mtr_link.v of this set, mtr_top/mtr_top.v of this set

Manifest, head
--------------

::

   # hand-off set of mtr_link and mtr_top, release 1.2.1, written by make handoff
   commit 482e68e3ff39d0234ebacc8c2cd91eeb6cf7cd23 clean
   build build
   sign-off mtr_link build/signoff/mtr_link_eco SIGNOFF PASS 2026-12-27 00:54 UTC report sha256 30b0fd0c5a49c947b6a68a5aba4287f498adcb4c364601310b542de217012762
   sign-off mtr_top build/signoff/mtr_top_eco SIGNOFF PASS 2026-12-27 00:54 UTC report sha256 cf8261038416ada52759cb15d55104ff8c731099a539b0b4f367cc646d78b02c
   release 1.2 sign-off mtr_link build/release-1.2/link-015 SIGNOFF PASS 2026-12-26 17:50 UTC report sha256 21485899808ec4108c300e109869cc8edca329e354618891752b7ca9cd02ea50
   release 1.2 sign-off mtr_top build/release-1.2/top-015 SIGNOFF PASS 2026-12-26 17:50 UTC report sha256 887d56db5bbc0b2456f1fe1953c5fb18561173c7560aa9fd0b67db625c90e723
   run link-016 and top-016
   abstract of mtr_link: equal against release 1.2
   masks of mtr_link: 6 layers changed (M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0)
   base layers: unchanged
   layers above M4: unchanged
   cell placements: equal
   Gate table as applied (eco/gates.txt): 15 gates on 15 spare cells, each marked used in the spare plan, 47 pins in all, 1 of existing cells (u_regs._1304_)
   Changed nets (eco/nets.txt): 28, new 14, branch 11, tie 2, moved 1
   spare list spares/mtr_link.tsv: 286 cells (comb 242, flop 22, tie 22), flops by clock: core_clk rise 22, used 15 (comb 14, flop 1)
   spare list spares/mtr_top.tsv: 2097 cells (comb 1804, flop 127, flop_unscanned 2, tie 164), flops by clock: cfg_clk rise 3, core_clk rise 124, tck fall 1, tck rise 1
   written 2026-12-27 01:01 UTC
   
