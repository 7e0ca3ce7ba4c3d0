Run 14: sign-off of the ECO round of 4e6c850 on run 13's routed database
=========================================================================

Run 14 is ``make signoff`` from a clean checkout of 2309ab6 in a build that held run 13's stages and
the ECO round of 4e6c850 (run record *ECO round with sized scan flops, a setup margin and a tst_se
port buffer*). The stage stamps are content hashes, so make took every stage up to ``eco.odb`` as it
was and ran fill, GDS, the whole sign-off run and the own checks. That is the first sign-off of a
layout whose scan flops the ECO repair may size.

.. code-block:: text

   SIGNOFF FAIL atp (not signed off): 27 passed; failed: electrical; open: slack
   fail pending/*: nothing fails under the pending row atp:electrical: remove the row
   fail setup/full/SS: -0.003878 ns (at least 0), u_predictor/pf4_pasid[0]_reg/QN to
        u_lookup/l0_entry[2][50]_reg/D; 1 of 19596 endpoints miss
   fail hold/shift/FF: -0.004497 ns (at least 0), u_ats_if/cpl_wptr_gray[2]_reg/QN to
        u_ats_if/u_cpl_wptr_sync/sync_meta[2]_reg/D; 1 of 28853 endpoints miss
   PASS  record       21 of 21 items passed

Sign-off gave exactly the flow's figures (-3.9 ps and -4.5 ps). Slew, capacitance and the port
buffers now pass, so ``electrical`` failed only on its stale pending row: ``tst_se`` drives its port
buffer alone. The record check passed against the figures recorded from run 13.

Each miss is one endpoint. The setup path runs from the predictor into the L0 fill of the lookup,
with 49 ps of clock skew against it (launch at 314 ps, capture at 265 ps) and three buffers at
108 to 152 ps of slew. The ECO repair had taken every endpoint to +20.1 ps on the old routes, and the
reroute took 24 ps from this one. The hold path is the same synchronizer input as in run 13. Read in
the shift mode on the three databases of the ECO round, it explains itself:

.. list-table:: ``cpl_wptr_gray[2]`` into ``u_cpl_wptr_sync/sync_meta[2]``, hold at FF in ``shift``
   :header-rows: 1

   * - Database
     - Flop QN net
     - QN delay
     - Slack
   * - ``routed.odb`` (before the ECO round)
     - 11.3 fF, no hold buffer
     - 52.9 ps
     - +4.1 ps
   * - after the shift-mode repair, as the repair read it
     - placement estimate
     - about 53 ps
     - +10.0 ps
   * - ``eco_shift.odb``, changed nets unwired
     - 1.0 fF, BUFx2 hold buffer
     - 29.6 ps
     - -14.8 ps
   * - ``eco.odb`` (routed again)
     - 3.1 fF, BUFx2 hold buffer
     - 35.8 ps
     - -4.5 ps

The repair reads each net that it changes with the placement estimate, which gave the flop's output
net the old long wire, while the inserted buffer let the route take a much shorter one. An estimate
that is too slow is on the unsafe side for hold. Commit 03d9ab2 therefore repairs shift-mode hold a
second time with the changed nets unwired (their pin loads only), which routing can only make
slower, and raises the ECO setup margin from 20 to 30 ps to cover the 24 ps that this reroute took.
Run 15 judges that change.

Own checks on run 14's final layout: the core tree reaches 351.5 ps in ``full``, 352.1 ps in
``reduced`` and 353.8 ps in ``shift`` at SS with 66.4 ps of skew (miss, the routed tree is run 13's),
utilization 53.8%, SLVT 11.1% of cells, scan shift through 8 chains and 9,204 flops, four-state reset,
the zero-delay rate switch (2,609 packets, shortest pulse 500.0 ps) and the views check pass. The
rate-switch simulation with the routed delays was not run on this layout.

.. list-table:: Run 13 and run 14 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Run 13 (release 1.0)
     - Run 14
   * - Setup at SS, ``full``
     - -21.4 ps, 138 endpoints
     - -3.9 ps, 1 endpoint
   * - Setup at SS, ``reduced``
     - +123.4 ps
     - +118.4 ps
   * - Hold, ``full`` and ``reduced`` (worst corner)
     - +6.9 ps
     - +7.2 ps
   * - Hold at FF, ``shift``
     - -2.5 ps, 1 endpoint
     - -4.5 ps, same endpoint
   * - ``electrical``
     - ``tst_se`` unbuffered at two test gates
     - pass (only the stale pending row failed)
   * - Core tree at SS, ``full`` / ``shift``
     - 350.9 / 353.2 ps
     - 351.5 / 353.8 ps
