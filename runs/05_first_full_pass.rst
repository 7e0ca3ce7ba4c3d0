Run 7: first full pass at depth 16
==================================

Run 7 is the first run of the whole back end on the design as frozen: ``MERGE_DEPTH`` 16 (RTL commit
a04899b), the outline of 231.0 x 142.3 um and the flow of commit cee7e01, driven by ``make cts route``.
Placement, the trees and global route ran as committed. Detailed route did not, as described below.

Placement
---------

::

    report: placed full wns 0.0 tns 0.0 hold -7.2 cells 52760 area 7441.9 utilization 51.1 slvt 10.6
    report: placed reduced wns 0.0 tns 0.0 hold -7.2 cells 52760 area 7441.9 utilization 51.1 slvt 10.6

Synthesis gave 52,060 cells and placement 52,760 (taps and macros aside), so depth 16 is the size
nearest 47,000. The chains hold 9,107 flops in eight chains of 1,134 to 1,139, with two lockup
latches.

Clock trees
-----------

Figures of ``flow/timing_report.tcl`` with placement parasitics, slow corner::

    clock: cts_tree full ck_hif 197 flops insertion 345 ps skew 27 ps
    clock: cts_tree full ck_cfg 66 flops insertion 120 ps skew 1 ps
    clock: cts_tree full ck_core 8904 flops insertion 391 ps skew 82 ps, 9 macro pins at 309 to 345 ps

The latest core flop's clock path shows where the time goes. The port and the switch take 108 ps up
to the OR gate's output (its 17 fF of wire gives it a slew of 97 ps), two buffers that balance the
gated branches add 51 ps, five levels of the H-tree about 100 ps and the leaf buffer with its wire
74 ps. The late derate of 5% comes on top. Two variants were tried on the same placement, each
measured in the same way.

.. list-table:: Core tree at full rate, slow corner
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Skew (ps)
   * - As committed: clusters of 30 within 60 um, BUFx16f at the root
     - 391
     - 82
   * - Clusters of 40 within 100 um, BUFx24 at the root and in the list
     - 398
     - 78
   * - As committed, with OR3x4 in the switch and a BUFx24 beside it
     - 402
     - 112

None reaches 350 ps, and the target stays open. The shift step balanced the test clock legs of the
``ck_hif`` and ``ck_cfg`` muxes with one and three delay cells (360 ps against 386 for the core
flops) and repaired hold in shift mode.

Shift mode
----------

After the tree, shift mode failed by 864 ps on paths from each reset port to outputs of its domain
(``rst_hif_n`` to ``ats_cpl_ready``, for example). Test mode bypasses the reset synchronizers, so the
paths are combinational, and the tester's input and output budgets of half a period each leave them
no time. ``constraints/shift.sdc`` now bounds them (commit c1b43bb). The bound changes no repair of
this run, which was timed before it.

Global route
------------

No overflow; 25.3% of the routing resources were used. Timing fell far below the estimate of
placement::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -355.492 |  -156327.9 |  -212748.7 |   1981 | insert_data\[33\]_reg/D
    final |       6 |    1248 |      193 |     10 |   139 |    +0.1% |  -89.178 |  -135064.5 |    -6453.7 |    318 | fill_data\[56\]_reg/D
    [INFO RSZ-0032] Inserted 76 hold buffers.
    route: global full wns -101.7 tns -28496.5 hold -96.2

The worst setup path runs from the merge table's item register through the page compares to the
cache fill register, with single hops of 120 to 180 ps on long wires. The worst hold paths are scan
paths between flops on different leaves: with global-route parasitics a leaf net of 42 fF showed a
slew of 185 ps and 62 ps of wire delay, where placement estimated about 20. Hold repair stopped after
76 buffers. Both points are for closure.

Detailed route
--------------

The first detailed route, as committed, reached 1,447 violations after six iterations in 100
minutes, and no longer converged. Over 1,100 of them were non-rectangular shapes on M4 and M5. The
clock trunks had a non-default rule at double width, and 48 nm is not in the width tables of M2 to
M7, which allow 24, 120, 216 nm and so on. That route was stopped. ``flow/route.tcl`` now keeps the
trunks' double spacing at the layers' own width, and detailed route was run again from the saved
global route with that change, with 12 threads, and capped at four iterations so that the pass could
reach the end in this session. It converged at once::

    [INFO DRT-0199]   Number of violations = 19663.
    [INFO DRT-0199]   Number of violations = 2795.
    [INFO DRT-0199]   Number of violations = 1965.
    [INFO DRT-0199]   Number of violations = 71.

The 71 left after 57 minutes are spacing, end-of-line and short violations on M2 to M4, which the
uncapped route of the next run is expected to clear. The finish stage then renamed the two nets named
after their lockup latches, removed the port buffers and tie cells that the stitch step had left on
the ``tst_so`` nets, and placed fillers of all three flavours, since rows hold cells of each.

.. list-table:: Detailed route
   :header-rows: 1

   * - Route
     - Violations after iterations 1 to 4
     - Time
   * - Trunks at double width
     - 25,598, 5,865, 5,207, 2,226 (1,447 after six)
     - 100 minutes for six, 8 threads
   * - Trunks at default width, double spacing
     - 19,663, 2,795, 1,965, 71
     - 57 minutes, 12 threads

Sign-off and own checks
-----------------------

``signoff run signoff/atp.toml`` (20 minutes with 10 cores) and the own checks ran on the final layout
of this run. The verdict::

    SIGNOFF FAIL atp (not signed off): 21 passed; failed: lvs, electrical, record; open: rtl, routing, drc, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` failed because no run with ``--record`` has written ``runs/signoff.csv`` yet. Lines from
the sign-off run::

    OPEN  slack        53 of 66 items passed, 411 s
            fail setup/full/SS: -0.13691 ns (at least 0), s2[134]_reg/QN to fill_data[44]_reg/D; 739 of 19402 endpoints miss
            fail hold/full/FF: -0.099314 ns (at least 0), u_merge/g_frame[7].frame_ppn[17]_reg/QN to insert_data[17]_reg/D; 377 of 19352 endpoints miss
            fail hold/shift/FF: -0.1386 ns (at least 0), u_ats_if/cpl_wptr_gray[2]_reg/QN to u_ats_if/u_cpl_wptr_sync/sync_meta[2]_reg/D; 453 of 28562 endpoints miss
    FAIL  electrical   9 of 19 items passed, 405 s
            fail slew/full/SS: 147 pins over; worst _61131_/A2 0.4101 ns (at most 0.32)
            fail port_buffers: 10 ports meet logic with no buffer or pad between: ck_core, ck_eco, tst_so[0], tst_so[1], tst_so[2] and 5 more
    FAIL  lvs          6 of 7 items passed, 264 s
            fail shorts: 6 shorts: VDD to _38617_ to dsc_data[21] to net6547, VSS to _08943_ to net5256 to net7056, ...
    OPEN  drc          3 of 5 items passed, 762 s
            fail rule/M4.AUX.3: 8 of 'M4 may not bend' at (111.61, 39.96) in atp, ...

From the own checks (``make check-clock-tree``, ``check-utilization``, ``check-slvt``, ``scan-shift``,
``rate-switch``)::

    clock_tree: full slow core ck_core 8904 flops insertion 519.5 ps skew 203.6 ps, 9 macro pins at 331 to 405 ps: MISS
    clock_tree: full fast core ck_core 8904 flops insertion 385.4 ps skew 187.7 ps, 9 macro pins at 213 to 277 ps: MISS
    clock_tree: shift slow core ck_tst 8904 flops insertion 556.8 ps skew 203.6 ps, 9 macro pins at 368 to 442 ps: MISS
    utilization: build/atp/final.odb: 55.2% = (cells 8,781.8 + taps 148.6 + macros 9,222.8 um2) / core 231.012 x 142.290 um
    slvt: build/atp/final.odb: 7,674 of 65,964 standard cells (11.6%), 991.8 of 8,781.8 um2 (11.3%)
    scan: PASS
    rate: shortest high 500 ps, shortest low 500 ps, handover low 1256 to 4174 ps, under 500 ps: 0
    rate: PASS

Size, structure, design, crossings, bench, coverage, placement, equivalence, grid, parasitics,
corners, gate-level simulation, macros, power, mutants, sdc, constrained, exceptions, IR drop and
goals passed. The clocks check also finds the core port registers up to 90 ps from their mean
against 50, leaf pins with up to 186 ps of slew at TT against 60, and the switch's own flops on the
raw clock ports, which the design puts there. ``rtl`` stays open as at the tree. The clock-path slew check is not applicable, because no
SDC sets a clock transition limit.

What closure must fix, by class:

* Setup (-136.9 ps): the merge-to-fill and merge-to-insert paths cross the die. Repair at global route
  left 318 endpoints; the routed run has 739.
* Hold (-99.3 ps in full, -138.6 ps in shift at FF): hold repair at global route stopped after 76
  buffers, and the routed leaf skew of 188 to 204 ps is larger than any estimate before it.
* Skew and insertion (203.6 and 519.5 ps at SS): the routed leaves are far slower than the placement
  estimate; the tree needs smaller clusters or stronger leaf drivers, and the gated branches a level
  that the balance buffers don't have to match.
* Slew (147 pins at SS) and port buffers: a ``repair_design`` after routing, and port buffers kept on
  ``ck_core``, ``ck_eco`` and ``tst_so``.
* DRC, LVS and routing: an uncapped detailed route; the 71 violations, the 6 shorts and the 10 M4
  markers lie in the same area near (111, 40) um.
* Capacitance and antennas: no capacitance miss was reported, and the kit has no antenna rules.
* IR drop passed.
