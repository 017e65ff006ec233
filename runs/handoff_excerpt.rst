===============================
Hand-off set of release 1.2
===============================

The set was made by ``make handoff HANDOFF_RUN="link-015 and top-015"`` in the clean clone of
the release run (record 015), after ``make signoff SIGNOFF_ARGS=--release`` had built both
levels and their sign-off runs ``link-015`` and ``top-015`` had passed. The clone was then at
commit 9cfca96, which differs from the built commit 8992afd in documents and pictures only;
the target rebuilt nothing and took 190 s on fifteen cores. The lines below are copied from
the set's ``timing_readback.txt``, ``tests/summary.txt`` and ``MANIFEST.txt``.

Read-back
---------

Worst slack in ps over every endpoint, setup in the first four columns of figures and hold in
the last four. *project* is the project's constraints of the mode in the flow's timer, *flow*
and *OpenSTA* are the written file read alone in a fresh session, and *sign-off* is the worse
of sign-off's items ``CHECK/MODE/CORNER`` and ``output_CHECK/MODE/CORNER``.

::

   ========  =======  ======  =======  ======  =======  ========  =======  ====  =======  ========
   level     mode     corner    setup   setup    setup     setup     hold  hold     hold      hold
                              project    flow  OpenSTA  sign-off  project  flow  OpenSTA  sign-off
   ========  =======  ======  =======  ======  =======  ========  =======  ====  =======  ========
   mtr_link  func     SS         69.2    69.2     82.2      82.2     30.7  30.7     30.7      32.1
   mtr_link  func     FF        238.8   242.0    253.0     252.6     14.5  13.3     13.5      14.5
   mtr_link  shift    SS       8819.2  8819.2   8841.5    8842.9     30.7  30.7     32.4      32.1
   mtr_link  shift    FF       8988.8  8992.0   9009.9    9002.6     14.5  13.3     13.5      14.5
   mtr_link  capture  SS       8819.2  8819.2   8832.2    8832.2     30.7  30.7     30.7      32.1
   mtr_link  capture  FF       8988.8  8992.0   9003.0    9002.6     14.5  13.3     13.5      14.5
   mtr_link  mbist    SS         69.2    69.2     82.2      82.2     30.7  30.7     30.7      32.1
   mtr_link  mbist    FF        238.8   242.0    253.0     252.6     14.5  13.3     13.5      14.5
   mtr_top   func     SS        160.1   160.1    170.1     170.2     18.6  18.6     18.6      18.6
   mtr_top   func     FF        405.7   407.5    407.4     406.1      4.6   3.9      4.1       5.1
   mtr_top   shift    SS       1017.2  1017.2   1017.3    1017.3     18.6  18.6     18.6      18.6
   mtr_top   shift    FF       1139.2  1139.2   1139.2    1139.2      4.6   3.9      4.1       5.1
   mtr_top   capture  SS       1017.2  1017.2   1017.3    1017.3     18.6  18.6     18.6      18.6
   mtr_top   capture  FF       1139.2  1139.2   1139.2    1139.2      4.6   3.9      4.1       5.1
   mtr_top   mbist    SS        160.1   160.1    170.1     170.2     18.6  18.6     18.6      18.6
   mtr_top   mbist    FF        405.7   407.5    407.4     406.1      4.6   3.9      4.1       5.1
   ========  =======  ======  =======  ======  =======  ========  =======  ====  =======  ========
   
   gaps of more than 2.0 ps, reported and not judged:
   mtr_link func FF: setup 242.0 ps read back, 238.8 ps with the project's constraints
   mtr_link shift FF: setup 8992.0 ps read back, 8988.8 ps with the project's constraints
   mtr_link shift FF: setup 9009.9 ps in OpenSTA, 9002.6 ps at sign-off
   mtr_link capture FF: setup 8992.0 ps read back, 8988.8 ps with the project's constraints
   mtr_link mbist FF: setup 242.0 ps read back, 238.8 ps with the project's constraints

The top's hold at FF reads 3.9 ps from the written file in the flow's timer and 4.1 ps in
OpenSTA, against 4.6 ps with the project's constraints and 5.1 ps in sign-off; the gap stays
under the 2 ps that the set reports. These are link 7's message inputs against the hold arcs of
the partition's timing view, which flat timing reads at +7.8 ps or more.

Tests
-----

::

   scan_shift_mtr_link: SCAN PASS, 16 chains, 5065 flops, on build/scan/mtr_link_final.v
   scan_shift_mtr_top: SCAN PASS, 136 chains, 44560 flops, on build/scan/mtr_link_final.v, build/scan/mtr_top_final.v
   mbist_one_link: BENCH PASS, stuck-at-0 cell planted in 1 macros, stuck-at-1 cell in 11, on mtr_link/mtr_link.v of this set, mtr_top/mtr_top.v of this set
   mbist_all_links: BENCH PASS, stuck-at-0 cell planted in 1 macros, stuck-at-1 cell in 88, on mtr_link/mtr_link.v of this set, mtr_top/mtr_top.v of this set

Manifest
--------

The head and the top's and spare lists' lines of ``MANIFEST.txt`` (the partition's and the
shared files' lines are left out here)::

   # hand-off set of mtr_link and mtr_top, written by make handoff
   commit 9cfca9673f15208eee2777c4c591ea83a1d2e005 clean
   build build
   sign-off mtr_link build/signoff/mtr_link SIGNOFF PASS 2026-12-26 16:44 UTC report sha256 21485899808ec4108c300e109869cc8edca329e354618891752b7ca9cd02ea50
   sign-off mtr_top build/signoff/mtr_top SIGNOFF PASS 2026-12-26 17:44 UTC report sha256 887d56db5bbc0b2456f1fe1953c5fb18561173c7560aa9fd0b67db625c90e723
   run link-015 and top-015
   spare list spares/mtr_link.tsv: 286 cells (comb 242, flop 22, tie 22), flops by clock: core_clk rise 22
   spare list spares/mtr_top.tsv: 2097 cells (comb 1804, flop 127, flop_unscanned 2, tie 164), flops by clock: cfg_clk rise 3, core_clk rise 124, tck fall 1, tck rise 1
   written 2026-12-26 17:54 UTC
   
   # bytes sha256 file
   111070512 7b8e09a77f17ba2cf221ec95aaa1b11dcd5cb35e2f10d5df96221b08a76519b6 mtr_top/mtr_top.gds
   604612 49f1d3bc61303754f6a8a71f5f7cefe3063c94d453bbc420d750b01b8ecf49db mtr_top/mtr_top.lef
   3893312 04908b14594e0c8867f0489128050a71d8bff4b7f97f6d4036f88bb9c65b6ee4 mtr_top/mtr_top.v
   8241303 da70692921f4ca67687031a489525e5b7c4d2e4801b6bfbbdfd6848e0e6b4d6d mtr_top/mtr_top_FF.lib
   47982758 1fb8ac610f29d3176fee1d364aa0db981c81ae3a02e70dd8395431b69c832d10 mtr_top/mtr_top_FF.spef
   8231760 055c5ab6b7e3385d74a52030d5c4c714dc0a57b4722ba69720ddf5befff4b6ef mtr_top/mtr_top_SS.lib
   47982758 1fb8ac610f29d3176fee1d364aa0db981c81ae3a02e70dd8395431b69c832d10 mtr_top/mtr_top_SS.spef
   8202789 f5fb28111f08117917ac110f1546a9ec143d2a1abcbd61f48a6bf55a15a0a21b mtr_top/mtr_top_TT.lib
   47982758 1fb8ac610f29d3176fee1d364aa0db981c81ae3a02e70dd8395431b69c832d10 mtr_top/mtr_top_TT.spef
   1707493 0f9d003b3239238a5a1ddaf6a9337475c521811edfa86a89de72ec2a7b0c341b mtr_top/mtr_top_capture.sdc
   234773 b02e0f9065c4fc609d657180f711909552a091debc572eb72449c704421fa209 mtr_top/mtr_top_chains.txt
   1705553 25498ccf6716b8cad4b84b87862dba4b60636dfd27d30933c1ad25b18753a38d mtr_top/mtr_top_func.sdc
   1705553 25498ccf6716b8cad4b84b87862dba4b60636dfd27d30933c1ad25b18753a38d mtr_top/mtr_top_mbist.sdc
   1707493 18b53e675944f850be6e0d963b30394de7442bdb615ddc915be891da711b99cf mtr_top/mtr_top_shift.sdc
   21949 c6afd9c24bda1c8ace86afb0be83a359dd49feeff630103c34155c8a7440912d spares/mtr_link.tsv
   169673 b029b9ec37804b67247633cec6fe874afeca068a0b6d0ca574027fc093171ab8 spares/mtr_top.tsv
