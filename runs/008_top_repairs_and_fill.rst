=========================================
008 Top message inputs, hold and fill
=========================================

The routed top with the repeater-limited clock tree of run 007 was timed by sign-off
(slack, electrical and clocks; the clocks check had not finished when the run was stopped
after 101 minutes). Setup missed on the two response-valid bits into link 3, whose wires
cross link 2 on M7 without a repeater, and six pins broke the slew limit::

   fail setup/func/SS: -0.039798 ns (at least 0), msg3_rsp_valid[1] to u_link3/rsp_valid[1];
        2 of 7853 endpoints miss
   fail slew/func/SS: 6 pins over; worst rebuffer212/A 0.3622 ns (at most 0.32)

The crossing stage (a BUFx12f driving 36.6 fF over link 2) took 104.6 ps in sign-off's
extraction and 72.0 ps in the flow's, and link 3's timing view asks 190 ps of setup at the
valid pins. The flow's own slack was -5.4 ps.

Tries
-----

A double-width rule on M7 for every net with pins on both sides of a partition (333 nets)
made things worse. Global routing detoured around the wider wires, the crossing net grew to
67 fF and the valid bit went to -102.9 ps at global route; the detailed router then dropped
the rule on M7 (DRT-9973), since the layer's table of widths lacks it. The rule was removed.

The layout also held 1,965,180 two-site filler cells in the empty rows of the strips and the
spine, which made the DEF 211 MB and sign-off's slack and electrical checks take 86 minutes.
Decaps now fill the rows ahead of detailed routing.

That run came to 29,813 cells, over the ceiling of 28,000. 3,858 of them were hold cells:
the router's hold repair, with a margin of 10 ps, also padded ends that met it, and the
message inputs start from a hold budget of 0 ps. At a margin of 5 ps it still added 2,404
cells at global route for 147 ends that missed by at most 0.1 ps. The hold repair now mends
only the ends under the margin, and every limit repair keeps 20% of the slew limit in hand.

Before and after
----------------

==========================  ============  ============  ============
                            first         double width  missed ends
                            sign-off      hold 10 ps    only, 5 ps
==========================  ============  ============  ============
setup, sign-off (SS)        -39.8 ps      not run       +38.6 ps
hold, sign-off (FF)         +5.1 ps       not run       +5.4 ps
setup, flow (SS)            -5.4 ps       +1.3 ps       +23.9 ps
cells                       27,084        29,813        26,724
hold cells added            about 1,100   3,858         1,372
slew pins over, sign-off    6             not run       5
fill instances              1,975,306     DECAPs        DECAPs
DEF size                    211 MB        61 MB         61 MB
==========================  ============  ============  ============

Sign-off's slack and electrical checks took 713 s on the last layout, against 5,163 s on the
first. Its clocks check had not finished on either when the runs were stopped, after 101
and 61 minutes. The remaining slew pins of the last layout lie on the scan enable net, which
stands under case analysis in every mode that the flow times, so its repair passed it over;
run 009 takes it up.
