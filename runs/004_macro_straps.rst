======================================
004 Closer straps over the SRAMs
======================================

This run carries the macro grid of run 003 (M5 straps every 0.9 um over each SRAM,
grid halo 1.08 um) and a mending stage that takes hold under its 10 ps repair margin as
failing. Global route needed extra iterations again (2,039 tracks of overflow on the
first routes, 7 on the last round before none) and detailed routing ended with no
violation. On the extracted wires hold at the fast corner had fallen from 10.8 ps at
global route to 1.2 ps, so the mending stage ran: 673 hold buffers, 1,352 nets routed
again, the router clean in its third pass. Sign-off then ran its layout and timing
groups (``--only slack,electrical,clocks,ir,grid,routing,drc,lvs,placement,equiv,macros``,
6 cores, 44 minutes), and all eleven passed::

   PASS  ir           2 of 2 items passed
   drop/VDD 0.25603 % (at most 0.4), 1.61 mV at g_hist[0].u_hist.u_sram.u_macro (6.34, 150.48)
   drop/VSS 0.2819 % (at most 0.4), 1.78 mV at g_hist[0].u_hist.u_sram.u_macro (6.34, 150.48)
   setup/func/SS 0.060277 ns, u_sched.slot_data[256]$_DFF_P_/QN to u_check.g_response[1].oldest[31]$_DFF_P_/D
   hold/func/FF 0.013394 ns, u_check.cand_valid[0]$_SDFF_PP0_/QN to u_check.cand_valid[11]$_SDFF_PP0_/SI

.. list-table::
   :header-rows: 1

   * -
     - run 003
     - run 004
   * - drop, VDD / VSS
     - 0.556% / 0.540%
     - 0.256% / 0.282%
   * - setup slack, slow corner
     - 79.6 ps
     - 60.3 ps
   * - hold slack, worst corner
     - 14.0 ps
     - 13.4 ps
   * - clock skew / clock slew at typical
     - not read
     - 19.4 ps / 41.4 ps
   * - cell area (sign-off)
     - 3,544.8 um2
     - 3,554.9 um2
   * - wire length
     - 206,960 um
     - 207,840 um

Setup fell by 19 ps on another path, which now runs from the scheduler's slot register to
the check unit's response register. Its cause was not traced: this run differs from run
003 in its straps and in where the hold buffers went. The picture in
``doc/images/mtr_link_routed.png`` is this run's layout. The function, logic, power and project groups were not
run again on this layout; they passed or failed in run 003 for causes outside the flow.
The drc deck ran on 36 of the die's 136 windows.
