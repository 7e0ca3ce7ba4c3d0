Runs 34 to 36: revision B from a clean checkout, and its recorded figures
========================================================================

Run 34 is ``make signoff`` from a clean checkout of 1141011 with an empty build (``build`` a link to
an empty folder) and an empty ``HOME``, on this host with the flow's pinned thread counts. It built
revision B from the committed files, signed it off with ``signoff/atp.toml``, ran the routed-delay
rate switches at SS and FF beside the sign-off run, and then ran every own check. It took 4 h
10 min. Run 35 is ``signoff run signoff/atp.toml --record`` on run 34's layout, which wrote
revision B's figures to ``runs/signoff.csv``. Run 36 is a plain ``signoff run`` on the same layout
with those figures in place.

The build
---------

The synthesized netlist is that of the main build (``synth.v`` ``9c4f2d43ad365d4f``), and the placed
DEF (``955da1ad8b3e4b9b``) and ``cts.odb`` of run 34 are equal byte for byte to the main build's run
33, which was built in another folder under another environment. The stage lines:

.. code-block:: text

   cts: 65 slow tree nets split, 50 moves back, 1 left over 42 ps at SS
   cts: full wns -0.2 tns -0.2 hold 9.8
   cts: shift wns 0.0 tns 0.0 hold 10.0
   route: global full wns -10.6 tns -117.2 hold 7.4
   route: detailed, 0 router violations left
   eco: shift, 548 nets changed by the repair
   eco: before wns -35.2 tns -1872.6 hold -6.7
   eco: ck_hif before sizing, worst 48.1 ps at TT at u_ats_if/u_cpl_ram/u_write_gate/u_icg/GCLK, 0 of 309 pins over 55 ps
   eco: ck_hif, 0 drivers resized
   eco: 1188 nets changed in both modes
   eco: detailed, 0 router violations left
   eco: after wns 0.0 tns 0.0 hold 2.2
   gds: 205 cells, 1280300 instances in atp, 0 errors

Global routing had no overflow (632 mm). The post-route round started at -35.2 ps, where release 1.2
started at -49.4 ps. The routed tree (``routed.odb``, before the round) already met every own clock
limit: core 327.0 / 328.4 / 333.1 ps at SS, 39.4 ps of skew, worst clock pin 50.5 ps at TT. None of
the ``ck_hif`` drivers needed sizing.

Sign-off
--------

Run 34's sign-off ended ``SIGNOFF FAIL atp (not signed off): 28 passed; failed: record``. Every
check passed but ``record``, which compared the layout with release 1.2's figures:

.. code-block:: text

   fail excepted_endpoints: 831, recorded as 827 (within 0.02)
   fail exceptions: 39, recorded as 46 (within 0.02)
   fail wire_length_um: 5.1814e+05, recorded as 5.5106e+05 (within 1.1e+04)

These differences are expected for a new layout with its own mode constraints (only the closed gate's
enable is held now), so run 35 recorded the new figures (``SIGNOFF PASS atp: 28 passed``, record not
applicable, 19 figures written). Run 36 compared them and ended ``SIGNOFF PASS atp: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` (record 21 of 21). The figures below are run
34's and equal in all three runs. LVS, DRC, equivalence, the RTL check and the gate-level
simulations needed no setting for the spare cells.

.. code-block:: text

   setup/full/SS      0.01271 ns, u_merge/request[0]_reg/QN to req_data[49]_reg/D
   setup/reduced/SS   0.14934 ns, ats_req_ready to ats_req_data[45]_reg/D
   setup/shift/SS     0.83399 ns, rate_q_reg/QN to u_clock_switch/core_meta_reg/D
   hold/full/FF       0.002184 ns, u_merge/g_page[7].page_vpn[9]_reg/QN to insert_data[46]_reg/SI
   slew/full/TT       34.455 ps (at most 60), u_lookup/l0_entry[1][2]_reg/CLK; 0 of 9271 pins over
   drop/VDD           2.2997 % (at most 3), drop/VSS 2.6897 %
   total              71.88 mW on the run test=workload,seed=1, mode full, corner TT
   registers          9572 of 9576 registers' next states proved equal to the RTL

The RTL check leaves the same four prefetch registers to its 64 random runs as in release 1.2.

Own checks
----------

.. code-block:: text

   clock_tree: full slow core ck_core 9000 flops insertion 327.5 ps skew 40.4 ps, 9 macro pins at 244 to 296 ps
   clock_tree: shift slow core ck_tst 9000 flops insertion 333.6 ps skew 40.4 ps, 9 macro pins at 250 to 302 ps
   clock_tree: shift fast all ck_tst 9267 flops insertion 222.1 ps (no limit) skew 45.4 ps
   clock_slew: full typical core ck_core worst 50.5 ps at u_context/u_ram_lo/u_write_gate/u_icg/GCLK
   clock_slew: full typical hif ck_hif worst 48.1 ps at u_ats_if/u_cpl_ram/u_write_gate/u_icg/GCLK
   utilization: 61,117 standard cells with 1,100 spares (135.6 um2), 60,017 without; 53.3% without spares
   slvt: without the 1,100 spares: 6,135 of 60,017 (10.2%), 852.4 of 8,404.9 um2 (10.1%)
   scan: netlist build/atp/final.v, 9206 scan flops, 9206 on the chains, 2502 shift cycles; 100 spare scan flops
   rate: shortest high 500.0 ps, shortest low 500.0 ps (zero delay, 2,609 packets out once)

With the routed delays (``make rate-switch-sdf``, both corners beside the sign-off run):

.. code-block:: text

   SS: rate: shortest high 500.1 ps, shortest low 499.9 ps, handover low 1507 to 4325 ps
   SS: rate: enable of u_core_gate: 20 changes, setup margin 854.1 ps (setup 40.7 ps), hold margin 119.9 ps
   SS: rate: descriptors 16 opens and 2671 packets sent, 2671 packets out in full
   FF: rate: shortest high 498.7 ps, shortest low 501.3 ps, handover low 1314 to 4332 ps
   FF: rate: enable of u_core_gate: 20 changes, setup margin 927.8 ps (setup 21.6 ps), hold margin 56.6 ps
   FF: rate: descriptors 16 opens and 2789 packets sent, 2789 packets out in full

Both pass, so the narrower phase at the switch output is 499.9 ps at SS and 498.7 ps at FF, and
``switch_pulse_delayed`` stays open with these figures.

The spare reach report passes on the placed and final databases, every cell of release 1.3's change
served within 18.0 um:

.. code-block:: text

   spare reach: PASS, every changed cell has its own spare within 25 um (worst 18.0 um)

``make check-views`` fails. The hand-off LEF is byte for byte release 1.2's, and every setup arc and
every clock-to-output arc but one lies within 1.7 ps of the layout's own timing, but the
clock-to-output arc of ``ats_cpl_ready`` is 3.6 to 4.0 ps early in both modes at SS and FF against a
tolerance of 3 ps:

.. code-block:: text

   FAIL timing: full    ss clock_to_output ats_cpl_ready   rise ck_hif  view    848.9 ps, layout    852.9 ( -4.0)
   FAIL timing: full    ff clock_to_output ats_cpl_ready   rise ck_hif  view    464.4 ps, layout    468.0 ( -3.6)
   views: 8 failures

Its output buffer (``output8712``) stands 13 um from the pin beside the macro row, and the route of
the port net first runs 13 um south on M5 before it turns north to the pin, so that wire alone takes
13.0 ps at SS. The view gives that net's wire as 6.90 fF of pin capacitance (2.45 fF in release 1.2), and
its table is read at the port's 10 fF plus that, as a top-level timer would: 840.0 ps at 11.52 fF and
859.0 ps at 23.04 fF give 848.9 ps at 16.9 fF. The layout's timing also counts the wire's
resistance and reads 852.9 ps, so the lumped wire of the view is 4.0 ps short. The other ports' nets
are short and agree within 1.7 ps. In release 1.2 the port's buffer stood in the top row, 9 um west
of the pin, and its net ran along M4 at y = 147.9 um straight to it. A port net without the detour
should bring the arc back within 3 ps; that has not been tried, and the views stay unaccepted until
the check passes. The Liberty views also differ from release 1.2's in the clock
ports and in the ``ck_hif`` interface (integration notes, Revision B).

Against release 1.2
-------------------

.. list-table:: Final layouts, release 1.2 (run 18) and revision B (run 34)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Revision B
   * - Setup at SS, ``full`` / ``reduced`` / ``shift``
     - +17.6 / +171.1 / +592.1 ps
     - +12.7 / +149.3 / +834.0 ps
   * - Hold at FF, every mode
     - +5.3 ps
     - +2.2 ps
   * - Core tree at SS, ``full`` / ``reduced`` / ``shift``
     - 333.3 / 334.1 / 335.4 ps
     - 327.5 / 328.9 / 333.6 ps
   * - Core skew at SS, every ``ck_tst`` flop at SS / FF
     - 50.8 ps, 50.8 / 49.7 ps
     - 40.4 ps, 40.4 / 45.4 ps
   * - ``ck_hif`` tree at SS in ``full``, skew
     - 313.4 ps, 31.9 ps
     - 179.5 ps, 15.5 ps
   * - Clock-path slew at TT, sinks (sign-off) / every pin (own)
     - 59.7 ps / 138.6 ps
     - 34.5 ps / 50.6 ps
   * - Standard cells final, with / without spares
     - 61,463 / no spares
     - 61,117 / 60,017
   * - Cell area, utilization, SLVT share of cells
     - 8,562.6 um2, 53.7%, 11.3%
     - 8,540.5 um2 (8,404.9 without spares), 53.7% (53.3%), 10.0% (10.2%)
   * - Hold buffers from repair (``hold*``)
     - 5,549
     - 4,920
   * - Routed wire, power in the workload at TT
     - 551.1 mm, 72.0 mW
     - 518.1 mm, 71.9 mW
   * - Switch output's narrower phase, routed delays, SS / FF
     - 472.2 / 485.8 ps
     - 499.9 / 498.7 ps

What failed or was not run: ``make check-views`` fails on ``ats_cpl_ready`` as above, and run 34's
``make signoff`` therefore failed twice, on ``record`` and on the views. The release bars (``signoff
run --release``) were not run, since three items stay pending. The hold margin at FF (+2.2 ps) is
within sign-off's limit but smaller than release 1.2's. The whole ``make signoff`` has not been
repeated from a clean checkout of the commit that holds the new ``runs/signoff.csv``, so release 2.0
is not declared on these runs.
