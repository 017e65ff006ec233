==================================
003 Full sign-off, drop at SRAMs
==================================

With buffers at the ports (377 inputs, 111 outputs), the flow ran from synthesis to
views in about three minutes on 8 cores. Hold at the slow corner read -2.0 ps on the
extracted wires after detailed routing, so the mending stage ran: 673 hold buffers,
1,361 nets routed again, no router violations left. The whole sign-off then ran once
(6 cores, 63 minutes).

.. code-block:: text

   PASS  placement, lvs, equiv, routing, grid, parasitics, electrical, slack, corners,
         crossings, rtl, power, macros, exceptions, constrained, clocks, sdc, drc
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.55635 % (at most 0.4), 3.5 mV at g_hist[0].u_hist.u_sram.u_macro (6.34, 150.48)
           fail drop/VSS: 0.53968 % (at most 0.4), 3.4 mV at g_hist[0].u_hist.u_sram.u_macro (6.34, 150.48)
   figures: setup_slack_ns=0.079582 hold_slack_ns=0.013994 cell_area_um2=3544.8
            wire_length_um=2.0696e+05 power_mw=73.718

The standard cells dropped at most 0.88 mV (0.14%). Every macro dropped more: the three
64-word macros at the north end 3.0 to 3.5 mV, the eight table banks 1.6 to 1.8 mV. The
currents that sign-off wrote for VDD show where: over ``g_hist[0]`` the current came down
through single M5 to M6 vias of 0.4 mA each, at 5.9 ohm for a two-cut via, then through
the M4 to M5 vias onto the macro's M4 rails. A 64-word macro has a supply rail every
1.536 um against 0.768 um on a 128-word bank, so with M5 straps every 2.7 um it had 54
M4 to M5 vias and 30 M5 to M6 vias against 132 and 36 to 39 on a bank.

The macro grid now has M5 straps of its own every 0.9 um, connected down to the macro's
M4 rails and up to the core's M6 straps. The grid's halo was halved to 1.08 um, inside the
cut rows, because at the full halo the core's straps stopped short of the rail just below
the FIFO and left it without a via (PDN-0257).

.. list-table::
   :header-rows: 1

   * - vias over one macro
     - before
     - after
   * - 64-word, M4 to M5
     - 54
     - 153 to 162
   * - 64-word, M5 to M6
     - 30
     - 90
   * - 128-word bank, M4 to M5
     - 132
     - 228 to 246

The other failures of this run are outside the flow. ``structure`` reports ``rb_wdata[30]``
and ``rb_wdata[31]`` as unread inputs with no entry under allowed findings. ``bench``,
``gatesim``, ``coverage`` and ``mutants`` fail in the testbench's reset test (``acknowledge
while cfg_rst_n is low``) and in its memory-fault test (``cannot name the macro of fault
path u_link3.u_bank5``). ``record`` needs a row in ``runs/signoff.csv`` from a run with
``--record``. The run used a copy of the sign-off configuration whose files name the
routed DEF and the GDS.
