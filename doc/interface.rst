===================================
Bilaspur-MTR interface description
===================================

``mtr_top`` takes up to four messages per cycle from each of eight links,
returns violation records on one 128-bit valid/ready stream, and is controlled
through a request/acknowledge register port and a TAP. Core-domain ports are
sampled and driven on the rising edge of ``core_clk``, the register port on
the rising edge of ``cfg_clk``, and the TAP on ``tck``. The formats, rules and
numbers that the ports carry are defined in the specification, and the
sections below give what can be seen at the ports and how requests that meet
are resolved.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 14 40

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``msg<L>_req_valid`` (L = 0 to 7)
     - in
     - 2
     - ``core_clk``
     - bit *s* qualifies request slot *s*
   * - ``msg<L>_req_data``
     - in
     - 192
     - ``core_clk``
     - slot 0 in [95:0], slot 1 in [191:96]
   * - ``msg<L>_rsp_valid``
     - in
     - 2
     - ``core_clk``
     - bit *s* qualifies response slot *s*
   * - ``msg<L>_rsp_data``
     - in
     - 192
     - ``core_clk``
     - slot 0 in [95:0], slot 1 in [191:96]
   * - ``time_in``
     - in
     - 48
     - ``core_clk``
     - decoder time base, bits 31 to 0 used
   * - ``rec_valid``
     - out
     - 1
     - ``core_clk``
     - beat valid
   * - ``rec_data``
     - out
     - 128
     - ``core_clk``
     - two record places
   * - ``rec_ready``
     - in
     - 1
     - ``core_clk``
     - capture controller takes the beat
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - one-cycle request pulse
   * - ``reg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - one-cycle acknowledge pulse
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid with ``reg_ack``
   * - ``tck``
     - in
     - 1
     -
     - test clock
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - ``tck`` rising
     - mode select, data in
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - data out, 0 outside Shift-IR and Shift-DR
   * - ``tdo_en``
     - out
     - 1
     - ``tck`` falling
     - output enable of the ``tdo`` pad, 1 in Shift-IR and Shift-DR
   * - ``trst_n``
     - in
     - 1
     - asynchronous
     - TAP reset, active low; held low while the supplies come up
   * - ``bsr_capture``
     - out
     - 1
     - ``tck`` falling
     - boundary register capture, for the pad ring's next rising edge
   * - ``bsr_shift``
     - out
     - 1
     - ``tck`` falling
     - boundary register shift, for the pad ring's next rising edge
   * - ``bsr_update``
     - out
     - 1
     - ``tck`` rising
     - boundary register update, for the pad ring's falling edge
   * - ``bsr_extest``
     - out
     - 1
     - ``tck`` falling
     - ``EXTEST`` current: the pad ring drives the pins from its update
       stage
   * - ``bsr_tdo``
     - in
     - 1
     - ``tck`` falling
     - serial output of the boundary register
   * - ``core_clk``, ``cfg_clk``
     - in
     - 1 each
     -
     - clocks
   * - ``core_rst_n``, ``cfg_rst_n``
     - in
     - 1 each
     - asynchronous
     - resets, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static in a mode
     - test configuration
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``core_clk``
     - the top's own scan chains
   * - ``link_scan_in``, ``link_scan_out``
     - in, out
     - 128 each
     - ``core_clk``
     - bit 16 *L* + *c* is chain *c* of partition *L*

Port budgets and pin sides are given in the integration notes.


Messages
========

A message slot is valid in a cycle when its valid bit is 1, and its 96 data
bits are then read in that cycle. Data of a slot whose valid bit is 0 is
ignored. There is no backpressure. While a partition is out of reset, every
valid message is either processed or counted in its ``DROP_COUNT``. Messages
are dropped while the input queue is full, during the clear pass, while MBIST
owns the macros and while ``hold_links`` is set. ``time_in`` is expected to
advance by one in every core cycle, and message time stamps are on the same
base.


Record stream
=============

A beat transfers at a rising ``core_clk`` edge at which ``rec_valid`` and
``rec_ready`` are both 1. Once ``rec_valid`` is 1 it stays 1, and ``rec_data``
stays unchanged, until the beat transfers. A core reset is the one exception
and withdraws a pending beat. ``rec_ready`` may stay 0 for any time, and the
records that then find their partition's FIFO full are counted in its
``OVERFLOW_COUNT``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - contents
   * - [63:0]
     - first record, its bit 63 always 1
   * - [127:64]
     - second record, or 0 when the beat carries one record (bit 127 is then
       0)

A beat holds at most one record of each link. When it holds two, the record
of the lower-numbered link is in [63:0]. Records of one link leave in the
order they were made. The order between links is otherwise not specified.
Without bank conflicts, a queued group, FIFO backlog or merge contention, a
record is at the top's pins in cycle 7 after its message (the specification,
section Pipeline).


Register port
=============

The requester drives ``reg_req`` high for one ``cfg_clk`` cycle with
``reg_we``, ``reg_addr`` and ``reg_wdata`` valid in that cycle. The block
answers with a one-cycle ``reg_ack`` pulse, with ``reg_rdata`` valid in the
same cycle for a read. ``reg_ack`` follows ``reg_req`` within 20 ``cfg_clk``
cycles for every address. The requester issues no new ``reg_req`` before
``reg_ack``, and a ``reg_req`` that comes earlier is ignored. A ``reg_req``
in the cycle of ``reg_ack`` is served. ``reg_rdata`` has no meaning with the
acknowledge of a write.

Accesses to cfg space (0x0000 to 0x00FF) are answered on the cfg side. Every
other address is core space and crosses to ``core_clk``. While the core is in
reset, or until ``STATUS.core_ready`` is seen, a core-space access is
acknowledged in ``cfg_clk`` cycle 2, counted from the cycle of ``reg_req``,
with ``reg_rdata`` 0, and a write is dropped. Unused addresses read 0, and
writes to them are acknowledged and have no effect.


Registers
=========

Access types are RO (writes ignored), RW, and WC (read-only counter that a
write of any value clears). Every WC counter is 32 bits and stops at
0xFFFFFFFF. A read returns the value before the increment of the same cycle,
and a clear in the same cycle as an increment leaves the increment. The top's
cfg registers are reset by ``cfg_rst_n``, and every other register by
``core_rst_n``. Addresses are given in the specification, section Register
maps.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 14 44

   * - register
     - bits
     - access
     - reset
     - meaning
   * - ``ID``
     - [31:0]
     - RO
     - 0x4D545201
     -
   * - ``SCRATCH``
     - [31:0]
     - RW
     - 0
     - no effect on the design
   * - ``STATUS``
     - [0]
     - RO
     -
     - ``core_ready``: the core side is out of reset, seen through a
       synchronizer
   * -
     - [1]
     - RO
     -
     - ``mbist_busy``: an MBIST run is in progress, seen through a
       synchronizer
   * - ``VIOL_COUNT``
     - [31:0]
     - WC
     - 0
     - violations of one class on one link, whether or not the record
       survived (class places 5 to 7 of each link read 0)
   * - ``TIME_LOW``
     - [31:0]
     - RO
     -
     - ``time_in[31:0]`` at the pins in a core cycle between ``reg_req`` and
       ``reg_ack``
   * - ``MERGE_BEATS``
     - [31:0]
     - RO
     - 0
     - beats transferred at the record port, modulo 2\ :sup:`32`

Partition registers
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 14 44

   * - register
     - bits
     - access
     - reset
     - meaning
   * - ``LINK_CTRL``
     - [0]
     - RW
     - 1
     - ``sweep_enable``
   * -
     - [7:4]
     - RW
     - 0
     - ``hist_shift``, 0 to 15
   * - ``TIMEOUT_LIMIT``
     - [29:0]
     - RW
     - 100,000
     - limit in time stamp units, with bits 31 and 30 read as 0
   * - ``LINK_STATUS``
     - [0]
     - RO
     - 0
     - ``ready``: no clear pass runs and MBIST does not own the macros
   * -
     - [1]
     - RO
     - 0
     - ``bist_mode``: MBIST owns the macros
   * -
     - [2]
     - RO
     - 1
     - ``fifo_empty``
   * -
     - [3]
     - RO
     - 0
     - ``overflow_seen``: a record of this link was lost since the last
       clear. Added in release 1.2.1 by a metal-only change, and 0 on release
       1.2. It is set at the end of every core cycle in which
       ``OVERFLOW_COUNT`` takes an increment, saturated or not, and cleared
       by a write to ``OVERFLOW_COUNT`` unless a record is lost in the same
       cycle. A read returns the value before that cycle's update
   * -
     - [10:4]
     - RO
     - 0
     - ``fifo_level``, records in the FIFO (0 to 64), not counting the
       output register
   * - ``DROP_COUNT``
     - [31:0]
     - WC
     - 0
     - messages dropped
   * - ``OVERFLOW_COUNT``
     - [31:0]
     - WC
     - 0
     - records lost to the one-per-cycle choice, a full FIFO, or the FIFO
       flush at MBIST start
   * - ``HIST_LOST0``, ``HIST_LOST1``
     - [31:0]
     - WC
     - 0
     - histogram updates of lane 0 or 1 displaced by a register read
   * - ``RETIRE_COUNT``
     - [31:0]
     - WC
     - 0
     - histogram updates applied, both lanes
   * - ``HIST`` word 0
     - [31:0]
     - RO
     -
     - bits 31 to 0 of the bin, and the read saves bits 63 to 32
   * - ``HIST`` word 1
     - [31:0]
     - RO
     -
     - bits 63 to 32 saved by the last word 0 read of the same lane

Bits not listed read 0. The ``HIST`` address inside a partition is
0x100 + 0x80 x lane + 2 x bin + word. ``HIST`` reads made during a clear pass
or while MBIST owns the macros return values that are not specified.

The register that holds the saved high word has no reset. A word 1 read
before the first word 0 read of its lane returns whatever that register holds,
which is its power-up or scan state (unknown in four-state simulation). A core
reset leaves the register as it is, so a word 1 read after a core reset and
before the next word 0 read returns the bits saved before the reset.

Counter balances
----------------

With the links quiet, no counter saturated and none cleared since the last
core reset, the counters of each partition balance as follows.

* Valid messages presented while the partition was out of reset equal the
  messages processed plus ``DROP_COUNT``.
* The sum of the link's five ``VIOL_COUNT`` registers equals its records
  delivered at the record port plus ``OVERFLOW_COUNT`` plus any records still
  held.
* Responses that retired a live entry without a violation equal
  ``RETIRE_COUNT`` + ``HIST_LOST0`` + ``HIST_LOST1``. Each MBIST run that
  starts while responses retire can leave this short by up to two, one per
  lane (specification, section Memory BIST).
* The 128 bins of the two lanes add up to ``RETIRE_COUNT``. After an MBIST run
  this holds again once ``RETIRE_COUNT`` is cleared, because the clear pass
  empties the bins.


TAP
===

The controller follows IEEE 1149.1 with its 16 states. ``tms`` and ``tdi``
are sampled on the rising edge of ``tck``, and ``tdo`` and ``tdo_en`` change
on the falling edge. Registers shift least significant bit first, from
``tdi`` towards ``tdo``. The instruction register has 4 bits, loads 0001 in
Capture-IR and takes the new instruction at the falling edge in Update-IR.
``trst_n`` low, or five rising ``tck`` edges with ``tms`` at 1 and the
falling edge after them, put the controller in Test-Logic-Reset with
``IDCODE`` selected, the run bit and ``hold_links`` at 0 and every ``bsr_``
output at 0. The instruction codes are given in the specification, section
TAP.

.. list-table::
   :header-rows: 1
   :widths: 18 8 37 37

   * - data register
     - bits
     - Capture-DR loads
     - Update-DR does
   * - ``BYPASS``
     - 1
     - 0
     - nothing
   * - ``IDCODE``
     - 32
     - 0x14D54001 with the manufacturer field at 0x000
     - nothing
   * - ``MBIST_CTRL``
     - 2
     - bit 0 the run bit, bit 1 done (synchronized)
     - bit 0 becomes the run bit, bit 1 is ignored
   * - ``MBIST_RESULT``
     - 706
     - the result when done is set, else zeros
     - nothing
   * - ``SCAN_CTRL``
     - 1
     - ``hold_links``
     - bit 0 becomes ``hold_links``
   * - boundary (``EXTEST``, ``SAMPLE/PRELOAD``)
     - pad ring
     - the pad ring captures on the rising edge that leaves Capture-DR
     - the pad ring updates on the falling edge in Update-DR

A change of the run bit from 0 to 1 starts an MBIST run, and a change from 1
to 0 stops a run in progress. A finished run leaves done set until the next
run starts, so the run bit must be written 0 before the next run. The result
layout is given in the specification, section Memory BIST. A change of the
run bit reaches ``bist_mode`` at the partitions within 5 core cycles of the
falling ``tck`` edge in Update-DR. A full run holds ``bist_mode`` at 1 for
2,004 core cycles, about 126 ``tck`` cycles at 20 ns, and sets done as it ends.
The partitions take messages again from the 129th core cycle after the first
cycle in which ``bist_mode`` is 0.

``hold_links`` reaches the partitions within 5 core cycles of the falling
``tck`` edge in Update-DR. From then on every arriving message is dropped
and counted, and messages accepted earlier complete. Test-Logic-Reset clears
the run bit and ``hold_links``.

Boundary register
-----------------

The pad ring's boundary register sits between ``bsr_tdo`` and ``tdi`` in
Shift-DR while ``EXTEST`` or ``SAMPLE/PRELOAD`` is current, and ``tdo`` then
shows its bits and no bit of the TAP's own. The pad ring must act as follows,
on its own copy of ``tck``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - control
     - pad ring
   * - ``bsr_capture``
     - On a rising edge with ``bsr_capture`` at 1, every cell loads its pin
       or core value into its shift stage.
   * - ``bsr_shift``
     - On a rising edge with ``bsr_shift`` at 1, the shift stages move one
       place towards ``bsr_tdo``, and the first one loads the block's
       ``tdi``. The pad ring takes ``tdi`` from the chip's pin.
   * - ``bsr_update``
     - On a falling edge with ``bsr_update`` at 1, every cell copies its
       shift stage into its update stage.
   * - ``bsr_extest``
     - While it is 1, the pins are driven from the update stages. While it
       is 0, they keep their functional drive.

Each control is steady from one half period before the edge that uses it to
one half period after, so the pad ring's ``tck`` may lead or lag the block's
by up to 5 ns. The budgets of these ports are given in the specification,
section Boundary register budgets. ``bsr_tdo`` must change only on the pad
ring's rising edge.


Test pins
=========

``test_mode`` and ``scan_en`` are static in each mode, as listed in the
specification, section Clocks and modes. Both are 0 in functional and MBIST
operation. While both are 1, every SRAM keeps its contents. With
``test_mode`` at 1 the reset synchronizers are bypassed, and ``core_rst_n``
and ``cfg_rst_n`` act through the reset pipeline alone. The scan outputs are
driven 0 in the RTL and carry the stitched chains in the netlist. The chain
lengths, the chain list and its polarity are given in the integration notes,
section Scan.


Resets at the ports
===================

The minimum reset lengths and the effect of each reset alone are given in the
specification, section Resets. Cycles below are counted in the clock of the
port, with cycle 0 as the cycle in which the reset changes at the pin.

While a reset is applied, the ports behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - reset low
     - ports
   * - ``core_rst_n``
     - ``rec_valid`` is 0 from core cycle 5 after the fall.
   * - ``cfg_rst_n``
     - The reset passes a two-flop synchronizer, so the register port runs
       on for two more ``cfg_clk`` cycles. ``reg_ack`` can still pulse up to
       cycle 2, for an access in flight or for a ``reg_req`` in cycle 0. A
       ``reg_req`` from cycle 1 on gets no acknowledge, and from cycle 3
       ``reg_ack`` is 0.
   * - ``trst_n``
     - ``tdo``, ``tdo_en`` and every ``bsr_`` output are 0, and the TAP is
       held in Test-Logic-Reset.

The first transfer after each reset is resolved as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - release
     - first transfer
   * - ``core_rst_n``
     - Messages are ignored up to cycle 3, dropped and counted from cycle 4 to
       131, and processed from cycle 132. ``rec_valid`` is 0 until the first
       record arrives. Core-space register accesses end with ``reg_rdata`` 0
       until ``STATUS.core_ready`` is 1, and are served after that.
   * - ``cfg_rst_n``
     - ``reg_req`` is ignored in ``cfg_clk`` cycles 0 and 1, with no
       ``reg_ack``. A ``reg_req`` in cycle 2 is accepted and served within the
       usual bound.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset. ``tms`` must be held at 1 while
       ``trst_n`` rises, and the first rising ``tck`` edge after the release
       acts on it. The timing constraints assume this, because the release is
       not timed against ``tck``.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Two messages on one tag in one cycle
     - They are in one bank and are checked in slot order in successive
       cycles, and the second sees the entry written by the first. Two
       requests give ``DUPLICATE_TAG`` for request 1, and the entry holds
       request 1. A request and a response retire the new entry with the
       latency of the two stamps. Two responses leave response 1 with
       ``NO_REQUEST``.
   * - Messages on one tag in consecutive cycles
     - The later message sees the entry written by the earlier one.
   * - Messages of one cycle in different banks, in a split group
     - They may be checked in different cycles, and their records follow the
       order in which they were checked.
   * - A sweep and a message on one entry
     - They never read one bank in the same cycle. The one that reads later
       sees the other's write. A late response gives exactly one ``TIMEOUT``
       record, from the sweep (source 1, value the age) if the sweep read
       first, else from the response (source 0, value the latency). A request
       to an entry that the sweep has expired replaces it without
       ``DUPLICATE_TAG``.
   * - Several violations in one partition in one cycle
     - One record is made, chosen in the order request 0, request 1, response
       0, response 1, sweep banks 0 to 7. The others are counted in
       ``OVERFLOW_COUNT``. Every violation is counted in ``VIOL_COUNT``.
   * - A record and a full FIFO
     - The record is lost and counted in ``OVERFLOW_COUNT``. The message's
       effect on the table and the counters stands.
   * - A register read of a histogram bin and updates of its lane
     - The read takes the lane's read port in the first cycle, within 8, in
       which no update wants it, and in the 8th cycle otherwise. The update
       it displaces is not applied and is counted in ``HIST_LOST0`` or
       ``HIST_LOST1``. The value includes every update that took the port
       before the read and none after, and which updates those are depends on
       the cycle of the read.
   * - The low and high words of one bin
     - The high word returns bits 63 to 32 saved by the last low-word read of
       the same lane, whatever bin that read named. A low-word read of the
       other lane does not disturb it, and another low-word read of the same
       lane replaces it.
   * - A register access and a counter increment in the same cycle
     - A read returns the value before the increment. A clear leaves the
       increment. Which cycle that is, relative to traffic at the pins, is
       not specified within the register port's latency.
   * - A write to ``LINK_CTRL`` or ``TIMEOUT_LIMIT`` during traffic
     - Messages and sweep reads checked after ``reg_ack`` use the new value.
       Those checked while the access crosses to the core may use either.
   * - Merge contention
     - Up to two links are served per beat, round-robin from the link after
       the last one served, which in a beat of two is the later of the two
       in round-robin order. The others wait in their input buffers, then in
       their partitions' output registers and FIFOs. No record is lost at the
       top.
   * - ``rec_ready`` held at 0
     - The beat is held, records back up into the partitions, and records
       that then find a FIFO full are counted in ``OVERFLOW_COUNT``.
   * - MBIST start with traffic and records queued
     - Groups in a partition's input register and input queue are dropped and
       counted in ``DROP_COUNT``. Messages that have left SCH but not yet been
       checked lose their results and are counted as drops, with no record
       and no violation count. Records in the FIFO are flushed and counted in
       ``OVERFLOW_COUNT``. A record in the partition's output register and
       records already in the top are delivered. ``DROP_COUNT`` takes these drops at four per cycle, so it
       settles some cycles later (specification, section Memory BIST, Start
       with traffic). Arriving messages are dropped and counted until the
       clear pass after the run ends.
   * - MBIST start during a clear pass
     - MBIST takes the macros, and a full clear pass follows the run.
   * - A register access while MBIST runs
     - It is served within the usual bound. ``HIST`` reads return values
       that are not specified.
   * - A core-space access when the core enters reset
     - The access ends with ``reg_rdata`` 0 once the cfg side sees
       ``core_ready`` fall. A write that it carried may or may not have taken
       effect.
   * - An access when ``cfg_rst_n`` falls
     - It can still be acknowledged up to ``cfg_clk`` cycle 2, counted from
       the cycle of the fall, and gets no acknowledge after that (section
       Resets at the ports).
       A core write that it carried may or may not have taken effect.
   * - ``reg_req`` before the previous ``reg_ack``
     - Ignored.
   * - ``TIMEOUT_LIMIT`` lowered below the age of outstanding entries
     - The sweep reports them on its next visit to each.


Partition ports
===============

The partition ``mtr_link`` has no parameters and sees only ``core_clk``.
Every input apart from the messages, the test pins and ``link_id`` comes from
a top register, and every output leaves a partition register. Its pin sides and budgets are given in the
specification, section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
   * - ``core_rst_n``
     - in
     - 1
     - synchronous, active low, from the top's reset pipeline
   * - ``link_id``
     - in
     - 3
     - tied at the top to the link number
   * - ``time_now``
     - in
     - 32
     - ``time_in[31:0]`` two cycles late
   * - ``req_valid``, ``rsp_valid``
     - in
     - 2 each
     -
   * - ``req_data``, ``rsp_data``
     - in
     - 144 each
     - slot *s* at [72 *s* + 71 : 72 *s*] as
       ``{ts[31:0], tag, opcode, length, requester}``
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 64
     - one record
   * - ``rec_ready``
     - in
     - 1
     - from the merge input buffer
   * - ``viol_inc``
     - out
     - 12
     - violations this cycle: [1:0] ``NO_REQUEST``, [3:2]
       ``DUPLICATE_TAG``, [5:4] ``LENGTH_MISMATCH``, [7:6]
       ``OPCODE_MISMATCH`` (0 to 2 each), [11:8] ``TIMEOUT`` (0 to 8)
   * - ``rb_req``
     - in
     - 1
     - one-cycle request pulse
   * - ``rb_we``, ``rb_addr``, ``rb_wdata``
     - in
     - 1, 9, 32
     - valid with ``rb_req``
   * - ``rb_ack``, ``rb_rdata``
     - out
     - 1, 32
     - one-cycle acknowledge pulse with read data
   * - ``bist_mode``
     - in
     - 1
     - MBIST owns the macros
   * - ``bist_we``, ``bist_re``, ``bist_data``, ``bist_addr``
     - in
     - 1, 1, 1, 7
     - March operation, data bit and address
   * - ``bist_clear``
     - in
     - 1
     - clears every collar's result
   * - ``bist_res_shift``, ``bist_res_out``
     - in, out
     - 1 each
     - each pulse shifts the 88-bit result chain by one bit
   * - ``link_hold``
     - in
     - 1
     - drop arriving messages, as during the clear pass
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - partition scan chains

The register bus carries one access at a time. ``rb_ack`` comes 2 cycles
after ``rb_req`` for every write and for reads below 0x100, and within 11
cycles for ``HIST`` reads, and the top sends no new ``rb_req`` before it. ``rb_rdata`` is 0
outside an acknowledged read. The partition record stream follows the same
valid/ready rule as the top's, with one record per transfer.
