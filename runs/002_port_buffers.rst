===================================
002 First timing sign-off, ports
===================================

The routed, filled partition was timed by sign-off with its slack, electrical and clocks
checks (``--only slack,electrical,clocks``, 4 cores, 23 minutes). Slack and clocks passed
in every mode and corner:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  clocks       20 of 20 items passed
   figures: setup_slack_ns=0.032572 hold_slack_ns=0.008211 clock_skew_ns=0.026485
            port_skew_ns=0.016673 clock_slew_ps=41.211

The worst setup path starts at ``bist_mode`` and the worst hold path runs from
``time_now[16]`` into the sweep's threshold register at the fast corner. Electrical
failed on one item::

   fail port_buffers: 57 ports meet logic with no buffer or pad between: bist_mode,
   core_rst_n, rb_addr[3], rb_addr[4], rb_addr[5] and 52 more

The placement stage buffered no port, and only the inputs that had needed hold buffers
had a buffer at their pin. The placement stage now buffers every input and output after
global placement. Ports under case analysis are passed over by that command, so the
test ports (``scan_en``, ``test_mode``) get a ``BUFx4`` each.

.. list-table::
   :header-rows: 1

   * -
     - before
     - after (run 003)
   * - ports without a buffer
     - 57
     - 0
   * - setup slack, sign-off
     - 32.6 ps
     - 79.6 ps
   * - hold slack, sign-off
     - 8.2 ps
     - 14.0 ps

The remaining groups of sign-off were not run here.
