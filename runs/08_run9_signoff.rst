Run 9: sign-off of the resistance-aware route and the new synthesis
=====================================================================

Run 9 was built by ``make`` from b030e71 (synthesis of a578d88, global route with the resistance cost)
up to the routed database in the third session. In the fourth, a clean clone of dc2394e with its
``build`` folder linked to run 9's continued ``make signoff`` from there. The content stamps reused every
stage up to detailed route, so fill, GDS, the whole ``signoff run`` and the own checks ran on run 9's
route. The ECO round was still outside the chain.

Result
------

``SIGNOFF FAIL`` with 21 checks passed (lock, size, structure, design, bench, coverage, equiv, lvs,
placement, grid, power, parasitics, corners, macros, ir, routing, gatesim, drc, constrained, sdc,
exceptions, mutants, goals). The ``rtl`` check now proves the synthesized netlist against the RTL and
failed only on its pending row, which no longer covers a miss and is removed.

.. code-block:: text

   FAIL  crossings    15 of 16 items passed
         fail synchroniser/u_ats_if.cpl_rptr[6]_reg: ... matches no crossing that an earlier entry has not taken
   fail setup/full/SS: -0.022521 ns (at least 0), fill_valid_reg/QN to fill_data[86]_reg/D; 54 of 19482 endpoints miss
   fail hold/full/FF: -0.001766 ns (at least 0), replay_word[102]_reg/QN to u_lookup/lfsr[6]_reg/SI; 3 of 19432 endpoints miss
   fail hold/shift/FF: -0.042299 ns (at least 0), u_ats_if/req_rptr_gray[0]_reg/QN to u_ats_if/u_req_rptr_sync/sync_meta[0]_reg/D; 78 of 28682 endpoints miss
   fail slew/full/SS: 31 pins over; worst _90515_/A 0.3643 ns (at most 0.32)
   fail slew/full/TT: 75.005 ps (at most 60), u_park/g_queue[2].entry_word[106]_reg/CLK; 22 of 9211 pins over

.. list-table:: Run 8 and run 9 on the final layout
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - Setup WNS at SS, full (ps)
     - -106.6 (398 endpoints)
     - -22.5 (54 endpoints, TNS -0.40 ns)
   * - Hold WNS at FF, full (ps)
     - -17.1
     - -1.8 (3 endpoints)
   * - Hold WNS at FF, shift (ps)
     - -41.1
     - -42.3 (78 endpoints)
   * - Signal slew over 320 ps at SS (pins, worst)
     - 62, 430.7 ps
     - 31, 364.3 ps
   * - Clock-path slew at TT (worst, pins over 60 ps)
     - 102.0 ps, 26
     - 75.0 ps, 22
   * - Core tree at SS, insertion and skew (own check)
     - 461.3 and 129.1 ps
     - 411.9 and 98.7 ps
   * - Every ``ck_tst`` flop in shift, skew at SS (own check)
     - 157.1 ps
     - 98.7 ps
   * - Utilization, final
     - 54.0%
     - 53.7%

Scan shift through all 8 chains, the rate-switch netlist simulation (10 switches each way under traffic,
2,609 packets out once, no pulse under 500 ps), the four-state reset simulation and the SLVT share
(10.0%) passed, and each refused its planted fault.

Causes and fixes
----------------

The crossings failure is a stale name. With the register arrays kept word by word, the Gray pointer
registers are no longer merged with the binary top bits, so ``cpl_rptr[6]`` and three others cross
nothing. The entry no longer names them, and the crossings check then passed on run 9's netlist.

The routed slews came out up to 14% over the global-route estimate on a few long nets, so global route
now repairs with a 20% slew margin. The shift-mode hold misses sit on the capture paths between the core
and ``ck_hif``, which shift mode times and which were repaired only at placement. A stage of its own now
repairs hold in shift mode on the global routes; on run 9's routes it went from -31.5 to -4.1 ps in one
pass (107 buffers), and it runs a second pass when one leaves a miss.

The core tree's routed path to its latest flop spends 104 ps before the tree (port 16, port buffer 23,
switch gate 14, OR gate 51 ps with 117 ps of slew) and 41 ps in a delay buffer that the tree builder
put ahead of the whole register tree to balance it against the gated banks. Routed, the register tree
was still the late one: its flops reached 412 ps while the parking write bank's came at 313 ps. The OR
gates of the switch and the test muxes now have four units, the delay buffer ahead of the register
tree is removed, and bank gates skip delay buffers of their chains while their flops are late. Leaves
longer than the 30 um cluster limit are split between two buffers. On run 9's placement the core tree
went from 393 to 372 ps at placement parasitics and the ``ck_hif`` tree from 356 to 336 ps; the
register tree itself still spans 289 to 372 ps, so the skew there rose from 74 to 83 ps. Moving late
gates further up the gates' own tree made the latest bank later (364 to 387 ps) and was dropped.

The ECO round had broken down in run 8 because the detailed router routed every net from its guide
over the old wires. It now removes every wire once the repair has changed a net and routes the whole
design again from the guides.

Not done
--------

No ``--record`` run was made on run 9's layout, so ``runs/signoff.csv`` still holds run 8's figures and
the record check failed on the setup slack and wire length. Run 9 had no ECO round.
