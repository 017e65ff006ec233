==========================
Bilaspur-MTR specification
==========================

Bilaspur-MTR is the memory-transaction reconstructor of the UALink protocol
analyzer. It watches eight x4 links, pairs every response with its request,
measures the latency, and reports protocol violations as 64-bit records. It is
built in ASAP7 for an 800 MHz core clock as two levels. The link partition
``mtr_link`` is hardened once and placed eight times (``u_link0`` to
``u_link7``), and the top ``mtr_top`` holds the logic that the links share.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 18 30

   * - level
     - module
     - instances
     - cells (estimate)
     - macros
   * - partition
     - ``mtr_link``
     - ``u_link0`` to ``u_link7``
     - 26,000 each
     - 8 ``fakeregfile_128x64``, 3 ``fakeregfile_64x64``
   * - top
     - ``mtr_top``
     - 1
     - 14,000 of its own
     - none of its own

The design is estimated at 222,000 cells and holds 88 macros. Each partition contains
the outstanding table of its link (eight banks of 128 entries), two latency
histograms, a record FIFO and its own registers. The top merges the eight
record streams into one 128-bit stream, distributes the time stamp, counts
violations, and carries the register port, the TAP and the MBIST controller.

The port-level view of everything below, with the outcome wherever two
requests meet, is given in the interface description. The chip team's view is
given in the integration notes.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - clock
     - functional and MBIST
     - shift and capture
     - logic
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
     - partitions, record merge, time stamp, violation counters, MBIST
       controller, core side of the register bridge
   * - ``cfg_clk``
     - 5 ns
     - 10 ns
     - register block and the cfg side of the bridge
   * - ``tck``
     - 20 ns
     - 20 ns
     - TAP controller, instruction and data registers

In the functional and MBIST modes the three clocks are asynchronous to each
other. In shift and capture ``core_clk`` and ``cfg_clk`` come from one source
at 10 ns, in phase within 100 ps at the pins, and every path between them is
timed. ``tck`` is asynchronous in every mode. The design contains no clock mux
or divider, because the chip drives each clock pin at the scan frequency in
the scan modes. A partition sees only ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``mbist``
     - 0
     - 0
     - memory test at speed, started and read through the TAP
   * - ``shift``
     - 1
     - 1
     - scan load and unload at 100 MHz
   * - ``capture``
     - 1
     - 0
     - scan capture at 100 MHz

Each mode is timed at SS (setup and hold) and at FF (hold), with TT as the
typical corner, at both levels.


Resets
======

Every flip-flop in the core and cfg domains has a synchronous reset or none,
because no ASAP7 scan flip-flop has an asynchronous clear. ``core_rst_n``,
``cfg_rst_n`` and ``trst_n`` are asynchronous active-low inputs.

``core_rst_n`` passes a two-flop synchronizer and two further registers, and
reaches every partition's ``core_rst_n`` pin and the top's own core logic at
the same depth of four cycles. ``cfg_rst_n`` passes a two-flop synchronizer on
``cfg_clk``. Both synchronizers carry assertion and release through their
flops, so each delays both edges of its reset by two cycles. With ``test_mode`` at 1
the synchronizers are bypassed, and the tester drives the reset directly. The
TAP resets asynchronously on ``trst_n``, and the TCK domain is kept out of the
scan chains so that the TAP stays in control of test.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - reset
     - minimum length
     - reason
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles (40 ns)
     - Four cycles carry it to the partitions. The register bridge's
       ``core_ready`` must then stay low for at least three ``cfg_clk``
       cycles to pass the cfg synchronizer and end an access in flight, and
       40 ns gives eight.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (40 ns)
     - Two cycles for the synchronizer, one for the request level to fall,
       three ``core_clk`` cycles for the core side to see it, and three
       ``cfg_clk`` cycles for the acknowledge to return.
   * - ``trst_n``
     - 20 ns (one ``tck`` period), and low from power-up
     - The TAP flip-flops clear asynchronously. ``tms`` must be 1 while
       ``trst_n`` rises, so that the controller stays in Test-Logic-Reset
       whichever ``tck`` edge sees the release. The TAP has no power-on
       reset, so ``trst_n`` must be held low while the supplies come up.

A reset of one domain alone has these effects.

``core_rst_n``
   Every partition and the top's core logic return to their reset state.
   Records held in the partitions and in the merge are lost without a count,
   every counter reads 0, ``LINK_CTRL`` and ``TIMEOUT_LIMIT`` return to their
   reset values, and a running MBIST run is abandoned. A run bit left at 1 in
   the TAP does not restart the run, which needs a fresh 0 to 1 update. The
   partitions then run the clear pass. Register accesses to core space end at
   once with read data 0 until the cfg side sees ``core_ready``.

``cfg_rst_n``
   The register block and the cfg side of the bridge return to idle, and
   ``SCRATCH`` reads 0. The reset acts after its synchronizer, so an access
   in flight can still be acknowledged in the two ``cfg_clk`` cycles after
   ``cfg_rst_n`` falls and gets no acknowledge after that. A core write that
   it carried may or may not have taken effect. Traffic, records, counters
   and the TAP are not affected.

``trst_n``
   The TAP goes to Test-Logic-Reset with ``IDCODE`` selected. The MBIST run
   bit and ``hold_links`` clear, so a running MBIST run stops and the clear
   pass follows, and held links take messages again. ``tdo``, ``tdo_en`` and
   every ``bsr_`` output go to 0, so the pad ring's pins return to their
   functional drive. Results of a finished run stay readable.

Power-up
   The TAP flip-flops power up at random, and with ``EXTEST`` current the
   pad ring would drive the chip's pins from its update stage until ``tck``
   runs. The chip must therefore hold ``trst_n`` low while its supplies come
   up, for example with a pull-down or from its power-on reset. With
   ``trst_n`` low, no TAP output is unknown or active, whatever state the
   flip-flops started in.

Ready time
----------

After ``core_rst_n`` rises, the first message accepted is the one at the top's
pins 132 core cycles later. The count below takes cycle 0 as the cycle in
which ``core_rst_n`` rises, at least a setup time before the edge that ends
it. A release closer to that edge can be seen one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - event
   * - 0
     - ``core_rst_n`` rises at the top's pin
   * - 2
     - synchronizer output high
   * - 4
     - partition ``core_rst_n`` pins and the top's core reset high, and the
       first edge out of reset ends this cycle
   * - 4 to 131
     - clear pass, one table row and one histogram bin written at the end of
       each cycle (rows 0 to 127), while arriving messages are dropped and
       counted
   * - 132
     - ``ready``, and a message at the top's pins in this cycle is accepted

Messages before cycle 4 reach a partition in reset and are neither processed
nor counted. The testbench run ``test=resets`` checks that a message in cycle
131 is dropped and counted and that one in cycle 132 is processed.


Messages and the table
======================

Each link delivers up to two requests and two responses per core cycle, each
with its own valid bit, and there is no backpressure. A message is 96 bits.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - [95:48]
     - time stamp, in ``core_clk`` cycles of the decoder's time base
   * - [47:38]
     - tag, the table index
   * - [37:32]
     - opcode
   * - [31:24]
     - length
   * - [23:8]
     - requester
   * - [7:0]
     - reserved, ignored

The top passes to each partition only the used 72 bits of a message:
``{ts[31:0], tag, opcode, length, requester}``. Time stamp bits 47 to 32 and
the reserved byte are unread. A response carries the opcode and length of its
request, and a difference is a mismatch.

The tag selects bank ``tag[2:0]`` and row ``tag[9:3]``. The slot order within
a cycle is request 0, request 1, response 0, response 1. Each table entry is
64 bits.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - [63]
     - valid
   * - [62]
     - expired (timeout already reported)
   * - [61:30]
     - request time stamp, low 32 bits
   * - [29:24]
     - opcode
   * - [23:16]
     - length
   * - [15:0]
     - requester

Bank count
----------

``BANKS`` is 8 in the RTL. A build with 4 banks is made only if the first
synthesis at 8 comes out far over 26,000 cells, and 4 is then kept if it comes
nearer the estimate. With 4 banks each bank is two ``fakeregfile_128x64``
macros selected by ``tag[2]``, the bank is ``tag[1:0]``, and the sweep is
scheduled per macro, so the table keeps 1,024 entries and the design 88
macros. Values from 5 to 7 are not allowed, because the bank would not be a
bit field of the tag.


Pipeline
========

Cycle 0 is the cycle in which a message is at the top's input pins. The top's
wires to the partition are not registered. Each row below is one core cycle,
and its work is clocked into a register or an SRAM at the end of it.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - cycle
     - stage
     - work
   * - 0
     - IN
     - partition input register, with the input queue passed through when
       empty
   * - 1
     - SCH
     - bank split in slot order and read addresses into the banks, with the
       sweep taking a bank's read port when no message reads that bank
   * - 2
     - RD
     - SRAM data, forwarding of the write clocked at the previous edge (7-bit
       row compare, 64-bit select), next entry value, write into the bank
   * - 3
     - CHK
     - rules, 32-bit latency, histogram bin, violation class
   * - 4
     - REC
     - one record chosen and clocked into the output register when the FIFO
       is empty, else into the FIFO, and the histogram read address
   * - 5
     - OUT
     - record at the partition's ``rec_data`` (registered) and crossing the
       L, histogram increment and write with forwarding
   * - 6
     - MG
     - record in the merge input buffer, arbitration and packing into the
       output register
   * - 7
     -
     - beat at the top's ``rec_valid`` and ``rec_data``

A record reaches the top's output pins in cycle 7, against the limit of 12,
when its message meets no bank conflict, no queued group, no FIFO backlog and
no merge contention. The testbench run ``test=latency`` asserts exactly 7. The
bypass around the FIFO is needed because a read and a write of one SRAM
address at one edge return the old data, so an empty FIFO could not return a
record in the cycle after it was written. For the same reason the RD stage
forwards the write of the previous edge, which is the one-cycle loop of the
design.

Bank conflicts and the input queue
----------------------------------

A message issues from SCH when no earlier message of its group that is still
pending uses its bank. A group whose messages share a bank therefore holds SCH
for as many cycles as the most messages it has in one bank. Messages in one
bank keep slot order, and messages in different banks may issue in different
cycles. A group that cannot issue completely in its first SCH cycle moves
into an input queue of four places and stays there until its last message
issues. Later groups wait behind it in the queue, and one more waits in the
input register when the queue is full. A group that arrives while the queue
is full and the input register holds a waiting group is dropped at the pins,
and each of its valid messages is counted in ``DROP_COUNT``. This holds also
in the cycle in which the oldest group leaves the queue, because the freed
place goes to the group waiting in the input register. A cycle without a
valid message takes no place. Each extra SCH cycle adds one cycle to the
record latency of the messages behind it.


Rules
=====

Ages and latencies are computed modulo 2\ :sup:`32` as
``d = (later - earlier) mod 2^32``. When bit 31 of ``d`` is set, ``d`` is
taken as 0, because the earlier stamp is then newer than the later one. An
entry is live when it is valid and not expired. Each message has exactly one
outcome.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - message
     - entry found
     - violation
     - entry after
     - histogram
   * - request
     - not live
     - none
     - new entry
     - none
   * - request
     - live
     - ``DUPLICATE_TAG``
     - new entry
     - none
   * - response
     - not valid
     - ``NO_REQUEST``
     - not valid
     - none
   * - response
     - valid and expired
     - none
     - not valid
     - none
   * - response
     - live, opcode differs
     - ``OPCODE_MISMATCH``
     - not valid
     - none
   * - response
     - live, length differs
     - ``LENGTH_MISMATCH``
     - not valid
     - none
   * - response
     - live, latency above the limit
     - ``TIMEOUT``
     - not valid
     - none
   * - response
     - live, otherwise
     - none
     - not valid
     - one count in its lane
   * - sweep
     - live, age above the limit
     - ``TIMEOUT``
     - valid and expired
     -

A response checks opcode first, then length, then latency. The latency is
``response.ts - entry.ts`` and the age is ``time_now - entry.ts``, with
``time_now`` of the cycle in which the sweep reads the entry, both under the
rule above. The limit is ``TIMEOUT_LIMIT``. A response that finds an
expired entry retires it silently, even when its opcode or length differ, and
a request that finds one replaces it without a violation. A late response
therefore gives exactly one ``TIMEOUT``, from the sweep or from the response,
whichever comes first.

A request that finds a live entry replaces it. The replaced request ends with
the ``DUPLICATE_TAG`` record of the new one and has no latency or timeout of
its own, and a later response on the tag is matched to the new request. A
response that finds no valid entry leaves the entry not valid. The bank still
writes the row in that case, with the valid and expired bits at 0 and the
response's fields behind them, which no rule reads.

Every message sees the table as left by all earlier messages and sweep writes,
in the order of cycle and then slot. Messages on one tag in one cycle are in
one bank and are split over cycles in slot order. Messages on one tag in
consecutive cycles meet through the forwarding in RD.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - code
     - class
     - counted from
   * - 1
     - ``NO_REQUEST``
     - response without a valid entry
   * - 2
     - ``DUPLICATE_TAG``
     - request on a live entry
   * - 3
     - ``LENGTH_MISMATCH``
     - response whose length differs
   * - 4
     - ``OPCODE_MISMATCH``
     - response whose opcode differs
   * - 5
     - ``TIMEOUT``
     - late response, or an entry found by the sweep

Codes 0, 6 and 7 are not used.


Timeout sweep
=============

Each bank has a 7-bit sweep pointer, which a core reset sets to row 0 and an
MBIST run leaves where it was. In every cycle in which no message reads a
bank, the sweep reads the entry under that bank's pointer and moves the
pointer on. The age is compared with the limit in RD. A live entry older than
the limit gives a ``TIMEOUT`` record and is written back with its expired bit
set at the end of RD, like a message write, so the sweep write passes through
the same forwarding. The sweep is off while ``LINK_CTRL.sweep_enable`` is 0,
during the clear pass and while MBIST owns the macros, and its first read after
a clear pass comes in the cycle after row 127 is cleared.

With no traffic the sweep covers every bank in 128 cycles. Under the rated
traffic, four messages per cycle in four different banks spread evenly over
eight, each bank is free in half the cycles, so a full sweep of a bank takes
256 cycles on average. It takes more than 384 cycles with a probability below
2 x 10\ :sup:`-11` per sweep. Traffic that reads one bank in every cycle stops
that bank's sweep for as long as it lasts, and a timeout in that bank is
reported that much later.

Timeout range
-------------

The time stamp unit is one ``core_clk`` cycle of the decoder's time base
(1.25 ns). ``TIMEOUT_LIMIT`` has 30 bits, so the limit is at most
2\ :sup:`30` - 1 units (1.34 s), and its reset value is 100,000 units
(125 us). An entry whose age passes the limit is reported once its bank has
given the sweep 128 free read cycles, plus the pipeline. No age or latency of
an entry may reach 2\ :sup:`31` before the sweep has reported it, so the rule
is

   limit + longest interval between two sweeps of one entry + largest stamp
   lead < 2\ :sup:`31` units (2.68 s).

The stamp lead is the amount by which a response's stamp can be ahead of the
time base that the sweep compares against. The sweep compares in RD against
``time_now`` of the cycle before, and ``time_now`` is ``time_in`` two cycles
late, so that time base trails ``time_in`` by 3 cycles. A stamp that is no
newer than ``time_in`` in the cycle in which its message is at the pins
therefore leads by at most 3 units. A stamp made ahead of ``time_in`` adds its own lead.
With the largest limit and a lead of 3 units, the interval may be up to
2\ :sup:`30` - 3 units (1.34 s), and under the rated traffic it is a few
hundred cycles.

An age or latency with bit 31 set counts as zero, so an entry whose stamp is
slightly newer than ``time_now`` is never taken as 2\ :sup:`32` units old. The
same rule hides the entries of a bank that the sweep does not reach for about
2\ :sup:`31` units, as under traffic that reads that bank in every cycle. Lost
responses in that bank are not reported, and a late response to one of its
entries counts as latency 0 in bin 0 without a violation. An entry left
outstanding past 2\ :sup:`32` units looks young again and is reported once
its wrapped age passes the limit. Such traffic lies outside the rated traffic.

The testbench run ``test=timeout`` expects the sweep's record of a lost
response under rated traffic at an age no more than limit + 512 cycles.


Records
=======

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - [63]
     - valid, 1 in every record
   * - [62:60]
     - class code
   * - [59:57]
     - link
   * - [56]
     - source, 0 message and 1 sweep
   * - [55:54]
     - slot (0 request 0, 1 request 1, 2 response 0, 3 response 1), 0 for the
       sweep
   * - [53:44]
     - tag
   * - [43:38]
     - opcode, the message's, or the entry's for a sweep timeout
   * - [37:32]
     - 0
   * - [31:0]
     - value

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - record
     - value [31:0]
   * - ``NO_REQUEST``, ``DUPLICATE_TAG``
     - the message's time stamp, low 32 bits
   * - ``LENGTH_MISMATCH``, ``OPCODE_MISMATCH``, response ``TIMEOUT``
     - latency
   * - sweep ``TIMEOUT``
     - age

The requester is not in the record. A sweep record's tag is
``{row, bank}``, and its age is measured against a time base within a few
cycles of the sweep read.

Record choice, FIFO and overflow
--------------------------------

Each cycle a partition can produce 12 record candidates, one from each message
slot and one from each bank's sweep. At most one record per cycle is made, the
lowest-numbered candidate in the order request 0, request 1, response 0,
response 1, sweep banks 0 to 7. Every other candidate of that cycle is counted
in ``OVERFLOW_COUNT``. The record goes straight to the output register when
the FIFO is empty and the output register is free or being emptied, and into
the FIFO otherwise. The FIFO holds 64 records in a ``fakeregfile_64x64``, and
one more waits in the output register. A record that finds the FIFO full is
counted in ``OVERFLOW_COUNT``. Every violation is counted in the top's
``VIOL_COUNT`` whether or not its record survives.

When MBIST takes the macros, the records in the FIFO are discarded and added
to ``OVERFLOW_COUNT`` (section Memory BIST, Start with traffic), and the FIFO
is not read until the clear pass after the run ends.

From release 1.2.1, every cycle in which ``OVERFLOW_COUNT`` takes an
increment also sets ``overflow_seen`` in ``LINK_STATUS`` (section Overflow
flag of release 1.2.1).


Latency histograms
==================

Each partition has two histograms, lane 0 for response 0 and lane 1 for
response 1, each of 64 bins of 64 bits in a ``fakeregfile_64x64``. A response
that retires its entry without a violation adds one to bin
``min(latency >> hist_shift, 63)`` of its lane, where ``hist_shift`` is
``LINK_CTRL[7:4]`` (0 to 15). The bin is read in REC and written back plus one
in OUT, and the write of the previous edge is forwarded to a read of the same
bin. Every applied update is counted in ``RETIRE_COUNT``.

A register read of a bin waits up to 8 cycles for a cycle in which no update
of its lane wants the read port, and then takes the port. The update that it
displaces is not applied and is counted in ``HIST_LOST0`` or ``HIST_LOST1``.
A read of the low word reads the SRAM, returns bits 31 to 0 and saves bits 63
to 32 of the same access. A read of the high word returns the saved bits
without an SRAM read, so a low read followed by a high read of one lane gives
one consistent 64-bit value. The partition acknowledges a histogram read
within 11 cycles.


Clear pass
==========

SRAM contents are not reset. After every partition reset, and after every
MBIST run when ``bist_mode`` falls, the clear pass writes every table row
invalid in all eight banks and every histogram bin zero, all macros in
parallel, one row per cycle in ascending order from row 0 for 128 cycles. The
FIFO pointers are reset with it. Until it ends, and while ``bist_mode`` is 1,
arriving messages are dropped and counted in ``DROP_COUNT`` and no record is
made. The sweep is off during the clear pass and from the cycle after
``bist_mode`` reaches the partition. Its read in the cycle in which
``bist_mode`` arrives moves the pointer, and its result is dropped in CHK.
``LINK_STATUS.ready`` is 1 when no clear pass runs and MBIST does not own the
macros. ``link_hold`` drops messages in the same way without clearing
``ready``.


Top logic
=========

Record merge
   Each link's record stream enters a two-entry input buffer, so the
   ``rec_ready`` seen by a partition comes from a register. In each cycle the
   merge takes the head records of up to two links, round-robin from the link
   after the last one served, which in a beat of two is the later of the two
   in round-robin order, and packs them into one 128-bit beat. The
   lower-numbered link goes into bits 63 to 0. A beat with one record has bits
   127 to 64 at 0. A two-beat output buffer keeps ``rec_ready`` on register
   enables only. Records of one link leave in the order they were made.

Time stamp
   ``time_in`` is registered at the port and once more in the spine, and
   every partition gets bits 31 to 0 as ``time_now``. ``time_now`` in cycle
   *c* is ``time_in[31:0]`` of cycle *c* - 2.

Violation counters
   One 32-bit saturating counter per link and class (40 in all) adds the
   partition's increments every cycle. A read returns the value before that
   cycle's increment. A clear in the same cycle as an increment leaves the
   increment.

Register block and bridge
   The register port runs on ``cfg_clk``. Accesses to core space cross in a
   four-phase level handshake with two-flop synchronizers in both directions,
   then drive the core register bus, which reaches the eight partitions and
   the counters. After a core reset the core side takes a request only once
   it has seen the request level low.

Reset logic
   Two reset synchronizers and the core reset pipeline described under
   Resets.


Register maps
=============

Addresses are word addresses. Field definitions and access rules are given in
the interface description, section Registers.

.. list-table:: Top
   :header-rows: 1
   :widths: 26 10 22 42

   * - address
     - domain
     - name
     - contents
   * - 0x0000
     - cfg
     - ``ID``
     - 0x4D545201
   * - 0x0001
     - cfg
     - ``SCRATCH``
     - 32 bits, read and write
   * - 0x0002
     - cfg
     - ``STATUS``
     - ``core_ready``, ``mbist_busy``
   * - 0x0100 + 8 *L* + *c*
     - core
     - ``VIOL_COUNT``
     - link *L*, class *c* + 1 (*c* = 0 to 4)
   * - 0x0200
     - core
     - ``TIME_LOW``
     - registered ``time_in[31:0]``
   * - 0x0201
     - core
     - ``MERGE_BEATS``
     - beats sent
   * - 0x1000 + 0x200 *L* + *a*
     - core
     - partition *L*
     - partition register *a* below

.. list-table:: Partition
   :header-rows: 1
   :widths: 22 22 56

   * - address *a*
     - name
     - contents
   * - 0x000
     - ``LINK_CTRL``
     - ``sweep_enable``, ``hist_shift``
   * - 0x001
     - ``TIMEOUT_LIMIT``
     - limit in time stamp units
   * - 0x002
     - ``LINK_STATUS``
     - ``ready``, ``bist_mode``, ``fifo_empty``, ``overflow_seen`` (from
       release 1.2.1), ``fifo_level``
   * - 0x003
     - ``DROP_COUNT``
     - messages dropped
   * - 0x004
     - ``OVERFLOW_COUNT``
     - records lost
   * - 0x005, 0x006
     - ``HIST_LOST0``, ``HIST_LOST1``
     - histogram updates displaced by register reads
   * - 0x007
     - ``RETIRE_COUNT``
     - histogram updates applied
   * - 0x100 to 0x1FF
     - ``HIST``
     - bit 7 lane, bits 6 to 1 bin, bit 0 word


TAP
===

The TAP follows IEEE 1149.1 with ``trst_n`` and the 16-state controller. It is
the chip's only TAP. The instruction register has 4 bits, loads 0001 in
Capture-IR and holds ``IDCODE`` after reset. ``tms`` and ``tdi`` are sampled
on the rising edge of ``tck``, and ``tdo`` changes on the falling edge. The
chip's pad ring holds the boundary register, and the TAP selects it and drives
its controls through the ``bsr_`` ports.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 58

   * - code
     - instruction
     - DR bits
     - use
   * - 0x0
     - ``EXTEST``
     - pad ring
     - the pad ring's boundary register; the pad ring drives its pins from
       its update stage
   * - 0x1
     - ``IDCODE``
     - 32
     - 0x14D54001
   * - 0x2
     - ``SAMPLE/PRELOAD``
     - pad ring
     - the pad ring's boundary register; the pins keep their functional drive
   * - 0x8
     - ``MBIST_CTRL``
     - 2
     - starts and stops an MBIST run, shows done
   * - 0x9
     - ``MBIST_RESULT``
     - 706
     - done, overall pass and every macro's result
   * - 0xA
     - ``SCAN_CTRL``
     - 1
     - ``hold_links``, drops arriving messages on every link
   * - 0xF
     - ``BYPASS``
     - 1
     -
   * - others
     - ``BYPASS``
     - 1
     -

The IDCODE is ``{version 0x1, part 0x4D54, manufacturer, 1}``. The
manufacturer field is the ``MANUFACTURER`` parameter of the TAP module
(``jtag_tap``). ``mtr_top`` itself has no parameters, and the field stays
0x000 until chip integration names its code for a build.

Update stages
-------------

The controller's state register changes on the rising edge of ``tck``. The
current instruction, the ``bsr_extest`` stage and the update stages of the
private registers (the MBIST run bit and ``hold_links``) change on the falling
edge, as the standard specifies. They load at the falling edge in Update-IR or
Update-DR and return to their reset values at the falling edge in
Test-Logic-Reset. Five rising edges with ``tms`` at 1 followed by one falling
edge therefore leave ``IDCODE`` selected and the run bit, ``hold_links`` and
every ``bsr_`` output at 0, from any state, even if ``tck`` then stops low. An
instruction scan of zeros that leaves through Update-IR loads ``EXTEST`` at
that falling edge, and the reset clears it again. ``trst_n`` clears all of
them at once.

Boundary register controls
--------------------------

The pad ring clocks its boundary register with its own copy of ``tck``. Its
capture and shift stages act on a rising edge and its update stage on the
falling edge in Update-DR. Every control is steady for half a period on each
side of the edge that uses it, so the two copies of ``tck`` may differ by up
to 5 ns (see Boundary register budgets).

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - port
     - launched by
     - value
   * - ``bsr_capture``
     - falling edge
     - 1 from the falling edge in Capture-DR to the falling edge in the next
       state, with ``EXTEST`` or ``SAMPLE/PRELOAD`` current. It spans the
       rising edge that leaves Capture-DR, on which the pad ring captures.
   * - ``bsr_shift``
     - falling edge
     - 1 from the falling edge in each Shift-DR state to the falling edge in
       the next state, with either instruction current. It spans every rising
       edge that leaves Shift-DR, on which the pad ring shifts.
   * - ``bsr_update``
     - rising edge
     - 1 for the whole Update-DR state, with either instruction current. It
       spans the falling edge in Update-DR, on which the pad ring updates.
   * - ``bsr_extest``
     - falling edge
     - 1 while ``EXTEST`` is the current instruction
   * - ``bsr_tdo``
     - pad ring's rising edge
     - serial output of the boundary register, taken by the falling-edge
       stage of ``tdo`` in Shift-DR with either instruction current
   * - ``tdo_en``
     - falling edge
     - 1 from the falling edge in Shift-IR or Shift-DR to the falling edge
       in Exit1, with ``tdo`` from the same stage. The pad tristates ``tdo``
       when it is 0.

In Shift-DR with either boundary instruction current, ``tdo`` shows exactly
the boundary register's bits, first the one captured nearest ``bsr_tdo``, and
the TAP adds no bit of its own. The bypass bit, ``IDCODE`` and the private
registers are not disturbed.


Memory BIST
===========

MBIST runs March C- on all 88 macros in parallel at 800 MHz over a 128-word
address sequence.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - element
     - order
     - operations at each address
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

Each operation takes one cycle, so the march takes 1,280 cycles. The
controller in the top broadcasts operation, address and data bit through its
own register, a repeater register in the spine and a register in each collar.
Each macro has a collar (``mbist_collar``) inside its SRAM wrapper that
selects the macro's ports, replicates the data bit over 64 bits, compares the
read data one cycle after the read, and keeps a fail flag and the first
failing address. Addresses of 64 and above are skipped on the 64-word
macros. Functional reads and writes are ignored while the collar owns the
macro.

A run starts on a 0 to 1 update of ``MBIST_CTRL`` bit 0, which reaches the
core through a synchronizer. It clears the collars, runs the march, waits for
the pipeline to drain, and shifts each partition's 88-bit result chain into a
704-bit result register, eight cycles per bit. A change of the run bit
reaches ``bist_mode`` at the partitions within 5 core cycles of the falling
``tck`` edge in Update-DR. A full run holds ``bist_mode`` at 1 for 2,004 core
cycles, about 126 ``tck`` cycles at 20 ns (2.5 us), and sets done as it ends:
4 cycles of setup, 1,280 of march, 16 of drain and 704 of result shift (88
bits, eight cycles per bit). The clear pass follows, and the partitions take
messages again from the 129th core cycle after the first cycle in which
``bist_mode`` is 0. Clearing bit 0, a TAP reset or a core reset stops a run at once,
``bist_mode`` falls, and the clear pass runs. Done stays set until the next
run starts or a core reset.

Start with traffic
------------------

The collars take the macros one cycle after ``bist_mode`` reaches a partition.
Counting from the cycle in which it arrives, the partition's work in flight
ends as follows.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - work
     - outcome
   * - group in the input register or the input queue
     - dropped, each valid message counted in ``DROP_COUNT``
   * - message that reaches CHK in that cycle or later
     - dropped in CHK without a record, a violation count or a histogram
       update, and counted in ``DROP_COUNT``
   * - message checked in an earlier cycle
     - violation counted and record made as usual
   * - histogram update of a response checked in the cycle before
     - neither applied nor counted, at most one per lane
   * - records in the FIFO, including one chosen in that cycle
     - flushed in the next cycle and counted in ``OVERFLOW_COUNT``
   * - record in the output register
     - kept and delivered
   * - arriving message
     - dropped and counted until the clear pass after the run ends

In the first three cycles more than four messages can be dropped in a cycle,
while ``DROP_COUNT`` takes at most four per cycle. The surplus, up to 32
messages, waits in a 6-bit count and drains beside the drops of new arrivals.
``DROP_COUNT`` can therefore trail the messages dropped by up to 32 while
arrivals continue at four per cycle, and it is complete from the 11th core
cycle after the last message arrives.

Results
-------

Each macro's result is 8 bits, ``{fail, fail_addr[6:0]}``, where
``fail_addr`` is the address of the first failing read in the run and 0 when
``fail`` is 0. Macro index *m* is 0 to 7 for table banks 0 to 7, 8 for
histogram lane 0, 9 for histogram lane 1 and 10 for the record FIFO. A
partition's chain sends macro 0 first, fail flag first and then the address
from bit 6 down.

.. list-table:: ``MBIST_RESULT`` data register
   :header-rows: 1
   :widths: 30 70

   * - bits
     - contents
   * - 88 *L* + 8 *m* + 7
     - fail flag of macro *m* of partition *L*
   * - 88 *L* + 8 *m* + 6 to 88 *L* + 8 *m*
     - ``fail_addr[6:0]`` of that macro
   * - 704
     - pass, 1 when no macro failed
   * - 705
     - done

Bit 0 is shifted out first. Capture-DR loads the register only when the
synchronized done flag is set, and loads zeros otherwise.


Scan
====

Every flip-flop of the core and cfg domains is on a scan chain, with 16
chains per partition and 8 at the top, ordered by placement and balanced
within one flip-flop at each level. A lockup latch is placed wherever a chain
passes from one clock tree to another, which at the top includes every step
between ``core_clk`` and ``cfg_clk``. The TCK domain is not scanned.

The spare flip-flops on ``core_clk`` and ``cfg_clk`` are scan flip-flops and
are stitched by placement with the function's (section Spare cells). The two
``tck`` spares at the top are not scanned, like the TAP. Run 015 stitched the
chains below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 40 18

   * - level
     - chains
     - flip-flops a chain
     - scan flip-flops
     - lockup latches
   * - partition
     - 16
     - 316 to 317
     - 5,065 on ``core_clk``: 5,043 of the function and 22 spares
     - none
   * - top
     - 8
     - 505
     - 4,040: 3,913 of the function and 127 spares, of which 124 on
       ``core_clk`` and 3 on ``cfg_clk``
     - one

The scan ports exist in the RTL. The RTL drives ``scan_out`` to 0 and leaves
``scan_in`` unread, the layout stitches the chains, and the equivalence check
lists the scan ports as inserted. Partition chain *c* of link *L* is bit
16 *L* + *c* of the top's ``link_scan_in`` and ``link_scan_out``. Every clock
gate takes ``scan_en`` as its test enable. While ``test_mode`` and ``scan_en``
are both 1, every SRAM wrapper holds its read and write enables at 0
(``sram_hold``), so that shifting leaves memory contents alone. The MBIST
simulation runs on the final netlists. The chain list and the scan shift
simulation are described in the integration notes, section Scan.


Floorplan
=========

ASAP7 routing pitches, as used for every track count below:

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - layer
     - direction
     - pitch
     - use
   * - M2
     - horizontal
     - 7 tracks per 0.27 um row
     - cell pins, not counted in strips
   * - M3
     - vertical
     - 0.036 um
     -
   * - M4
     - horizontal
     - 0.048 um
     -
   * - M5
     - vertical
     - 0.048 um
     -
   * - M6
     - horizontal
     - 0.064 um
     - top layer of the partitions
   * - M7
     - vertical
     - 0.064 um
     - top's own layer, free over the partitions
   * - M8, M9
     - horizontal, vertical
     - 0.080 um
     - power only

Partition outline
-----------------

Utilization counts cells, taps and macros over the core area, so the core
area is

   A = (N x a + A_macro) / 0.53

The macro area is 8 x 280.9 + 3 x 234.1 = 2,949 um\ :sup:`2`
(``fakeregfile_128x64`` is 8.36 x 33.6 um, ``fakeregfile_64x64``
8.36 x 28.0 um). The estimate takes N = 26,000 cells and an average cell of
0.133 um\ :sup:`2`, from one cell in five being a scan flip-flop of
0.365 um\ :sup:`2` and the rest averaging 0.075 um\ :sup:`2`. That gives
3,455 um\ :sup:`2` of cells and A = 12,085 um\ :sup:`2`.

The height is set by a macro column: four banks and one histogram macro,
4 x 33.6 + 28.0 = 162.4 um, with 1.08 um between macros and 2.16 um at each
end, is 171.04 um, rounded up to 634 rows (171.18 um). The width is A divided
by the height, 70.6 um (1,308 sites).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - estimate
     - measured
   * - cell area
     - 3,455 um\ :sup:`2`
     - see the run record of the first synthesis
   * - outline (width x height)
     - 70.6 x 171.2 um
     - see the run record of the first synthesis

The first synthesis replaces N x a by its own cell area. The height stays and
the width follows, and the outline is then frozen with the utilization.

Utilization is judged on the placed partition, which holds more than the
synthesized cells: port buffers, the repair of the valid inputs' budget, and
taps where the macros cut the rows. The first layouts placed 4.1% more cell
and tap area than synthesis and the tap estimate gave, and read 54.1% on an
outline sized at 53%. The outline therefore counts that share on top of the
synthesized cells and taps:

   A = ((N x a + A_tap) x 1.041 + A_macro) / 0.53

Banks 0 to 3 and histogram lane 0 stand in a column along the west edge,
mirrored so that their pins face east. Banks 4 to 7 and histogram lane 1
stand along the east edge with their pins facing west. The histogram macros
are at the north (output) end, and the record FIFO macro stands between them
in the middle of the north end. All eight partitions are placed in R0.

.. list-table:: Partition pins
   :header-rows: 1
   :widths: 14 56 14 16

   * - edge
     - pins
     - count
     - layers
   * - south
     - ``req_valid``, ``req_data``, ``rsp_valid``, ``rsp_data``
     - 292
     - M3, M5
   * - south
     - ``scan_in``, ``scan_out``
     - 32
     - M3, M5
   * - north
     - ``core_clk``, ``core_rst_n``, ``link_id``, ``time_now``, ``rec_*``,
       ``viol_inc``, ``rb_*``, ``bist_*``, ``link_hold``, ``scan_en``,
       ``test_mode``
     - 208
     - M5
   * - total
     -
     - 532
     -

The south pins stand in the west half of the edge between the macro columns.
At two-track spacing on M3 and M5 they take 24 pins per um, so 324 pins need
13.3 um. The 208 north pins take 20 um on M5 at two-track spacing, beside the
FIFO macro. Of the north pins, 113 run to the hub on their own wires
(``rec_valid``, ``rec_data``, ``rec_ready``, ``viol_inc``, ``rb_req``,
``rb_ack``, ``rb_rdata``, ``bist_res_out``). 91 are shared by every partition
(``time_now``, ``rb_we``, ``rb_addr``, ``rb_wdata``, the MBIST broadcast,
``link_hold``, ``core_rst_n``, ``scan_en``, ``test_mode``). ``link_id`` is
tied at the partition and ``core_clk`` comes from the clock trunk. The
register bus keeps 32 data bits in each direction because the strips below
have room for them.

Top outline
-----------

The top is an L whose bounding box is split at its middle, and the capture
controller fills the northeast quarter. The partitions stand in a grid of six
columns and two rows, every one in R0.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - row
     - column 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - north
     - link 0
     - link 1
     - hub
     - notch
     - notch
     - notch
   * - south
     - link 2
     - link 3
     - link 4
     - link 5
     - link 6
     - link 7

Links 2 to 7 enter on the south edge directly under their partitions. Links 0
and 1 enter on the west edge. Link 1's pins and the TAP pins stand level with
the spine, link 1's in the south 60% of that edge, and link 1's wires run east
along the spine's south side to the partition's south edge, with repeaters in
the spine. Link 0's pins stand beside its own
partition, from the spine up, and its wires run down the west strip and turn
east along the spine's north side into the partition, above link 1's. The pins are therefore in link order round the southwest corner, and no
message wire runs over a partition. The hub at the inner corner holds the
top's own logic. The spine between the rows holds the record pipeline, the
time-stamp and register-bus repeaters and the core clock trunk, and continues
east as the notch strip. Links 0 and 1 reach the hub through a strip along the
north edge. Each partition's chain pins stand on the die edge that it faces,
north for links 0 and 1 and south for the rest.

Release 1.0 placed link 3 in the north row and link 1 in the south row, with
link 3's pins under link 2 and its wires 181 um up over link 2's partition on
M7. No repeater can stand there, so the delay of those wires rested on how the
router spaced them and how sign-off's extraction lumped their coupling. The
slot map above takes every message wire off the partitions. The outline and
the partition did not change.

The floorplan script derives every strip from the partition's pin counts,
with long wires taking half of the tracks of two layers. Across a horizontal
strip that is 0.5 x (1 / 0.048 + 1 / 0.064) = 18.2 wires per um on M4 and
M6, and the same across a vertical strip on M5 and M7. Each strip also keeps
a 2.16 um halo beside the partitions, and corners snap to 2.16 um. The
partition is 78.46 x 166.86 um with 308 pins on its south edge (292 message
and 16 scan) and 224 on its north edge.

.. list-table::
   :header-rows: 1
   :widths: 22 44 17 17

   * - region
     - wires at the busiest cut
     - least
     - built
   * - west strip
     - 308, link 0's messages on their way down to the spine
     - 19.05 um
     - 19.44 um
   * - south strip
     - 308 at most under one partition, its messages and chains, and sized
       as the west strip
     - 19.05 um
     - 19.44 um
   * - spine, west end
     - 840, the messages of links 0 and 1 and link 2's north pins
     - 50.4 um
     - 72.90 um
   * - north strip
     - 448, the north pins of links 0 and 1 to the hub
     - 26.7 um
     - 27.54 um
   * - notch strip
     - 672, the north pins of links 5 to 7 to the hub
     - 39.0 um
     - 40.50 um
   * - channels
     - 32, one partition's chain wires round its side
     - 6.1 um
     - 7.94 um (limit 12 um)

The slot pitch is the partition's width and a channel, 86.40 um. The notch
starts at the middle of both sides: its west edge stands halfway across the
channel between links 4 and 5 at 274.32 um, and its south edge at 226.80 um
gives the notch strip its wires. The height is twice that, and the spine is
what remains between the rows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - size
   * - bounding box
     - 548.64 x 453.60 um
   * - notch
     - 274.32 x 226.80 um at the northeast corner
   * - south row, north row
     - from 19.44 um and from 259.20 um
   * - columns
     - from 19.44 um at 86.40 um pitch
   * - east strip
     - 18.74 um

Edge pins stand at every second track of the edge's pin layer, M4 on the
west edge and M5 on the south edge. The floorplan script counts the places of
each region and fails where a group does not fit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - region
     - length
     - places
     - pins
   * - west edge level with the spine
     - 72.90 um
     - 759
     - 399, link 1 and the TAP
   * - its south 60%, link 1
     - 43.74 um
     - 455
     - 388
   * - its north 40%, the TAP
     - 29.16 um
     - 303
     - 11
   * - west edge beside link 0
     - 166.86 um
     - 1,738
     - 388, link 0
   * - south edge under each of links 2 to 7
     - 78.46 um
     - 817
     - 388

The 759 places level with the spine cannot take both links' 776 message pins
as well as the TAP's 11, which is why link 0's pins stand beside its
partition (design review R24).

Channel plan
------------

Signal demand in a strip is held near half of its tracks or below, because
the strips also hold the top's pipeline and repeater cells, the clock trunk
and the supply vias from M8. Link 1's message wires are the longest route, up
to 184 um east along the spine and 73 um across it, about 245 um and 125 ps
at SS with repeaters and OCV. That is more than the 100 ps of top wiring in
the partition's input budget (below), so the route is judged at the top
against the partition's own setup arcs (design review R25). Link 0's wires
turn the corner of its partition and reach at most about 100 um.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a small change of
function can be made in the metal and via layers alone. The spares stand in
clusters on the rows of the function's standard cells. Every spare is of the
kit's RVT flavour (``_ASAP7_75t_R``), like most of the function, and is named
``spare_``\ *n*\ ``_`` with its cluster's index *n* and the cell's name below.
A cluster holds these cells, in this order from its west end.

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 10 44

   * - cell
     - master
     - count
     - width
     - use in a fix
   * - ``inv0``, ``inv1``
     - ``INVx2``
     - 2
     - 0.216 um
     - inversion, polarity
   * - ``nand0``, ``nand1``
     - ``NAND2xp5``
     - 2
     - 0.216 um
     - two-input logic
   * - ``nor0``, ``nor1``
     - ``NOR2xp33``
     - 2
     - 0.216 um
     - two-input logic
   * - ``aoi22``
     - ``AOI22xp5``
     - 1
     - 0.324 um
     - and-or terms, a multiplexer with an inverter
   * - ``oai22``
     - ``OAI22xp5``
     - 1
     - 0.324 um
     - or-and terms
   * - ``ao22``
     - ``AO22x1``
     - 1
     - 0.486 um
     - a multiplexer
   * - ``xor``
     - ``XOR2xp5``
     - 1
     - 0.486 um
     - compare, parity
   * - ``buf``
     - ``BUFx4``
     - 1
     - 0.378 um
     - drive, a long wire
   * - ``tie``
     - ``TIELOx1``
     - 1
     - 0.162 um
     - holds the cluster's inputs low
   * - ``flop``
     - ``SDFHx1``
     - 1, not in strips
     - 1.350 um
     - a sticky bit or a pipeline stage, on a scan chain
   * - ``tck_rise``, ``tck_fall``
     - ``DFFHQNx1``
     - 2, in one cluster of the top instead of ``flop``
     - 1.080 um
     - a TAP stage on either edge of ``tck``

On its 0.27 um row a cluster is 3.456 um long without a flip-flop
(0.933 um\ :sup:`2`, 12 cells) and 4.806 um with its scan flip-flop
(1.298 um\ :sup:`2`, 13 cells). The cluster with the two ``tck`` flip-flops is
5.616 um long (1.516 um\ :sup:`2`, 14 cells).

Every input of a combinational spare and the data input of every spare
flip-flop are on the net of the cluster's tie cell (``spare_``\ *n*\
``_tie_low``). No output is loaded, except that a scan flip-flop's ``QN``
feeds the next scan input of its chain. A spare scan flip-flop takes its
``SE`` from the scan enable net of the nearest function flip-flop. The
combinational cells, the tie cell and the tie net are ``dont_touch``, so that
no repair, buffer removal or resizing changes them. The flip-flops stay free,
because the clock tree builder stops on a ``dont_touch`` register. The
clusters are inserted after global placement and fixed in place, and the
function's cells are legalized around them.

A spare flip-flop takes the clock of the function's scan flip-flop nearest to
it. Before the tree is built, its clock pin is joined to the clock net of the
nearest ungated rising-edge flip-flop on that clock, so that the tree balances
it with the flip-flops around it and a fix needs no clock route. The cluster
nearest the TAP's flip-flops (their mean position) takes one ``tck``
flip-flop of each edge instead of its scan flip-flop. Each is joined to the
clock net of the nearest unscanned ``tck`` flip-flop of the same edge, and
neither is scanned.

The reach of a function cell is the Manhattan distance from its centre to the
nearest edge of a whole cluster, in any region. Every standard cell of the
function other than taps, fill and decaps is held to the bar of the region
that holds its centre. A level's regions are listed in its settings, and a
cell belongs to the first region that holds it.

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - region
     - clusters
     - reach bar
   * - partition rows, hub, spine, notch strip
     - in bands, with a flip-flop
     - 20 um, about 10 ps at SS on M4 to M6
   * - north, west, south and east strips
     - on the centre line, without a flip-flop
     - 20 um and half the strip's width
   * - channels between partitions
     - none
     - none, the reach is reported

A strip holds repeaters only, so a fix there needs drive rather than a
register, and a flip-flop would draw the clock tree into it. The channels
hold no cluster.

A region with bands is cut into ceil(height / 21 um) bands, at most 21 um
apart, and each band takes the row nearest its middle. The blocks' halos and
the hard blockages split that row into free stretches. A stretch that holds a
cluster gets ceil(length / 21 um) clusters, each centred in an equal share of
the stretch and snapped to the sites. A strip gets ceil(length / 40 um) places
spread evenly along its centre line, and a place that falls in a region
listed before the strip is dropped.

The partition has one region, its rows (74.14 x 162.54 um over the core). The
macro columns take the rows to x 10.52 um and from x 67.94 um, and with their
2.16 um halos they leave free rows from 12.68 to 65.78 um, 53.1 um wide. The
core's 162.5 um height gives 8 bands, 20.3 um apart, from y 12.15 to
154.44 um. Each band's row takes three clusters, about 17.7 um apart, except
in the two northern bands (y 134.19 and 154.44 um). There the FIFO's halo
(x 32.89 to 45.57 um, from y 133.92 um) leaves two pockets of 20.2 um, which
take one cluster each. That makes 6 x 3 + 2 x 2 = 22 clusters, whose
flip-flops are all on ``core_clk``. No point of the free rows lies farther
from a cluster than about 17.7 um, which is half a band (10.0 um) and the
7.7 um from a pocket's cluster to the halo beside it. The worst function cell
in run 015 lies 17.36 um from a cluster.

The top's regions are the hub from link 1's east edge to the notch corner and
from the spine to the core's north edge, the spine between the partition rows
from link 2's west edge to the notch corner, the notch strip under the notch
as far as link 7's east edge, the four strips along the die's edges, and the
six channels between partitions. The hub takes 5 clusters a band across the
87.9 um between link 1's halo and the notch corner. The west strip's twelfth
place lies in the north strip and is dropped. The regions run from the core's
edge, 2.16 um inside the die, so each strip's region is 2.16 um narrower than
the width built in section Top outline, and its bar is 20 um and half the
region's width.

.. list-table:: Spare regions of the top in run 015
   :header-rows: 1
   :widths: 14 18 12 10 10 10 12 14

   * - region
     - size
     - pitch
     - clusters
     - spare cells
     - area
     - reach bar
     - worst reach
   * - hub
     - 90.02 x 192.24 um
     - 10 bands, 19.22 um
     - 50
     - 650
     - 64.88 um\ :sup:`2`
     - 20.00 um
     - 15.88 um
   * - spine
     - 254.88 x 72.90 um
     - 4 bands, 18.23 um
     - 52
     - 677
     - 67.69 um\ :sup:`2`
     - 20.00 um
     - 16.39 um
   * - notch strip
     - 255.58 x 40.50 um
     - 2 bands, 20.25 um
     - 26
     - 338
     - 33.74 um\ :sup:`2`
     - 20.00 um
     - 17.15 um
   * - north strip
     - 182.14 x 25.38 um
     - 36.43 um
     - 5
     - 60
     - 4.67 um\ :sup:`2`
     - 32.69 um
     - 26.57 um
   * - west strip
     - 17.28 x 449.28 um
     - 37.44 um
     - 11
     - 132
     - 10.26 um\ :sup:`2`
     - 28.64 um
     - 23.76 um
   * - south strip
     - 544.32 x 17.28 um
     - 38.88 um
     - 14
     - 168
     - 13.06 um\ :sup:`2`
     - 28.64 um
     - 25.16 um
   * - east strip
     - 16.58 x 224.64 um
     - 37.44 um
     - 6
     - 72
     - 5.60 um\ :sup:`2`
     - 28.29 um
     - 19.14 um
   * - six channels
     - 7.94 x 166.86 um each
     -
     - 0
     - 0
     - 0
     - none
     - no function cell
   * - total
     -
     -
     - 164
     - 2,097
     - 199.91 um\ :sup:`2`
     -
     -

Of the top's 127 spare scan flip-flops, 124 are on ``core_clk``. The three
clusters at the west end of the notch strip's upper band have their nearest
function flip-flops on ``cfg_clk`` and take it, on the cfg part of the
chains. The
``tck`` pair stands in cluster 129 of the spine, at x 104.87 um and
y 213.57 um.

.. list-table:: Spare cells by level in run 015
   :header-rows: 1
   :widths: 16 12 14 18 40

   * - level
     - clusters
     - spare cells
     - area
     - utilization (cells, taps and macros over the core)
   * - partition
     - 22
     - 286
     - 28.55 um\ :sup:`2`
     - 53.0% of the function as at the freeze (52.97% in the report of the
       insertion stage), 53.21% with spares
   * - top
     - 164
     - 2,097
     - 199.91 um\ :sup:`2`
     - 44.28% of the function and 44.37% with spares

The partition's die is unchanged at 78.46 x 166.86 um. The cell ceilings of
the sign-off limits (52,000 in the partition and 28,000 at the top) count the
spares and hold with them. The placed totals are given in the run record.

Overflow flag of release 1.2.1
------------------------------

Release 1.2.1 adds ``overflow_seen`` to bit 3 of ``LINK_STATUS``, so that
firmware learns from one status read per link which links lost records. Its
rule is given in the interface description, section Partition registers. The
bit is made as a metal-only change on release 1.2's routed partition with its
spare cells, so that a chip whose base layers follow release 1.2 takes it with
new metal and via masks alone. The frozen RTL stays as it is. The change is a
patch to ``link_regs`` (``eco/rtl/link_regs.patch``), which make applies to a
copy of the sources, and adds one register and bit 3 of the status read data::

   overflow_seen <= rst_n & ((overflow_add != 7'd0) | (overflow_seen & ~clear_overflow));

The routed partition keeps every register name, so the new logic is built on
the outputs of existing registers: the seven ``overflow_add`` bits of
``record_fifo``, ``clear_overflow``, and the partition's core reset after its
input buffer. The kit's scan flip-flop drives only its complement output
(``QN``), so every source arrives inverted. Two nets of ``link_regs`` serve
the read.

* ``u_regs._0247_``, the output of the AND2 ``u_regs._1286_``, is the
  ``LINK_STATUS`` select and the plain-read condition (core reset released and
  neither histogram lane acknowledging). It is the condition under which
  ``rb_rdata[2]`` loads ``fifo_empty``, which is the read term that
  ``rb_rdata[3]``'s synchronous reset and lane priority require (design review
  R30).
* ``u_regs._0264_``, the output of the AND3 ``u_regs._1303_``, is the
  complement of ``rb_rdata[3]``'s next value, which the inverter
  ``u_regs._1304_`` drives into the register's ``D``.

The flag then takes these cells.

* The loss, the OR of the seven ``overflow_add`` bits. A NAND2 of two
  complement outputs is the OR of the bits, so the first level is two NAND2,
  an AOI22 with its B pins on the tie (a NAND2 of its A pins) and an INV for
  the seventh bit. Two NOR2 and a NAND2 complete it, 7 cells.
* The sticky term with the clear, one AOI22 (A1 and A2 on the loss, B1 on the
  flag, B2 on the complement of ``clear_overflow``), whose output is
  ``~(loss | flag & ~clear_overflow)``.
* The reset, one NOR2 of that output and ``~core_rst_n``. The inverted reset
  is taken from the partition's reset buffer net (``net1622``, output of
  ``rebuffer1622``) through the BUFx4 of both clusters, for hold.
* The register, cluster 21's spare ``SDFHx1`` with the NOR2's output at ``D``.
  Its ``QN`` gives ``~overflow_seen`` and keeps driving the next scan input of
  its chain, and one INV gives the flag.
* The read, a NAND2 of ``u_regs._0247_`` and the flag, and an AO22 with its B
  pins on the tie (an AND2) of ``u_regs._0264_`` and the NAND2's output. The
  AO22 drives the input of ``u_regs._1304_``, whose ``A`` pin moves from
  ``u_regs._0264_`` to the new net. ``rb_rdata[3]`` so loads 1 where release
  1.2 loaded 1, and also when the read condition and the flag are both 1.

That makes 14 combinational spares and the spare flip-flop, 15 cells. The
design review (R31) estimated about 24 two-input gates built from the
registers, and about 19 with a decode net. It assumed true-polarity register
outputs and a read term built from ``req_q``, ``we_q``, ``addr_q`` and the lane
acknowledges, up to 16 gates. The netlist holds the whole read condition as
one net, not only the decode, so the read term takes two cells. The complement
outputs suit the cluster's inverting cells, so the OR needs no inverter pairs
and the sticky term is one AOI22.

.. list-table:: Cells of the flag against the estimate of design review R31
   :header-rows: 1
   :widths: 40 30 30

   * - part
     - cells
     - estimate
   * - OR of the seven loss bits
     - 7
     - 6
   * - sticky term and reset
     - 2 (AOI22, NOR2)
     - 2
   * - reset delay for hold
     - 2 (BUFx4)
     - 0
   * - flag from ``QN``
     - 1 (INV)
     - 0
   * - read term
     - 2 (NAND2, AO22)
     - up to 16
   * - total, without the flip-flop
     - 14
     - about 24

A cluster holds seven cells that combine signals, so the ten of the flag take
two clusters. Four clusters stand among the cells of ``link_regs``, the pockets
beside the FIFO (18 to 21). The flag uses 19 and 21 on the east side,
nearest to the cells that drive ``rb_rdata[3]`` and to its register (about
5 um from cluster 21), and 18 and 20 stay whole.

The change is mapped gate by gate in the stage's gate table
(``flow/mtr_link/eco_gates.tsv``). ``make link-metal-eco`` applies it to
release 1.2's final partition and writes the gate table as applied, with the
netlist's names of the nets. The table below is written from that list of
run 016. New nets are named ``eco_`` and their gate (``eco_loss_01``), and a
complement output is written as ``~``.

.. list-table:: Gate table of release 1.2.1 in run 016
   :header-rows: 1
   :widths: 14 18 28 40

   * - gate
     - cell
     - function
     - inputs
   * - ``loss_01``
     - ``spare_19_nand0``
     - ``overflow_add[0] | [1]``
     - ``~overflow_add[0]`` (``_00230_``), ``~overflow_add[1]``
       (``_00231_``)
   * - ``loss_23``
     - ``spare_19_nand1``
     - ``overflow_add[2] | [3]``
     - ``~overflow_add[2]`` (``_00232_``), ``~overflow_add[3]``
       (``_00233_``)
   * - ``loss_45``
     - ``spare_19_aoi22``
     - ``overflow_add[4] | [5]``
     - A1 ``~overflow_add[4]`` (``_00234_``), A2 ``~overflow_add[5]``
       (``_00235_``), B1 and B2 on the tie
   * - ``loss_6``
     - ``spare_19_inv0``
     - ``overflow_add[6]``
     - ``~overflow_add[6]`` (``_00236_``)
   * - ``none_0123``
     - ``spare_19_nor0``
     - no loss in bits 0 to 3
     - ``loss_01``, ``loss_23``
   * - ``none_456``
     - ``spare_19_nor1``
     - no loss in bits 4 to 6
     - ``loss_45``, ``loss_6``
   * - ``loss``
     - ``spare_21_nand0``
     - ``overflow_add != 0``
     - ``none_0123``, ``none_456``
   * - ``keep_n``
     - ``spare_21_aoi22``
     - ``~(loss | flag & ~clear_overflow)``
     - A1 and A2 ``loss``, B1 ``flag``, B2 ``~clear_overflow``
       (``u_regs._0194_``)
   * - ``reset_late``
     - ``spare_19_buf``
     - ``~core_rst_n``, delayed
     - reset buffer net ``net1622``
   * - ``reset_later``
     - ``spare_21_buf``
     - ``~core_rst_n``, delayed
     - ``reset_late``
   * - ``flag_next``
     - ``spare_21_nor0``
     - next ``overflow_seen``
     - ``reset_later``, ``keep_n``
   * - ``flag_q``
     - ``spare_21_flop``
     - ``~overflow_seen`` at ``QN``
     - ``D`` on ``flag_next``; ``QN`` stays on its chain
       (``spare_21_flop_scan_out``)
   * - ``flag``
     - ``spare_21_inv0``
     - ``overflow_seen``
     - ``spare_21_flop_scan_out``
   * - ``read_n``
     - ``spare_21_nand1``
     - ``~(read & flag)``
     - read condition ``u_regs._0247_``, ``flag``
   * - ``rdata3_n``
     - ``spare_21_ao22``
     - ``~`` next ``rb_rdata[3]``
     - A1 ``u_regs._0264_``, A2 ``read_n``, B1 and B2 on the tie; drives
       ``u_regs._1304_`` ``A``

Each spare taken gets a line ``used`` *instance* *gate* in the changed
partition's spare plan, 15 lines, 7 in cluster 19 and 8 in cluster 21. Every
cell keeps its name, master and place (the stage counted none added, removed,
moved or resized in run 016), and the spare flip-flop keeps its clock, its
chain and its place in the chain.

The stage routes only the nets whose connections change and holds every other
net. Run 016 changed 28 nets.

.. list-table:: Changed nets of run 016
   :header-rows: 1
   :widths: 14 8 78

   * - kind
     - nets
     - wiring
   * - new
     - 14
     - routed whole on M2 to M4, reaching the pins through V1
   * - branch
     - 11
     - every existing piece kept and a branch routed from the net's own
       shapes to its new spare input: the seven ``overflow_add`` nets,
       ``clear_overflow``'s, the reset buffer net, the read condition and
       the spare flip-flop's ``QN`` net
   * - tie
     - 2
     - the tie nets of clusters 19 and 21, routed again to the inputs that
       stay on them (103 pieces removed and 73 added)
   * - moved
     - 1
     - ``u_regs._0264_``, which lost the input of ``u_regs._1304_`` and was
       routed again whole (its 2 old pieces removed)

.. figure:: images/mtr_link_eco.png
   :width: 60%

   The partition around ``link_regs`` after the change in run 016, with the
   changed nets by kind, the used and free spares, and clusters 19 and 21
   magnified (``make link-eco-picture``)

The tie nets' old pieces and the two of ``u_regs._0264_`` are the only wire
removed. The changed wires lie on M2 to M4 and their vias, which land on the
cells' own M1 pins, so the masks of V1, M2, V2, M3, V3 and M4 change and
every other mask stays; M1 is drawn again with the same mask (the hand-off
set's mask comparison). Sign-off's frozen check of the changed partition
holds V4 and every layer above it, the placement, the base layers, the pins,
the outline and the clock tree against release 1.2. ``make check-eco-wiring`` compares the wiring with release 1.2's
net by net, and in run 016 it found the 28 listed nets changed, none on M5 or
above, and no piece taken from a branch net.

The reset path is the shortest of the new paths. In a trial of the stage
with the NOR2 fed straight from ``net1622``, the stage's own timing missed
hold at the spare flip-flop's ``D`` by 2.8 ps at FF and 0.2 ps at SS. The two
spare BUFx4 on the way, one in each cluster, add about 40 ps at FF, and no
cell is added. In run 016 the stage's own timing, on the flow's extraction,
gave the new paths these slacks.

.. list-table:: New paths in the stage's own timing of run 016
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - setup at SS
     - hold at FF
   * - into the spare flip-flop's ``D`` (worst from ``core_rst_n``)
     - +571.8 ps
     - +36.9 ps
   * - spare flip-flop through the sticky term to its own ``D``
     - not reported
     - +55.5 ps
   * - into ``rb_rdata[3]``'s ``D`` (setup from ``core_rst_n``, hold from
       the spare flip-flop)
     - +184.2 ps
     - +84.4 ps

The partition's worst slacks in the same analysis stayed those of release
1.2's final stage of the same build, setup +69.3 ps at SS and hold +14.6 ps
at FF. The flow's extraction reads setup lower than sign-off's, which gave
release 1.2's partition +82.2 ps at SS and +14.5 ps of hold at FF in run
``link-015``. In sign-off the changed partition keeps +82.2 ps of setup at SS
and +14.5 ps of hold at FF in every mode, against the targets of +70 ps and
+10 ps (the sign-off run ``mtr_link_eco`` of run 016's working build), because
no new path is among the worst.

The spare check of the changed partition (``make check-spares-eco``) passes
on run 016 with the 15 used marks, and reports the reach twice. With every
cluster it is that of release 1.2, at most 17.36 um. With clusters 19 and 21
left out, 20 clusters are left, the worst function cell lies 47.71 um from
one, and 2,149 of the 23,890 function cells lie beyond the 20 um bar, all in
the northeast of the rows that clusters 19 and 21 served. The check leaves a used
cluster out whole, although cluster 19 still holds an INV, an OAI22, an AO22,
an XOR and its flip-flop, and cluster 21 an INV, a NOR2, an OAI22 and an XOR.
A later fix near ``link_regs`` uses these or clusters 18 and 20.

Partition port budgets
----------------------

The partition's port budgets follow from the channel plan. Each is a maximum
delay outside the partition, counted from the mean clock arrival, and every
minimum is 0, so hold is checked against a change at the clock edge.

.. list-table::
   :header-rows: 1
   :widths: 32 16 52

   * - pins
     - budget
     - origin
   * - ``req_*``, ``rsp_*``
     - input 660 ps
     - 560 ps at the top's pins and 100 ps of top wiring, which leaves
       555 ps inside after the 35 ps uncertainty. Link 1's route is longer
       and is judged at the top (channel plan)
   * - ``rec_ready``, ``time_now``, ``rb_req``, ``rb_we``, ``rb_addr``,
       ``rb_wdata``, MBIST broadcast, ``link_hold``, ``core_rst_n``,
       ``link_id``, ``scan_in``
     - input 400 ps
     - each leaves a top register in the hub or the spine, and the budget
       covers clock to output and up to 300 um of repeated wire
   * - ``rec_valid``, ``rec_data``, ``viol_inc``, ``rb_ack``, ``rb_rdata``,
       ``bist_res_out``, ``scan_out``
     - output 800 ps
     - each leaves a partition register for a top register, and the longest
       crossing of the L (link 7 to the hub) is about 330 um


Boundary register budgets
-------------------------

The ports to the pad ring's boundary register run on ``tck`` at 20 ns in
every mode, and each path between the block and the pad ring has half a
period, 10 ns. The pad ring's ``tck`` may lead or lag the block's by up to
5 ns, and its own wire, clock to output and setup take up to 1 ns. The block
keeps 4 ns of each half period, which is far more than its flip-flop and
output buffer need, so the skew between the two copies of ``tck`` is the
figure that the pad ring must hold.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - ports
     - budget
     - origin
   * - ``bsr_capture``, ``bsr_shift``, ``bsr_extest``
     - output, max 6 ns, min -5 ns, against the rising edge
     - launched at the falling edge and used at the pad ring's next rising
       edge. The maximum is 1 ns of wire and setup and 5 ns of a leading pad
       ring clock, which leaves 4 ns of the half period inside. The negative
       minimum is a pad ring clock lagging by 5 ns, whose rising edge still
       sees the old value, because the next change comes at the falling edge
       10 ns after the block's rising edge.
   * - ``bsr_update``
     - output, max 6 ns, min -5 ns, against the falling edge
     - launched at the rising edge and used at the pad ring's falling edge in
       Update-DR, the same half period turned round.
   * - ``bsr_tdo``
     - input, max 6 ns, min -5 ns, against the rising edge
     - launched at the pad ring's rising edge, lagging by up to 5 ns with
       1 ns of clock to output and wire, and taken at the block's falling
       edge, which leaves 4 ns inside. A leading pad ring clock only adds
       hold margin.
   * - ``tdo_en``
     - output, max 7 ns, min 0
     - the same as ``tdo``, because both leave the falling-edge stage for the
       same pad, and the board samples ``tdo`` on the next rising edge.

The budgets stand in the top's sign-off configuration for every mode, and
the testbench runs the bench's boundary register on a ``tck`` 5 ns late and
5 ns early.

Power and drop
==============

Static drop is linear in the load current, so the specification's 3% per rail
at 1.25 times the peak workload equals 2.4% at the peak workload. The peak
workload runs all eight links at four messages per cycle in different banks
with both histograms of every partition updating in every cycle. The drop is
judged at the SS corner (0.63 V), where the targets are stated, and the drops
of the two levels add.

Power and drop are taken over the peak workload alone. Sign-off counts the
switching activity of ``test=workload`` between the run's figures
``peak_start_ns`` and ``peak_end_ns``, 1,675 to 9,810 ns in the simulator
(6,508 core cycles), in which every link carries four messages per cycle and
both histogram lanes update in every cycle. The reset, the clear pass, the
first 600 cycles of traffic, the drain and the register reads at the end of
the run lie outside the window.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 34

   * - level
     - share
     - drop at 0.63 V
     - measured over the window, VDD / VSS
   * - partition (M1 to M6 grid)
     - 0.4%
     - 2.5 mV
     - 0.256% / 0.282%
   * - top (M8 and M9 from the bumps, down to the partition pins on M6)
     - 2.0%
     - 12.6 mV
     - 1.794% / 1.732%
   * - sum at the peak workload
     - 2.4%
     - 15.1 mV
     - 2.050% / 2.014%
   * - at 1.25 times the peak
     - 3.0%
     - 18.9 mV
     - 2.56% / 2.52%

SRAM power for the drop analysis is taken as 2.0 mW per ``fakeregfile_128x64``
and 1.2 mW per ``fakeregfile_64x64``, which is 19.6 mW per partition and
156.8 mW for the 88 macros. Over the estimated partition outline this is
1.6 W/mm\ :sup:`2` from the SRAMs alone. These figures are estimates, because
the macros have a typical view only. Over the window a partition draws
75.4 mW at SS and the whole block 608.4 mW, of which 68.5 mW a partition is
SRAM power, because sign-off adds the estimate above to the macro models' own
power. The measured drops in the table come from the sign-off runs
``link-017`` and ``top-017``. The M8 and M9 straps run under every bump,
bumps are modelled as pad-area sources, and the strap widths are set in the
power grid script from this budget.

Sign-off draws a partition's current from its M6 supply pins along the
partition's vertical centre line. The top's M7 straps therefore stand at an
eighth of the partition pitch with one VDD and VSS pair centred on each
partition, so that the current rises through V6 where it enters instead of
running along the 0.288 um M6 pins.


Clock tree and skew
===================

The core clock enters on the notch edge, and its trunk runs along the spine
and the notch strip to each partition's clock pin on its north edge. The
branch to links 0 and 3 rises through the channel between them. The skew limit
through the hierarchy is 100 ps and is shared out as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part
     - design target
   * - partition tree (its own limit is 80 ps)
     - 60 ps
   * - trunk between partition clock pins
     - 20 ps
   * - top's own registers and the error of the partition's timing view
     - 20 ps

The project's own script measures the skew on the flat final netlist. The
SRAM views are timed with a 10% derate, twice the 5% OCV, because they have a
typical corner only.


Verification
============

The Python reference model (``model/``) follows this specification and makes
the expected results of the case runs below. The tag protocol and the table
pipeline are model-checked in Murphi (``make model``). Their cuts, results and
counterexamples are given in the notes on the Murphi models.

The tag protocol model holds one tag with 4-bit stamps, a limit of 3, a sweep
gap of 3 and stamps that lead ``time_now`` by one unit, so that limit + gap +
lead stays below half the stamp range. The pipeline model cuts the table to 2
banks of 2 rows, with groups of at most two messages and an input queue of one
place (the group held in SCH). No group waits in the input register, and bank
1 is scheduled but its data path is left out. Time is not modelled, so the
sweep chooses whether an entry is over the limit, and MBIST, ``link_hold``,
the record FIFO and the histograms are left out. Larger versions, with groups
of three or four messages or a queue of two places, did not finish within
five minutes in ``make model`` and are unchecked.

The models fixed the points below, and each is stated as a rule in the section
named. The design differs from the model on the first and third.

* A response to an entry that is not valid leaves it not valid (section
  Rules). The model makes no write, while the design writes the row back with
  the valid bit at 0.
* The sweep decides its expire write in RD (section Timeout sweep).
* In the model, a group that arrives in the cycle in which the full queue
  frees a place takes that place. In the design the freed place goes to the
  group waiting in the input register, and the arriving group is dropped
  (section Bank conflicts and the input queue). The model has no waiting
  group in the input register.
* A core reset sets the sweep pointers to row 0, the clear pass writes rows
  in ascending order, and the sweep starts in the cycle after the last clear
  write (sections Timeout sweep and Clear pass).
* A request replaced by a duplicate ends with ``DUPLICATE_TAG``, and a later
  response is matched to the replacing request (section Rules).
* A response to an expired entry retires it silently, even with mismatched
  fields (section Rules).

The self-checking top-level testbench has the runs below, which ``make sim``
runs in turn. Each run passes when its log ends with ``BENCH PASS``. Every run
also checks every record beat (bit 63 of each record, an all-zero empty half,
a beat held until it transfers) and that ``reg_ack`` never comes without a
request.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it must check
   * - ``test=workload``
     - sustained rate of four messages per link per cycle in four different
       banks, printed as ``FIGURE msgs_per_kcycle`` (at least 4,000 per link),
       no drop and no violation, ``RETIRE_COUNT`` and the bins against the
       responses sent, and histogram reads under full load (one lost update
       per low-word read, the acknowledge bound, the high word). The run
       prints ``FIGURE peak_start_ns`` where the fill starts, after the first
       600 cycles of traffic, and ``FIGURE peak_end_ns`` 2,000 cycles after
       the histogram reads (1,675 and 9,810 ns in the simulator at 1.25 ns).
       Sign-off simulates this run on the final netlist and takes the
       switching activity of its power and drop analysis between the two.
   * - ``test=latency``
     - input to record latency of exactly 7 cycles on every link, and two
       links in one cycle sharing one beat with the lower link in [63:0]
   * - ``test=rules``
     - every row of the rules table against the reference model, opcode
       before length, a duplicate followed by its response, one tag in one
       cycle and in consecutive cycles, latencies at and above the limit, a
       response stamp older than its request's, bin edges under
       ``hist_shift`` 0 to 3, and two violations in one cycle giving one
       record and one overflow
   * - ``test=conflict``
     - groups with both requests in one bank in every cycle, so that the
       queue fills and drops are counted, and all four slots in one bank
   * - ``test=overflow``
     - merge contention with a record from every link in every cycle, and
       ``rec_ready`` held at 0 until the FIFOs of two links overflow
   * - ``test=timeout``
     - a lost response found by the sweep with the late response retired
       silently, a response over the limit before the sweep, a request on an
       expired entry, a latency exactly at the limit, the sweep switched off
       on one link, one lost response under the sustained workload, and the
       sweep's absolute phase after two core resets
   * - ``test=registers``
     - reset values, writable and reserved bits, read-only registers, unused
       addresses, every counter counting and clearing, one lost update per
       histogram read under load, and a clear during a stream of increments
   * - ``test=resets``
     - from a random state, each reset alone in traffic, all three together,
       the ready time, a core reset and a cfg reset in each cycle of a
       register access, and requests in the first cycles after a cfg reset.
       ``trst_n`` is low from time 0, and every TAP output must be 0 before
       the first ``tck`` edge. From then on every ``bsr_`` output stays 0 and
       ``tdo`` and ``tdo_en`` stay known, and the links take messages after
       the first reset
   * - ``test=tap``
     - TAP instructions and unused codes, ``hold_links``, an MBIST run started
       with traffic and records queued, and runs stopped by ``trst_n`` and by
       Test-Logic-Reset. A model of the controller in the bench checks
       ``tdo_en`` and the ``bsr_`` outputs a quarter period after each edge
       that launches them, and fails any change at another time. One walk
       passes all 16 states. A 12-cell boundary register in the bench, on its
       own copy of ``tck`` in phase, 5 ns late and 5 ns early, is captured and
       preloaded under ``SAMPLE/PRELOAD`` and then drives, captures and updates
       its pins under ``EXTEST``, with exactly 12 bits between ``tdi`` and
       ``tdo``. ``trst_n`` asserted in Capture-DR, Shift-DR and Update-DR
       must clear every output at once. Five ``tms``-high clocks from Shift-DR
       with ``EXTEST`` and from Shift-IR with zeros are followed by ``tck``
       stopped low, and ``bsr_extest``, the link hold and the run bit are
       judged while it stays stopped, with ``IDCODE`` read first after it
       restarts
   * - ``test=mbist_fault``
     - stuck-at-0 and stuck-at-1 cells planted in the macros whose instance
       path matches ``+sram_fault_path`` and ``+sram_stuck1_path`` (one
       ``*`` stands for any text), at the word and bit the plusargs give;
       every macro's pass bit and first failing address must follow the
       march order, and every other macro must pass. The designs run it twice:
       a stuck-at-1 cell in all 88 macros with a stuck-at-0 cell in link 3's
       bank 5, which the stuck-at-1 cell hides, and a stuck-at-0 cell in all
       88 macros
   * - ``test=scan_hold``
     - traffic with the sweep reporting timeouts, then ``test_mode`` and
       ``scan_en`` at 1 for 48 core cycles with traffic still arriving. A
       monitor bound to each macro model counts read and write enables at the
       macro pins, and the run fails unless exactly 88 monitors are attached,
       every macro saw enables before the window and none inside it. A reset
       and the default values follow. Sign-off's bench may not reach inside
       the design, so this run is in ``make sim`` and CI only

``make sim4`` repeats ``test=resets`` in the four-state simulator and fails if
any control output is unknown after the reset.

``make sim-tap-variants`` shows that the TAP checks can fail. It applies each
``jtag_tap_*`` patch in ``tests/variants`` to a copy of the TAP, builds the
bench on it and runs ``test=tap``, and passes only if that run fails with the
message named on the patch's second line. Update stages on the rising edge
must fail the checks made with ``tck`` stopped, and ``bsr_capture`` and
``bsr_shift`` decoded from the state register must fail the boundary sequence
with the pad ring's ``tck`` 5 ns late. ``make sim4-variants`` does the same
with the ``four_state_jtag_tap_*`` patches in the four-state ``test=resets``,
where a current instruction that ``trst_n`` clears only at a ``tck`` edge
must print ``unknown after reset``.
