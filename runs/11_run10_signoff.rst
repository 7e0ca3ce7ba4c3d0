Run 10: make signoff with the ECO round in the chain
=====================================================

Run 10 is the first run in which ``make signoff`` took the design through the ECO round. It started
from a clean clone of 636e898 (the RTL with the ``DMA_CREDITS`` take rule and the M1 and P4
assertions), stopped once at the tree stage's placement check (the wider OR3x4 overlapped its
neighbour, fixed in bd6bf46) and once in the ECO round, where the resizer crashed in buffer removal
(signal 11 in ``UnbufferMove``, fixed in 35fe387). Each time ``make signoff`` went on in the same clone
from the last saved database. The bench files came from 2aa60a8 and the views from 35fe387, which
change no stage of the back end.

Stages
------

.. list-table:: Run 10, full rate unless named
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Notes
   * - Clock tree (placement parasitics)
     - 0.0
     - 0.0
     - 1.5
     - core tree 349 ps, 67 ps of skew; 73 long leaves split
   * - Global route, after repair
     - -8.3
     - -0.03
     - -19.0
     - 857 hold endpoints found and not all repairable; core tree 406.5 ps and 121.3 ps (see ``runs/10_clock_tree_design.rst``)
   * - Global route, shift mode
     - 0.0
     - 0.0
     - +10.0
     - -59.0 ps before its hold repair
   * - Detailed route (extracted)
     - -123.3
     - -3.21
     - -5.0
     - 17,036 violations down to 0 in five iterations, 51 minutes at 12 threads
   * - ECO round (extracted)
     - -6.1
     - -0.019
     - +2.0
     - 61 cells resized, 135 hold buffers, 643 nets changed, the design routed again to 0 router violations
   * - Sign-off, final layout
     - -6.1 (7 endpoints)
     - -0.019
     - -23.3 in shift at FF
     - removal -5.8 ps in shift; 2 slew pins at SS (346.0 ps)

Sign-off
--------

``SIGNOFF FAIL`` with 22 checks passed. The ``clocks`` check passes for the first time: the clock-path
slew at TT, 75.0 ps in run 9, is within 60 ps now that long leaves are split, and the check failed
only on its pending row, which is removed. Crossings and ``rtl`` pass.

.. code-block:: text

   SIGNOFF FAIL atp (not signed off): 22 passed; failed: routing, drc, lvs, clocks, record; open: slack, electrical
   fail setup/full/SS: -0.006115 ns (at least 0), u_lookup/s3_pasid[11]_reg/QN to u_merge/page_size[8]_reg/D; 7 of 19482 endpoints miss
   fail hold/shift/FF: -0.023251 ns (at least 0), tst_se to u_regs/stat_value[9][24]_reg/SE; 14 of 28682 endpoints miss
   fail rules/Corner_Spacing/M3: 4095 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 20108 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
   fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS

The ECO round's repair worked: setup went from -123.3 to -6.1 ps and hold in full mode was met. Its
reroute did not. Routed in the same session as the repair, the router wrote 503 patch shapes, where the
first detailed route of the same design had written 121,032 (counted in DEFs written from
``routed.odb`` and ``eco.odb``). Without its patches, sign-off's routing check found corner-spacing
errors on M2 to M5, the DRC found 20,108 V1 enclosure errors on M2, and LVS found 10 database shapes
missing from the GDS. The reroute's own report had 0 violations. From 0c6a9fd on, the repair session
writes its database and the reroute runs in a session of its own, the way the first detailed route
runs; that has not run yet.

The hold misses in shift mode sit on ``tst_se`` into the scan enables, and the removal misses on
``rst_core_n`` into its synchroniser, both port inputs that the ECO round, which repairs in ``full``
mode only, does not see.

Not done
--------

No ``--record`` run was made, so the record check failed on setup slack and wire length. The delayed
rate-switch simulation was not run on this layout.
