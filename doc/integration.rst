==============================
Bilaspur-MTR integration notes
==============================

``mtr_top`` is delivered as one hardened L-shaped block with the eight link
partitions inside it. The capture controller fills the notch at the northeast
corner and connects on the notch edges. The decoders deliver the link messages
on the south and west edges, in link order round the southwest corner. The block routes M1 to M7 and takes its supply
on M8 and M9 from bumps at 50 um pitch over the whole L. Its outline is an L in
a bounding box of 548.64 x 453.60 um with a notch of 274.32 x 226.80 um at the
northeast corner, 186,647 um2 in all.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 14 40

   * - mode
     - ``core_clk``
     - ``cfg_clk``
     - ``tck``
     - relation
   * - ``func``
     - 800 MHz
     - 200 MHz
     - 50 MHz
     - asynchronous to each other
   * - ``mbist``
     - 800 MHz
     - 200 MHz
     - 50 MHz
     - asynchronous to each other, the run controlled from the TAP
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - 50 MHz
     - ``core_clk`` and ``cfg_clk`` from one source, in phase within 100 ps
       at the pins, ``tck`` asynchronous
   * - ``capture``
     - 100 MHz
     - 100 MHz
     - 50 MHz
     - as in shift

The block has no clock mux or divider. The chip drives each clock pin at the
frequency of the mode, and must give ``core_clk`` and ``cfg_clk`` one source
in shift and capture, because the block times every path between them there.
Both clocks must run while their resets are low, since every reset in the core
and cfg domains is synchronous.


Resets
======

``core_rst_n``, ``cfg_rst_n`` and ``trst_n`` are asynchronous and active low.
The block synchronizes the first two itself. Their minimum lengths, the ready
time after ``core_rst_n`` and the effect of each reset alone are given in the
specification, section Resets. With ``test_mode`` at 1 the reset
synchronizers are bypassed, and the tester controls the core and cfg resets
directly.

``tms`` must be held at 1 while ``trst_n`` rises, so that the TAP stays in
Test-Logic-Reset whichever ``tck`` edge sees the release. The timing
constraints assume this and do not time the release against ``tck``. The pad
ring's pull-up on ``tms`` gives it when no tester drives the pin.

The TAP has no power-on reset. Its flip-flops power up at random, and with
``EXTEST`` current the pad ring would drive the chip's pins from its update
stage until ``tck`` runs. The chip must hold ``trst_n`` low while its supplies
come up, with a pull-down on the pin or from the chip's power-on reset, and
release it only with ``tms`` at 1. A board without a tester then keeps the TAP
in Test-Logic-Reset and the pins in their functional drive.

The register port runs on for two ``cfg_clk`` cycles after ``cfg_rst_n`` falls
at the pin, because the reset passes a synchronizer. An access in flight can
still be acknowledged in that time. From the third cycle ``reg_ack`` is 0 and
``reg_req`` is ignored. A requester that applies ``cfg_rst_n`` must therefore
take an acknowledge in those two cycles as the end of its access, and must
not wait for one after them. The cycle-by-cycle behaviour is given in the
interface description, section Resets at the ports.

The resets may be applied in any order and alone. A software sequence after
power-up releases ``cfg_rst_n`` and ``core_rst_n``, waits until
``STATUS.core_ready`` reads 1 and every partition's ``LINK_STATUS.ready``
reads 1, and then sets ``TIMEOUT_LIMIT`` and ``LINK_CTRL`` if their reset
values do not suit.


Pins and port budgets
=====================

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - pins
     - edge
   * - ``msg0_*``
     - west, beside link 0's partition from the spine up
   * - ``msg1_*``
     - west, level with the spine
   * - ``msg2_*`` to ``msg7_*``
     - south, in link order, each under its own partition
   * - ``link_scan_in``, ``link_scan_out`` of links 0 and 1 (bits 31 to 0)
     - north, above each link's partition
   * - ``link_scan_in``, ``link_scan_out`` of links 2 to 7 (bits 127 to 32)
     - south, beside each link's message pins
   * - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``,
       ``rec_valid``, ``rec_ready``, ``rec_data``
     - notch, west side (the hub's east edge), the clocks and resets nearest
       the inner corner
   * - ``time_in``, ``reg_*``
     - notch, south side
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``,
       ``bsr_capture``, ``bsr_shift``, ``bsr_update``, ``bsr_extest``,
       ``bsr_tdo``
     - west
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north, above the hub

The budgets below hold in all four modes at both corners. Each is the delay
outside the block, counted from the mean arrival of the clock at the block's
registers, with a minimum of 0. That arrival is 530 ps after the clock pin at
SS and 281 ps at FF for ``core_clk``, 571 and 299 ps for ``cfg_clk`` and 248
and 137 ps for ``tck`` (run ``top-017``), which a neighbour clocked from the
pin must allow for. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - ports
     - clock
     - budget
   * - ``msg*``, ``time_in``, ``rec_ready``
     - ``core_clk``
     - input 560 ps
   * - ``rec_valid``, ``rec_data``
     - ``core_clk``
     - output 500 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - input 2.2 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - output 2.2 ns
   * - ``tdi``, ``tms``
     - ``tck``
     - input 8 ns
   * - ``tdo``, ``tdo_en``
     - ``tck``
     - output 7 ns, counted from the rising edge
   * - ``bsr_capture``, ``bsr_shift``, ``bsr_extest``
     - ``tck``
     - output 6 ns, counted from the rising edge, minimum -5 ns
   * - ``bsr_update``
     - ``tck``
     - output 6 ns, counted from the falling edge, minimum -5 ns
   * - ``bsr_tdo``
     - ``tck``
     - input 6 ns, counted from the rising edge, minimum -5 ns

Setup uncertainty is 35 ps and hold uncertainty 8 ps on every clock, with 5%
OCV, at SS (0.63 V, 100 C) for setup and hold and at FF for hold. The unread
message bits (time stamp bits 47 to 32 and the reserved byte of every message)
are pins with no load.


Power
=====

The block takes VDD and VSS from bumps at 50 um pitch over the whole L,
VDD and VSS alternating in both directions, 69 bumps in all. Each bump's pad
is a 16 um supply pin on M9 over the straps of its net. M9 and M8 each have a
2 um VDD and VSS strap pair every 6.25 um, the layers' widest. M7 has a
0.544 um pair every 10.8 um, an eighth of the partitions' pitch, with one pair
centred over each partition, where it meets the partition's M6 supply pins.
Its share of the static drop is
2.0% per rail at SS for the top's own grid and 0.4% inside each partition, so
2.4% in all at the peak workload, which is 3% at 1.25 times that workload.
Over the peak workload (the window of ``test=workload`` named in the
specification, section Power and drop) the block draws 608.4 mW at SS. The
top's grid then drops 1.79% on VDD and 1.73% on VSS, and 2.05% and 2.01% with
the partition's own drop added (runs ``link-017`` and ``top-017``). Drop
outside the bumps is the chip's. SRAM power in the analysis is an
estimate (2.0 mW per ``fakeregfile_128x64`` and 1.2 mW per
``fakeregfile_64x64``, 156.8 mW for the 88 macros), because the macros have a
typical view only.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - ``mtr_top`` with the eight partitions merged in
   * - LEF
     - ``mtr_top`` abstract with its pins on the edges above, and the
       ``mtr_link`` abstract for flat checks
   * - Liberty
     - ``mtr_top`` and ``mtr_link`` timing views at SS, FF and TT
   * - netlist
     - final Verilog of both levels, with scan stitched
   * - SPEF
     - both levels at each corner
   * - SDC
     - ``func``, ``mbist``, ``shift`` and ``capture`` for both levels
   * - TAP instruction table
     - the specification, section TAP
   * - chain list
     - every scan chain of both levels in shift order, with its ports, length
       and polarity (section Scan)
   * - test results
     - scan shift simulation through every chain and the MBIST simulation,
       both on the final netlists

Timing figures that pass through an SRAM rest on its typical view with a 10%
derate, and are estimates.


Hand-off set
============

``make handoff`` collects the delivery of both levels into one folder,
``build/handoff-1.2.1``, from the final layouts, their views and the sign-off
runs of the same build. ``make handoff HANDOFF_RELEASE=1.2`` builds release
1.2's set in ``build/handoff-1.2`` from the same build folder. The target runs
sign-off first for a level whose report is missing or older than its layout.
It fails when a file is missing, when a layout or view differs from the one
that sign-off's report hashes, when sign-off did not pass, or when one of the
checks below fails. The logs and path reports of its timing sessions stay in
``build/handoff-work-1.2.1`` (or ``-1.2``). On the signed-off build of runs
``link-012`` and ``top-012`` the set took 6 to 8 minutes on four cores.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``mtr_link/mtr_link.gds``, ``mtr_top/mtr_top.gds``
     - final layouts, the top with the eight partitions merged in; the SRAM
       cells are empty
   * - ``LEVEL/LEVEL.lef``
     - abstract
   * - ``LEVEL/LEVEL.v``
     - final netlist as sign-off exported it from the routed layout, without
       fill, tap and decap cells
   * - ``LEVEL/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing view of each corner
   * - ``LEVEL/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the final layout as sign-off extracted them
   * - ``LEVEL/LEVEL_MODE.sdc``
     - constraints of ``func``, ``shift``, ``capture`` and ``mbist``
   * - ``LEVEL/LEVEL_chains.txt``
     - chain list in the format of section Chain list
   * - ``spares/mtr_link.tsv``, ``spares/mtr_top.tsv``
     - spare list of each level (section Spare cells)
   * - ``tap_instructions.txt``
     - TAP instructions and the TAP's ports at the pad ring
   * - ``tests/``
     - logs of the scan shift and memory test runs on the final netlists,
       with ``summary.txt``
   * - ``timing_readback.txt``
     - worst slack of each constraint file read back, beside sign-off's
   * - ``MANIFEST.txt``
     - size and SHA-256 of every file, the commit and whether the checkout
       held uncommitted changes, the build folder, and the sign-off runs with
       their verdicts and dates

The Liberty views are written one corner a session with the ports undriven.
The partition's are written in ``func`` mode with ``scan_en`` and
``test_mode`` left free, so they also hold the scan paths. The top's are
written in ``func`` mode with both at 0, so its scan ports have no arcs, and
the chip must time shift and capture from the netlist, SPEF and constraints.
The views rest on the flow's own extraction. On the partition of run
``link-012`` it gave 8 ps less setup slack than sign-off's extraction, in
``func`` mode at SS with the same timer. Sign-off extracts once, because the kit's extraction rules hold a
single corner, so the three SPEF files of a level are equal and carry no
variation of wire RC over the corners.

Constraints
-----------

Each constraint file is written by the timing tool from a session at SS that
read the project's constraints of the mode on the set's netlist and SPEF. The
files read no other file and call none of sign-off's SDC procedures
(``at_mean_arrival``), which the target checks. Times are in ps and
capacitances in fF, the units of the kit's libraries, and the files do not
state them. Every port budget is counted from one register's
clock pin (``-reference_pin``), the register nearest the mean clock arrival
at SS. That register serves at every corner, where sign-off picks one for each
corner, so a port path at FF can read a little apart from sign-off's (1.6 ps
at most in the set from runs ``link-012`` and ``top-012``).

Each file is then read alone in a fresh session at SS and at FF with the set's
netlist and SPEF, the top with the partition's view of the same corner. Two
timers read it, the flow's and OpenSTA. The target fails when a read-back
slack is negative, or when the flow's timer reads it at SS more than 2 ps
apart from the project's own constraints. At FF the gap is listed in
``timing_readback.txt`` and not judged, because there the file's reference
register sits a few picoseconds off the mean clock arrival (2.1 ps on the
top's functional setup in the release set). OpenSTA's figures are set beside
sign-off's, the worse of its register and output items.

OpenSTA does not time shift mode fully. With ``scan_en`` held at 1, it passes
no clock edge through a clock gate whose test enable is constant, so the
registers behind such gates have no clock arrival. In the set from runs
``link-012`` and ``top-012`` that left the top's memory test result
registers untimed, and OpenSTA read up to 17 ps more setup slack than sign-off
in shift mode. A chip that times shift mode in OpenSTA must time those
registers another way. In the same set the flow's timer read up to 14 ps less
setup slack than sign-off on the partition. The 2 ps rule does not see that
gap, because it compares the timer with itself.

Tests and TAP table
-------------------

The target runs the scan shift simulation of both levels on netlists written
from the final layouts, the top with the partition's final netlist in its
eight places, and both memory test runs of ``make check-mbist-gates`` on the
set's netlists. It copies their logs and fails unless each ends in a pass with
no wrong bit. ``tap_instructions.txt`` is generated from the specification,
section TAP, with the direction of each port taken from the top's netlist. A
TAP pin or a boundary register port that the specification names and the
netlist lacks fails the target.

``make handoff-selftest`` shows each check failing on a broken input, with a
set made before: a constraint file that sources sign-off's SDC procedures,
one without its setup uncertainty, a port that the netlist lacks, a failed
scan run, a layout that differs from sign-off's, a top with an untied spare
input, a partition abstract with one pin's direction changed, a partition
layout with a shape added on the fin layer and on M2, and the gate table of the
change with release 1.2's plan, which has no used marks.

Metal-only change in the set
----------------------------

Release 1.2.1 changes the partition in its metal and via layers (section
Metal-only fixes). Its set takes the changed partition from
``build/mtr_link_eco`` and the sign-off runs ``mtr_link_eco`` and
``mtr_top_eco``, and keeps release 1.2's stages as they are built.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - files of the set
     - taken from
   * - ``mtr_link/mtr_link.gds``
     - the changed layout, which must equal the view that the top merges
   * - ``mtr_link/mtr_link.v`` and SPEF
     - the sign-off run ``mtr_link_eco``
   * - ``mtr_link/mtr_link.lef`` and Liberty
     - the changed partition's views, ``build/mtr_link_eco/views``
   * - ``mtr_top/mtr_top.gds``
     - the top merged again with the changed partition,
       ``build/mtr_top_eco/final.gds``
   * - ``mtr_top/mtr_top.v`` and SPEF
     - the sign-off run ``mtr_top_eco``
   * - ``mtr_top`` LEF and Liberty, both chain lists
     - release 1.2's, which the change leaves as they are
   * - ``spares/mtr_link.tsv``
     - the spare check on the changed layout and its plan with the used marks

The constraint files of the top are written and read back with the changed
partition's timing views, and the scan shift and memory test runs use the
changed partition's final netlists. The shift runs in ``build/scan-eco`` on a
netlist written from ``build/mtr_link_eco/final.odb``, and the memory test in
``build/own-checks/mbist-eco`` on the netlists of the two sign-off runs with
the patched testbench in ``build/eco/src``.

The set holds a folder ``eco`` with the files below. A row of the gate table on
a cell outside the spare plan rewires a pin of an existing cell, such as the
data input of the register that takes the new logic. The target fails when the
abstract differs from release 1.2's, when a layer other than M1 to M4 and
V1 to V3 changed, when a cell is placed differently, or when the gate table
and the plan's used marks do not name the same spares with the same gates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``eco/abstract.txt``
     - the partition's LEF against release 1.2's, compared statement by
       statement (macro, every pin with its direction, use and shapes, the
       obstructions), equal or changed with each difference
   * - ``eco/masks.txt``
     - the partition's GDS against release 1.2's, every layer and datatype
       by name, with the changed ones measured by XOR and by their labels,
       whether the base layers changed, whether the layers above M4 changed,
       and any cell placed differently
   * - ``eco/gates.txt``, ``eco/nets.txt``, ``eco/wiring.txt``
     - the gate table as the ECO stage applied it (gate, spare cell, pin,
       net), the changed nets with their kind, and the stage's check of the
       wiring against release 1.2 net by net
   * - ``eco/summary.txt``
     - the verdicts of the two comparisons, the gate table with each spare's
       master, the changed nets with their count by kind, the wiring check's
       counts, and the worst setup and hold slack of both levels in every
       mode and corner at sign-off, release 1.2 beside release 1.2.1
   * - ``MANIFEST.txt``
     - also names release 1.2's sign-off runs and gives the verdicts of the
       comparisons and the counts of gates and nets

Base layers are V0 and every layer below M1 in the kit's layer table, with the
cell boundary and the die area. A layer that the layout comparison finds
different but whose XOR and labels are equal is listed as redrawn. Release
1.2's runs are named by ``HANDOFF_BEFORE_LINK`` and ``HANDOFF_BEFORE_TOP``,
which default to ``build/signoff/mtr_link`` and ``build/signoff/mtr_top``, and
must have passed.


Test from the TAP
=================

MBIST
-----

1. Optionally set ``SCAN_CTRL`` to 1 (``hold_links``), so that the links are
   quiet when the run starts.
2. Write ``MBIST_CTRL`` with bit 0 at 1. A change from 0 to 1 starts the
   run.
3. The change of the run bit reaches ``bist_mode`` at the partitions within
   5 core cycles of the falling ``tck`` edge in Update-DR. A full run holds
   ``bist_mode`` at 1 for 2,004 core cycles, about 126 ``tck`` cycles at
   20 ns, and sets done as it ends. Wait that long, then capture
   ``MBIST_CTRL`` until bit 1 (done) reads 1.
4. Capture and shift out all 706 bits of ``MBIST_RESULT``. Bit 705 is done,
   bit 704 is pass, and the per-macro results are laid out in the
   specification, section Memory BIST.
5. Write ``MBIST_CTRL`` with bit 0 at 0, and ``SCAN_CTRL`` with 0.

The partitions run a clear pass after the run and take messages again from
the 129th core cycle after the first cycle in which ``bist_mode`` is 0.
Writing bit 0 to 0 during a run, or a TAP reset, stops the run, and the clear
pass follows in the same way.

Scan
----

Scan uses ``test_mode`` at 1, with ``scan_en`` at 1 to shift and 0 to
capture, and ``core_clk`` and ``cfg_clk`` at 100 MHz from one source. While
shifting, every SRAM's read and write enables are held at 0, so the macros keep
their contents and their outputs keep the word of their last read; in capture
the macros read and write as in functional mode. The testbench run
``test=scan_hold`` checks the hold at the pins of all 88 macros. The TCK domain
is not on the chains, so the TAP can be used between scan loads. Chain *c* of partition *L* is bit
16 *L* + *c* of ``link_scan_in`` and ``link_scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 20 22 34

   * - level
     - chains
     - flops per chain
     - flops
     - lockup latches
   * - partition
     - 16
     - 316 to 317
     - 5,065 on ``core_clk``, of which 22 are spares
     - none
   * - top
     - 8
     - 505
     - 4,040, of which 3,877 on ``core_clk`` and 163 on ``cfg_clk``, with
       124 and 3 spares
     - one, on chain 2, from ``core_clk`` to ``cfg_clk``

The chains are stitched by placement after global placement, with the spare
scan flops among the function's (section Spare cells). The figures are from
the chain lists that the stitch stage of run 015 wrote on the placed databases
of the two levels.

Chain list
~~~~~~~~~~

Each level's chain list (``chains.txt``) gives its chains in shift order from
``scan_in`` to ``scan_out``. Lines that begin with ``#`` are comments. Each
chain line is followed by one line for each element of the chain.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - line
     - fields, separated by spaces
   * - chain
     - ``chain``, index, input port, output port, flops, lockup latches,
       ``scan_out`` inverted (0 or 1)
   * - element
     - position from 0 at ``scan_in``, ``flop`` or ``lockup``, instance,
       clock, output inverted (0 or 1)

Every scan flop is an ``SDFH`` cell that passes its ``QN`` to the next scan
input, so every flop shifts out the complement of the bit that it took in. A
lockup latch passes its bit unchanged and adds no shift cycle, so a chain
shifts in as many cycles as it has flops. The last field of an element line is
1 when that element's output is the complement of the bit applied at
``scan_in``. A flop holds the bit at its scan input, whose polarity is the last
field of the element before it (0 for the first flop). The last field of a
chain line gives the polarity at ``scan_out``, which is 1 for an odd number of
flops. The top's lockup latch is a ``DLLx1`` on the clock of the flop before
it, transparent while that clock is low.

Shift simulation
~~~~~~~~~~~~~~~~

The scan shift simulation runs a level's netlist with the kit's cell models
and the macro models. It holds ``test_mode``, ``scan_en``, ``core_rst_n`` and
``cfg_rst_n`` at 1 and ``trst_n`` at 0, shifts zeros, ones, alternating and
scrambled bits through every chain, and compares every bit at ``scan_out``
with the chain list, polarity included.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - netlist and chains
   * - ``make scan-sim-link``
     - the partition, 16 chains
   * - ``make scan-sim-top``
     - the top with the partition's netlist in its eight places, 8 top chains
       and 128 partition chains

Both targets take the netlist of the stitch stage. A later stage is named with
``SCAN_LINK_STAGE`` or ``SCAN_TOP_STAGE``, as ``final`` for a routed level
(``make scan-sim-link SCAN_LINK_STAGE=final``), and the hand-off results are
made that way. ``make scan-sim-selftest`` shows the simulation failing on a
cut chain at each level, on the partition before stitching and on a chain list
that lacks a chain. ``make check-scan-link`` and ``make check-scan-top`` hold
the stitched layouts to the chain rules and compare the chain lists with them.


Pad ring
========

The block holds the chip's only TAP, and the pad ring holds the boundary
register. ``EXTEST`` (0x0) and ``SAMPLE/PRELOAD`` (0x2) place that register
between the chip's ``tdi`` and ``tdo``, and the TAP drives it through the
``bsr_`` ports. The pad ring connects them as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - block port
     - pad ring
   * - ``tdi``
     - the chip's ``tdi`` pin, also the serial input of the boundary
       register's first cell
   * - ``bsr_tdo``
     - the serial output of the boundary register's last cell
   * - ``bsr_capture``, ``bsr_shift``
     - enables of the shift stages, which act on the rising edge of the pad
       ring's ``tck``
   * - ``bsr_update``
     - enable of the update stages, which act on the falling edge
   * - ``bsr_extest``
     - the select of every output and enable mux between the core and the
       update stage
   * - ``tdo``, ``tdo_en``
     - the ``tdo`` pad's data and output enable

The pad ring may clock its boundary register with its own copy of ``tck``,
which may lead or lag the block's ``tck`` pin by up to 5 ns. The block's
budgets for these ports leave the pad ring 1 ns of its own wire, clock to
output and setup within that skew, as the specification derives in the
section Boundary register budgets. Within the block the instruction and every
update stage change on the falling edge, so five ``tck`` cycles with ``tms``
at 1 return the pins to their functional drive even if ``tck`` stops after
them.


Spare cells
===========

Both levels carry clusters of spare cells in their base layers, so that a
small change of function can be made in the metal and via layers alone. The
clusters, their cells and the reach bar of each region are given in the
specification, section Spare cells. Every combinational spare has its inputs
on its cluster's tie-low cell and its output unloaded. Every spare flop on
``core_clk`` or ``cfg_clk`` is a scan flop on a chain, with its ``D`` tied
low, and the two ``tck`` spares at the top are unscanned.

Spare list
----------

The hand-off set holds each level's spare list, ``spares/mtr_link.tsv`` and
``spares/mtr_top.tsv``. The project's spare check (``make check-spares``)
writes them from the final layouts, and only when it passes on both levels.
Each list is tab-separated, with a header line and one line for each spare
cell.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - column
     - contents
   * - ``name``
     - instance, ``spare_`` with the cluster's index and the cell's name
       (``spare_12_nand0``)
   * - ``cell``
     - master
   * - ``clock``, ``edge``
     - clock port and edge (``rise`` or ``fall``) of a flop, ``-`` for other
       cells
   * - ``x``, ``y``
     - lower-left corner of the placed cell as in the DEF, in um from the
       level's origin
   * - ``orientation``
     - DEF orientation
   * - ``level``
     - ``mtr_link`` or ``mtr_top``
   * - ``cluster``
     - cluster index
   * - ``region``
     - region of the cluster, as named in the specification
   * - ``role``
     - ``comb``, ``tie``, ``flop`` (scanned) or ``flop_unscanned``
   * - ``used``
     - gate that a used spare serves (section Metal-only fixes), ``-`` for a
       free spare, only in the list of a level with used spares

In run 015 the spare check listed 286 cells in the partition (22 clusters,
22 flops on ``core_clk``) and 2,097 at the top (164 clusters, 124 flops on
``core_clk``, 3 on ``cfg_clk`` and one ``tck`` flop of each edge).

Metal-only fixes
----------------

A fix may change M1 to M6 and the vias between them in the partition, and M1
to M7 and the vias between them at the top. The power grid, the layers below
M1 and the filler cells stay as they are. The eight partitions are one
layout, so a fix in ``mtr_link`` changes all of them.

A fix is planned from the list. A whole cluster is chosen near the logic to
change, within the reach bar of its region. A spare's input is cut from the
cluster's tie net (``spare_``\ *n*\ ``_tie_low``) and wired to its new
driver, and its output is wired to its loads. Inputs that the fix does not
need stay on the tie. A spare flop is used by rewiring its ``D`` and loading
its ``QN``, which carries the complement of the stored bit. Its ``SI``,
``SE`` and ``CLK`` stay as they are, and ``QN`` still feeds the next scan
input of its chain.

A used spare keeps its name, master and place, because sign-off compares every
instance of the fixed level with the base layout, and a renamed cell would
count as one removed and one added. For each spare that it takes, the fix adds
a line ``used`` *instance* *gate* to the level's spare plan (``spares.txt``,
which the check reads), where *gate* is the name of the function that the cell
now serves in the fix's gate table. The spare check holds a marked spare to
its master, place and orientation, and a marked flop also to its chain
position, clock and edge. A marked spare is excused from the tie and unloaded
rules, and every other spare is held as before. A mark on an instance that the
plan lacks, or on a spare that is still wired as a spare, fails the check. The
reach is given twice, with every cluster and with each cluster that holds a
used cell left out. Only the first is held to the bar, and the second tells
what is left for later fixes. The changed partition of release 1.2.1
(section Release 1.2.1) is checked by ``make check-spares-eco``, which also
requires its plan to be release 1.2's plan with the marks added. The fixed
level must pass sign-off again.

A metal-only fix must not move or resize a cell, add a cell, change the order
or length of a chain, or change the clock of a ``tck`` spare.


Release 1.2.1
=============

Release 1.2.1 adds ``overflow_seen``, bit 3 of each partition's
``LINK_STATUS`` (interface description, section Partition registers), as a
metal-only change of ``mtr_link`` on release 1.2's routed partition. The flag
is built from 15 spares of clusters 19 and 21 (specification, section Overflow
flag of release 1.2.1), and no cell is added, removed, moved or resized.

A chip whose base layers follow release 1.2 takes the change with new masks
of V1, M2, V2, M3, V3 and M4 (M1 is drawn again but its mask is unchanged).
They differ from release 1.2's only inside the
partition, in each of its eight placements (``u_link0`` to ``u_link7``), and
every other mask stays. Nothing of the top's own layout changes: its cells,
wiring, pins and grid are those of release 1.2, and its GDS is merged again
with the changed partition.

.. list-table:: Hand-off views of release 1.2.1 against release 1.2
   :header-rows: 1
   :widths: 36 64

   * - view
     - release 1.2.1
   * - ``mtr_link/mtr_link.gds``
     - changed on V1, M2, V2, M3, V3 and M4
   * - ``mtr_top/mtr_top.gds``
     - merged again with the changed partition, the top's own shapes
       unchanged
   * - ``mtr_link/mtr_link.v``
     - changed, the 15 used spares and the input of ``u_regs._1304_``
       connected to the flag's nets
   * - ``mtr_link/mtr_link_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - written again from the changed layout
   * - ``mtr_link/mtr_link_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted again from the changed layout
   * - ``spares/mtr_link.tsv``
     - with the ``used`` column, which names the gate of each of the 15
       used spares
   * - ``mtr_link/mtr_link.lef`` and the partition's pins
     - unchanged
   * - ``LEVEL/LEVEL_chains.txt``
     - unchanged, every chain with the same length and order

The partition's abstract and pins equal release 1.2's, pin for pin over 534
pins, as ``make check-eco-lef`` and the hand-off set's abstract comparison
show. The top is timed again on the partition's new views. In sign-off it
keeps +170.2 ps of setup at SS and +18.6 ps of hold at SS and +5.1 ps at FF,
and flat timing on the final netlists gives +81.5 ps of setup at SS and
+18.6 ps and +7.8 ps of hold at SS and FF, all as in release 1.2 (run 016).
The scan shift simulation through every chain and the MBIST simulation on the
changed final netlists pass.

The ``ID`` register is unchanged, so firmware cannot tell release 1.2.1 from
release 1.2 by reading it, and on release 1.2 bit 3 reads 0. Clusters 19 and
21 hold the change, and with them left out the partition's worst reach is
47.71 um in run 016. A later fix in the northeast of the partition uses their free cells
or clusters 18 and 20.

Release 1.2
===========

Release 1.2 is the hand-off set that ``make handoff`` builds from a clean
checkout of the release commit after ``make signoff``. It adds the spare cells
of both levels (section Spare cells) and their lists, ``spares/mtr_link.tsv``
and ``spares/mtr_top.tsv``, named in the manifest. Neither the RTL, the
outline, the slot map nor any pin changed: the pins of both abstracts equal
release 1.1's. The scan chains are longer by the spare flops, 316 or 317 in
each partition chain and 505 in each top chain, so a tester's chain lengths
must follow the chain lists of the set. The timing views were written again
from the new layouts.

Release 1.1
===========

Release 1.1 is the hand-off set that ``make handoff`` builds from a clean
checkout of the release commit after ``make signoff``, as for release 1.0, and
holds the same views. Neither the RTL nor the partition changed. The top's
slot map changed so that no message wire runs over a partition: links 0 and 1
stand in the north row, links 2 to 7 in the south row. The chip's floorplan
must follow the top's new pin map and abstract.

.. list-table:: Pins moved since release 1.0 (um from the die's southwest corner)
   :header-rows: 1
   :widths: 30 35 35

   * - pins
     - release 1.0
     - release 1.1
   * - ``msg0_*``
     - west, y 222.0 to 259.1
     - west, y 259.2 to 296.4, beside link 0's partition
   * - ``msg1_*``
     - south, x 44.8 to 82.0
     - west, y 192.9 to 230.0, level with the spine
   * - ``msg2_*``
     - south, x 107.9 to 145.1
     - south, x 39.9 to 77.1
   * - ``msg3_*``
     - south, x 145.1 to 169.9, on M7
     - south, x 126.3 to 163.5, on M5
   * - ``msg4_*`` to ``msg7_*``
     - south, under each partition
     - south, under each partition, 4.9 um further west
   * - ``link_scan_*`` of link 1 (bits 31 to 16)
     - south, x 20.2 to 83.5
     - north, x 106.6 to 156.1
   * - ``link_scan_*`` of link 2 (bits 47 to 32)
     - south, x 106.4 to 156.1
     - south, x 20.2 to 78.6
   * - ``link_scan_*`` of link 3 (bits 63 to 48)
     - north, x 106.6 to 156.1
     - south, x 106.6 to 165.0
   * - TAP and boundary-register pins
     - west, y 217.6 to 218.6
     - west, y 230.1 to 231.1

The top's scan pins stay on the north edge above the hub, but ``scan_en``,
``test_mode``, ``scan_out[0]`` and ``scan_out[2]`` to ``scan_out[4]`` moved
by up to 0.4 um. The outline, the notch-edge pins, the port budgets, the grid
and the bump points are unchanged. Release 1.0 still builds from its own
commit, 913ea84, whose hand-off set keeps the old pin map.

The chip team must plan for these limitations.

* The SRAM macros have typical views only. Every timing and power figure
  through them is an estimate, carried with a 10% derate.
* DRC was run on the windows that sign-off draws (36 of 136 on the
  partition, 506 of 2,530 on the top), not on the whole die.
* Sign-off counts the specification's SRAM power estimate on top of the
  macro models' own, so the drop figures are conservative.
* Sign-off counts four surviving mutants. Three are proved equal to the RTL
  and the fourth is caught by a testbench run that sign-off cannot run.
* Link 1's message inputs are the longest route of the top, up to about
  260 um from the west edge, and are timed against the partition's own
  setup arcs, not the 100 ps of top wiring in the partition's budget. The
  top keeps +138.5 ps of setup at SS on them in sign-off.
* The top's Liberty views have no scan arcs. Shift and capture must be timed
  from the netlist, SPEF and constraints.
* ``trst_n`` must be held low while the supplies come up (section Resets),
  and the pad ring's ``tck`` must stay within 5 ns of the block's (section
  Pad ring).
* The IDCODE manufacturer field is 0x000 until the chip names its code.

Release 1.0
===========

Release 1.0 is the hand-off set of commit 913ea84, with the pin map in the
left column of the table above. Its top kept +1.0 ps of setup at SS on link
3's message wires over link 2 and +0.1 ps of hold at SS in flat timing. Its
other limitations are those listed for release 1.1.

What the chip owns
==================

* The boundary register in the pad ring, clocked and connected as described
  in the section Pad ring below.
* The ``tdo`` pad, tristated while ``tdo_en`` is 0.
* Pull-ups on ``tms`` and ``tdi``, the pull-down or power-on hold of
  ``trst_n``, and the pads themselves.
* The IDCODE manufacturer code, which is 0x000 until the chip names its own.
* Clock sources and their phase relation in the scan modes, and reset timing
  at the pads.
* Bumps, the supply outside the block and its share of the drop.
