Run 55: ``make signoff`` of 5a03c66 (router killed in detailed route)
=====================================================================

A clean clone of 5a03c66, the merge unit's flush that runs again when a flush is written during its
sweep, with an empty build folder, an empty ``HOME`` and only ``PATH``, ``PYTHON_EXE``,
``FLOW_HOME`` and ``PDK_ROOT`` set, ran ``make signoff`` (flow 4 threads, routing 12, sign-off 8),
started at 09:45. Beside it ran bench compilations and runs of the new bench case, a
``signoff run --only lock,design,bench,coverage,mutants -j 4`` of the same RTL and three short
timing sessions on the tree stage's database.

Synthesis gave 59,512 cells, 860 more than run 53's 58,652 for one flop and its next-state logic,
so the mapping moved and the placement, chains and tree differ from run 53's.

.. code-block:: text

   cts: full wns -0.2 tns -0.2 hold -167.4
   cts: shift wns 0.0 tns 0.0 hold 9.9
   route: global full wns 0.0 tns 0.0 hold 10.0
   route: shift before repair wns 0.0 hold 7.2
   route: global shift wns 0.0 tns 0.0 hold 10.0
   [INFO GRT-0018] Total wirelength: 715522 um

Hold at the tree stage
----------------------

The tree stage's hold pass in ``full`` ended with ``RSZ-0064`` (unable to repair all hold checks
within margin) after 476 buffers. The eight worst endpoints are the first flops of the scan chains,
reached from the ``tst_si`` ports:

.. code-block:: text

   u_context/open_flag[87]_reg/SI   required 298.2  actual 130.8  slack -167.4
   u_context/open_flag[91]_reg/SI   required 299.3  actual 133.3  slack -166.0
   u_intake/wait_count[6]_reg/SI    required 312.9  actual 190.9  slack -122.0
   u_regs/stat_value[0][23]_reg/SI  required 219.9  actual 102.9  slack -117.1
   hint_msg[2]_reg/SI               required 284.6  actual 224.8  slack  -59.8

The port's minimum input delay is 0 against ``ck_tst``, so the data must come later than the core
tree's latency at that flop (281.5 ps at FF for ``open_flag[87]``, whose leaf buffer hangs 63 ps of
wire behind a repair buffer with a 190.9 ps input slew). Setup on the same path has 4,673 ps of
slack under the ports' 10 ns bound, so setup did not stop the repair. A second hold pass on the tree
stage's database alone (a separate session, not part of the flow) went from -167.4 ps to +10.0 ps
with 283 more buffers, and global route's hold pass did the same in the run. The finding is listed
in the README; the flow was not changed.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - synthesis, floorplan, taps, grid, scan, spares
     - 09:51
     - 6 min
   * - global placement, stitching, detailed placement
     - 10:09
     - 18 min
   * - tree stage, both modes
     - 11:14
     - 64 min
   * - global route with its repair, both modes
     - 12:24
     - 70 min
   * - detailed route, iteration 0 (20,486 violations)
     - about 13:05
     - 38 min
   * - detailed route, iteration 1 (3,082 violations)
     - about 14:08
     - 62 min

The router's peak was 29.0 GB resident. At 14:38, in iteration 2 (2,430 violations at 60%), the
kernel's out-of-memory killer stopped it at 28.0 GB resident, while the bench, coverage and mutant
run and bench compilations ran beside it on the 47 GB host. Run 54 ended the same way. Run 54 took
about as long for the same stages, so the run up to the sign-off verdict takes nine hours or more
from its start, and its router needs the host to itself. The build folder holds every finished
stage's database up to global route with its content stamps.

Not checked
-----------

No routed database, post-route round, sign-off result or own check of a final layout exists for this
run. The tree stage's clock-tree figures were not compared with run 53's, whose logs
are gone.

The spare stage changed after this run (a2a2ff1, one more cluster at release 1.3's changed cells,
after CI's reach report failed on this netlist's stitched placement), so of this run's databases only
those up to the scan stage serve the next build.
