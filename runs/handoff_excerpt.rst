==========================================
Hand-off set of the clean build of 1d551a2
==========================================

The hand-off set was made with ``make handoff-set`` from the build folder of the clean
checkout of commit 1d551a2, whose sign-off runs ``link-012`` and ``top-012`` passed. The
constraints and the specification came from that checkout (``HANDOFF_SOURCE``), and the set's
scripts from commit c67dffe. Nothing of the layouts was rebuilt. The run took 470 s on four
cores with the machine shared, and 374 s in an earlier run of the same scripts. The complete
``make handoff``, which builds the layouts and runs sign-off where they are missing, was only
listed with ``make -n handoff`` in a fresh clone. It lists synthesis, every layout stage, the
views, both sign-off runs and then the set.

Before the set's collection, each layout and view file that sign-off's report hashes was
compared with the build folder: 3 files for ``mtr_link`` and 8 for ``mtr_top``, all equal.
The figures below are copied from ``timing_readback.txt`` and ``MANIFEST.txt`` of that set.

Read-back
---------

Worst slack in ps over every endpoint, setup in the first four columns of figures and hold
in the last four. *project* is the project's constraints of the mode in
the flow's timer, *flow* and *OpenSTA* are the written file read alone in a fresh session,
and *sign-off* is the worse of sign-off's items ``CHECK/MODE/CORNER`` and
``output_CHECK/MODE/CORNER``.

========  =======  ======  =======  ======  =======  ========  =======  ====  =======  ========
level     mode     corner  project    flow  OpenSTA  sign-off  project  flow  OpenSTA  sign-off
========  =======  ======  =======  ======  =======  ========  =======  ====  =======  ========
mtr_link  func     SS         35.0    35.0     40.9      40.9     25.3  25.3     25.3      25.3
mtr_link  func     FF        237.3   236.6    251.1     251.0     13.6  13.6     13.6      13.6
mtr_link  shift    SS       8785.0  8785.0   8790.9    8790.9     25.3  25.3     25.3      25.3
mtr_link  shift    FF       8987.3  8986.6   9004.3    9001.0     13.6  13.6     13.6      13.6
mtr_link  capture  SS       8785.0  8785.0   8790.9    8790.9     25.3  25.3     25.3      25.3
mtr_link  capture  FF       8987.3  8986.6   9001.1    9001.0     13.6  13.6     13.6      13.6
mtr_link  mbist    SS         35.0    35.0     40.9      40.9     25.3  25.3     25.3      25.3
mtr_link  mbist    FF        237.3   236.6    251.1     251.0     13.6  13.6     13.6      13.6
mtr_top   func     SS         40.3    40.3     40.2      40.4     22.8  22.8     22.8      22.8
mtr_top   func     FF        301.7   300.1    300.1     301.6      6.2   6.2      6.1       6.1
mtr_top   shift    SS       1044.4  1044.4   1061.1    1044.4     22.8  22.8     22.8      22.8
mtr_top   shift    FF       1157.4  1157.4   1165.7    1157.3      6.2   6.2      6.1       6.1
mtr_top   capture  SS       1044.4  1044.4   1044.4    1044.4     22.8  22.8     22.8      22.8
mtr_top   capture  FF       1157.4  1157.4   1157.3    1157.3      6.2   6.2      6.1       6.1
mtr_top   mbist    SS         40.3    40.3     40.2      40.4     22.8  22.8     22.8      22.8
mtr_top   mbist    FF        301.7   300.1    300.1     301.6      6.2   6.2      6.1       6.1
========  =======  ======  =======  ======  =======  ========  =======  ====  =======  ========

At SS the written files time exactly as the project's constraints in the same timer. At FF they
read up to 1.6 ps less, because every port budget keeps the reference register chosen at SS.
Hold in OpenSTA equals sign-off's everywhere, and so does setup outside shift mode within
1.5 ps.

In shift mode OpenSTA reads up to 16.7 ps more setup slack than sign-off. The worst sign-off
path, ``u_mbist.collected[615]`` to ``u_tap.result_reg[608]``, is missing from OpenSTA's
read-back. Its launching register sits behind the clock gate ``u_mbist.u_result_gate``, whose
test enable is held at 1 in shift, and OpenSTA then passes no clock edge through the gate.
A session on the set's shift file printed the gate's test enable and the register's clock
pin::

    SE logic 1 clocks
    clocks at collected CLK: _80b1f87562550000_p_Clock arrival -INF

The constraint file holds the same ``set_max_delay 1250 -ignore_clock_latency`` from
``core_clk`` to ``tck`` as sign-off's own, so the gap lies in the timer. The integration
notes warn that shift mode needs another way to time these registers in OpenSTA.

The flow's timer reads 5.9 to 14.4 ps less setup slack than sign-off on the partition, from
the same netlist, SPEF and constraints, and at most 1.5 ps apart on the top. The target's 2 ps rule
compares that timer with itself, so the gap does not trip it.

Manifest
--------

First lines and a few files of ``MANIFEST.txt``::

    commit 1d551a25e68bd8139377bdde479d150cc0dffba4 clean (/var/cache/mtr-clean012/repo)
    scripts c67dffe2c0c7b56fc300001915f8196fe59b5e93 clean (/work/wt-handoff)
    build /var/cache/mtr-clean012/repo/build
    sign-off mtr_link .../build/signoff/mtr_link SIGNOFF PASS 2026-12-25 21:17 UTC report sha256 cd97de85...
    sign-off mtr_top .../build/signoff/mtr_top SIGNOFF PASS 2026-12-25 22:25 UTC report sha256 59a6cb06...
    run link-012 and top-012, clean checkout of 1d551a2

    # bytes sha256 file
    46400154 70b4da110a10d33812b8a702ded3ab85111b3427d9cef835325d9a609708f0a7 mtr_link/mtr_link.gds
    3911780 cb2f2080e3fa216dad0678c1f306a81df5d6de2ab0614600f50d20185783b823 mtr_link/mtr_link.v
    46339413 1300ebfa697469da70f794e7e0a9a634ce4cd98b9327ab8aa63c42890ab13db8 mtr_link/mtr_link_SS.spef
    110240076 ebe2e37db532649e6575d1ffdab9f4f43a147d7c25cadc628076d42add6322f8 mtr_top/mtr_top.gds
    3706983 953fe0d8a73f7bfdaf632ffd70ae1e175cac7d7642f1f9433325978856d08a3f mtr_top/mtr_top.v
    1824138 ebad4ffe8284d853dbc64dcdae314df002f435741a313e80ca318b44432678ad mtr_top/mtr_top_func.sdc

The set holds 35 files in 463 MiB. The SS, TT and FF SPEF files of a level share one hash,
since sign-off extracts once. ``mtr_link_func.sdc`` and ``mtr_link_mbist.sdc`` are equal, as
the two modes are at the partition.

Tests
-----

``tests/summary.txt`` of the set::

    scan_shift_mtr_link: SCAN PASS, 16 chains, 5043 flops, on build/scan/mtr_link_final.v
    scan_shift_mtr_top: SCAN PASS, 136 chains, 44257 flops, on build/scan/mtr_link_final.v, build/scan/mtr_top_final.v
    mbist_one_link: BENCH PASS, stuck-at-0 cell planted in 1 macros, stuck-at-1 cell in 11, on mtr_link/mtr_link.v of this set, mtr_top/mtr_top.v of this set
    mbist_all_links: BENCH PASS, stuck-at-0 cell planted in 1 macros, stuck-at-1 cell in 88, on mtr_link/mtr_link.v of this set, mtr_top/mtr_top.v of this set

The top's scan shift here runs with the partition's final netlist in its eight places. The
step of ``make signoff`` runs ``scan-sim-top`` with ``SCAN_TOP_STAGE=final`` alone, so in
run 012 the partitions inside the top were the stitch stage's netlist
(``build/scan/mtr_link_stitch.v`` in that run's file list). Both pass.

``make handoff-selftest`` failed each of its five broken inputs on its fault.

Not done or not checked
-----------------------

- The set of the current commit was not made. It carries the boundary register ports, and no
  signed-off build of it exists yet. Its TAP table was generated from the current
  specification against the netlist of 1d551a2 only as a broken input, where it failed on
  ``bsr_capture``.
- The GDS, LEF and Liberty files were checked only by their hashes against sign-off's report,
  not read back. The TAP table's rows are checked only for the ports that they name.
- The TT corner was not read back, only SS and FF.
- Registers behind clock gates with a constant test enable stay untimed in shift mode when the
  set is read in OpenSTA.
- The constraint files state no units. They are in ps and fF, as the kit's libraries are.
