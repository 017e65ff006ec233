=========================================
006 Top wire strips and notch pins
=========================================

The first routed top kept every cell out of the south strip, the north strip and the channels
with hard placement blockages, and placed the pins of the L's inner edges flush with the
notch. Three runs of the same netlist and partition views (the routed partition of 01:12)
decided the floorplan changes below. Times are from the slow corner of the flow's own
extraction, not from sign-off.

Findings
--------

With hard strips, repair could not place a buffer next to the partitions' pins. The time
stamp from the single repeater register in the spine crossed the die unbuffered until the
spine, and link 0's outputs drove their whole north-strip wire::

   u_link7/time_now[13]  slack -839.9  buffer 773.5  wire 624.6      (place_paths.tsv)
   hold11501/Y           320.0  945.3 -625.3 (VIOLATED)              (eco_before.txt, max slew)
   u_link0/rec_data[10]   23.0   33.7  -10.7 (VIOLATED)              (max capacitance)

The router counted the notch of the L as an obstruction and flagged every pin on its edges,
265 of them (core_clk, cfg_clk, the resets, the record stream, the time base and the
register port)::

   [WARNING DRT-9950] 530 violations lie between ports or fixed metal and a notch of the die
   265 Lef58SpacingEndOfLine, 265 Short

Fix
---

The strip blockages became soft, so that the placer still keeps the logic in the hub and the
spine while repair and clock buffers may stand beside the partitions' pins. The notch pins
first stopped one track short of the edge, which left 265 "Metal Spacing" markers, and then
two tracks short. A check-only route on the placed database with single pins at 0.096,
0.144, 0.192, 0.288 and 0.5 um showed no marker from 0.096 um on, against one at 0.048 um.

Before and after
----------------

=========================  =============  ============  ============
                           hard strips    soft strips,  soft strips,
                                          1 track       2 tracks
=========================  =============  ============  ============
worst slack after place    -839.9 ps      -181.2 ps     -181.2 ps
total negative, place      -6763 ps       -2021 ps      -2021 ps
worst slack, routed        +31.0 ps       +54.9 ps      -6.9 ps
worst hold, routed (FF)    +0.5 ps        -1.6 ps       +9.9 ps
router markers             530            265           0
global route overflow      0              0             0
=========================  =============  ============  ============

The routed slack of the third column is lower because that run also took the clock tree with
repeaters (run 007) and new partition views; its message path into link 3 is the subject of
run 008. The second run's hold miss was mended by the mending stage. The electrical limits of
the second and third runs were not read in full here; sign-off reads them in run 008.
