Delay-targeted mapping trial (RTL of 8c03469, to the clock tree)
================================================================

Synthesis hands the logic to ABC with ``flow/abc_delay.script``, which maps with ``map -B 0.9`` and
no delay target. Yosys replaces ``{D}`` only in its built-in scripts, not in a script file, so the
``-D`` of ``flow/synth.tcl`` never reaches the mapper, and ABC maps for area and then sizes against
its longest path. That path is the ``tst_mode`` net with about 1,500 loads, so the figure it sizes
against is meaningless:

.. code-block:: text

   ABC: WireLoad = "none"  Gates =  39281 ( 16.7 %)   Cap =  2.0 ff (  0.3 %)   Area =     3757.35 ( 83.3 %)   Delay = 11897.43 ps  (  2.9 %)

We tried the delay-oriented mapper with a target written into the script (``&st; &dch; &nf -D``
followed by ``buffer -c``, ``upsize -c -D`` and ``dnsize -c -D``), at 800 ps and at 650 ps, each on a
clone of 8c03469 taken through ``make cts THREADS=3`` and judged against the release run (run 13)
at the same stages. Nothing else changed.

.. list-table:: Mapping trial against run 13 (SS, placement parasitics; CTS figures after the tree stage's repair)
   :header-rows: 1

   * - Script
     - Synthesized cells / area (um2)
     - Placed cells
     - Placement repair start, WNS (ps)
     - Register tree at CTS (ps)
     - CTS setup, ``full`` WNS / TNS (ps)
   * - ``map -B 0.9`` (run 13)
     - 52,848 / 6,753.7
     - 53,613
     - -39.3
     - 265 to 346
     - -0.6 / -0.6
   * - ``&nf -D 800``
     - 45,850 / 6,326.7
     - 47,096
     - -142.7
     - 277 to 394
     - -92.8 / -7,021.2
   * - ``&nf -D 650``
     - 45,850 / 6,329.0
     - 46,004
     - -68.4
     - 281 to 403
     - -21.7 / -416.1

The delay-oriented mapper takes 13% of the cells and 6% of the area away, which would bring the
placed count to the 47,000 of the requirements. It loses on timing. Both trials miss setup after the
tree stage, and the misses sit at clock gate enables (``u_lookup/u_way3``, ``u_way1`` and a parking
entry gate) whose gates hang early in the tree. ABC gives every output the same required time, so it
does not know that an enable must arrive a gate's setup ahead of a clock that comes tens of
picoseconds early. Both trials also placed the registers so that the tree spread widened by 45 to
57 ps, which we did not separate from the mapping itself. The lower target changed the mapping's
delay (677 against 797 ps) but not its size.

The script stays as it is. A second try would need the enable paths' required times passed to the
mapper (or the gate enables held apart from it), and would have to be judged over the whole tree,
not at one placement. Neither trial was routed, and the shift mode was met in the 650 ps trial at CTS
(the 800 ps trial was stopped before its shift-mode tree).
