Runs 42 and later: the layout of the mended RTL
===============================================

Run 42: run 41's tree with its shift step, through global route
----------------------------------------------------------------

Run 41's tree stage (eaa953d's ``flow/cts.tcl`` on run 39's placement, whose netlist, floorplan and
scan database are byte for byte those of a clean build of eaa953d) was finished with its shift step
and routed globally (4 threads, 12 for routing). The shift step took 120 hold buffers:

.. code-block:: text

   cts: shift wns 0.0 tns 0.0 hold 10.0
   route: global full wns -17.4 tns -222.7 hold 10.0
   route: shift before repair wns 0.0 hold 7.7
   route: global shift wns 0.0 tns 0.0 hold 10.0

``make check-clock-tree`` and ``make check-clock-slew`` on copies of the tree stage's and the global
route's databases (placement and global-route estimates) pass. At SS:

.. code-block:: text

   tree stage   clock_tree: full slow core ck_core insertion 326.4 ps skew 52.9 ps over 9017 flops (273.5 to 326.4 ps, 52.9 ps) and 11 macro pins (278.2 to 293.1 ps)
   tree stage   clock_tree: shift slow all ck_tst insertion 334.7 ps (no limit) skew 52.9 ps over 9420 flops (281.8 to 334.7 ps, 52.9 ps) and 12 macro pins (286.5 to 308.8 ps)
   global route clock_tree: full slow core ck_core insertion 327.0 ps skew 53.9 ps over 9017 flops (277.1 to 327.0 ps, 49.9 ps) and 11 macro pins (273.1 to 289.0 ps)
   global route clock_tree: reduced slow core ck_eco insertion 329.2 ps skew 53.9 ps over 9017 flops (279.3 to 329.2 ps, 49.9 ps) and 11 macro pins (275.3 to 291.2 ps)
   global route clock_tree: shift slow core ck_tst insertion 335.1 ps skew 53.9 ps over 9017 flops (285.2 to 335.1 ps, 49.9 ps) and 11 macro pins (281.2 to 297.1 ps)
   global route clock_tree: shift slow all ck_tst insertion 335.1 ps (no limit) skew 53.9 ps over 9420 flops (285.2 to 335.1 ps, 49.9 ps) and 12 macro pins (281.2 to 302.7 ps)

With the shift step's delays on the test muxes, the ``shift ... all ck_tst`` lines that run 41 read
without them are within the limit. Global route used 675.8 mm without overflow (M2 38.9%, M3 29.3%).
Its repair ended at +0.049 ps on its own estimate; after the incremental route the worst path reads
-17.4 ps at SS, ``pf[48]_reg`` to ``u_merge/state[4][1]_reg``, where a placement buffer (BUFx10 at
x = 90.9 um) drives 18 loads at x = 110 to 157 um and the next buffer's input arrives 233.7 ps after
its own. Run 34 went into its post-route round at -35.2 ps and ended at +12.7 ps, so the tree was
taken to the clean build unchanged.
