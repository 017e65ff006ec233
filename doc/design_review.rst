==========================
Bilaspur-MTR design review
==========================

The architecture was reviewed before design work by working concrete cases
through it and recomputing its budgets. Each finding keeps its failing case,
its severity, the fix made or the reason for none, and the testbench run or
flow run that must show the case. The later findings also say whether the
design as built handles the case. Results are kept in the run records.

.. list-table:: Findings on the architecture
   :header-rows: 1
   :widths: 5 8 32 33 22

   * - no.
     - severity
     - failing case
     - resolution
     - covered by
   * - R1
     - high
     - SRAMs are not reset. After a core reset the sweep and the first
       messages read unknown or stale entries, so ``rec_valid`` and
       ``viol_inc`` go unknown in four-state simulation. From an all-ones start
       the first request on every tag is a duplicate, and up to 1,024 false
       timeouts follow. A core reset alone in mid-traffic leaves old entries
       that later time out.
     - A clear pass after every core reset and every MBIST run writes every
       table row invalid and every bin zero in 128 cycles. Messages are
       dropped and counted until it ends, and the first message is accepted
       132 cycles after ``core_rst_n`` rises.
     - ``test=resets`` from a random state, and the same run in four-state
       simulation (``make sim4``). No gate-level run from all ones exists.
   * - R2
     - high
     - A register read of a histogram bin waited for a free read port. The
       peak workload updates both lanes in every cycle, so the read never
       completed, ``reg_ack`` never rose, and every later access was blocked.
     - The read waits at most 8 cycles and then takes the port. The update it
       displaces is not applied and is counted in ``HIST_LOST0`` or
       ``HIST_LOST1``. The partition acknowledges within 11 cycles and the top
       within 20 ``cfg_clk`` cycles.
     - ``test=workload``, ``test=registers``
   * - R3
     - high
     - The sweep used only a bank's idle read slots. With 4 banks at the
       rated load no bank is ever idle, and with 8 banks traffic held on banks
       0 to 3 leaves half the table unswept, so a lost response is never
       reported.
     - The sweep has a pointer per bank (per macro with 4 banks), and
       ``BANKS`` is 4 or 8. The specification states the sweep period under
       rated traffic and that traffic reading one bank in every cycle delays
       that bank's timeouts for as long as it lasts, within the range rule.
     - Murphi pipeline model (``make model``), ``test=timeout``
   * - R4
     - medium
     - The record FIFO was read at the edge that writes it, so an empty FIFO
       returned the slot's old record, and the planned latency of 8 or 9
       cycles was really 9 or 10.
     - The record bypasses the FIFO into the output register when the FIFO is
       empty. The pipeline was recounted to 7 cycles at the top's pins, 5
       under the limit of 12.
     - ``test=latency``
   * - R5
     - medium
     - MBIST took the macros from a live pipeline. FIFO pointers sent March
       data as records, table reads of March data raised false violations,
       half the valid bits could be set after the run, and a TAP reset in
       mid-run left a half-written March element.
     - While MBIST owns the macros, messages are dropped and counted,
       messages in flight are dropped with them, and no record is made. The
       clear pass follows every run and every stopped run.
     - ``test=tap``
   * - R6
     - low
     - ``BANKS`` of 5 to 7 cannot keep 1,024 entries in 88 macros, and a bank
       of index mod 6 is not a bit field.
     - ``BANKS`` is 4 or 8.
     - first synthesis at 8, a build at 4 only if 8 is far over the estimate
   * - R7
     - medium
     - The drop split of 0.6% to the partition and 1.8% to the top gave the
       margin to the partition, whose own drop was estimated near 0.2%, while
       the top was estimated near 2.0%. The drop was also judged at TT,
       although the targets are stated at SS.
     - 0.4% to the partition and 2.0% to the top, judged at SS in the locked
       limits. Bumps are modelled as pad-area sources, and the M8 and M9
       straps are sized from the budget.
     - sign-off drop check at both levels, and the project's sum of both
       levels' worst drops
   * - R8
     - medium
     - The locked port budgets covered only the functional and MBIST modes, so
       a capture-mode SDC could relax the message inputs' minimum delay and
       hide hold misses at FF.
     - Every top port budget is locked in all four modes.
     - sign-off constraint and slack checks in shift and capture at SS and FF
   * - R9
     - medium
     - The skew split of 80 ps for the partition and 20 ps for the trunk left
       nothing for the top's own registers or for the error of the
       partition's timing view (25 to 40 ps).
     - The partition tree is designed to 60 ps and the trunk to 20 ps, and
       20 ps is kept for the top's registers and the view error.
     - the project's flat skew measurement on the final netlists
   * - R10
     - low
     - The cap of about 160 partition signal pins did not hold, since
       records, time and a 32-bit register bus already came to about 175.
     - The specification counts 208 north and 324 south pins, and the channel
       plan counts the wires of every strip against its tracks, none above
       51%. The register bus keeps 32 data bits each way because the strips
       have room for them.
     - floorplan check in CI (pin sides and counts), global-route overflow at
       the top
   * - R11
     - high
     - The cell limits of 52,000 and 28,000 are twice the estimates, and
       sign-off allows 1.5 times the planned size, so a design at three times
       the estimate would pass.
     - Not changed. The counts are estimates, synthesis settings alone move
       them by half, and the limit is a ceiling against gross growth. Every
       synthesis reports its count against 26,000 and 14,000, and ``BANKS``
       is set to come nearest.
     - size figure at every synthesis, in the README's table of targets

.. list-table:: Findings on later changes
   :header-rows: 1
   :widths: 5 7 25 25 20 18

   * - no.
     - severity
     - failing case
     - resolution
     - as built
     - covered by
   * - R12
     - high
     - The sweep freed an entry once it timed out. A late response was then
       reported or missed depending on where the sweep stood. After the
       sweep it found no entry and raised a false ``NO_REQUEST``, and before
       the sweep it retired normally with no timeout.
     - A response's latency is checked against the limit too, and the sweep
       marks the entry expired instead of freeing it. An expired entry is
       retired silently, so a late response gives exactly one ``TIMEOUT``
       either way.
     - Handled. The sweep writes the expired bit in RD, and the check unit
       tests the latency and retires expired entries silently.
     - ``test=timeout``
   * - R13
     - medium
     - Records queued in the FIFO when MBIST starts would be overwritten by
       March data and later sent as records.
     - The FIFO is flushed when MBIST takes the macros, its records are
       counted in ``OVERFLOW_COUNT``, and it is not read until the clear pass
       after the run ends. A record already in the output register is kept.
     - Handled. The flush comes one cycle after ``bist_mode`` reaches the
       partition.
     - ``test=tap``
   * - R14
     - medium
     - With ``core_clk`` and ``cfg_clk`` declared asynchronous in every mode,
       the scan paths between the two trees were untimed, so hold misses in
       shift and capture would not be seen.
     - In shift and capture the two clocks come from one source in phase,
       within 100 ps at the pins, and every path between them is timed. A
       lockup latch is placed where a chain changes tree.
     - Handled. Top chain 0 changes tree once, through one lockup latch.
     - ``make scan-sim-top``, ``make check-scan-top``, sign-off slack in
       shift and capture at SS and FF
   * - R15
     - high
     - A new entry whose stamp is slightly newer than ``time_now`` looks
       almost 2\ :sup:`32` units old to the sweep and times out at once.
     - An age or latency with bit 31 set counts as zero. The rule limit +
       sweep interval + stamp lead < 2\ :sup:`31` keeps every real age and
       latency below bit 31.
     - Handled. The stamp lead was added to the rule after the tag model
       found the latency wrap.
     - ``test=rules``, ``test=timeout``
   * - R16
     - medium
     - Nothing marked the empty half of a 128-bit beat, so a beat with one
       record could not be told from one whose second record was all zeros.
     - Bit 63 of every record is its valid bit, the first record is in the
       low half, and an empty half is all zeros.
     - Handled.
     - the beat check of every run, ``test=latency`` and ``test=overflow``
       for beats with two records
   * - R17
     - low
     - A 64-bit bin read as two 32-bit words could tear when an update fell
       between the two reads.
     - The low-word read saves the high word from the same SRAM access, and
       the high-word read returns the saved value.
     - Handled. A high-word read before any low-word read of its lane
       returns an unreset register.
     - ``test=workload``

The change for boundary scan through the pad ring was read against the
requirements, the plan and the TAP as built. R18 and R19 come from the landed
design, and R20 to R23 from working tester sequences, resets and ``tck`` skew
through the change cycle by cycle. R20 is a bug of the TAP as first built.

.. list-table:: Findings on the boundary-scan change
   :header-rows: 1
   :widths: 5 8 32 33 22

   * - no.
     - severity
     - failing case
     - resolution
     - covered by
   * - R18
     - high
     - A board tester loads ``SAMPLE/PRELOAD`` or ``EXTEST``. Every code but
       the block's own selected ``BYPASS``, so one bit shifted, the pad ring's
       boundary register never captured or updated, and the chip failed the
       instructions that IEEE 1149.1 makes mandatory.
     - ``EXTEST`` (0x0) and ``SAMPLE/PRELOAD`` (0x2) select the pad ring's
       register through ``bsr_capture``, ``bsr_shift``, ``bsr_update``,
       ``bsr_extest`` and ``bsr_tdo``.
     - ``test=tap`` with the bench's boundary register: capture and
       shift-out, preload, ``EXTEST`` update on the falling edge in
       Update-DR, exact bit counts at ``tdo``
   * - R19
     - medium
     - Two devices share one TDO net. The block drove ``tdo`` to 0 outside
       the shift states and had no enable, so it fought the other device.
     - ``tdo_en`` leaves the falling-edge stage with ``tdo``, 1 in Shift-IR
       and Shift-DR only.
     - ``test=tap``, ``tdo_en`` in each of the 16 states
   * - R20
     - high
     - ``EXTEST`` current in Shift-DR, then five rising edges with ``tms``
       at 1 and ``tck`` stopped. The instruction, ``hold_links`` and the run
       bit cleared only on the rising edge after Test-Logic-Reset was
       reached, so the pins stayed under test control and every link kept
       dropping messages.
     - The current instruction and the private update stages change on the
       falling edge. They load in Update-IR or Update-DR and reset in
       Test-Logic-Reset.
     - ``test=tap`` from Shift-DR and from Shift-IR with zeros shifted, then
       ``tck`` stopped low; ``make sim-tap-variants`` shows the run failing
       on the TAP as first built
   * - R21
     - high
     - A board without a tester pulls ``trst_n`` and ``tms`` high. The TAP
       flip-flops power up at random, ``EXTEST`` is possible, and the pins
       are driven from a random update stage until ``tck`` runs.
     - The chip holds ``trst_n`` low while its supplies come up, as the
       specification (Resets) and the integration notes (Resets) say.
     - ``make sim4``: four-state run from an unknown TAP state; after
       ``trst_n`` has been low no TAP output is unknown or active
   * - R22
     - medium
     - ``bsr_capture`` and ``bsr_shift`` decoded from the rising-edge state
       register are used by the pad ring on the same rising edge. A boundary
       cell whose ``tck`` arrives late sees capture already 0 and shift 1.
     - Both leave falling-edge flip-flops, so each is steady half a period
       on either side of the rising edge that uses it. The budgets allow the
       pad ring's ``tck`` 5 ns early or late.
     - sign-off timing of the new ports in every mode at SS and FF;
       ``test=tap`` with the bench's boundary register clocked 5 ns late and
       5 ns early; ``make sim-tap-variants`` shows it failing with the
       controls decoded from the rising-edge state
   * - R23
     - low
     - The plan said the instruction changes on the falling edge in
       Update-IR, and as built it changed on the rising edge that leaves it.
     - Merged with R20.
     - ``test=tap`` checks ``bsr_extest`` at the falling edge in Update-IR

The floorplan change of release 1.1, which takes every message wire off the
partitions, was read against the requirements, the plan and the top as built,
with its wire, pin and timing budgets recomputed. R24 and R25 were found.

.. list-table:: Findings on the floorplan change of release 1.1
   :header-rows: 1
   :widths: 5 8 32 33 22

   * - no.
     - severity
     - failing case
     - resolution
     - covered by
   * - R24
     - medium
     - Links 0 and 1 both enter on the west edge level with the spine. That
       edge is 72.9 um, and the top places west-edge pins on M4 at every
       second track, 759 places, against 787 pins (two links' 388 message
       pins and the TAP's 11), so pin placement fails.
     - Link 0's pins stand on the west edge beside its own partition, from
       the spine up, and its wires run down the west strip. Link 1's and the
       TAP's 399 pins take the 759 places level with the spine. The pin
       script counts the places of every region and stops where a group
       does not fit.
     - the pin stage of the top (399 pins in 759 places, 388 in 1,738 beside
       link 0); ``make check-floorplan-top`` and its self-test in CI, which
       hold the pin sides, the link order round the southwest corner and
       the slot map
   * - R25
     - low
     - Link 1's worst message bit runs about 245 um (up to 184 um east and
       73 um across the spine), about 125 ps at SS with repeaters and OCV.
       The partition's 660 ps input budget assumes 100 ps of top wiring, and
       its constraint file said that covers a 300 um route.
     - The partition's budget stays. The constraint file and the
       specification (Channel plan) state the route and its delay, and the
       route is judged at the top against the partition's own setup arcs.
     - the top's timing of each link's message inputs (``make top-links``)
       and flat timing (``links.txt`` of every mode and corner); figures in
       the run record of release 1.1

The spare cells of release 1.2 were read against the requirements, the plan
and both levels as built, with the cluster size, the partition's cost, the
top's cell ceiling and the reach of every region recomputed. R26 to R29 were
found.

.. list-table:: Findings on the spare cells of release 1.2
   :header-rows: 1
   :widths: 5 8 32 33 22

   * - no.
     - severity
     - failing case
     - resolution
     - covered by
   * - R26
     - high
     - With the spare flip-flops kept off the chains and their scan input
       tied, the stitching step stops on a scan input that already has a
       net, and once a fix uses a spare as a sticky bit the chip holds a
       register that scan can neither load nor read.
     - Each spare flip-flop is the function's scan flip-flop, data input
       tied low and scan enable on the scan enable of the flip-flops around
       it, and is stitched by placement with the others. A fix rewires only
       its data input and its output, so the chains keep their length and
       order.
     - the chain lists of both levels (partition 16 chains of 316 to 317,
       top 8 of 505); the scan shift simulation of both final netlists;
       ``make check-spares`` (every scanned spare on a chain)
   * - R27
     - medium
     - A fix in the register block needs a cfg register, but a spare on a
       core clock leaf would need its leaf cut and the cfg clock routed to
       an unbalanced sink, about 10 ps late against +7.2 ps of hold at FF.
       A falling-edge TAP stage has no spare at all.
     - A spare flip-flop takes the clock of the function flip-flop nearest
       to it, so the clusters beside the register block get a cfg clock
       flip-flop on the cfg part of the chains. The cluster nearest the
       TAP's flip-flops takes one tck flip-flop of each edge, unscanned.
       Every spare flip-flop joins its clock net before the tree is built.
     - the spare list by clock in the hand-off set; ``make check-spares``
       (each spare flip-flop traced to its planned clock and edge); the
       top's sign-off timing and flat timing with the spares on their trees
   * - R28
     - medium
     - With every function cell held within 20 um of a cluster, strip
       clusters every 40 um leave a repeater halfway between two of them
       and against a halo of the 27.54 um north strip about 32.7 um away,
       and a channel's 3.62 um between halos cannot hold a 4.8 um cluster,
       so the check fails by construction.
     - Reach is set by region, and the insertion and the check read the
       same table: 20 um over the partition's rows, the hub, the spine and
       the notch strip, 20 um plus half the strip's width in a strip, whose
       clusters carry no flip-flop. Channels hold no cluster and their
       reach is reported without a bar.
     - ``make check-spares`` on both routed levels, and its self-test,
       which fails on a cluster taken out of each kind of region
   * - R29
     - low
     - A fixed 3 x 8 grid at a 20.3 um pitch puts the centre column's two
       north clusters inside the FIFO's halo, leaving 22, and a cell at the
       halo's corner is 21.5 um from the nearest cluster's centre.
     - Reach is measured to a cluster's nearest edge, and clusters follow
       the free rows: each band's row is split by the halos, and each
       stretch gets clusters at most a pitch apart, one in each pocket
       beside the FIFO.
     - the partition's reach in ``make check-spares``

The metal-only change of release 1.2.1 was read against the requirements, the
plan and the partition as built, with the flag's cases and its mapping worked
through the netlist. R30 to R33 were found. Hold on the new paths, the layers
of the source nets, the top's hold on the partition's new views, and DRC and
LVS of the reroute were left to the runs.

.. list-table:: Findings on the metal-only change of release 1.2.1
   :header-rows: 1
   :widths: 5 8 32 33 22

   * - no.
     - severity
     - failing case
     - resolution
     - covered by
   * - R30
     - high
     - ``rb_rdata`` has a synchronous reset and gives the histogram
       acknowledges priority over a plain read. A read term of ``req_q``,
       ``we_q``, ``addr_q`` and the flag ORed into the data input of
       ``rb_rdata[3]`` loads 1 where the patched RTL loads 0, in a
       ``LINK_STATUS`` read with ``core_rst_n`` low in the next cycle or one
       that meets a lane's acknowledge, so equivalence fails on
       ``rb_rdata[3]``.
     - The read term is the flag and the condition under which
       ``rb_rdata[2]`` loads ``fifo_empty``: core reset released, no lane
       acknowledging and a plain read of ``LINK_STATUS``. The netlist holds
       that condition as one net, ``u_regs._0247_``, which the change taps
       (specification, section Overflow flag of release 1.2.1).
     - sign-off's equivalence of the changed partition against the
       resynthesized patched RTL; the patched testbench's
       ``test=flag_first_read`` (``LINK_STATUS`` reads from the first cfg
       cycle after a core reset) and ``test=flag_hist_read`` (beside a
       histogram read) on the patched RTL and the changed final netlist.
       The register bridge keeps one access outstanding and masks
       ``rb_rdata`` with ``rb_ack``, so neither faulty read term of this
       row can be seen at the top's pins, and only equivalence catches it.
   * - R31
     - medium
     - Built from the registers, the logic takes about 24 two-input gates
       (6 for the OR of seven bits, 2 for the sticky term, up to 16 for the
       read term). A cluster holds seven cells that combine signals, so the
       two or three clusters first planned hold 14 or 21.
     - Four clusters or more nearest ``link_regs``, mapped gate by gate in a
       table. As built the change takes 14 combinational spares and the
       spare flip-flop of clusters 19 and 21, because the netlist holds the
       whole read condition as one net and the registers' complement
       outputs suit the cluster's inverting cells.
     - the gate table in the specification (section Overflow flag of release
       1.2.1); the changed partition's spare plan with its 15 used marks
   * - R32
     - medium
     - A used spare that keeps its name fails the project's spare check
       (input off its tie, output loaded). Taken out of the plan it fails as
       a spare that the plan lacks, and renamed, as the integration notes
       said, it fails sign-off's frozen check as a removed and an added cell
       and a renamed clock sink.
     - Used spares keep their names and places, and the spare plan gains a
       ``used`` mark that the spare check reads. The integration notes
       (section Metal-only fixes) follow.
     - ``make check-spares-eco`` on the changed partition (run 016: 15 used
       in clusters 19 and 21, pass); ``make check-spares-selftest``, whose
       fix without its used marks fails; sign-off's frozen check of the
       changed partition
   * - R33
     - medium
     - About 21 existing nets gain a spare input (the loss bits, the clear,
       the reset net, the read registers and the flip-flop's output net), and
       none was in the list of rerouted nets. Routed again whole, any of
       their M5 or M6 segments would be redrawn, against the target of no
       change on M5 and above.
     - A net that gains a pin keeps every piece of its wiring, and the
       router adds a branch from its own shapes on M2 to M4. The count of
       changed nets is reported. As built 11 nets gain a pin, because the
       read taps one net, and 28 change in all.
     - sign-off's frozen check of the changed partition, which holds V4 and
       every layer above it; ``make check-eco-wiring`` (run 016: the 28
       listed nets change and no other, none on M5 or above, no piece taken
       from a branch net), which has no self-test on a bad input yet
