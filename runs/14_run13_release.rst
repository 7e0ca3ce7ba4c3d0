Run 13: release 1.0 (make signoff from a clean checkout of 8c03469)
=====================================================================

Run 13 is the first run of the RTL in which the merge loop's cache hit maps last (the picks are made
as if the lookup missed, and a hit only cancels them at the table registers). It ran as one
``make signoff`` from a clean checkout on 15 cores, at the Makefile's thread counts, from synthesis
through the ECO round, fill, GDS, the whole sign-off run and the own checks, in about 4 h 15 min.
``make rate-switch-sdf`` ran beside the own checks on the same final database, and
``signoff run --record`` renewed the recorded figures afterwards (``--only size,routing`` and
``--only placement,power,slack,constrained``, each in its own folder).

.. code-block:: text

   cts: full wns -0.6 tns -0.6 hold 8.2
   cts: shift wns 0.0 tns 0.0 hold 9.1
   route: global full wns 0.0 tns 0.0 hold 9.7
   route: global shift wns 0.0 tns 0.0 hold 10.0
   route: detailed, 0 router violations left
   eco: shift before wns 0.0 hold -2.1
   eco: shift, 818 nets changed by the repair
   eco: before wns -48.5 tns -6657.2 hold -3.8
   eco: 333 nets changed by the repair
   eco: 1151 nets changed in both modes
   eco: detailed, 0 router violations left
   eco: after wns -21.4 tns -1037.2 hold 6.9
   SIGNOFF FAIL atp (not signed off): 26 passed; failed: record; open: slack, electrical

.. list-table:: Run 13 against run 11b (SS unless named)
   :header-rows: 1

   * - Figure
     - Run 11b
     - Run 13
   * - Setup after global route, before its repair
     - not in the runs table
     - -80.0 ps (456 endpoints)
   * - Setup after global route and repair
     - -14.0 ps
     - 0.0 ps
   * - Setup on the detailed route, extracted
     - -30.3 ps
     - -48.5 ps (349 endpoints)
   * - Setup, final, ``full``
     - -33.3 ps (132 endpoints)
     - -21.4 ps (138 endpoints, TNS -1.037 ns)
   * - Hold at FF, worst mode
     - +4.9 ps (``shift``)
     - -2.5 ps (``shift``, 1 endpoint)
   * - Slew over 320 ps
     - 2 pins (333.6 ps)
     - none
   * - Core tree, ``full`` / ``shift``
     - 335.3 / 356.4 ps, 52.5 ps skew
     - 350.9 / 353.2 ps, 66.4 ps skew
   * - Cells placed / final without fillers
     - 52,760 / 60,497
     - 53,613 / 61,829
   * - Utilization, final
     - 53.3%
     - 53.8%

Setup
-----

The loop fix did what it was meant to do up to the global route: the tree stage left -0.6 ps and
the global route met setup after its repair, against -10.6 ps and -14.0 ps before it. The detailed
route then lost 48.5 ps. The ECO round repaired that to +0.4 ps on the extracted routes, routed every
net again and ended at -21.4 ps, on the same kind of paths:

.. code-block:: text

   Startpoint: u_merge/item_vpn[14]_reg (rising edge-triggered flip-flop clocked by ck_core)
   Endpoint: insert_data[40]_reg (rising edge-triggered flip-flop clocked by ck_core)
     8    9.3   14.3   28.6  230.6 ^ clkbuf_3_4_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
    15   54.2   49.0   30.2  260.9 ^ clkbuf_4_9__f_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
    30   26.9   30.2   53.3  314.2 ^ clkbuf_leaf_170_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
     9   18.1  233.1  156.7  474.0 ^ u_merge/item_vpn[14]_reg/QN (SDFHx1_ASAP7_75t_L)
   ...
                             -48.5   slack (VIOLATED)

That is the detailed route before the ECO round (the flow's extraction). The launching flop drives 9
loads and 18.1 fF with the one-unit scan flop, at 233 ps of slew and 157 ps of clock to output, and
its clock arrives 60 ps after the capturing flop's. All 30 flops that start a failing path are
SDFHx1, six of them with more than 200 ps of slew at their outputs. The scan step turns every flop into
the SDFH of its drive, and the cell list that every repair uses keeps ``SDF*`` out, so no stage can
size a scan flop. Swapped in place on the extracted routes, SDFHx2, SDFHx3, SDFHx4 (L) and SDFHx4
(SL) take this path from -48.5 ps to -2.0, -1.1, +33.5 and +52.9 ps. A weak driver on a long net also
makes the path follow the wires of each route, which is how a route can lose what the repair before
it had won. The sign-off run's worst path starts at the same flop:

.. code-block:: text

   fail setup/full/SS: -0.021431 ns (at least 0), u_merge/item_vpn[14]_reg/QN to u_merge/head[9][7]_reg/D;
     138 of 19596 endpoints miss, by 1.037 ns in all

Hold, port buffer and tree
--------------------------

.. code-block:: text

   fail hold/shift/FF: -0.002544 ns (at least 0), u_ats_if/cpl_wptr_gray[2]_reg/QN to
     u_ats_if/u_cpl_wptr_sync/sync_meta[2]_reg/D; 1 of 28853 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between: tst_se
   clock_tree: full slow core ck_core 8998 flops insertion 350.9 ps skew 66.4 ps, 9 macro pins at
     273 to 337 ps: MISS insertion 350.9 ps over 350
   clock_tree: shift slow core ck_tst 8998 flops insertion 353.2 ps skew 66.4 ps, 9 macro pins at
     276 to 339 ps: MISS insertion 353.2 ps over 350

The shift-mode ECO repair left the synchronizer input at 10 ps or more of hold, and the full reroute
took 12.5 ps of it. The ``tst_se`` net already had the two test gates' enables (``u_clock_switch/
u_tst_gate`` and ``u_cfg_mux/u_tst_gate``) on its port net after the tree stage, whose shift-mode
repair buffered the scan enables behind two hold buffers and left the gates, which it may not touch,
on the pin. The ``ck_tst`` port buffer of 44bd881 brought the core tree in shift mode within 2.3 ps of
the full-rate tree (21 ps apart in run 11b), but the tree on 8c03469's placement came out 15.6 ps
slower at full rate than run 11b's, with leaves from 265 to 346 ps after the tree stage.

The rest of the sign-off run passed: routing, DRC and LVS clean, equivalence and RTL to netlist,
crossings, gate-level simulation (24 of 24), coverage (1,208 of 1,208 lines, 503 of 503 branches),
mutants (29 of 30, 20 of 20), IR drop (2.7%), slew and capacitance at every corner. The own checks
passed for utilization (53.8%), SLVT share (11.0% of cells), scan shift (8 chains, 9,204 flops, no
wrong bit), four-state reset and the zero-delay rate switch (shortest pulse 500.0 ps, 2,609 packets
out once), and failed for the core tree's insertion. With the routed delays the rate switch sends
every descriptor once at SS and FF (2,758 and 2,595 packets) and holds the switch output's steady low
phase to 472.2 and 486.0 ps, as in run 11b.

What was not run
----------------

The hand-off views and their check ran within ``make signoff`` on this database; their figures are in
the README. Nothing of the ECO round that followed this run (see the README's Open items) is in the
release.
