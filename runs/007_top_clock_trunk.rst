=========================================
007 Top core clock trunk
=========================================

The core_clk tree of the top reaches the eight partitions' clock pins and the top's own
registers. The partitions' pins are sinks of the same tree, each with the insertion delay of
the partition's timing view, and the hierarchy gives the trunk 20 ps of skew between the
eight pins.

Findings
--------

The tree builder balanced the pins at the slow corner only. Links 0 and 3, whose pins face
the north strip, were reached over long unbuffered wires (127 um from the hub to link 0),
and wire delay does not scale with the corner as cell delay does. The two pins came late at
the fast corner (clock_clocks.txt)::

   FF u_link0/core_clk at 167.3 ps
   FF u_link4/core_clk at 135.1 ps
   FF partition clock pins within 32.2 ps

Padding the earliest pins with a small buffer could not mend it: a pad that closes the fast
corner opens the slow one, and the loop in the clock step took none.

Fix
---

The tree is built with repeaters at most 60 um apart, so that wire is a small share of every
branch. Two trial trees on the same placement, without timing repair, compared the limit:

=====================  ===============  ================  ================
repeater distance      none             60 um             30 um
=====================  ===============  ================  ================
pins, SS / FF          15.4 / 30.6 ps   5.7 / 7.0 ps      4.4 / 9.7 ps
registers, SS / FF     498 / 287 ps     585 / 306 ps      739 / 391 ps
=====================  ===============  ================  ================

The 60 um limit was taken; 30 um added 150 ps of latency for no better balance.

Before and after
----------------

==================================  =================  =================
                                    no repeater limit  60 um
==================================  =================  =================
pins after the tree, SS / FF        15.4 / 30.6 ps     7.2 / 2.6 ps
pins after timing repair, SS / FF   16.2 / 32.2 ps     11.9 / 5.8 ps
pins on the routed layout, SS / FF  not run            19.9 / 9.0 ps
core registers, SS / FF             498 / 287 ps       595 / 317 ps
==================================  =================  =================

The pins drift by up to 8 ps from the estimate to the extracted layout, so the 20 ps hold
only just. On the stitched layout of run 009 they lie within 7.7 ps at the slow corner and
9.8 ps at the fast one. The trunk figures are the flow's own, measured midway between early
and late arrival; sign-off does not judge the partitions' pins.
