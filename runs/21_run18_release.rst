Run 18: release 1.2, the tree of 83094d3 signed off with every own check of ``make signoff``
==========================================================================================

Run 17 was ``make signoff`` of 83094d3, the tree-stage change in which late branches of gated banks
skip the lowest delay buffer above them and late macro gates get a branch buffer of their own (run
record *Tree stage: gated-bank branches and macro branch buffers*). Its sign-off run ended
``SIGNOFF PASS``, but the run stopped while its own checks were running, so they were not judged.

Run 18 is ``make signoff`` from a clean checkout of fb7c6c2 in a copy of run 17's build. The commits
between 83094d3 and fb7c6c2 change documents, run records and ``signoff/pending`` only, so every stage
up to the final database and GDS was current by its content stamps, and make ran the whole sign-off
run and then every own check on run 17's layout. ``make signoff`` ended with exit status 0.

Stage lines of run 17 (the layout that run 18 signs off):

.. code-block:: text

   cts: full wns 0.0 tns 0.0 hold 5.3
   route: global full wns -0.2 tns -0.4 hold 10.0
   route: global shift wns 0.0 tns 0.0 hold 10.0
   route: detailed, 0 router violations left
   eco: shift before wns 0.0 hold 1.9
   eco: tst_se port buffer ahead of 4 loads
   eco: shift, changed nets unwired, hold -7.3
   eco: before wns -49.4 tns -4577.4 hold 7.8
   eco: 1496 nets changed in both modes
   eco: detailed, 0 router violations left
   eco: after wns 0.0 tns 0.0 hold 5.3
   gds: 209 cells, 1298466 instances in atp, 0 errors

Sign-off and own checks of run 18 (``make signoff``, lines of its log):

.. code-block:: text

   PASS  slack        66 of 66 items passed, 486 s
   PASS  clocks       27 of 27 items passed, 1049 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS atp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   reset-4state: PASS
   clock_tree: full slow core ck_core 8998 flops insertion 333.3 ps skew 50.8 ps, 9 macro pins at 271 to 297 ps
   clock_tree: reduced slow core ck_eco 8998 flops insertion 334.1 ps skew 50.8 ps, 9 macro pins at 272 to 298 ps
   clock_tree: shift slow core ck_tst 8998 flops insertion 335.4 ps skew 50.8 ps, 9 macro pins at 274 to 299 ps
   clock_tree: shift slow all ck_tst 9264 flops insertion 335.4 ps (no limit) skew 50.8 ps, 9 macro pins at 274 to 299 ps
   clock_tree: pass, limits 350 ps insertion (core tree) and 80 ps skew (every tree)
   clock_slew: not applicable in any mode
   utilization: PASS, within 49 to 57% (placed target 52%)
   slvt: pass, limit 32%
   scan: PASS
   rate: shortest high 500.0 ps, shortest low 500.0 ps, handover low 1256 to 4174 ps, under 500.0 ps: 0
   rate: PASS
   views: pass

Each failing case of the own checks refused its bad input in the same make run (a 93 ps skew, a
74.2 ps clock slew against a 60 ps limit, an unreadable database and a 60% utilization, a 35% SLVT
share, a scan flop with its enable tied low, switch gates without enable latches, and the four views
cases).

.. list-table:: Release 1.1 (run 16) and release 1.2 (run 18)
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 18
   * - Setup at SS, ``full`` / ``reduced`` / ``shift``
     - +10.8 / +113.7 / +833.7 ps
     - +17.6 / +171.1 / +592.1 ps
   * - Hold, worst mode and corner
     - +5.3 ps (FF)
     - +5.3 ps (FF, every mode)
   * - Worst setup path at SS, ``full``
     - ``u_merge/item_vpn[15]`` to ``head[9][7]``
     - ``u_merge/item_pasid[13]`` to ``head[9][5]``
   * - Core tree at SS, ``full`` / ``shift``, skew
     - 354.9 / 357.2 ps, 69.9 ps
     - 333.3 / 335.4 ps, 50.8 ps
   * - ``ck_hif`` tree at SS, ``full`` / ``shift``
     - 296.1 / 322.9 ps
     - 313.4 / 331.9 ps
   * - Clock-path slew at TT (``clocks``)
     - pass
     - 59.7 ps against 60 ps, ``ats_req_data[21]_reg/CLK``
   * - Worst slew at SS (``electrical``)
     - 293.6 ps
     - 280.3 ps
   * - IR drop, VDD / VSS
     - 2.55% / 2.69%
     - 2.47% / 2.69%
   * - Power in the workload, TT
     - 72.15 mW
     - 72.01 mW
   * - Standard cells, final, without fillers
     - 61,839
     - 61,463
   * - Utilization / SLVT share of cells
     - 53.8% / 11.1%
     - 53.7% / 11.3%
   * - Views against the layout: setup / clock to output
     - within 0.05 ps / 0.2 to 2.4 ps early
     - within 0.05 ps / 0.2 to 1.6 ps early

The ``ck_hif`` tree is 17 ps later than in run 16 and its leaves carry the clock-path slew figure
with 0.3 ps to spare. The diff of 83094d3 changes no line that builds the ``ck_hif`` tree, and the
tree's buffers stand where they stood in run 16. Reading the clock path to ``ats_req_data[21]_reg``
on both final databases with the ECO round's extraction at SS (``report_checks`` with
``full_clock_expanded``), the routes differ: the port net carries 22.4 fF against 20.5 fF, the test
mux's OR output 30.9 fF against 27.3 fF (94.0 ps of slew against 83.3 ps, which slows the root buffer
from 59.4 to 66.2 ps), and the leaf net 23.3 fF against 20.6 fF (56.9 ps of slew at the flop against
52.0 ps). Why the router took longer paths for these nets was not traced. The ``ck_hif`` tree has no
insertion limit of its own, its skew is 31.9 ps, and every ``ck_hif`` path meets setup and hold.

Rate switch with the routed delays
----------------------------------

``make -j2 rate-switch-sdf NETSIM_BUILD=build/netsim_sdf`` in run 18's checkout, on the same layout:

.. code-block:: text

   (FF) rate: shortest high 514.2 ps, shortest low 485.8 ps, handover low 1496 to 4311 ps, under 485.7 ps: 0
   (FF) rate: enable of u_eco_gate: 20 changes, setup margin 1539.6 ps (setup 20.8 ps), hold margin 44.5 ps (hold -7.3 ps)
   (FF) rate: descriptors 16 opens and 2418 packets sent, 2418 packets out in full (533 in two parts), 2951 commands, 966 ATS requests
   (SS) rate: shortest high 527.8 ps, shortest low 472.2 ps, handover low 1285 to 4224 ps, under 472.1 ps: 0
   (SS) rate: enable of u_core_gate: 20 changes, setup margin 868.2 ps (setup 37.1 ps), hold margin 109.1 ps (hold -14.9 ps)
   (SS) rate: descriptors 16 opens and 2598 packets sent, 2598 packets out in full (584 in two parts), 3182 commands, 996 ATS requests

Every descriptor comes out once at both corners, and no handover pulse is narrower than the steady
low phase. The steady low phase itself stays at 472.2 ps at SS and 485.8 ps at FF, under the 500 ps
of the requirements, as in runs 13 and 16, since the switch is unchanged; it stays listed in
``signoff/pending``.

Record and reproduction
-----------------------

``signoff run --record`` with ``--only size,routing`` and with
``--only placement,power,slack,constrained`` on run 18's layout wrote the figures of
``runs/signoff.csv`` from this layout.

Run 19 is ``make signoff`` from a clean checkout of fb7c6c2 in an empty build, on the same machine
while runs 18 and the CI check ran beside it. It took 4 h 10 min: 3 h 7 min to the GDS, then the
sign-off run and the own checks. Compared with run 17's build:

- ``synth.v``, ``placed.odb``, ``cts_tree.odb`` and ``cts.odb`` are equal byte for byte, and so are
  the global route guides (``route.guide``); every stage line of global route, detailed route and the
  ECO round is the same. The databases written after global route differ in their bytes.
- ``final.def`` and ``final.v`` are equal byte for byte. ``final.gds`` differs in 1,242 bytes, all in
  the date fields of the library header and of the 206 cell headers (BGNLIB and BGNSTR records).
- Its sign-off run ended ``SIGNOFF PASS`` with 29 checks passed, and every figure of its report equals
  run 18's except the simulation time of the bench.
- ``make signoff`` ended with exit status 0. The own checks print the same figures as run 18's (core
  tree 333.3 / 334.1 / 335.4 ps with 50.8 ps of skew, utilization 53.7%, SLVT 11.3% of cells, scan
  and rate switch pass, views pass), and every failing case refused its bad input.

So release 1.2's layout is rebuilt by make from the committed files alone, at the pinned thread counts.
