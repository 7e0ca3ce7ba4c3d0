Runs 31 to 33: clock-path slew within 55 ps at the tree stage
==============================================================

Run 30's tree met insertion and skew but left 64 core and 11 ``ck_hif`` inner pins over the own
55 ps limit at TT, all of them inputs of tree buffers and clock gates. Runs 31 to 33 are ``make cts``
in the main build on run 28's placement, each followed by ``make check-clock-tree`` and ``make
check-clock-slew`` on ``cts.odb`` (placement estimate). Run 33's ``flow/cts.tcl`` is commit 1141011.

Cause
-----

The 75 pins sat on ten nets, every one driven by a tree buffer that was already a BUFx24 or a
BUFx16f with a fast output:

.. code-block:: text

   clknet_4_6__leaf_clk_regs   BUFx24 fo 10 box 55.4 x 21.1 um  driver 17.5 ps  worst load 77.7 ps
   clknet_4_11__leaf_clk_regs  BUFx24 fo 23 box 50.3 x 30.0 um  driver 47.3 ps  worst load 68.1 ps
   clknet_2_1_0_hif_clk        BUFx24 fo 13 box 44.9 x 19.4 um  driver 26.6 ps  worst load 58.6 ps
   clknet_3_2_0_clk_regs       BUFx16f fo 6 box 20.6 x 60.5 um  driver 16.0 ps  worst load 65.1 ps

(slew at TT, placement estimate). Most are wire-bound: eight leaf buffers 45 um from a BUFx24 whose
own output switches in 17.5 ps. Upsizing can't help there, so the net needs a second driver.

Change
------

A net between tree buffers and gates (no register clock pin among its loads) with more than 42 ps
of slew at SS at a load gets a second driver of the same master on the same input net. Its loads
are parted into two groups by location, and the group further from the driver moves to the new
driver. The pass runs after the balancing and the BUFx24 upsizing, in up to three rounds.

Where the new driver stands decided the result:

* Run 31 put it at the middle of its group. The nets above then stretched toward the new drivers and
  were split in turn, up to the net between the switch and the register tree's root, which reached
  105.1 ps at TT. Insertion rose to 356.6 ps.
* Run 32 put it halfway between the old driver and its group, and left leaf nets alone (44 ps at
  SS, two rounds). Nine in ten pins came down, but the root net still had 53.0 ps at TT.
* Run 33 (kept) also moves a new driver halfway back toward the old one whenever the net above it
  then has more than 42 ps at SS, and allows three rounds at 42 ps. Of its 65 new drivers, 50 moves
  back were made and one net stays over 42 ps at SS.

.. code-block:: text

   cts: 45 tree buffers at six units on the balanced tree
   cts: 65 slow tree nets split, 50 moves back, 1 left over 42 ps at SS
   cts: full wns -0.2 tns -0.2 hold 9.8
   cts: shift wns 0.0 tns 0.0 hold 10.0
   clock_tree: pass, limits 350 ps insertion (core tree) and 80 ps skew (every tree)
   clock_slew: pass, own limit 55 ps at TT on every clock pin from port to sink, and any clock-path limit of the SDC at every corner

Results
-------

.. list-table:: Tree stage on run 28's placement, placement estimate (ps)
   :header-rows: 1

   * - Run
     - Core at SS, full / reduced / shift
     - Skew
     - Every ``ck_tst`` flop, SS / FF
     - Inner pins over 55 ps at TT, worst core / ``ck_hif``
     - Inner pins from 45 to 55 ps
   * - 30
     - 332.1 / 333.0 / 338.8
     - 49.7
     - 49.9 / 54.5
     - 75, 77.7 / 58.6
     - 77
   * - 31
     - 356.6 / 357.4 / 363.2
     - 61.5
     - 62.7 / 50.1
     - 9, 105.1 / 50.5
     - 20
   * - 32
     - 331.7 / 332.5 / 338.3
     - 40.9
     - 40.9 / 44.3
     - 0, 53.0 / 50.4
     - 14
   * - 33
     - 327.3 / 328.1 / 333.9
     - 32.5
     - 32.5 / 41.1
     - 0, 49.4 / 50.5
     - 12

Run 33's worst pins are the outputs of the macro clock gates (48.2 to 50.5 ps at TT), whose nets are
a few microns long. The worst tree-buffer input is 42.9 ps. These are placement estimates. On run
29's tree the routed slew of tree-buffer inputs was 1.05 to 1.10 times the estimate at the median
and up to 1.33 times at the 90th percentile for pins between 45 and 55 ps, and the macro gate
outputs came out at 48.4 to 52.7 ps. Whether run 33's tree holds 55 ps after routing is decided by
the routed and final layouts of the release run, not here.
