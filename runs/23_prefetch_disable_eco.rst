Runs 22 and 23: the prefetch-disable ECO on release 1.2's layout
================================================================

Run 22 is ``make eco-layout`` at a1d7363 in a copy of run 19's build, whose release 1.2 stages were
current by their content stamps, so make started at the ECO: the patched copy of the sources, the
resynthesis of the patched RTL (the equivalence reference), and the ECO stages on release 1.2's final
database. Sign-off then ran on the ECO layout with its own configuration (``signoff run
signoff/atp_eco.toml -j 8 --record``), and the own checks ran on the same layout (``make
eco-checks``, its parts started by hand side by side). The stages were tried three times on the way,
and each miss is below.

Stage lines
-----------

.. code-block:: text

   eco: leaf clknet_3_5__leaf_cfg_clk, 8 flops near, setup 749.7 hold 47.7 slew 12.6 ps
   eco: leaf clknet_leaf_52_clk_regs, 8 flops near, setup 68.3 hold 58.6 slew 15.8 ps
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

The leaf lines are two of the 8 ``ck_cfg`` and 22 core leaves that were weighed; the chosen core leaf
is the one of ``u_predictor/packet_below3_reg`` itself. The only hold miss before the repair was the
new crossing, ``u_regs/prefetch_off_q_reg`` into ``u_regs/u_prefetch_off_sync/sync_meta_reg`` in
``shift`` at FF, as the review of the ECO predicted (E2). The router routed 677 um of wire for the 50
nets.

Sign-off
--------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  lvs          7 of 7 items passed, 277 s
   PASS  slack        66 of 66 items passed, 768 s
   PASS  mutants      2 of 2 items passed, 1095 s
   PASS  drc          3 of 3 items passed, 968 s
   PASS  rtl          7 of 7 items passed, 1057 s
   PASS  clocks       27 of 27 items passed, 1220 s
   PASS  routing      5 of 5 items passed, 1334 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` reads 23 cells added (19 of logic and flops, 4 hold buffers; fill is not compared), 0
removed, 0 resized, 0 moved and 50 nets routed again, against the goals of 40 and 60 set from the
estimate before the first run. Its clock-tree item allows the three new flops. ``equiv`` proves every
compare point against the resynthesis, and ``rtl`` all but 4 of 30,067 against the patched RTL (the
same four ``u_merge.prefetch`` registers as release 1.2, on 64 random runs of 20,000 cycles).
Coverage is 1,210 of 1,210 lines and 503 of 503 branches, mutants 29 of 30 (mutant 24 of release 1.2
survives again) and 20 of 20 control mutants. The patched bench runs 12 runs with three added cases
in 5.1 s of simulation. The clock-path slew at TT is 59.7 ps against 60 ps, as in release 1.2, since
no ``ck_hif`` wire moved. The DRC deck ran on 72 of the die's 360 windows, as for release 1.2; the
windows over the ECO cells are among them, as the first attempt's markers there show.

.. list-table:: Worst slack of release 1.2 (run 19) and of the ECO layout (run 22), sign-off (ps)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - ``full``
     - +17.6 / +17.6
     - +5.3 / +5.3
   * - ``reduced``
     - +171.1 / +171.1
     - +5.3 / +5.3
   * - ``shift``
     - +833.8 / +833.5
     - +5.3 / +5.3

The worst paths are the same paths as in release 1.2, so none of them runs through the ECO's cells or
rerouted nets.

The flow's own timing on extracted parasitics (``make eco-reports``) gives the predictor's 254
register inputs, the loop's endpoints among them, a worst setup slack of 52.1 ps in ``full`` on release
1.2 and 52.0 ps on the ECO layout (E1); the endpoints on the changed nets 63.5 ps of setup and 13.7 ps
of hold, and the 38 data pins of the flops on the two rerouted leaves 63.5 ps of setup and 12.7 ps of
hold (E3).

.. list-table:: Own checks on the ECO layout (run 22) against release 1.2 (run 18)
   :header-rows: 1

   * - Check
     - Release 1.2
     - ECO layout
   * - Core tree at SS, ``full`` / ``reduced`` / ``shift``, skew
     - 333.3 / 334.1 / 335.4 ps, 50.8 ps
     - 333.4 / 334.1 / 335.5 ps, 50.8 ps (9,000 flops)
   * - ``ck_cfg`` tree at SS, ``full`` / ``shift``
     - 114.9 / 303.1 ps, 66 flops
     - 115.0 / 303.3 ps, 67 flops
   * - ``ck_hif`` tree at SS, ``full`` / ``shift``
     - 313.4 / 331.9 ps
     - 313.4 / 331.9 ps
   * - Every ``ck_tst`` flop in shift, SS / FF
     - 50.8 / 49.7 ps
     - 50.8 / 49.7 ps (9,267 flops)
   * - Utilization, SLVT share
     - 53.7%, 11.3% of cells
     - 53.8%, 11.2% of cells (6,917 of 61,486)
   * - Scan shift, final netlist
     - 8 chains, 9,204 flops, 0 wrong
     - 8 chains, 9,206 flops, 0 wrong
   * - Rate switch, zero delay
     - no pulse under 500 ps, 2,609 packets out once
     - no pulse under 500 ps, 2,609 packets out once
   * - Four-state reset (patched RTL)
     - pass
     - pass, ``ck_core`` running and stopped

Attempts
--------

The first layout (the cells where the detailed placer put them) failed LVS with three shorts:
``_00049_`` into ``prefetch_off_reg``, ``_43922_`` into ``u_regs/prefetch_off_q_reg``, and ``_37159_``
to ``net14890`` through the latter flop's M2 pin. Release 1.2's M2 wires ran over the fill where the
placer put the flops, and ASAP7's flops have pins and obstructions on M2. The router never reported
it, because both shapes are fixed for it. ``eco/clear.py`` now moves every new cell to the nearest
free site where no held wire touches its pins or obstructions on M1, V1 and M2 (19 of 19 moved, at
most 7.56 um). Its first version kept only one row segment per row height, while the macros cut the
rows, so it found no site in the north-west; that was fixed before any layout was made with it.

The second layout failed the DRC deck with four corner-to-corner spacings of 18 nm against 20 nm
(M2.S.6 at 99.89, 4.53 and M3.S.6 at 105.36, 5.23, 105.04, 3.30 and 106.01, 2.53), each between a
changed net and a held wire's end. The held wires had been made special with shape type NONE, for
which the router extends every segment by half its width at both ends, so a corner looked to it like
a side-by-side run at the legal 18 nm. A rule of twice the minimum spacing on the changed nets left 22
to 38 violations near pins after 20 iterations and was dropped. The held shapes now carry type STRIPE,
which the router reads with their exact ends; the route converged from 74 violations to 0 in four
iterations, and the deck found none.

Run 23
------

Run 23 is ``make eco-signoff`` from a clean checkout of 11265ed in a copy of run 22's build, in which
every ECO stage was current by its content stamps, so make ran the sign-off and then every own check.
It ended ``SIGNOFF PASS atp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with
``record`` now comparing run 22's figures (21 of 21 items), and ``reset-4state``, ``clock_tree``,
``utilization``, ``slvt``, ``scan``, ``rate`` and ``views`` all passed with run 22's figures.

Not checked
-----------

The ECO was built only on the layout of runs 17 to 19, not on the second host's (run 20). No ``make signoff`` from a clean checkout and an empty build has run the ECO yet, so release
1.3 is not declared. Run 24 has since made that run (run record *Runs 24 and 25*).
