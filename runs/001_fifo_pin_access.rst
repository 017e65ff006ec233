=====================================
001 Record FIFO pins off the M4 grid
=====================================

The first run of the partition past global placement built the clock tree, routed
globally without overflow and stopped in detailed routing. The router found no access
point on any of the 208 pins of the record FIFO's macro::

   [ERROR DRT-0073] No access point for u_fifo.u_sram.u_macro/rdata_out[0] (fakeregfile_64x64).
   208 pins have none

The bank and histogram macros stand on a multiple of the core margin (2.16 um) from the
core's lower edge, which is a multiple of both the row height and the M4 pitch, so their
M4 pins lie on M4 tracks. The FIFO was placed flush with the core's upper edge instead.
The core height is a multiple of the row height only, so the FIFO's pins fell between
tracks.

The FIFO's foot now steps down to the next multiple of the core margin below the upper
edge, at most 2.16 um, where its halo already kept cells away.

.. list-table::
   :header-rows: 1

   * -
     - before
     - after
   * - FIFO origin y
     - 136.56 um
     - 136.08 um
   * - pins without access
     - 208
     - 0
   * - detailed route
     - stopped
     - 0 violations

Global route of this run: 1,283 tracks of overflow on the first routes, none after two
extra iterations. The tightest area was over the FIFO, at 118% of what detailed routing
can fill. Nothing after global routing was checked in this run.
