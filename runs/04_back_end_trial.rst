Run 6: back-end trial at depth 24
=================================

Run 6 took the placement of run 5 (``MERGE_DEPTH`` 24) through the clock trees and global route with
early drafts of ``flow/cts.tcl``, ``flow/cts_shift.tcl`` and ``flow/route.tcl``, and into detailed
route. Detailed route was stopped in its third iteration when the session ended, so the run has no
routed database. It decided four changes that run 7 carries.

Clock tree
----------

The tree at full rate, with placement parasitics, from ``flow/timing_report.tcl``::

    report: cts_tree full slow wns -0.0 tns -0.0 hold 26.8
    report: cts_tree full fast wns 0.0 tns 0.0 hold 8.9
    clock: cts_tree full ck_hif 198 flops insertion 341 ps skew 20 ps
    clock: cts_tree full ck_cfg 66 flops insertion 126 ps skew 1 ps
    clock: cts_tree full ck_core 10025 flops insertion 391 ps skew 64 ps, 9 macro pins at 327 to 350 ps

Taking the buffers off the clock port nets and hanging the macro gates on the register tree took the
core tree from the trial tree's 466 ps to 391 ps. It still misses 350 ps.

Shift mode
----------

The shift step reported ``shift wns -33988.5``. The functional modes hold ``tst_se`` by case analysis,
so no repair had ever buffered it, and its net reached 10,305 pins with a slew of 76 ns. A
``repair_design`` in the shift step now builds its tree. The next worst path, at -4,430 ps, ran from
``rst_core_n`` to the switch's own flops on ``ck_core``. In shift mode the tester's input delay of
5 ns met the 1 ns bound of the ``ck_tst`` to ``ck_core`` crossing. ``constraints/shift.sdc`` now bounds
the reset ports to those flops by the input delay plus one core period.

Global route
------------

Global route had no overflow (25% of the resources used). Timing with global-route parasitics was far
worse than at the tree::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -246.327 |  -160810.1 |  -179535.7 |   1515 | u_merge\/g_page\[22\].u_page_gate\/u_icg/ENA
    final |       6 |    1514 |      164 |     10 |   169 |    +0.1% | -100.526 |  -140986.8 |   -42282.2 |    897 | u_merge\/g_page\[23\].u_page_gate\/u_icg/ENA
    route: global full wns -155.1 tns -61229.6 hold -61.9

The worst endpoints were the enables of the merge table's page clock gates. The gates sit near the
root and see the clock about 200 ps before the flops, and their enable waited for the demand compare.
The enable now comes from the two free-entry picks alone (RTL commit a04899b). A second trial of the
flow on the same placement stopped in ``repair_design`` at global route (RSZ-3006), because the
switch's gates were ``dont_touch`` and a buffer was due in front of one of their pins. The repair now
lifts ``dont_touch`` for ``repair_design`` and starts the incremental route before its edits.

Detailed route
--------------

With 8 threads the first iteration left 23,082 violations after 31 minutes and the second 6,492
after 32 more. The run used 28 GB at its peak.
