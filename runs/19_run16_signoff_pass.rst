Runs 15 and 16: the second shift-hold pass and a 30 ps setup margin, SIGNOFF PASS
================================================================================

Run 14 left one endpoint short in setup (-3.9 ps) and one in shift-mode hold (-4.5 ps), both caused
by the ECO round (run record *Run 14: sign-off of the ECO round of 4e6c850 on run 13's routed
database*). Commit 03d9ab2 changed the ECO round only:

- ``flow/eco_shift.tcl`` repairs shift-mode hold a second time after the first repair, with every net
  that the first one changed unwired, so that each such net counts its pin loads only. The delay of
  a net can only grow once it is routed, so a path that meets hold in that reading meets it routed.
- ``flow/eco.tcl`` repairs setup with 30 ps of margin instead of 20 ps, because the reroute of run 14
  took 24 ps from its worst endpoint.

Run 15 is ``make signoff`` from a clean checkout of 03d9ab2 in a build holding run 13's stages, so
make started at the ECO round on run 13's routed database.

.. code-block:: text

   eco: shift before wns 0.0 hold -2.1
   eco: tst_se port buffer ahead of 4 loads
   eco: shift, 847 nets changed by the first repair
   eco: shift, changed nets unwired, hold -14.8
       [INFO RSZ-0046] Found 43 endpoints with hold violations.
       [INFO RSZ-0032] Inserted 42 hold buffers.
   eco: shift, 892 nets changed by the repair
   eco: before wns -48.5 tns -6656.1 hold 5.5
   eco: 641 nets changed by the repair
   eco: 1533 nets changed in both modes
   eco: detailed, 0 router violations left
   eco: after wns 0.0 tns 0.0 hold 5.3

Sign-off of run 15 met every timing figure, and failed only on bookkeeping. The pending rows of the
slack and electrical checks no longer matched a miss, and the recorded setup slack (-21.4 ps from
run 13) was more than 20 ps away from the new one. The rows were removed (5c4eda2, 60eec2c), and
``signoff run --record --only slack`` on run 15's layout renewed the three slack figures of
``runs/signoff.csv`` (695469d).

Run 16 is ``make signoff`` from a clean checkout of 695469d in a copy of run 15's build. Every stage
was current by its content stamps, so make ran the whole sign-off run and the own checks on run 15's
layout.

.. code-block:: text

   SIGNOFF PASS atp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Run 13 (release 1.0), run 14 and run 16 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
     - Run 16
   * - Setup at SS, ``full``
     - -21.4 ps, 138 endpoints
     - -3.9 ps, 1 endpoint
     - +10.8 ps
   * - Setup at SS, ``reduced`` / ``shift``
     - +123.4 ps / met
     - +118.4 / +835.1 ps
     - +113.7 / +833.7 ps
   * - Hold, worst mode and corner
     - -2.5 ps (``shift``, FF)
     - -4.5 ps (``shift``, FF)
     - +5.3 ps (FF, every mode)
   * - Hold at FF on ``cpl_wptr_gray[2]`` into its synchronizer
     - -2.5 ps
     - -4.5 ps
     - met (not among the worst)
   * - ``electrical``
     - ``tst_se`` unbuffered at two test gates
     - pass
     - pass, worst slew 293.6 ps at SS against 320 ps
   * - IR drop, VDD / VSS
     - 2.7%
     - pass
     - 2.55% / 2.69%
   * - Sign-off
     - FAIL, 26 passed
     - FAIL, 27 passed
     - PASS, 29 passed

The new worst setup path runs inside the merge unit (``item_vpn[15]`` to ``head[9][7]``), and the
worst hold paths at FF are scan inputs within the page registers (+5.3 ps). The second shift pass
added 42 buffers on top of 426, and the larger setup margin changed 641 nets instead of 541.

The own checks on run 16's final layout are listed in the README. The core clock tree misses its
limit by more than before (354.9 ps in ``full``, 357.2 ps in ``shift``, 69.9 ps of skew at SS),
because the ECO round routes the clock nets again and the tree itself is still run 13's. The tree
change of 83094d3 is judged by run 17.

After run 16, ``signoff run --record`` with ``--only size,routing`` and with
``--only placement,power,slack,constrained`` on run 16's layout wrote every figure of
``runs/signoff.csv`` from that layout (cell area 8,586.95 um2, wire length 558,649 um, power
72.15 mW, setup +10.8 ps, hold +5.3 ps).
