Core tree: macro branches and leaf balance (run 10 and the trial tree of 13c5585)
================================================================================

Run 10 (636e898 with the tree fix of bd6bf46) built its tree with four-unit OR gates in the switch and
test muxes, long leaves split and the bank gates moved up their delay chains. At placement parasitics the
core tree looked met (349 ps, 67 ps of skew), but global route told another story.

.. code-block:: text

   route: global full wns -8.3 tns -31.9 hold -19.0
   [INFO RSZ-0046] Found 857 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst hold path at global route, ``u_merge/g_page[10].page_vpn[26]`` to ``req_data[26]`` at FF,
launched at 166 ps through a gated page bank and captured at 279 ps on the register tree, whose first
level alone took 98.5 ps:

.. code-block:: text

   62.4   11.4   14.7   89.6 ^ clkbuf_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
   12.3   21.5   98.5  188.0 ^ clkbuf_1_1_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)

The root buffer of the register tree drove 62 fF. Its net carried, beside the four buffers of the first
level, four macro gates (``u_park/u_bank0``, ``u_park/u_bank1``, ``u_lookup/u_way3`` and
``u_ats_if/u_cpl_ram`` read) that the macro lead step had hung there, at the north edge 85 um away. The
lead step judged each gate by its own macro's arrival at placement parasitics, which neither priced
the long resistive wire nor the delay that it added to every flop below the root. Run 9's tree had
the same structure (three macro gates on its root net) and its first level took 60.7 ps at SS routed.

Fix (13c5585): a net of the tree above 1,000 flops whose macro gates lie more than 40 um from its driver
gives them a BUFx16f of its own beside the driver, so that the wire to the macro row hangs on that
buffer alone. Smaller branches keep their gates, since the buffer costs about 20 ps, which left the
context and way macros 40 ps after the flops when every branch got one. Then every leaf of the
register tree more than 15 ps from the tree's mean moves its buffer one net up (back to its best net
if that came out worse) or gets a two-unit lead buffer ahead of it.

The same placement of run 10 was taken through the new tree, the shift step and global route, with
the committed scripts of 13c5585.

.. list-table:: Core tree on run 10's placement, global-route estimate (own clock check)
   :header-rows: 1

   * - Figure
     - Run 10's tree
     - Tree of 13c5585
   * - Insertion / skew at SS (ps)
     - 406.5 / 121.3
     - 336.4 / 54.3
   * - Insertion / skew at FF (ps)
     - 289.6 / 105.2
     - 223.5 / 39.1
   * - Macro clock pins at SS (ps)
     - 305.6 to 313.3
     - 267.0 to 331.6
   * - Setup before repair at SS
     - -92.4 ps, 585 endpoints, TNS -15.1 ns
     - -80.2 ps, 249 endpoints, TNS -3.3 ns
   * - After repair at global route
     - -8.3 ps setup, TNS -0.03 ns, hold -19.0 ps
     - -14.0 ps setup, TNS -0.32 ns, hold +10.0 ps
   * - Hold buffers at global route
     - 95 (857 endpoints found)
     - 184 (182 endpoints found)
   * - Shift-mode hold before its repair
     - -59.0 ps
     - -0.9 ps

At placement parasitics both trees read about the same (349 and 352 ps), which is why the first one
passed its own figures at the tree stage. Global route is the first stage that prices the long trunk
and macro wires, and in run 9 its estimate came within 8 ps of the routed figures.

The global-route figures of the new tree were made outside ``make`` in a scratch folder, by the
committed scripts on run 10's placed database. Run 11 takes that tree and global route as its stages
(they are what ``make`` would rebuild from the same inputs) and continues with ``make signoff`` from
detailed route. The ``ck_hif`` test mux in shift mode ends 24 ps after the core mean (one coarse delay
cell for a gap of 54 ps), which the fine cells do not take back.

Routed
------

Run 11 routed the tree of 13c5585 to 0 router violations in ``make``. The own clock check on its
routed database (extracted, full mode, before the ECO round and fill):

.. code-block:: text

   clock: full slow core ck_core flops 8941 insertion 333.6 skew 52.0 macros 9 from 260.7 to 332.6
   clock: full fast core ck_core flops 8941 insertion 226.9 skew 39.8 macros 9 from 170.3 to 226.9
   clock: full slow hif ck_hif flops 200 insertion 316.2 skew 30.3

Both limits of the core tree are met there at SS and FF, against 379.2 ps and 102.0 ps on run 10's
final layout. Setup before the ECO round's repair was -30.3 ps (TNS -0.745 ns) and hold -4.2 ps,
against -123.3 ps (TNS -3.21 ns) and -5.0 ps in run 10. The reduced and shift modes, the typical
corner and the final layout after the ECO round and fill are not measured yet.
