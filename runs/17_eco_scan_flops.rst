ECO round with sized scan flops, a setup margin and a tst_se port buffer (run 13's routed database)
=====================================================================================================

Run 13 (release 1.0) ended 21.4 ps short of setup at SS, 2.5 ps short of hold at FF in shift mode,
and with ``tst_se`` meeting two test gates' enables unbuffered (run record *Run 13: release 1.0*).
The worst paths start at SDFHx1 scan flops that no stage may size, and the ECO round repairs to 0 ps
on the old routes before it routes every net again. We changed the ECO round only, so that make
reran it from run 13's routed database (the same ``routed.odb``, copied with its stamps into a build
of its own):

- ``flow/eco.tcl`` lets the repair size scan flops (SDFHx1 to SDFHx4; ``SDFL*`` stays out), and repairs
  setup with 20 ps of margin.
- ``flow/eco_shift.tcl`` puts one buffer (BUFx4f) at the ``tst_se`` pin ahead of every load of the port
  net, ahead of the shift-mode hold repair.

.. code-block:: text

   eco: shift before wns 0.0 hold -2.1
   eco: tst_se port buffer ahead of 4 loads
   eco: shift, 847 nets changed by the repair
   eco: before wns -48.5 tns -6657.2 hold -3.8
       0* | ... |  -48.510 |  -128131.0 |    -6053.2 |    541 | insert_data\[40\]_reg/D
    final | ... |   20.140 |  -127740.5 |        0.0 |      0 | insert_data\[40\]_reg/D
   eco: 541 nets changed by the repair
   eco: 1388 nets changed in both modes
   eco: detailed, 0 router violations left
   eco: after wns -3.9 tns -3.9 hold 7.2

The repair reached its 20 ps margin on the old routes with 113 cells resized, one cloned and 7 pin
swaps, against +0.4 ps and 35 resized cells in run 13. After every net was routed again, setup
came out at -3.9 ps on one endpoint (TNS -3.9 ps), against -21.4 ps on 138 endpoints in run 13, so
the margin held most of the route-to-route loss, and full-mode hold at FF is +7.2 ps. This figure is
the flow's extraction in the reroute session, which gave exactly the sign-off figure on run 13
(-21.4 ps both). The ECO round was not taken through fill, GDS and ``signoff run``, so the port
buffer check and shift-mode hold are not judged by sign-off on it.

A first try also raised the shift-mode hold margin to 20 ps, to cover the 12.5 ps that run 13's
reroute took from a synchronizer input. Its repair changed 14,348 nets instead of 818, nearly every
scan input of the design, so it was stopped before its reroute and the margin stays at 10 ps.

.. list-table:: ECO round on run 13's routed database (SS setup and FF hold, the flow's extraction)
   :header-rows: 1

   * - Figure
     - Run 13 (release 1.0)
     - This ECO round
   * - Setup after the repair, old routes
     - +0.4 ps
     - +20.1 ps
   * - Cells resized / nets changed by the full-mode repair
     - 35 / 333
     - 113 / 541
   * - Setup after the reroute
     - -21.4 ps (138 endpoints, TNS -1.037 ns)
     - -3.9 ps (1 endpoint, TNS -3.9 ps)
   * - Hold at FF, ``full``, after the reroute
     - +6.9 ps
     - +7.2 ps
   * - Hold at FF, ``shift``, after the reroute
     - -2.5 ps (sign-off)
     - -4.5 ps (flow's extraction), same endpoint
   * - ``tst_se`` port net
     - 2 hold buffers and 2 test gate enables
     - 1 port buffer
