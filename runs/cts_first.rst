First clock tree trial
======================

The clock tree stage ran once on the placement of run c in the placement
record, at SS and FF. It built the register tree, moved macro clock pins up
the tree until they led their input flops, and hung the gates that clock only
port registers nearer the root. The stage is not sound yet.

Report lines::

  CTS macro u_banks.g_bank\[4\].u_sram.u_ram/clk leads its input flops by 45.6 ps at FF
  CTS macro u_failover.g_buffer\[0\].u_buffer.u_ram/clk leads its input flops by 0.0 ps at FF
  CTS 360 port registers, 5 clock gates with port registers alone
  CTS 359 registers on port gates, mean insertion 914.4 ps at SS, target 300 ps
  TIMING cts wns -294.7 ps tns -26684.1 ps hold -374.5 ps (setup uncertainty includes a 35 ps stage margin)
  122.9         network latency u_ack.g_port[3].u_queue.port_data[14]$_DFF_P_/CLK
         1046.6 network latency u_banks.spill_bank2[2]$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (run c)
     - Clock tree trial
   * - WNS at SS with margin
     - +91.9 ps
     - -294.7 ps
   * - TNS
     - 0
     - -26,684 ps
   * - Worst hold
     - -7.9 ps (ideal clocks)
     - -374.5 ps
   * - Latency at registers, SS
     - ideal
     - 122.9 to 1046.6 ps

Diagnosis:

- The tree is far too deep: up to 1,047 ps of latency at SS where about
  300 ps is planned. Hanging the port gates near the root then opened 900 ps
  of skew between port registers and the core, which gives the hold misses
  (``port_data`` to ``write_pointer`` in the acknowledgment queues).
- The worst setup paths run from ``ack*_valid`` straight to the enable of the
  queue's clock gate (``u_data_gate``), so an input port is not registered
  before it gates a clock.
- The two fill staging buffers have no flop straight at their inputs, so
  their lead was not measured (0.0 ps).
- The bank, tag and slot-state macros reached leads of 45.6 to 209.7 ps at
  FF.

Next: bound the tree's depth (buffer distance and cluster size, M5 clock
wires), build the port branch as its own shallow tree before the register
tree rather than moving gates afterwards, and register ``ack*_valid`` ahead of
the gate enable. Routing and sign-off were not run.
