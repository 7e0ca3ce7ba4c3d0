Runs 24 and 25: release 1.3 from a clean checkout, and the patched bench's new tests
=====================================================================================

Run 24 is ``make signoff`` from a clean checkout of da4eafc with an empty build (``build`` a link
to an empty folder) and an empty ``HOME``, on this host with the flow's pinned thread counts. make
built release 1.2 from the committed files, signed it off with ``signoff/atp.toml``, ran every own
check on that layout, and then ran ``make eco-signoff``: the patched copy of the sources, the ECO
stages on the release 1.2 database it had just built, the sign-off of the ECO layout with
``signoff/atp_eco.toml`` and every own check on the ECO layout.

Release 1.2, rebuilt
--------------------

The synthesized netlist is the one of runs 17 to 19 (SHA-256 ``cb0815e380c7a64c``), and every stage
output compared with run 19's is equal byte for byte: ``floorplan.odb``, ``pdn.odb``, ``scan.odb``,
``placed.odb``, ``cts.odb``, ``route.guide``, ``final.def`` (``e9e14ae923eb51b2``) and ``final.v``
(``ebff1837f8460fcc``). The global-route and detailed-route databases differ by 28 bytes in size
while their logs and the guides are equal, and the final DEF and netlist that follow them are equal.
The stage lines are those of run 19, among them ``eco: before wns -49.4 tns -4577.4 hold 7.8`` and
1,496 nets changed in both modes.

The sign-off run (about 18 minutes) ended ``SIGNOFF PASS atp: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, with every figure equal to run 19's but the RTL simulation time,
and ``record`` compared 21 of 21 items. The own checks gave run 18's figures: core tree at SS 333.3 /
334.1 / 335.4 ps in ``full`` / ``reduced`` / ``shift`` with 50.8 ps of skew, every ``ck_tst`` flop
50.8 / 49.7 ps at SS / FF, utilization 53.7%, SLVT 6,917 of 61,463 cells (11.3%), scan shift through
8 chains and 9,204 flops with no wrong bit, the rate switch at zero delay with no pulse under 500 ps
and 2,609 packets out once, four-state reset pass (and the planted fault found), and the views within
1.6 ps of the layout's own timing.

The ECO
-------

The ECO stages took 12 minutes, and their lines are those of run 22:

.. code-block:: text

   eco: prefetch_off_q on clknet_3_5__leaf_cfg_clk, its synchroniser on clknet_leaf_52_clk_regs
   eco: u_regs\/prefetch_off_q_reg stitched ahead of cfg_rdata\[22\]_reg
   eco: prefetch_off_reg stitched ahead of u_predictor\/last_page3\[3\]_reg
   eco: 19 cells added, 46 nets changed
   eco: 19 of 19 new cells moved to clear sites, at most 7.56 um
   eco: shift hold before repair -30.8 ps on 78 endpoints of changed nets, -30.8 ps in the design
   eco: shift hold after repair 9.8 ps on the changed nets, 4 buffers
   eco: 4 of 23 new cells moved to clear sites, at most 2.38 um
   eco: 505523 fill cells kept, 108 displaced by new cells, 16 new
   eco: 61856 nets held as 1363906 special shapes, 50 nets to route
   eco: detailed, 0 router violations left, 0 antenna violations
   eco: wires of 50 changed nets copied
   gds: 209 cells, 1298930 instances in atp, 0 errors

The ECO's ``final.def`` (``09d11a5059cd1bc3``), ``final.v`` (``5b9c5e42c5ef41d6``) and the routes of
the changed nets equal those of runs 22 and 23. The intermediate ``placed.odb`` (878 bytes) and ``hold.odb``
differ from run 23's in the numbering of internal database objects, not in size, and every text output
that follows them is equal.

The sign-off of the ECO layout (26 minutes) ended ``SIGNOFF PASS atp_eco: 30 passed; not applicable:
antenna, rebuilt, levels, faults``, with every figure equal to run 23's but the RTL simulation time:
``frozen`` 0 changes to ports, pins, pin order, outline, placement and clock tree, ``goals`` 23 cells
added and 50 nets routed again against 40 and 60, setup +17.6 ps at SS in ``full`` and hold +5.3 ps
at FF, clock-path slew 59.7 ps at TT, mutants 29 of 30 and 20 of 20 on the bench of da4eafc, and
``record`` 21 of 21 items within 2% of run 22's figures.

The flow's own timing of both layouts on extracted parasitics (``make eco-reports``) gives the
predictor's 254 register inputs 52.1 ps of setup in ``full`` on release 1.2 and 52.0 ps on the ECO
layout; the 59 endpoints on changed nets 63.5 ps of setup and 13.7 ps of hold, and the 38 data pins
on the two rerouted leaves 63.5 ps and 12.7 ps, as in run 22.

.. list-table:: Own checks of run 24 on both layouts
   :header-rows: 1

   * - Check
     - Release 1.2
     - ECO layout
   * - Core tree at SS, ``full`` / ``reduced`` / ``shift``, skew
     - 333.3 / 334.1 / 335.4 ps, 50.8 ps (8,998 flops)
     - 333.4 / 334.1 / 335.5 ps, 50.8 ps (9,000 flops)
   * - ``ck_cfg`` tree at SS, ``full`` / ``shift``
     - 114.9 / 303.1 ps, 66 flops
     - 115.0 / 303.3 ps, 67 flops
   * - ``ck_hif`` tree at SS, ``full`` / ``shift``
     - 313.4 / 331.9 ps
     - 313.4 / 331.9 ps
   * - Every ``ck_tst`` flop in shift, SS / FF
     - 50.8 / 49.7 ps (9,264 flops)
     - 50.8 / 49.7 ps (9,267 flops)
   * - Utilization, SLVT share
     - 53.7%, 6,917 of 61,463 cells (11.3%)
     - 53.8%, 6,917 of 61,486 cells (11.2%)
   * - Scan shift, final netlist
     - 8 chains, 9,204 flops, 0 wrong
     - 8 chains, 9,206 flops, 0 wrong
   * - Rate switch, zero delay
     - no pulse under 500 ps, 2,609 packets out once
     - no pulse under 500 ps, 2,609 packets out once
   * - Four-state reset
     - pass (planted fault found)
     - pass on the patched RTL, ``ck_core`` running and stopped
   * - Views
     - pass, within 1.6 ps of the layout's timing
     - pass, within 1.6 ps; LEF byte for byte release 1.2's

``make rate-switch-sdf`` is not part of ``make signoff``. It ran on the ECO layout of runs 22 and 23,
which is the same layout, with the SDF of each corner (``NETSIM_DB`` and ``NETSIM_NETLIST`` of the
ECO build), and gave release 1.2's figures: every descriptor out once (2,598 packets at SS, 2,418 at
FF, 10 switches each way under traffic), a steady low phase of 472.2 ps at SS and 485.8 ps at FF at
the switch output, which is the open item of release 1.2, no handover pulse narrower than the steady
ones, and gate enable margins of at least 44.5 ps of hold and 868.2 ps of setup.

Run 25: the patched bench's new tests
-------------------------------------

A second draw of mutants (``--seed 2``) had caught 23 of 30 and 17 of 20 on the patched bench of
da4eafc. 1b815a7 adds directed tests to the patched bench (``eco/tb.patch``) for six of the ten
survivors, in four of the existing runs, and a run of ``rst_hif_n`` alone with ``prefetch_off`` at 1
under traffic:

The four that survive were judged by reading the RTL, not by a proof; sign-off's mutant analysis did
not prove them equivalent.

.. list-table:: Seed-2 survivors on the patched bench of da4eafc
   :header-rows: 1

   * - Mutant
     - Now
   * - ``u_regs.u_cfg_core_reset.reset_meta`` stuck at 1
     - caught by ``register_values``: a ``STATUS`` read on the second ``ck_cfg`` edge after
       ``rst_core_n`` rises still shows ``core_in_reset``, and the read on the third no longer
   * - ``pf[37]`` stuck at 1 in the PASID compare of pending entry 12
     - caught by ``pending_table``: pages pending after 0, 4, 8 or 12 fillers, prefetched by another
       message under the same PASID (dropped and counted) and under one a bit apart (requested)
   * - ``tst_se`` inverted at the clock switch's test gate
     - caught by ``crossing`` with ``+tst_clock``, where ``ck_tst`` runs on its own phase in
       functional operation
   * - ``pf.size == s3.hint`` stuck at 1
     - caught by ``pending_table``: a 2 MB prefetch and a 4 KB demand miss inside it, one to three
       admissions apart
   * - ``credits_last[6]`` stuck at 0
     - caught by ``register_values``: ``DMA_CREDITS`` of 85, 170 and 255 with the DMA engine holding
       its credits, at both rates
   * - ``!fill_stall`` stuck at 1
     - caught by ``pending_table``: every pending entry taken while a stream of hits arrives at one
       per cycle, and a new miss must be requested before the stream ends
   * - reset value of ``u_merge.drain_delay_valid``
     - survives: the extra drain end after reset clears a ``chain_live`` bit that is still 0
   * - ``walk_done`` value stuck at 0
     - survives: merge never hands parking a walk that starts empty (the coverage exclusion)
   * - ``s1_valid`` stuck at 1 in ``retry_flight``
     - survives: the terms differ only in the cycle after a reset edge, while the registers they
       feed are still in reset
   * - ``wr_valid`` stuck at 1 in ``wait_coming``
     - survives: as above

In run 25's seed-2 draw each of the six fails the run that holds its new test, with the message of
that test, except ``!fill_stall``, which the draw records as caught by the ``rst_hif_n`` run (by its
check that prefetches were in flight at the reset); repeated from its command file with the
``pressure`` run's plusargs, it fails the fills-under-hits case twice. The
``rst_hif_n`` run failed on a copy of the core that ignores the bit after a ``ck_hif`` reset
(``STAT_PF_DROPPED`` rose by 26 at reduced rate and 52 at full rate).

Run 25 is ``signoff run signoff/atp_eco.toml`` of 1b815a7 in parts, on the ECO netlists of run 22
(equal to run 23's):

.. code-block:: text

   PASS  bench        19 of 19 items passed, 139 s
   PASS  coverage     5 of 5 items passed, 219 s
   PASS  gatesim      24 of 24 items passed, 519 s
   PASS  mutants      2 of 2 items passed, 400 s      (default draw: 30 of 30, 20 of 20)
   PASS  mutants      2 of 2 items passed              (--seed 2: 28 of 30, 18 of 20)

The 12 runs took 5.8 s together when repeated one after another from their command files. Coverage
stays at 1,210 of 1,210 lines and 503 of 503 branches. In the default draw mutant 24 (the S1 term of
the retry-in-flight check), a survivor of release 1.2's bench, is now caught by the ``rst_hif_n`` run,
but only by its check that prefetches were in flight at the reset: with the mutant none were, a
difference in timing that the specification leaves free. Release 1.2's bench is locked and keeps its
23 of 30 and 17 of 20 in the seed-2 draw. Run 25 is not a whole sign-off run, and the new bench has
not run in a ``make signoff`` yet.
