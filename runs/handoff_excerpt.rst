===============================
Hand-off set of release 1.1
===============================

The set was made by ``make handoff HANDOFF_RUN="link-014 and top-014"`` in the clean clone of
the release run (record 014), after ``make signoff SIGNOFF_ARGS=--release`` had built both
levels and their sign-off runs ``link-014`` and ``top-014`` had passed. The clone was then at
commit 6f784eb, which differs from the built commit 06955e8 in documents only; ``make
layouts`` there ran no tool, and the target took 178 s on fifteen cores. The lines below are
copied from the set's ``timing_readback.txt``, ``tests/summary.txt`` and ``MANIFEST.txt``.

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
   mtr_link  func     SS         35.0    35.0     40.9      40.9     25.3  25.3     25.3      25.3
   mtr_link  func     FF        237.3   236.6    251.1     251.0     13.6  13.6     13.6      13.6
   mtr_link  shift    SS       8785.0  8785.0   8790.9    8790.9     25.3  25.3     25.3      25.3
   mtr_link  shift    FF       8987.3  8986.6   9004.3    9001.0     13.6  13.6     13.6      13.6
   mtr_link  capture  SS       8785.0  8785.0   8790.9    8790.9     25.3  25.3     25.3      25.3
   mtr_link  capture  FF       8987.3  8986.6   9001.1    9001.0     13.6  13.6     13.6      13.6
   mtr_link  mbist    SS         35.0    35.0     40.9      40.9     25.3  25.3     25.3      25.3
   mtr_link  mbist    FF        237.3   236.6    251.1     251.0     13.6  13.6     13.6      13.6
   mtr_top   func     SS        139.0   139.0    139.1     138.5     17.2  17.2     17.1      17.1
   mtr_top   func     FF        409.2   409.6    409.6     409.4      7.2   7.2      7.2       7.2
   mtr_top   shift    SS       1014.1  1014.1   1014.0    1014.0     17.2  17.2     17.1      17.1
   mtr_top   shift    FF       1138.8  1138.8   1138.8    1138.8      7.2   7.2      7.2       7.2
   mtr_top   capture  SS       1014.1  1014.1   1014.0    1014.0     17.2  17.2     17.1      17.1
   mtr_top   capture  FF       1138.8  1138.8   1138.8    1138.8      7.2   7.2      7.2       7.2
   mtr_top   mbist    SS        139.0   139.0    139.1     138.5     17.2  17.2     17.1      17.1
   mtr_top   mbist    FF        409.2   409.6    409.6     409.4      7.2   7.2      7.2       7.2
   ========  =======  ======  =======  ======  =======  ========  =======  ====  =======  ========

   gaps of more than 2.0 ps, reported and not judged:
   mtr_link shift FF: setup 9004.3 ps in OpenSTA, 9001.0 ps at sign-off

The top's files now read back within 0.4 ps of the project's constraints at FF too (release
1.0: 2.1 ps on its functional setup). In shift mode OpenSTA still reads the partition's setup
3.3 ps above sign-off, because it passes no clock edge through a clock gate whose test enable
is constant (integration notes, section Constraints).

Tests
-----

::

   scan_shift_mtr_link: SCAN PASS, 16 chains, 5043 flops, on build/scan/mtr_link_final.v
   scan_shift_mtr_top: SCAN PASS, 136 chains, 44257 flops, on build/scan/mtr_link_final.v, build/scan/mtr_top_final.v
   mbist_one_link: BENCH PASS, stuck-at-0 cell planted in 1 macros, stuck-at-1 cell in 11, on mtr_link/mtr_link.v of this set, mtr_top/mtr_top.v of this set
   mbist_all_links: BENCH PASS, stuck-at-0 cell planted in 1 macros, stuck-at-1 cell in 88, on mtr_link/mtr_link.v of this set, mtr_top/mtr_top.v of this set

Manifest
--------

The head and the top's lines of ``MANIFEST.txt`` (the partition's and the shared files'
lines are left out here)::

   # hand-off set of mtr_link and mtr_top, written by make handoff
   commit 6f784eb75ce37bc685880399665cdfc59919dd7c clean
   build build
   sign-off mtr_link build/signoff/mtr_link SIGNOFF PASS 2026-12-26 09:27 UTC report sha256 56bd6ffc358df3761b07813f92a1f610e45b10da6f78b0d08014618f6370b238
   sign-off mtr_top build/signoff/mtr_top SIGNOFF PASS 2026-12-26 10:45 UTC report sha256 f64e47be885bea9d137a9b9a4d9ef385b1e9ddad6c3481552d722ecccb48b589
   run link-014 and top-014
   written 2026-12-26 11:04 UTC

   # bytes sha256 file
   109343552 bcc4792d05913a4d56373a5803a56dcb586f1516b537ca6e43fff49c3057b436 mtr_top/mtr_top.gds
   604612 49f1d3bc61303754f6a8a71f5f7cefe3063c94d453bbc420d750b01b8ecf49db mtr_top/mtr_top.lef
   3652094 f40b5cd2f34b1c3171ac10a730079a7c4452a2a53209f8ce89ad05bf3aa83ae3 mtr_top/mtr_top.v
   8196651 57358ab2618d8620e2611018c87cdf5e50b4b00ccbadb471633830ec7af08fa3 mtr_top/mtr_top_FF.lib
   46531706 fcb78c521082a7f9baf6fd85e37e14e04f1e3f46cb706d6ad421f8028cc42856 mtr_top/mtr_top_FF.spef
   8198150 b2cf82fc18b4efc21a8e3c81c00518f9714a1d4a7ca31efae72a872aced72315 mtr_top/mtr_top_SS.lib
   46531706 fcb78c521082a7f9baf6fd85e37e14e04f1e3f46cb706d6ad421f8028cc42856 mtr_top/mtr_top_SS.spef
   8190728 05c519111c25a9b2e801ee7ede47f6ae5df8b61f385e2865f101781c0e1a667d mtr_top/mtr_top_TT.lib
   46531706 fcb78c521082a7f9baf6fd85e37e14e04f1e3f46cb706d6ad421f8028cc42856 mtr_top/mtr_top_TT.spef
   1829557 3c87795e83d8426e2202d1a7b5a0d295d9491c58ac359754d6c854b91a500b92 mtr_top/mtr_top_capture.sdc
   230405 69fa93c48542ef02378c9b2693e0d5a9ac589f7908c1aa969a92065c1ab7a2b0 mtr_top/mtr_top_chains.txt
   1827569 bec441d9022b8f832e76ae46a20f97fc0506acef6c3281edcb4f74a2b847dc98 mtr_top/mtr_top_func.sdc
   1827569 bec441d9022b8f832e76ae46a20f97fc0506acef6c3281edcb4f74a2b847dc98 mtr_top/mtr_top_mbist.sdc
   1829557 714555ae30bf01c9cf1a9c31a6c2f4beef766bbc7a552d8b65445cfbe286fece mtr_top/mtr_top_shift.sdc
