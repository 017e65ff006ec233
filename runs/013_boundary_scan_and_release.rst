===================================================
013 Boundary scan through the pad ring, and release
===================================================

The TAP gained ``EXTEST`` (0x0) and ``SAMPLE/PRELOAD`` (0x2) with the pad ring's boundary
register controls and ``tdo_en``, and its current instruction and update stages moved to the
falling edge (design review R18 to R23). Only ``jtag_tap`` and ``mtr_top`` changed, so the top
was laid out again on the unchanged partition. The partition's stage keys equal those of the
build signed off in run 012 (``make check-link-keys``, against ``runs/mtr_link_stage_keys.txt``,
which ``make link-keys-record`` wrote from that build), so its layout is the one signed off.

Runs seen to fail
-----------------

``make sim-tap-variants`` patches copies of the TAP (``tests/variants/``) and passes only if
the tap run fails on each with the expected message. On the TAP as first built, with the
instruction and update stages on the rising edge, the R20 sequence fails::

   ERROR at cycle 19778 (24722000): five tms-high clocks from Shift-DR with EXTEST: TAP outputs with tck stopped: tdo 0 tdo_en 0 bsr_capture 0 bsr_shift 0 bsr_update 0 bsr_extest 1
   ERROR at cycle 19778 (24722000): five tms-high clocks from Shift-DR with EXTEST: pins with tck stopped: got 1f, expected 22

With ``bsr_capture`` and ``bsr_shift`` decoded from the rising-edge state register, the run
with the bench's boundary register 5 ns late fails::

   ERROR at cycle 12083 (15103000): pad ring tck 5 ns late: SAMPLE capture at tdo: got 394, expected 729
   ERROR at cycle 12083 (15103000): pad ring tck 5 ns late: PRELOAD in the update stage: got 5cb, expected ae5

The runs in phase and 5 ns early pass on that variant, so only the late run and the edge
monitor catch it. ``make sim4-variants`` shows the four-state run failing on a TAP whose
``trst_n`` clears the instruction stage only at a ``tck`` edge::

   ERROR at cycle 1 (1000): TAP output unknown after reset or active with trst_n low from power-up: tdo 0 tdo_en 0 bsr_capture 0 bsr_shift 0 bsr_update 0 bsr_extest x

The top's first layout
----------------------

The new top synthesized to 16,438 cells and placed differently from run 012's. The setup repair
at global route ended at +5.6 ps in the flow's timing (run 012: +54.4 ps), and the routed top
read +1.2 ps. Sign-off's slack check on that layout failed in the functional and MBIST modes
at SS::

   fail setup/func/SS: -0.022422 ns (at least 0), msg3_req_data[78] to u_link3/req_data[70]; 5 of 11772 endpoints miss, by 0.06646 ns in all

The flow read the same path at +15.4 ps. Timed by the flow's own timer on the same layout with
sign-off's SPEF, it read -22.1 ps, so the gap is in the extraction, not in the delay
calculation. Both extractions give the net from the crossing driver to the far buffer about the
same totals (2,475 and 2,482 ohm, 46.0 and 48.1 fF). The flow's spreads the capacitance over 50
segments. Sign-off's keeps the 181 um M7 run over link 2 as one 2,118 ohm segment and puts 40 fF
of coupling to the two neighbouring message wires at its far end::

   8 *6431:38 *6431:40 2118.01
   31 *6202:26 *6431:40 0.0197784
   40 *6428:26 *6431:40 0.0199941

so the wire and its receiving buffer took 171.6 ps against the flow's 125.0 ps. Link 3's
message wires are the only ones that cross a partition, and they run side by side on M7 over
link 2.

Fixes
-----

- Every wire across a partition (326 nets, found by the global route stage) gets a non-default
  rule with twice the spacing on M5 to M7, which halves the coupling between neighbours.
- The ECO stage mends the routed top up to 15 ps of setup slack instead of 0 ps.

After the fix the flow read +1.7 ps and sign-off's slack check passed: setup +1.0 ps at SS
(``msg3_rsp_data[68]`` to ``u_link3``), hold +4.4 ps at FF, in every mode. The margin is thin.
The rest of the path is four small repeaters in the south strip in front of the crossing
driver, where link 2's and link 3's message buffers share 19.4 um of height.

Release run
-----------

``make signoff SIGNOFF_JOBS=11 SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 2720071,
placed beside the locked limits so that sign-off's lock check applies, on 11 of the machine's
15 cores. It exited 0 after 6,439 s (107 minutes). Its two sign-off steps are
``signoff run signoff/mtr_link.toml -j 11 --release`` and the same for the top, so the release
bars were judged on that build: ``link-013`` and ``top-013``::

   SIGNOFF PASS mtr_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 4318 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mtr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock, the die-area goals and the record were judged at both levels, for the first time in a
clean checkout. The top's layout came out as in the working copy (flow +1.7 ps, sign-off
setup +1.0 ps at SS, hold +4.4 ps at FF), and the partition's stage keys equal those of run
012. Every own check of ``make signoff`` passed in the same run:

==========================  ==================================================================
check                       result
==========================  ==================================================================
flat timing, both levels    setup +23.3 ps (SS), hold +0.1 ps (SS) and +5.1 ps (FF), partition
                            skew 23.1 ps, hierarchy skew 67.8 ps (SS) and 44.6 ps (FF)
scan shift, final netlists  partition 16 chains; top 136 chains, 44,257 flops, one lockup latch
memory test, final          stuck-at-0 in link 3 bank 5 with stuck-at-1 in link 0, and with
netlists                    stuck-at-1 in all 88 macros; both BENCH PASS
four-state reset (R1, R21)  BENCH PASS, no unknown TAP or control output
targets                     SLVT 1.8% and 11.2%, utilization 53.0%, drop sum 2.03%
partition stage keys        equal to run 012's
==========================  ==================================================================

The new ports met their budgets in every mode: at SS the worst setup slack is +2.80 ns at
``tdo_en`` and +3.78 ns at ``bsr_extest``, of the 4 ns that the budgets leave inside.

Commit 913ea84 changed only CI, a hand-off check and documents after 2720071. In the same
clone pulled to 913ea84, ``make layouts`` ran no tool, because every stage key was unchanged,
and ``make handoff`` built the set from that build.

=====================  =================  =================
figure                 run 012            run 013 (release)
=====================  =================  =================
top setup, SS          +40.4 ps           +1.0 ps
top hold, FF           +6.1 ps            +4.4 ps
top skew (sign-off)    28.3 ps            49.8 ps
flat hold              +6.2 ps            +0.1 ps
top cells, placed      25,306             25,737
top wire               585,496 um         615,902 um
top drop VDD / VSS     1.75% / 1.69%      1.75% / 1.69%
top coverage           99.0% / 98.0%      99.0% / 98.5%
=====================  =================  =================

What was not run
----------------

- DRC ran on sign-off's sampled windows (36 of 136 and 506 of 2,530), as in every earlier run.
- The skewed boundary-register runs are zero-delay simulations; the margins at the pad ring
  rest on the port budgets that sign-off times.
- The setup margin of the top (+1.0 ps) and the flat hold margin (+0.1 ps) are thin. Both
  repeat exactly at the flow's fixed thread counts, but a change to the top's netlist or
  floorplan can take them below zero. The path is link 3's message wires across link 2.
