Runs 37 to 41: revision B's RTL mends, the port buffers at their pins and the tree on a new placement
=====================================================================================================

After run 34 the RTL was mended in four places (the drain after a reset, the ATS ports under
``rst_hif_n``, the prefetch's page size and the merge while packets wait), the ``rst_core_n``
crossing entries were narrowed, the own clock-tree check was made to judge skew over every sink, and
the handshake outputs' port buffers were put beside their pins. These runs judge those changes up
to the tree stage, global route and detailed route. None of them went through the post-route round
or sign-off, and no run of this record is a release.

Run 37: the every-sink skew check on e9f40c1
--------------------------------------------

e9f40c1 was built again from an empty folder up to the tree stage and through global route (4
threads). Its placed DEF (``955da1ad8b3e4b9b``) and stage lines equal run 34's. The check that took
the flops alone read 32.5 ps at the tree stage. Over every sink it reads 77.6 ps there (flops 294.8
to 327.3 ps, 11 macro pins from 249.7 ps), and after global route it fails:

.. code-block:: text

   clock_tree: full slow core ck_core insertion 328.3 ps skew 85.6 ps over 9000 flops (290.0 to 328.3 ps, 38.3 ps) and 11 macro pins (242.7 to 296.0 ps): MISS skew 85.6 ps over 80
   clock_tree: shift slow core ck_tst insertion 334.9 ps skew 85.6 ps over 9000 flops (296.6 to 334.9 ps, 38.3 ps) and 11 macro pins (249.3 to 302.7 ps): MISS skew 85.6 ps over 80

Run 34's final layout read 83.5 ps over every sink (flops to 327.5 ps, macro pins from 244 ps); that
database no longer exists. The old report also missed three macro clock pins (the write clocks of
both context files and of the completion FIFO), which have no clock-to-output arc and so are not in
the timer's register list.

The macro pins were early because the tree stage judged their 30 ps lead with the RTL's ICGx2 gates
and swapped them to ICGx4 afterwards, which took 22 to 23 ps off every macro at SS, and the judgement
after the swap moved only late macros. The tree stage now puts a BUFx2 in front of a macro gate that
ends more than 10 ps ahead of the planned lead, on the finished tree. On this placement it added 5
buffers and gave 60.4 ps over every sink at the tree stage and 66.6 ps after global route, with
global route's repair ending at -14.0 ps (-10.6 ps before), the bank inputs taking hold buffers.

Run 38: the ATS mend and the port buffers, through detailed route
-----------------------------------------------------------------

The main build of 633f6c9's RTL and flow (the ATS crossing mended, the merge unit as in e9f40c1, the
tree stage of e9f40c1) ran from synthesis through detailed routing:

.. code-block:: text

   place: output8919 for ats_cpl_ready at (106.056, 146.34), 7.716 um from its pin
   place: output8983 for ats_req_valid at (106.056, 146.07), 4.05 um from its pin
   report: placed full wns 0.0 tns 0.0 hold -11.7 cells 54424 area 7688.5 utilization 51.1 slvt 9.1 spares 1100 135.6
   cts: full wns -0.0 tns -0.0 hold 4.5
   route: global full wns -8.4 tns -127.1 hold 10.0
   route: detailed, 0 router violations left

Global routing had no overflow (651.7 mm) and detailed routing left 0 violations (529.7 mm). The
``ats_cpl_ready`` net runs from its buffer in the top row east along M2 above the macro row and up
to the pin in its global route, where run 34's detailed route detoured 13 um south. The timing views
and the layout's timing, built from the routed database with the views flow's Liberty and timing
scripts (one session a mode and corner, SS and FF; the LEF, GDS and SPEF checks of ``make
check-views`` were not run, since they need the final database), now agree on that arc:

.. list-table::
   :header-rows: 1

   * - Arc at SS
     - Run 34, final
     - Run 38, routed
   * - ``ats_cpl_ready`` clock to output, rise
     - 4.0 ps early
     - 1.4 ps early (842.1 against 843.6 ps)
   * - ``ats_cpl_ready`` clock to output, fall
     - 3.6 ps early
     - 1.3 ps early (856.0 against 857.4 ps)

At FF the arc is 1.4 / 1.3 ps early as well (478.1 against 479.5 ps). The worst of every arc of
both modes at both corners is now 1.4 ps against the 3 ps tolerance.

The tree, however, came out worse on the new placement than on run 28's. At the tree stage the core
tree reads 334.3 ps with the flops from 279.5 ps (54.8 ps) and 75.7 ps over every sink, and the
clock-path slew misses 55 ps at TT on 4 pins (56.4 ps at ``clkbuf_slow_69/A``). After detailed
routing it reads 340.8 ps, flops 281.8 to 340.8 ps, 86.7 ps over every sink, and 66.6 ps of slew at
TT (6 pins over 55 ps). Run 34's routed tree read 327.0 ps with 39.4 ps of flop skew.

Run 39: every mend and the tree's macro hold-back, through global route
-----------------------------------------------------------------------

A clone of 1312ea7 (every RTL mend, the every-sink check and the macro hold-back) was built from an
empty folder:

.. code-block:: text

   report: placed reduced wns 0.0 tns 0.0 hold -13.0 cells 54689 area 7723.9 utilization 51.2 slvt 9.3 spares 1100 135.6
   cts: 5 buffers ahead of early macro gates
   cts: full wns -0.0 tns -0.0 hold 6.6
   cts: shift wns 0.0 tns 0.0 hold 10.0

The tree misses at its own stage:

.. code-block:: text

   clock_tree: full slow core ck_core insertion 358.7 ps skew 96.5 ps over 9017 flops (273.6 to 358.7 ps, 85.1 ps) and 11 macro pins (262.2 to 298.1 ps): MISS insertion 358.7 ps over 350, skew 96.5 ps over 80
   clock_tree: shift slow core ck_tst insertion 366.9 ps skew 96.4 ps over 9017 flops (281.8 to 366.9 ps, 85.1 ps) and 11 macro pins (270.5 to 306.4 ps): MISS insertion 366.9 ps over 350, skew 96.4 ps over 80
   clock_slew: full typical core ck_core worst 94.1 ps at clkbuf_leaf_67_clk_regs/A over 11534 pins, sinks 37.4 ps at u_lookup/u_way1/u_macro/clk, limit 55.0 ps (own): MISS at 7 of 11534 pins, 0 of them sinks

The latest sink is ``u_ats_if/req_mem[1][17]_reg``. The tree stage was tuned on run 28's placement
and does not carry over to this one: the macro hold-back works (the earliest macro pin moved from
about 250 to 262 ps), but the register tree itself spreads by 85 ps and one leaf buffer's input
is slow. Global routing had no overflow (672.6 mm) and its repair ended at ``route: global full
wns -0.7 tns -1.7 hold 10.0``. The run stopped there, since the tree is to change.

Run 40: the tree stage on run 39's placement
--------------------------------------------

Two causes were found on run 39's tree. The tree builder hung one flop directly on each of two
level-four nets of the register tree, beside their leaf buffers (``u_lookup/l0_entry[1][65]`` and
``fill_data[63]``). The tree stage treats a net with a register clock pin as a leaf, so balancing
judged a branch of about 270 flops by that one early flop and put a lead buffer ahead of it, and
the slow-net split skipped the net, which kept its 53 by 25 um box driven from one end (88 to 99 ps
of slew at SS into six leaf buffers, whose flops were the latest sinks). The split also skipped a
net with one load, which left the parking write gate 98 um from its driver. The macro hold-back
judged a macro only against its own tree's mean, so with the flops spread wide the parking bank
stayed 96.5 ps ahead of the latest flop.

The tree stage now moves such a flop to the nearest leaf buffer of its net, repeats a slow net with
one load halfway, and also holds a macro back while it is more than 60 ps ahead of the latest flop
of its domain. Two tree-stage runs on run 39's placement (4 threads, own checks on the tree-stage
database):

.. list-table::
   :header-rows: 1

   * - At SS unless noted
     - Run 39
     - Run 40, first two fixes
     - Run 40, committed
   * - Insertion, ``full`` / ``reduced`` / ``shift``
     - 358.7 / 361.1 / 366.9 ps
     - 348.9 / 351.3 / 357.1 ps
     - 348.9 / 351.3 / 357.1 ps
   * - Flops, ``full``
     - 273.6 to 358.7 ps
     - 273.6 to 348.9 ps
     - 273.6 to 348.9 ps
   * - Macro clock pins, ``full``
     - 262.2 to 298.1 ps
     - 262.2 to 297.8 ps
     - 297.8 to 310.6 ps
   * - Over every sink, each mode
     - 96.5 ps
     - 86.7 ps
     - 75.3 ps
   * - Worst clock pin at TT
     - 94.1 ps (7 over 55)
     - 49.6 ps
     - 49.5 ps
   * - Tree stage ``full`` wns / hold
     - -0.0 / 6.6 ps
     - 0.0 / 8.8 ps
     - 0.0 / 8.8 ps

Insertion still misses 350 ps in ``reduced`` and ``shift``. The latest sinks are now the parking
write bank, four levels below its gate, which the repeater makes 17 ps later, and the earliest
flops are the merge frame banks (about 273.5 ps), so the flops alone spread 75 ps. The 60 ps rule
took 19 two-unit buffers and puts the macros at or after the flops' mean, so the plan's 30 ps macro
lead is lost on this placement.

Run 41 drops the repeater and gives double width and spacing also to the nets from a tree buffer
to clock gates and the builder's dummy loads, which speeds the parking write gate's long net without
adding a stage. On run 39's placement, read on the tree stage's database before its shift step
(``cts_tree.odb``):

.. code-block:: text

   clock_tree: full slow core ck_core insertion 326.3 ps skew 52.8 ps over 9017 flops (273.5 to 326.3 ps, 52.8 ps) and 11 macro pins (278.2 to 293.1 ps)
   clock_tree: reduced slow core ck_eco insertion 328.7 ps skew 52.7 ps over 9017 flops (276.0 to 328.7 ps, 52.7 ps) and 11 macro pins (280.7 to 295.6 ps)
   clock_tree: shift slow core ck_tst insertion 336.1 ps skew 52.8 ps over 9017 flops (283.3 to 336.1 ps, 52.8 ps) and 11 macro pins (288.0 to 302.9 ps)
   clock_slew: full typical core ck_core worst 49.6 ps at u_context/u_ram_hi/u_write_gate/u_icg/GCLK over 11538 pins, sinks 37.1 ps at u_lookup/u_way1/u_macro/clk, limit 55.0 ps (own)
   cts: full wns 0.0 tns 0.0 hold 8.7

The check's only misses there are the three ``shift ... all ck_tst`` lines (196.6 ps at SS), since
that database lacks the shift step's delay on the test muxes' ``ck_tst`` inputs. The shift step,
global and detailed routing of this tree were not judged.

What follows
------------

The layout of the mended RTL is not built. Its tree stage must first meet the core tree's limits
with margin on the new placement (350 ps at SS, 80 ps over every sink, 55 ps slew at TT; run 40 meets
the last two at the tree stage and misses the first by 1.3 and 7.1 ps, and run 41 meets all three
before its shift step); then one
``make signoff`` from a clean checkout, ``signoff run --record`` on its layout if the recorded
figures move, and the sign-off and own checks on that layout.
