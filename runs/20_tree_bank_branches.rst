Tree stage: late bank branches and late macro gates (83094d3)
=============================================================

On run 16's final layout the core tree's latest sinks are the page registers of the merge unit
(``u_merge/g_page[12..15]``), at up to 354.9 ps at SS against 350 ps. Their clock path reads:

.. code-block:: text

   u_clock_switch/u_clock_or/Y       85.1 ps
   clkbuf_0_clk -> clkbuf_1_0_0_clk -> delaybuf_12_ck_core -> delaybuf_11_ck_core -> clkbuf_leaf_3_clk
   u_merge/g_page[15].u_page_gate/u_icg -> clkbuf_0_... -> clkbuf_2_1_0_... -> clkbuf_split_50
   u_merge/g_page[15].page_vpn[11]_reg/CLK

Each delay buffer costs 19 to 22 ps. The tree stage balances the gated banks against the register
tree by skipping one delay buffer of a late bank in each round, but only where a delay buffer drives
the bank's gate directly. These gates hang on a leaf buffer below the two delay buffers, so they
were never moved, and the tree stage's own log of run 13 shows the banks at 306 to 343 ps on average
against a register tree mean of 316 ps.

Commit 803b588 (merged as 83094d3, and taken back out of main by b4b6430 until a routed run judges
it) treats banks in branches. A branch is the gate itself where a
delay buffer drives it, else the buffer just below the lowest delay buffer on the gate's path, and
a branch whose banks are more than 10 ps late skips that delay buffer. The keep-only-if-better rule
is unchanged. With that alone the latest flop moved from 346.5 to 336.9 ps, but the latest sink
became the ``u_lookup/u_way1`` and ``u_way2`` macros at 348.4 ps, because the leaf balancing had
moved 13 leaf buffers onto the net that carries their clock gates. Commit 24e3dca judges the macro
gates once more after the leaves are balanced. A gate more than 10 ps after its tree's mean moves
up, and on a large net takes a branch buffer of its own, which put both way macros at 317.7 ps.

The change was judged on run 13's placement, in a build of its own, at the tree stage and at global
route, with the own clock check (``flow/checks/clock_tree.tcl``) on each database. The global route
was then run again by make with the flow's 12 threads in run 17 and gave the same slack line.

.. list-table:: Run 13's tree and 83094d3 on the same placement (SS unless named)
   :header-rows: 1

   * - Figure
     - Run 13
     - 83094d3
   * - Tree stage, core ``full``: latest sink / skew
     - 348.4 / 53.9 ps
     - 336.9 / 44.3 ps
   * - Tree stage, core ``shift``: latest sink / skew
     - 350.7 / 53.9 ps
     - 339.2 / 44.3 ps
   * - Tree stage, macro clock pins
     - 284.3 to 348.4 ps
     - 284.3 to 317.7 ps
   * - Global route, core ``full``: latest sink / skew
     - 342.4 / 57.4 ps
     - 329.0 / 43.9 ps
   * - Global route, core ``shift``: latest sink / skew
     - 344.7 / 57.4 ps
     - 331.4 / 43.9 ps
   * - Global route, FF core: latest sink / skew
     - 244.2 / 61.5 ps
     - 213.6 / 30.8 ps
   * - Tree stage after repair, ``full``: WNS / hold
     - -0.6 / 8.2 ps
     - 0.0 / 5.3 ps
   * - Global route ``full`` before repair
     - -80.0 ps, 456 endpoints
     - -50.4 ps, 375 endpoints
   * - Global route ``full`` after repair: WNS / TNS / hold
     - 0.0 / 0.0 / 9.7 ps
     - -0.2 / -0.4 / 10.0 ps
   * - Hold buffers: tree ``full`` / tree ``shift`` / global route ``full`` / ``shift``
     - 5,157 / 103 / 171 / 23
     - 4,871 / 121 / 175 / 14

The latest sink is now ``u_park/g_queue[2].entry_number[3]_reg``, in a 126-flop bank with a 20 ps
spread of its own, so the next gain has to come from within banks. Open points: setup after repair at
global route is -0.2 ps (TNS -0.4 ps); full-mode hold at the tree stage ends at +5.3 ps after the
legalization that follows the repair (+8.2 ps before); the way macros now arrive at about the
register mean at the tree stage instead of the planned 30 ps lead, and their hold cost at the macro
inputs was not measured on its own; ``ck_cfg`` in shift mode now arrives 12 ps ahead of the core
mean. Reduced mode and the typical corner were not measured, and nothing after global route has been
judged. Run 13 gained 8.5 ps from global route to its final layout, so about 337.5 ps can be expected
routed, an estimate only.

Run 17 is ``make signoff`` of 83094d3 from run 13's placement. Its stage lines and the own clock
check on its ECO database (``flow/checks/clock_tree.tcl`` run by hand with ``CHECK_DB`` set to
``eco.odb``, full and shift modes):

.. code-block:: text

   route: global full wns -0.2 tns -0.4 hold 10.0
   route: detailed, 0 router violations left
   eco: shift before wns 0.0 hold 1.9
   eco: shift, changed nets unwired, hold -7.3
   eco: shift, 702 nets changed by the repair
   eco: before wns -49.4 tns -4577.4 hold 7.8
   eco: 1496 nets changed in both modes
   eco: detailed, 0 router violations left
   eco: after wns 0.0 tns 0.0 hold 5.3
   clock: full slow core ck_core flops 8998 insertion 333.3 skew 50.8 macros 9 from 271.4 to 297.0
   clock: shift slow core ck_tst flops 8998 insertion 335.4 skew 50.8 macros 9 from 273.6 to 299.1

Before the ECO round the routed setup was -49.4 ps with a TNS of -4.58 ns, against -48.5 ps and
-6.66 ns on run 13's tree. The core tree meets its limit with 14.6 ps to spare in shift mode. The
sign-off run of run 17 ended ``SIGNOFF PASS`` with 29 checks passed, the record check included. Its
own checks through make were still running when this record was written.

Run 18 ran them on run 17's layout through ``make signoff`` from a clean checkout of fb7c6c2, and
every own check passed, the core clock tree among them (run record *Run 18: release 1.2, the tree
of 83094d3 signed off with every own check of make signoff*).
