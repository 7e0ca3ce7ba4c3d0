Runs 52 and 53: layouts of the passes that end at the tail
==========================================================

Both runs are ``make gds`` from a clean checkout with an empty build and an empty ``HOME``, the
first layouts of the RTL that retries the waiting chain in passes. Run 52 is 6e68fec, where a pass
ends only at the tail. Run 53 is 96a4fcc, the same function with the retry's page compare rewritten.

Run 52: the retry compare on the worst path (stopped)
-----------------------------------------------------

Synthesis gave 57,498 cells (run 48: 55,379). The tree stage's repair started from -102.9 ps at SS
on 885 endpoints and ended at -46.6 ps on 601; the stage reported:

.. code-block:: text

   cts: full wns -47.7 tns -10438.8 hold 5.8
   cts: shift wns 0.0 tns 0.0 hold 10.0

Run 51, run 48's RTL on the same flow, read -1.0 ps there. 363 of the 400 worst endpoints were in
the merge unit (page chain heads and tails, generations, pass flags). The four worst that were
traced all start at the parking unit's retry register:

.. code-block:: text

   Startpoint: retry_word[12]_reg (rising edge-triggered flip-flop clocked by ck_core)
   Endpoint: u_merge/head[10][3]_reg (rising edge-triggered flip-flop clocked by ck_core)
    298.90 ^ retry_word[12]_reg/CLK
    367.65 ^ retry_word[12]_reg/QN
    685.08 v _057498_/Y (XOR2x2_ASAP7_75t_R)
    910.33 v place9195/Y (BUFx6f_ASAP7_75t_SL)
   1260.64 ^ u_merge/head[10][3]_reg/D
   -47.59   slack (VIOLATED)

The gates from 368 to 685 ps are the incrementer that forms a second part's page (first byte's page
+ 1) ahead of the 16-entry compare, which sets ``retry_urgent``. Admission takes the retry on that
signal, ``retry_take`` enters ``wait_block``, and the merge unit's allocation reads that in the same
cycle; the fan-out of the gates after 877 ps reaches only the merge unit's registers, those before it
also the intake, parking and context units. ``retry_urgent`` came with the passes (d7f8c48), so no
earlier layout had this path. The run was stopped in global route.

The mend (c453c4b) checks each bit of an entry's page against the carry that the bits below would
bring: with ``need = page ^ entry``, bit *i* must equal ``page[i-1] & need[i-1]``, bit 0 the step,
and a 2 MB entry's lowest compared bit the carry out of the nine bits below. ``make prove-head-page``
proves the merge unit with this compare equal to the same unit with the adder (Yosys ``equiv_simple``
and ``equiv_induct``, 6,652 points), and a carry that skips a bit is told apart at the 16
``head_equal`` bits. Synthesis now gives 58,652 cells.

Run 53: 96a4fcc
---------------

.. code-block:: text

   cts: clkbuf_0_clk at 98.1 ps at SS, twin clkbuf_twin_0 (straddling) takes 2 of its 3 loads
   cts: clkbuf_slow_44 at 52.8 ps at SS, twin clkbuf_twin_1 (straddling) takes 3 of its 4 loads
   cts: clkbuf_0_hif_clk at 69.1 ps at SS, twin clkbuf_twin_2 (straddling) takes 1 of its 4 loads
   cts: clkbuf_0_cfg_clk at 46.7 ps at SS, twin clkbuf_twin_3 (straddling) takes 3 of its 8 loads
   cts: full wns -0.2 tns -0.2 hold 7.4

The tree stage's repair started from -149.4 ps on 115 endpoints (the worst a page gate's enable) and
ended at +0.045 ps with none left.

``make check-clock-tree`` and ``make check-clock-slew`` on a copy of the tree stage's database
(placement estimate) pass:

.. code-block:: text

   clock_tree: full slow core ck_core insertion 325.0 ps skew 62.6 ps over 9387 flops (279.7 to 325.0 ps, 45.3 ps) and 11 macro pins (262.4 to 288.9 ps)
   clock_tree: reduced slow core ck_eco insertion 327.7 ps skew 62.5 ps over 9387 flops (282.4 to 327.7 ps, 45.3 ps) and 11 macro pins (265.2 to 291.7 ps)
   clock_tree: shift slow core ck_tst insertion 333.4 ps skew 62.5 ps over 9387 flops (288.1 to 333.4 ps, 45.3 ps) and 11 macro pins (270.9 to 297.3 ps)
   clock_slew: pass, own limit 55 ps at TT on every clock pin from port to sink, and any clock-path limit of the SDC at every corner

The worst clock pin at TT on that estimate is 50.4 ps (the ATS completion RAM's write gate).

Global route ended with no overflow (25.6% of the derated resources used, M2 the fullest at
41.9%, 716,772 um of wire), and its two repair rounds left every endpoint with at least 20 ps of
setup on the estimate and 10 ps of hold:

.. code-block:: text

   route: global full wns 0.0 tns 0.0 hold 10.0
   route: shift before repair wns 0.0 hold 8.4
   route: global shift wns 0.0 tns 0.0 hold 10.0

Detailed route took 1 h 24 min on 12 threads (peak 29.9 GB) and left 0 router violations. The
post-route round then read the routed database with extracted parasitics:

.. code-block:: text

   route: detailed, 0 router violations left
   eco: before wns -39.0 tns -182.7 hold 6.7
   eco: clock before sizing, worst 54.1 ps at TT at clkbuf_1_0_0_clk/A, 0 of 12252 pins over 55 ps
   eco: clock clkbuf_twin_0 BUFx16f_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL, stage 54.1 -> 53.3 ps at TT (55.6 -> 54.5 at SS), stage above 14.8 -> 14.8 ps
   eco: 906 nets changed by the repair
   eco: 1513 nets changed in both modes

Setup at SS lost 39 ps from global route's estimate to the routed parasitics (run 51: -11.3 ps,
run 48: -34.4 ps at the same point), and the round's repair with 30 ps of margin changed 906 nets.
Every clock pin stays under 55 ps at TT, 1.7 ps below it at worst after one twin was sized up.
The design's reroute after the repair was still running when these figures were recorded, so the
round's result, the threshold-voltage stage, the sign-off run and the own checks of the final
layout were not reached in this record. Its build folder keeps every stage's database, and the
stamps are content-based, so ``make signoff`` in a checkout whose flow and RTL equal 96a4fcc's
goes on from the stage that was running.
