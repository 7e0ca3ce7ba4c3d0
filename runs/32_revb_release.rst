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

Run 43: ``make signoff`` from a clean checkout of eaa953d
--------------------------------------------------------

A clean clone of eaa953d with an empty build folder, an empty ``HOME`` and only ``PATH`` and
``PYTHON_EXE`` in the environment ran ``make signoff`` (flow 4 threads, routing 12, sign-off 8).
Its netlist, placed DEF and tree database are byte for byte those of run 42; its global route
gives run 42's figures.

.. code-block:: text

   route: global full wns -17.4 tns -222.7 hold 10.0
   route: global shift wns 0.0 tns 0.0 hold 10.0
   route: detailed, 0 router violations left
   eco: shift before wns 0.0 hold -6.8
   eco: shift, changed nets unwired, hold -5.1
   eco: before wns -48.0 tns -6055.6 hold 2.7
   eco: ck_hif before sizing, worst 49.4 ps at TT at u_ats_if/u_cpl_ram/u_write_gate/u_icg/GCLK, 0 of 417 pins over 55 ps
   eco: 1686 nets changed in both modes

Detailed routing left no violation at 552.8 mm. The post-route round started from -48.0 ps at SS
(run 34: -35.2 ps); its setup repair reached +30.1 ps on the extracted parasitics with 264 cells
resized (199 of them to a faster flavour) and 12 hold buffers, and no ``ck_hif`` driver needed
sizing.

The rest of the round undid that. The changed nets were routed again with every other net, as the
round then did, and the result read 94 ps worse than the repair's own estimate:

.. code-block:: text

   eco: 878 nets changed by the repair
   eco: detailed, 0 router violations left
   eco: after wns -63.6 tns -2919.3 hold -1.1
   SIGNOFF FAIL atp (not signed off): 26 passed; failed: slack, electrical, record; ...
   fail setup/full/SS: -0.063583 ns (at least 0), u_lookup/u_way3/u_macro/rd_out[92] to insert_data[4]_reg/D; 123 of 19910 endpoints miss, by 2.919 ns in all
   fail hold/full/FF: -0.001083 ns (at least 0), u_merge/g_page[0].page_pasid[3]_reg/QN to u_merge/item_vpn[28]_reg/SI; 1 of 19860 endpoints miss
   fail slew/full/SS: 37 pins over; worst _52788_/A 0.473 ns (at most 0.32), _53944_/A 0.4727 ns (at most 0.32)

Every other check of the sign-off passed, and so did every own check on the final layout: the core
tree reads 325.3 / 328.1 / 333.1 ps at SS with 51.6 / 51.6 / 51.5 ps over every sink (macro pins
273.7 to 293.0 ps, flops 274.9 to 325.3 ps), clock-path slew at most 50.1 ps at TT, utilization
54.2%, SLVT 10.6%, scan 8 chains of 9,361 flops, rate switch, 4-state reset, spare reach and the
hand-off views. ``record`` failed on the moved figures (wire length 551.1 mm against 518.1 mm).

Three causes were found on the databases of the run.

* The slew misses are two placement-buffer nets (``net8462``, a BUFx10 driving 21 loads over 76 um,
  and ``net5799``, 36 loads). They were already over the limit at global route (up to 530 ps
  estimated at SS) and routed (457 ps), and neither repair of the post-route round touched them.
  On a copy of the global route's database, one more ``repair_design`` after the timing repair
  found 18 such nets and cleared them, and setup rose from -17.4 to -4.0 ps: the timing repair's
  buffer removal and hold buffers had left them behind the first design repair.
* The setup repair of the post-route round reads the nets that it changes with global-route
  estimates, and the round then routed every net again, so each run's routing noise (30 to 50 ps in
  runs 11 to 13) came on top of the estimate. The round routed the whole design because its
  sessions extract the database in place, which drops the router's patches.
* The worst path launches at way 3, whose clock gate sits behind two of the tree stage's hold-back
  buffers (40 ps). The tree stage reads the latest flop 32 ps later than the final layout does
  (357 against 325.3 ps), so its 60 ps reach held the macros back further than the 80 ps limit
  needs.

Global route now repairs in two rounds, each a design repair and a timing repair, with 20 ps of
setup margin, and the tree stage holds a macro back only while it is more than 75 ps ahead of the
latest flop (runs 44 and 45 below). The post-route round is not changed yet.

Runs 44 and 45: the new global route and tree stage on run 43's databases
-------------------------------------------------------------------------

Run 44 ran the two-round ``flow/route.tcl`` on run 43's tree database (``cts.odb``). Its second
round found 14 slew misses left by the first round's timing repair and mended them with 18 buffers.
On the global-route estimate at SS:

.. code-block:: text

   run 43  route: global full wns -17.4 tns -222.7 hold 10.0   61 pins over 320 ps, worst 530 ps
   run 44  route: global full wns 0.0 tns 0.0 hold 10.0        worst slack +20.1 ps, no pin over the limit

The cost is 78 cells and 11.8 um2 of cell area. Run 45 ran the tree stage with the 75 ps reach on
run 43's placement and then the same global route. Five hold-back buffers were placed instead of
eight, way 3's gate moved from 307 to 292 ps and the parking bank 0's from 298 to 282 ps at the
tree stage, and ``make check-clock-tree`` passes on copies of both databases:

.. code-block:: text

   tree stage   clock_tree: full slow core ck_core insertion 326.4 ps skew 64.2 ps over 9017 flops (273.5 to 326.4 ps, 52.9 ps) and 11 macro pins (262.2 to 293.1 ps)
   global route clock_tree: full slow core ck_core insertion 326.8 ps skew 69.0 ps over 9017 flops (276.8 to 326.8 ps, 50.0 ps) and 11 macro pins (257.8 to 287.5 ps)
   global route worst slack +19.9 ps at SS (estimate), no pin over the slew limit, 670.6 mm

Neither run went on to detailed routing. Both are judged on estimates, and the post-route round
that lost 94 ps in run 43 is not changed by them.

Run 46: the post-route round with only the changed nets routed again (stopped)
------------------------------------------------------------------------------

On a copy of run 43's routed database, a post-route round that extracts in sessions of its own and
reads the SPEF in the sessions that edit (so that the router's patches stay on every other net)
repeated run 43's repair figures exactly (``eco: before wns -48.0``, 878 nets changed) and unwired
only the changed nets. The detailed router then read every guide and worked the whole die: its first
iteration took 35 minutes, as long as a full reroute, and ten minutes into the second it stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin dma_cmd\[114\]_reg/D does not have access point

``dma_cmd[114]_reg`` was not changed; a new or resized cell beside it took the access point that its
kept wire used. With the nets of every cell beside a changed one unwired as well (8,287 nets), the
first iteration ended with 16,794 violations, more than run 43's full reroute (13,938), and the run
was then stopped by the out-of-memory killer (25.9 GB) when a CI run started beside it. No figure of
the routed result exists. The scripts are not in the flow, and the post-route round stays as run 43
ran it.

Run 47: threshold-voltage swaps on run 43's rerouted database
-------------------------------------------------------------

Run 43's setup misses sit on paths whose cells are mostly of the regular and low flavours, and the
flavours of an ASAP7 cell differ only in the implant layer: pins and obstructions are the same, so a
swap needs no new wire. A new stage, ``flow/eco_vt.tcl``, reads the rerouted database one mode a
session, extracts it, moves each cell of the paths under 10 ps of setup slack one flavour faster,
moves cells of the paths under 2 ps of hold slack one flavour slower, and undoes a swap that takes
the other check below its floor (hold 2 ps, setup 4 ps). Flops, clock gates, macros and dont_touch
cells keep their flavour: in a first try on run 43's routed database a flop moved to a slower flavour
changed the load on its clock net and hold elsewhere fell from -2.0 to -10.9 ps. Two passes over
``full``, ``reduced`` and ``shift`` choose the swaps, and ``flow/eco_vt_apply.tcl`` applies them
to the database, ahead of any extraction.

On a copy of run 43's ``eco.odb`` (4 threads):

.. code-block:: text

   vt: full, before wns -63.6 hold -1.1, 0 swaps read, 40 slew and capacitance violations
   vt: full, round 0, setup: 147 faster, 0 undone, wns -1.2 hold -1.1
   vt: full, round 0, hold: 7 slower, 1 undone, wns -1.2 hold 3.1
   vt: full, round 1, setup: 5 faster, 0 undone, wns 3.0 hold 3.1
   vt: full, after wns 3.0 tns 0.0 hold 3.1, 159 swaps, 159 changed in this mode
   vt: reduced, after wns 148.5 tns 0.0 hold 3.1, 159 swaps, 0 changed in this mode
   vt: shift, after wns 570.4 tns 0.0 hold 3.1, 159 swaps, 0 changed in this mode
   vt: 159 swaps applied

The 159 cells went to LVT (104) and SLVT (55). Setup stops at +3.0 ps because no cell on the paths
under 10 ps is left to swap: the others are SLVT already, flops or clock cells. The whole sign-off run on the finished
layout (fill, GDS) passes ``slack`` (66 of 66), ``lvs``, ``drc``, ``equiv``, ``gatesim``,
``routing`` and ``parasitics``; at SS in ``full`` setup is +3.0 ps, and hold +3.1 ps at FF, as the
stage read them. ``electrical`` fails on run 43's 37 pins over the slew limit, which the stage does
not touch (two placement-buffer nets that global route now repairs, run 44). The 40 slew and
capacitance violations are the same before and after the swaps.

The stage now runs after the post-route round (``make eco-vt``), and the finish stage reads its
database. Run 47 is not a release: its layout is run 43's with the swaps, and the swaps cover only
what the rerouting lost there.

Run 48: ``make signoff`` from a clean checkout of 10a8632
--------------------------------------------------------

A clean clone of 10a8632 (the waiting-chain mend and the threshold-voltage stage) with an empty
build folder, an empty ``HOME`` and only ``PATH`` and ``PYTHON_EXE`` ran ``make signoff`` (flow 4
threads, routing 12, sign-off 8). Synthesis gave 55,379 cells (run 43: 53,024). The tree stage and
global route passed ``make check-clock-tree`` on copies of their databases: 332.0 / 333.4 / 339.0 ps
of insertion and 56.9 ps over every sink at the tree stage, 327.8 / 329.0 / 334.3 ps and 58.3 ps at
global route, 700.1 mm without overflow.

.. code-block:: text

   route: global full wns 0.0 tns 0.0 hold 10.0        (+20.4 ps on the estimate)
   route: detailed, 0 router violations left           (53 min)
   eco: shift before wns 0.0 hold -2.0
   eco: before wns -34.4 tns -499.9 hold 5.6
   eco: 1449 nets changed in both modes
   eco: detailed, 0 router violations left
   eco: after wns 0.0 tns 0.0 hold 7.3                 (+13.6 ps)
   vt: full, before wns 13.6 hold 7.3, 0 swaps read, 0 slew and capacitance violations
   vt: 0 swaps applied

The post-route round started 13.6 ps nearer zero than run 43's and ended at +13.6 ps after the
reroute, so the threshold-voltage stage had nothing to do. The sign-off run passed every check but
``record``, whose figures were still run 35's (cells 55,379 against 52,534, wire 575.6 against
518.1 mm, timed endpoints 70,833 against 68,786, excepted endpoints 817 against 831). At SS setup
is met by 13.6 ps, and hold by 5.4 ps at FF. A ``signoff run --record`` on the same layout wrote the
new figures and reported ``SIGNOFF PASS``, 28 passed.

The own checks: the tree check passes (core insertion 335.7 / 337.8 / 343.3 ps at SS, 62.3 ps over
every sink in ``full`` and 62.2 ps in ``shift``), utilization 55.2% (54.8% without spares), SLVT
13.0% of cells, the scan shift of all 8 chains and the four-state reset pass. The clock-path slew
check fails:

.. code-block:: text

   clock_slew: full typical core ck_core worst 58.5 ps at clkbuf_slow_63/A over 11631 pins, sinks 37.7 ps at u_context/u_ram_hi/u_macro/rclk, limit 55.0 ps (own): MISS at 5 of 11631 pins, 0 of them sinks
   clock_slew:   58.5 ps at clkbuf_slow_63/A (inner)
   clock_slew:   58.0 ps at clkbuf_slow_43/A (inner)
   clock_slew:   56.6 ps at clkbuf_slow_2/A (inner)
   clock_slew:   55.8 ps at clkbuf_0_clk_regs/A (inner)
   clock_slew:   55.5 ps at clkbuf_1_0_0_clk/A (inner)

The hand-off views and their check pass, and so does the spare reach. The rate-switch netlist
simulations fail: at zero delay the run passed its 900 s limit, and with the routed delays at SS
and FF the outputs turn unknown at 653.7 ns (the testbench prints its time in units of 10 fs):

.. code-block:: text

   rate: ERROR at 65372000 ps: dsc_credit is unknown
   rate: descriptors 16 opens and 32 packets sent, 0 packets out in full (0 in two parts), 0 commands, 16 ATS requests
   rate: STAT_DESC 48, STAT_CMD x, core cycles 111414, simulated 146833 ns

They passed on run 43's netlist, before the waiting-chain mend. A four-state RTL simulation with the
same testbench fails the same way: ``retry_held`` in the parking unit has no reset, the merge unit
now reads it every cycle through ``head_match``, and once the table is full the first retry turns
``retry_full`` unknown for good. Loaded with fixed values after reset (all zeros, all ones and one
pattern), the unchanged RTL passes.

Four of the pins are the loads of ``clk_regs``, which runs about 75 um from
``clkbuf_regs_1_ck_core`` (BUFx16f, beside the rate switch at the south edge) to four BUFx24 near
the middle of the core; the fifth is on ``clknet_0_clk`` (about 100 um). At global route the same
check passed, so detailed routing made these trunks slower than their estimate. The post-route
round sized only the ``ck_hif`` drivers.

Run 49: every tree's drivers sized in the post-route round (stopped)
--------------------------------------------------------------------

The post-route round now sizes the drivers of every clock tree on the routed wires, and a trunk
driver with no free site beside it takes a BUFx24 all the same and is moved by the round's detailed
placement (f0d2bd7). Run 49 started from run 48's routed database (the stages before it have the
same inputs). Its sizing on that database:

.. code-block:: text

   eco: clock before sizing, worst 58.1 ps at TT at clkbuf_slow_63/A, 4 of 11862 pins over 55 ps
   eco: clock clkbuf_regs_1_ck_core BUFx16f_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL, stage 58.1 -> 57.4 ps at TT (59.7 -> 58.0 at SS), stage above 12.4 -> 12.4 ps
   eco: clock clkbuf_0_clk BUFx16f_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL, stage 54.7 -> 53.7 ps at TT (56.8 -> 55.3 at SS), stage above 12.4 -> 12.4 ps
   eco: clock clkbuf_0_hif_clk BUFx16f_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL, stage 54.7 -> 53.8 ps at TT (56.8 -> 55.2 at SS), stage above 12.8 -> 12.8 ps
   eco: clock after sizing, worst 57.4 ps at TT at clkbuf_slow_63/A, 3 of 11862 pins over 55 ps

A larger driver takes ``clk_regs`` down by only 0.7 ps, so that net's slew is set by its wire and
its four BUFx24 loads, not by its driver. Sizing alone will not close it: the trunk needs its
loads closer to the driver, a shorter or wider route, or smaller loads, which belongs to the tree
stage. Run 49 was stopped in its reroute once these figures were known.
