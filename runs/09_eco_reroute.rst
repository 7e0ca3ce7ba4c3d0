ECO round on run 9's routed database
====================================

The ECO round of ce9fdc6 was run by hand on run 9's routed database (``BUILD`` pointing at a scratch
folder with a link to ``routed.odb``, ``ROUTE_THREADS=10``), to see whether the full reroute that
replaced run 8's incremental one converges before the stage goes into the chain.

In run 8 the round removed the wires of the 2,437 nets whose pins the repair had changed and called
the detailed router on the rest of the routed design. The router read the guides of every net and
routed all of them over the old wires (288,933 vertical wires in track assignment), went from 0 to
2.3 million violations in its first iteration and stopped with a connectivity error on
``ats_cpl_data[40]``. The round now removes every signal and clock wire once the repair has changed a
net, closes the incremental global route, so that the changed nets get guides, and routes the whole
design again from the guides.

.. code-block:: text

   eco: before wns -22.5 tns -397.8 hold -1.8
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 9 buffers in 17 nets.
   [INFO RSZ-0051] Resized 19 instances: 3 up, 0 up match, 0 down, 16 VT
   [INFO RSZ-0046] Found 327 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 331 hold buffers.
   eco: 735 nets changed by the repair
   eco: detailed, 0 router violations left
   eco: after wns -7.1 tns -9.7 hold 6.9
   [INFO DRT-0267] cpu time = 08:24:19, elapsed time = 00:56:22, memory = 26005.58 (MB), peak = 29332.52 (MB)

.. list-table:: Run 9 before and after the ECO round (flow's extraction, full rate)
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO round
   * - Setup WNS at SS (ps)
     - -22.5
     - -7.1
   * - Setup TNS at SS (ns)
     - -0.398
     - -0.010
   * - Hold WNS at FF (ps)
     - -1.8
     - +6.9
   * - Router violations
     - 0
     - 0 (16,927, 2,360, 1,610, 69, 0 over five iterations)

The reroute converged like the first detailed route of run 9 (17,084 violations after the first
iteration, 0 after seven), in 56 minutes at 10 threads with 29.3 GB at its peak, while another run's
placement and tree stages shared the machine. The round's figures come from the flow's extraction
only: the database was not filled, streamed or signed off, and shift-mode hold and the slew pins were
not measured on it. The round repairs in ``full`` mode alone, so it can't take back shift-mode hold
that its new wires cost.
