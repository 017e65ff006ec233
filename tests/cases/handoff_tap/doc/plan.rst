TAP
===

The TAP names a boundary register port that the block does not have.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - DR bits
     - use
   * - 0x1
     - ``IDCODE``
     - 32
     - 0x14D54001

The IDCODE is ``{version 0x1, part 0x4D54, manufacturer, 1}``.

Boundary register controls
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - launched by
     - value
   * - ``bsr_clock``
     - falling edge
     - a port that no level has


Memory BIST
===========
