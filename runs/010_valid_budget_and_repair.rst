==========================================
010 Valid-bit budget and the top's repair
==========================================

Run 009 missed setup on link 3's message inputs. The top's wires to link 3 rise from the south
edge over link 2 on M7 for 187 um with no room for a repeater, and the partition asked up to
200 ps of setup at its valid pins. The flow's final slack was -14.4 ps on ``msg3_rsp_valid[0]``
and -10.0 ps on ``msg3_rsp_data[26]``, with two more data bits under 0.

Findings
--------

The data bit's path held three delay cells (``HB1xp67``) that limit repair had chosen as
repeaters, each 40 to 55 ps at the slow corner::

   msg3_rsp_data[26] (in)                     11.4  1133.9
   load_slew7947/Y (HB1xp67_ASAP7_75t_SL)     39.4  1173.3
   rebuffer1019/Y (HB1xp67_ASAP7_75t_SL)      55.1  1228.4
   load_slew11210/Y (BUFx24_ASAP7_75t_SL)     38.9  1267.3
   max_length12736/Y (HB1xp67_ASAP7_75t_R)   136.0  1403.3

The valid bits need more than the top can give. Inside the partition they reach the enable of
the input register's clock gate, whose clock arrives 127 ps ahead of the registers, through a
``BUFx2`` and an ``OR4x1`` that the partition's repair had left small, since the path met its
budget of 660 ps with 113 ps to spare. The top's best route, a ``BUFx24`` beside the pin and one
receiver past link 2, takes about 111 ps, and sign-off read such a crossing 30 ps slower than
the flow in run 008.

Fix
---

- Setup and limit repair at the top no longer use delay cells; hold repair still does.
- The crossing drivers are sized before the setup repair as well as after it, so that the
  repair buffers around them.
- The partition's valid inputs get 760 ps instead of 660 (200 ps of top wiring). Its setup
  arcs on the valid pins fell from about 200 ps to 126 to 155 ps.
- The routed top goes through the ECO stage also when hold lies under the repair's 5 ps margin.

Before and after
----------------

The figures are the flow's own, on its extraction at the slow corner (setup) and the fast
corner (hold).

=============================  ==========  ===============  ==================
                               run 009     delay cells out  valid-bit budget
=============================  ==========  ===============  ==================
setup, worst                   -14.4 ps    -13.7 ps         +15.8 ps
worst ``msg3`` input           -14.4 ps    -13.7 ps         +80.9 ps
hold, worst                    +5.1 ps     +6.2 ps          +5.2 ps
cells (fill aside)             25,452      25,219           25,928
SLVT share                     10.7%       6.5%             6.8%
partition setup, own run       +51.7 ps                     +59.2 ps
=============================  ==========  ===============  ==================

The worst setup path of the top is now the record stream's ``rec_ready`` into the merge's
spare register. The partition's timing views, GDS and sign-off were made again for the new
budget.

Sign-off
--------

The partition's whole run ``link-010`` on the new layout ended in SIGNOFF PASS::

   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS mtr_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's first whole run, ``top-010a``, passed timing, electrical, clocks, crossings, LVS,
routing, power and the drop, and failed three checks::

   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M9.W.5: 42 of 'Max. width of M9 : 2000nm' at (247.64, 222.91) in mtr_top, ...
   FAIL  levels       0 of 1 items passed
           fail mtr_link: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row mtr_top:record: remove the row
   SIGNOFF FAIL mtr_top (not signed off): 27 passed; failed: drc, levels, record

Its figures: setup +30.9 ps (``rec_ready`` into the merge's spare register), hold +4.8 ps at
FF, top clock skew 34.4 ps, clock-pin slew 37.5 ps, drop 0.30% VDD and 0.37% VSS.

- The M9 straps of run 009 were 8 um wide, over the layer's 2 um. M9 now has a 2 um pair every
  6.25 um, the same metal, and each bump feeds every strap of its net under its pad (1,845 feed
  points).
- The top's configuration named the copy of the partition's GDS among the views, while the
  partition's run had read ``build/mtr_link/final.gds``; the files are equal, but the check
  found no run for the copy. It now names the file that the run read, and passes.
- The pending row for the top's record was removed, since the run wrote its figures.

Static drop
-----------

The drop of ``top-010a`` left the partitions out. Its levels check had failed, and with it
sign-off counted the top's own 4.2 mW alone. Once the partition's run was found, sign-off's ir
check alone (``top-ir2``) read 594 mW, of which 8 x 73.7 mW are the partitions', and the drop
was far over the top's share::

   Total power      : 5.94e-01 W
   fail drop/VDD: 3.2144 % (at most 2), 20.3 mV at u_link6 (394.821, 102.134)
   fail drop/VSS: 2.8597 % (at most 2), 18 mV at u_link5 (310.581, 103.1)

The figure of 0.36% that run 009 gave for its M8 and M9 planes rests on the same omission.
Sign-off takes each partition's current at the partition's centre. The drop there was 9 to 20
mV, and 2 to 9 mV at the top's own cells between the partitions. Two trials on copies of the
layout, each judged by sign-off's ir check alone:

==========================================  ===============  ===============
grid                                        VDD              VSS
==========================================  ===============  ===============
M8 pair every 12.5 um (``top-ir2``)         3.21 %           2.86 %
M8 pair every 6.25 um                       2.29 %           2.23 %
and M7 straps 1.088 um wide                 2.12 %           2.02 %
==========================================  ===============  ===============

M7 straps wider than 0.64 um break the kit's M7.W.2, so the second trial cannot be used. The
layout now has M8 at 6.25 um, and its drop remains over the top's 2.0%.

Sign-off's SRAM power is the macro models' own plus the specification's estimate, which the
limits give as ``[power.macro_mw]``: 68.5 mW a partition, where the specification takes
19.6 mW. The partition's drop (0.28%) and the top's are read with that power.

The top's whole run ``top-010`` on this grid, at commit 791649d, ended open on the drop alone::

   PASS  slack        84 of 84 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.2948 % (at most 2), 14.5 mV at u_link5 (310.581, 102.134) [open: ...]
           fail drop/VSS: 2.2252 % (at most 2), 14 mV at u_link5 (310.581, 103.1) [open: ...]
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN mtr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +37.3 ps at SS (``rec_ready`` into the merge's record register), hold
+2.7 ps at FF, top clock skew 40.4 ps, clock-pin slew 40.0 ps, 25,371 placed cells, 594.2 mW.
The run recorded its figures in ``runs/signoff.csv``. DRC ran on 497 of the die's 2,484
windows, as sign-off draws them.

The project's own checks on the final netlists of ``link-010`` and ``top-010``:

=====================================  ==============================================
check                                  result
=====================================  ==============================================
flat timing, every mode, SS and FF     setup +28.5 ps, hold +3.3 ps, partition skew
                                       21.7 ps, skew through the hierarchy 44.1 ps (SS)
                                       and 49.7 ps (FF)
scan shift, both levels                PASS, 136 chains, 44,257 flops
memory test through the TAP            PASS, stuck-at-0 in link 3, stuck-at-1 in link 0
four-state reset simulation            PASS
SLVT share                             2.6% partition, 4.8% top
summed drop                            FAIL, 2.58% against 2.4%
partition utilization (placed)         FAIL, 54.1% against 53% within 1 point
=====================================  ==============================================

``make layouts`` from a clean checkout, at the layouts' thread counts, gave both levels' final
DEFs equal bit for bit to the judged ones. The GDS files differ only in their time stamps.
