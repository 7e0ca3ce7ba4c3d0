Run 54: ``make signoff`` of e79b89f (stopped in detailed route)
================================================================

A clean clone of e79b89f, whose RTL and flow equal 96a4fcc's (run 53), with an empty build folder,
an empty ``HOME`` and only ``PATH``, ``PYTHON_EXE`` and ``FLOW_HOME`` set, ran ``make signoff``
(flow 4 threads, routing 12, sign-off 8). Run 53's build folder was not on this host, so the run
started from synthesis.

Every figure that both runs print is the same: 58,652 cells synthesized, the same four first
buffers twinned, the same tree and global-route figures, and 716,772 um of global route without
overflow. The rebuild repeats run 53 up to detailed route, as the flow's pinned thread counts and
content stamps intend.

.. code-block:: text

   cts: clkbuf_0_clk at 98.1 ps at SS, twin clkbuf_twin_0 (straddling) takes 2 of its 3 loads
   cts: clkbuf_slow_44 at 52.8 ps at SS, twin clkbuf_twin_1 (straddling) takes 3 of its 4 loads
   cts: clkbuf_0_hif_clk at 69.1 ps at SS, twin clkbuf_twin_2 (straddling) takes 1 of its 4 loads
   cts: clkbuf_0_cfg_clk at 46.7 ps at SS, twin clkbuf_twin_3 (straddling) takes 3 of its 8 loads
   cts: full wns -0.2 tns -0.2 hold 7.4
   cts: shift wns 0.0 tns 0.0 hold 9.1
   route: global full wns 0.0 tns 0.0 hold 10.0
   route: shift before repair wns 0.0 hold 8.4
   route: global shift wns 0.0 tns 0.0 hold 10.0

Stage times on this host
------------------------

From the logs' times (the make log started at 15:34):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - synthesis, floorplan, taps, grid, scan, spares
     - 15:40
     - 6 min
   * - global placement, stitching, detailed placement
     - 16:00
     - 20 min
   * - tree stage, full mode (``flow/cts.tcl``)
     - 16:44
     - 44 min
   * - tree stage, shift step
     - 16:52
     - 8 min
   * - global route with both repair rounds, full mode
     - 17:41
     - 49 min
   * - global route, shift step
     - 17:46
     - 5 min
   * - detailed route, iteration 0 (20,169 violations left)
     - 18:34
     - 48 min
   * - detailed route, iteration 1 (2,798 violations left)
     - 19:50
     - 76 min
   * - detailed route, iteration 2 (2,063 violations left)
     - 20:52
     - 62 min
   * - detailed route, iteration 3 (1,544 violations at 50%)
     - killed at 21:06
     - 14 min

Run 53's detailed route took 1 h 24 min in all on the same thread count; here the first three
iterations alone took 3 h 6 min, and the stages before it took about 1.5 to 2 times run 53's
(placement 26 minutes against about 15, the tree stage 52 against about 40, global route 54 against
about 25). The post-route round routes every net again from its global routes
(``flow/eco_route.tcl``), so it costs about a second detailed route. At this host's speed a clean ``make signoff`` of this design would take nine
hours or more up to the sign-off verdict (an estimate: the stages after detailed route scaled from
runs 48 and 53 by the same factor), longer than the time left for it here.

The router was killed by the kernel's out-of-memory killer at 21:06, in iteration 3 (27.5 GB
resident). ``make -n signoff`` had been started in another checkout to read the sign-off recipe;
because that recipe calls ``$(MAKE)``, make ran it, and the sign-off run it started compiled the
bench beside the router. The run would have been stopped within the half hour for lack of time in
any case. It has no routed database, no post-route round, no sign-off result and no own checks of a
final layout. Its build folder holds the databases up to global route with their content stamps.
