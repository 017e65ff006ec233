=========================================
009 Top chains, scan enable and grid
=========================================

This run stitched the top's scan chains ahead of the clock tree and was the first whole
sign-off of the routed top (all groups but drc, 103 minutes with six jobs). The chains came
out as 8 of 489 and 490 flops on core_clk and cfg_clk, with one lockup latch where chain 0
passes from core_clk to cfg_clk, and the TAP left out; the floorplan check passes on them.

Findings
--------

Scan enable and test mode are constant in every mode that the flow times, so the flow saw no
slew on their nets and its repair passed them over; sign-off read scan enable at 364 ps
against 320 ps. With both ports free during the limit repair, one pin stayed over, a wire
across link 2 at 321 ps.

The static drop failed by far::

   fail drop/VDD: 11.028 % (at most 2), 69.5 mV at u_link6 (394.848, 102.134)
   Total power      : 5.94e-01 W

Nearly all of that power is the partitions' (eight of 73.8 mW), and it came down through
1.6 um M8 and M9 straps at the bump pitch; top cells beside the partitions already read 0.57
to 0.59 V. The grid step also had matched only 58 of the L's 69 bumps to a strap of their own
net, and had left the others out of the feed points without a word.

Fix
---

M8 got a 2 um VDD and VSS strap every 12.5 um (2 um is M8's widest) and M9 an 8 um pair every
25 um, every second pair centred under a column of bumps. M7 stayed at 10.8 um. In a trial with M7 at 5.4 um the flow read -34.8 ps on link
3's valid bit over link 2, against +30.9 ps before and -10.8 ps with M7 at 10.8 um. The grid step now
stops when a bump finds no strap of its net.

Before and after
----------------

=======================  ==================  ==================
                         1.6 um straps       M8 and M9 planes
=======================  ==================  ==================
drop, VDD / VSS          11.03 / 11.25 %     0.36 / 0.36 %
bumps fed                58 of 69            69 of 69
=======================  ==================  ==================

The drop after the change was read with sign-off's ir check alone, on a layout built in a
scratch folder with the new feed points. The sign-off configuration still names the old
points, and VDD's first of them lies on no wire of VDD in the new grid.

The whole run used a scratch copy of the configuration with the feed points added, since the
project's configuration had none when it started.

Other items of the whole run
----------------------------

Slack missed on the two response-valid bits into link 3 by 17.7 ps, as in run 008.
``crossings`` failed because the configuration lists no ``[[crossing]]`` entry for the
resets, the register bridge, the status synchronizers and the TAP; ``levels`` failed because
the partition's own run then said FAIL; ``record`` found no row for the run's name; drc was
left out. Every other group passed, clocks, lvs, routing, power and equivalence among them.
