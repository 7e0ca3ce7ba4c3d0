Clock switch duty cycle by structure (run 13's clock tree database)
===================================================================

The switch gates each clock in its own ICG and merges the three gated clocks in one OR3, which drives
the core tree's first wire (70 to 80 um north to ``clkbuf_0_clk`` and ``clkbuf_regs_1_ck_core``). The
kit's OR3 is a NOR3 with three 3-fin PMOS in series and an output inverter of 12 + 12 fins in the
OR3x4 that the clock tree stage puts in. A falling output waits for that stack to charge the
inverter's gate, about one fin of drive into 24 fins, so the switch output falls 26 ps later than it
rises at SS and its low phase is 472 ps with a 50% source. Run record 12 swapped every size and
flavour of the port buffers, gates and OR3 one for one and found nothing near 500 ps within the
insertion limit. Here we change the structure instead.

Measurement
-----------

``tests/netsim/switch_structure.py`` runs ``tests/netsim/switch_structure.tcl`` in one OpenROAD session
per mode on a copy of run 13's ``cts.odb`` (tree built and balanced, not routed). Each session reads
its mode with the tree (``full`` for ``ck_core``, ``reduced`` for ``ck_eco``, ``shift`` for
``ck_tst``), estimates the parasitics from the placement with the flow's wire values (clock nets on
M5), and takes the derate off as the rate-switch simulation does (late delays at SS, early at FF). For
each candidate it edits the netlist with the odb API (new cells on top of the OR gate or the port
buffers, nets reconnected, masters swapped), estimates the parasitics again, reads the rise and fall
arrivals of the source's two edges at the port, port buffer, gate, switch output and first tree level,
and undoes the edit. The built switch is read again after the last candidate and agrees to 0.000 ps.
Nothing is legalized.

.. code-block:: text

   tests/netsim/switch_structure.py --db build/atp/cts.odb --build build/structure_final --headroom 14.7
   tests/netsim/switch_structure.py --modes shift --threads 4 --only '<names>' --build build/shift_final
   tests/netsim/switch_structure.py --only '<names>' --spice --build build/spice
   tests/netsim/switch_spice.py build/spice/spice_full

Phases are those at the switch output for a 50% source: half the period plus and minus the fall delay
less the rise delay from the port. The insertion change is the rising arrival times 1.05, the late
derate that the clock tree check counts, against the built switch. The headroom is 14.7 ps, what run
11b's routed core tree (335.3 ps at SS) leaves under the 350 ps limit.

On the built switch the estimate comes within 0.3 ps of what run record 12 measured on run 10's
extracted database (27.7 against 28.0 ps of fall less rise from the port to the switch output at SS):

.. code-block:: text

   full built
     slow rise/fall by stage: port buffer 37.59/38.38, gate 13.16/14.06, switch output 31.15/57.14, first level 43.56/50.29
     fast rise/fall by stage: port buffer 19.28/19.48, gate 7.47/7.57, switch output 15.42/28.71, first level 32.16/36.11

Candidates
----------

.. list-table:: ``ck_core`` at the switch output (ps), placement estimate of run 13's tree, from
   ``switch_structure.py`` (build/structure_final/summary.txt)
   :header-rows: 1

   * - Switch
     - SS high / low
     - FF high / low
     - Insertion, switch output
     - Insertion, first level
   * - OR3x4_SL (built), port buffers BUFx16f_SL, gates ICGx2_SL
     - 527.7 / 472.3
     - 513.6 / 486.4
     - 0
     - 0
   * - OR3x2_SL (run 9's switch)
     - 513.0 / 487.0
     - 507.9 / 492.1
     - +16.0
     - +20.0
   * - OR3x1_SL
     - 496.6 / 503.4
     - 502.6 / 497.4
     - +58.1
     - +66.8
   * - OR3x4_SL, ``ck_core`` on B
     - 528.5 / 471.5
     - 513.9 / 486.1
     - +0.3
     - +0.3
   * - AND3x2_SL port buffers, inputs tied to the port
     - 516.2 / 483.8
     - 507.8 / 492.2
     - +16.3
     - +16.3
   * - AND3x2_SL port buffers, B and C on a TIEHI
     - 514.6 / 485.4
     - 506.7 / 493.3
     - +13.2
     - +13.2
   * - AND4x2_SL port buffers, B to D on a TIEHI
     - 508.8 / 491.2
     - 503.3 / 496.7
     - +19.7
     - +19.7
   * - AO221x2_SL, ``ck_tst`` on A1 A2, ``ck_eco`` on B1 B2, ``ck_core`` on C
     - 499.0 / 501.0
     - 500.2 / 499.8
     - +21.1
     - +25.5
   * - AO211x2_SL, ``ck_tst`` on A1 A2, ``ck_core`` on C
     - 490.8 / 509.2
     - 496.3 / 503.7
     - +23.2
     - +27.6
   * - AO222x2_SL, inputs tied in pairs
     - 513.8 / 486.2
     - 499.6 / 500.4
     - +26.1
     - +30.5
   * - OA33x2_SL, A and B tied
     - 511.2 / 488.8
     - 504.0 / 496.0
     - +27.9
     - +31.9
   * - NOR3x2_SL on the switch net, first level INVx11_SL
     - 509.4 / 490.6
     - 500.8 / 499.2
     - +15.6
     - +24.9
   * - NOR3x1_SL + INVx6_SL
     - 498.0 / 502.0
     - 498.3 / 501.7
     - +11.2
     - +10.0
   * - NOR3x2_SL + INVx4_SL
     - 494.0 / 506.0
     - 498.9 / 501.1
     - +10.7
     - +11.0
   * - NOR3x2_SL + INVx8_SL
     - 496.5 / 503.5
     - 498.6 / 501.4
     - +8.0
     - +5.8
   * - NOR3x2_L + INVx8_SL
     - 497.7 / 502.3
     - 498.9 / 501.1
     - +11.2
     - +9.0
   * - NOR3x1_L + INVx6_SL
     - 499.7 / 500.3
     - 498.7 / 501.3
     - +15.1
     - +14.1
   * - NOR3x2_SL + INVx8_SL, gates ICGx4_SL, port buffers BUFx6f_SL
     - 497.7 / 502.3
     - 498.5 / 501.5
     - +2.5
     - +0.3
   * - NOR3x2_L + INVx8_SL, gates ICGx3_SL, port buffers BUFx6f_SL
     - 498.5 / 501.5
     - 498.9 / 501.1
     - +5.4
     - +3.3
   * - NOR3x2_L + INVx8_SL, gates ICGx4_SL, port buffers BUFx6f_SL
     - 499.1 / 500.9
     - 498.8 / 501.2
     - +5.5
     - +3.4
   * - The same with the ``ck_tst`` gate and port buffer changed too
     - 499.2 / 500.8
     - 498.8 / 501.2
     - +5.4
     - +3.2
   * - NOR3x2_SL + INVx8_SL, gates ICGx4_SL, port buffers BUFx6f_SL, ``ck_tst`` side too
     - 497.9 / 502.1
     - 498.5 / 501.5
     - +2.3
     - +0.1

The full table has 154 candidates: the OR3 sizes and pin orders, the AO and OA gates that make an OR3
with tied inputs, NOR3x1 and NOR3x2 with INVx2 to INVx13 and with LVT and RVT in either cell, the pin
orders of the NOR3, ten AND cells as port buffers tied either way, and the pairs with ICGx3 or ICGx4
gates and BUFx6f port buffers.

Slowing the rise ahead of the OR gate costs about one picosecond of insertion for each picosecond it
gains, because the insertion is the rising arrival. The AND-type port buffers stay under 492 ps within
20 ps of insertion. The AO and OA gates have an output stage of 6 fins into the 15 fF first wire, so
even the balanced AO221x2 adds 25 ps at the first level. A NOR3 that drives the wire itself, with the
first level turned into inverters to keep the polarity, has 154 ps of slew at its output.

A NOR3 and an inverter of their own remove the weak stack. The NOR3x2 has 18-fin PMOS in series (about
6 fins through the stack) against 6-fin NMOS, so it rises about as fast as it falls, and it drives only
the inverter beside it. The INVx8 (24 + 24 fins) drives the first wire. At SS the pair's stage is 35.4
ps rising and 33.3 ps falling (NOR3x2_L), against 31.2 and 57.1 ps for the OR3x4. With ``ck_core`` on A
and ``ck_eco`` on B, the inputs nearest the output in the PMOS stack, both phases come out best, and
the other pin orders lose up to 0.7 ps.

The larger input of the NOR3x2 (2.7 fF against 0.6 fF) slows the gate by 5 ps. An ICGx4 drives it with
a sharper edge, which takes 1.5 ps off the pair's rise and adds 1.2 ps to the gate's own fall, so the
pair's early fall shrinks from 3.1 to 1.5 ps at SS. The BUFx6f port buffers take 4.5 ps off ahead of
the gates. In ngspice about 1.6 ps of that comes from the constraints' driving cell (BUFx4_R) seeing a
smaller load at the port, which is how sign-off counts a port, and 2.4 ps from the buffer itself.

.. code-block:: text

   full NOR3x2_L+INVx8_SL/gate:ICGx4_SL/port:BUFx6f_SL/test
     slow rise/fall by stage: port buffer 33.04/33.91, gate 18.66/19.07, switch output 35.33/33.26, first level 41.56/46.14
     fast rise/fall by stage: port buffer 16.41/16.75, gate 10.21/9.95, switch output 16.18/14.92, first level 31.18/34.33

Transistor-level check
----------------------

Liberty gives one arc per input, measured with the other inputs held, so it cannot show what happens
when two inputs of a cell are tied together. ``switch_structure.tcl`` with ``DUTY_SPICE`` writes each
candidate's path (the estimate's RC networks as SPEF, the cells, the other pin loads and the first
level's net capacitance), and ``switch_spice.py`` simulates it in ngspice with the kit's extracted
cell netlists and BSIM-CMG models (SS at 0.63 V and 100 C, FF at 0.77 V and 0 C), driving the port
through BUFx4_R as the constraints do.

.. list-table:: Fall less rise from the port to the switch output (ps), ``ck_core``, ngspice against the
   placement estimate, from ``switch_spice.py`` (build/spice/spice_full/summary.txt)
   :header-rows: 1

   * - Switch
     - SS, ngspice
     - SS, estimate
     - FF, ngspice
     - FF, estimate
   * - OR3x4_SL (built)
     - +30.0
     - +27.7
     - +13.8
     - +13.6
   * - OR3x2_SL
     - +15.0
     - +13.0
     - +8.8
     - +7.9
   * - OR3x1_SL
     - -1.5
     - -3.4
     - +2.7
     - +2.6
   * - AO221x2_SL, ``ck_core`` on C
     - +0.2
     - -1.0
     - +0.6
     - +0.2
   * - AO222x2_SL, inputs tied in pairs
     - -8.3
     - +13.8
     - -3.7
     - -0.4
   * - OA33x2_SL, A and B tied
     - -8.6
     - +11.3
     - -3.9
     - +4.0
   * - AND3x2_SL port buffers, inputs tied
     - +0.1
     - +16.2
     - -0.7
     - +7.8
   * - AND3x2_SL port buffers, TIEHI
     - +16.6
     - +14.6
     - +6.8
     - +6.7
   * - AND4x2_SL port buffers, inputs tied
     - -11.1
     - +10.5
     - -6.8
     - +3.8
   * - NOR3x2_SL + INVx8_SL
     - -1.8
     - -3.5
     - -2.6
     - -1.4
   * - NOR3x2_SL + INVx8_SL, ICGx4_SL, BUFx6f_SL
     - -0.1
     - -2.3
     - -2.1
     - -1.5
   * - NOR3x2_L + INVx8_SL, ICGx4_SL, BUFx6f_SL
     - +0.9
     - -0.9
     - -1.7
     - -1.2

Where every source drives one input, the two agree to about 2 ps. Where inputs are tied, the transistors
switch together and the cell's fall comes 15 to 22 ps earlier at SS than Liberty says. A tied AND3x2
port buffer balances the OR3x4 to 0.1 ps in ngspice, at 23 ps of insertion, but neither sign-off
timing nor the rate-switch simulation with the SDF would see it, so no tied cell is proposed. In
reduced mode ngspice gives +0.4 and -2.5 ps for the best candidate against -0.3 and -1.5 ps on the
estimate (build/spice/spice_reduced_key).

Best candidate
--------------

The best candidate within the headroom is a NOR3x2_L and an INVx8_SL in place of the OR gate, with
ICGx4_SL for all three gates and BUFx6f_SL port buffers on ``ck_core``, ``ck_eco`` and ``ck_tst``. The
``ck_tst`` side carries no clock at full or reduced rate, but without its changes the pair would add
9.5 ps at the first level in shift mode, against 5.7 ps with them. It needs no tie cell and one cell more than now.

.. list-table:: Best candidate against the built switch, placement estimate of run 13's tree (ps)
   :header-rows: 1

   * - Mode
     - Narrower phase, SS / FF, built
     - Narrower phase, SS / FF, best
     - Insertion change, switch output / first level
   * - full (``ck_core``, 500 ps half period)
     - 472.3 / 486.4
     - 499.2 / 498.8
     - +5.4 / +3.2
   * - reduced (``ck_eco``, 800 ps half period)
     - 771.5 / 786.1
     - 799.8 / 798.5
     - +7.0 / +4.8
   * - shift (``ck_tst``, 5,000 ps half period)
     - 4,971.6 / 4,986.2
     - 4,999.1 / 4,997.8
     - +7.8 / +5.7

The narrower phase comes within 0.8 ps of 500 ps at SS and 1.2 ps at FF, against 27.7 and 13.6 ps now.
It still misses 500 ps. With a 50% source both phases reach 500 ps only with equal rise and fall
delays at both corners, and the estimate and ngspice differ by about 2 ps on which sign the rest has.
The switch output's slew drops from 64.4 to 38.3 ps at SS. The first tree level adds 4.6 ps of late
fall of its own at SS, so at the tree root the narrower phase is 496.2 ps, against 465.6 ps now.
The insertion-neutral choice is the same with a NOR3x2_SL (497.9 and 498.5 ps, +0.1 ps at the first
level, +2.1 ps in shift mode).

The change can go in the RTL, but it touches more than the switch, and we have not made it here:

* ``rtl/atp_clock_switch.sv``: ``u_clock_or`` becomes NOR3x2_ASAP7_75t_L (``core_gclk`` on A,
  ``eco_gclk`` on B, ``tst_gclk`` on C) and an INVx8_ASAP7_75t_SL that drives ``clk_out``, and the
  three gates become ICGx4_ASAP7_75t_SL.
* ``flow/cts.tcl``: the OR3x4 swap of ``u_clock_switch/u_clock_or`` goes, and the ``ck_core``,
  ``ck_eco`` and ``ck_tst`` port buffers become BUFx6f_ASAP7_75t_SL (the ``ck_hif`` and ``ck_cfg`` ones
  stay as they are).
* Every script that finds the switch output as ``u_clock_switch/u_clock_or/Y`` (``flow/cts.tcl``,
  ``flow/cts_shift.tcl``, ``tests/netsim/run.py``, ``tests/netsim/write_sdf.tcl`` through
  ``clock_root``, ``tests/netsim/switch_duty.tcl``) must name the inverter, and ``run.py`` must count
  the NOR3 as inverting and doctor an arc that the inverter has.
* Simulation models of NOR3x2_L, INVx8_SL and ICGx4_SL in ``tb/models`` and
  ``tests/reset_4state/cells.v``.

Not checked
-----------

* Everything here is the placement estimate of run 13's tree, with new cells placed on top of the OR
  gate and its neighbours and nothing legalized. The clock_switch fence (12 by 2.16 um) holds 3.0 um2
  of cells, and the new cells take 0.1 um2 less than the old ones. The tree builder would balance the
  tree around the new delays, so the insertion change holds for the switch and first level only.
* The ngspice runs load the first level with the lumped capacitance of its nets, so their first-level
  figures are rougher than their switch-output figures, and the kit's model cards set four parameters
  (version, coremod, capmod, nseg) that the BSIM-CMG model in ngspice ignores.
* No extraction, no rate-switch simulation, no setup, hold, skew or slew check, and no TT corner were
  run with the new cells. The headroom is run 11b's, since run 13 was not routed when this was run.
* In shift mode the best candidate adds 5.7 ps at the first level. Run 13's shift-mode insertion was
  not measured here, and run 11b's was 356.4 ps at SS before the ``ck_tst`` port buffer change.
* The reduced mode was simulated in ngspice for four candidates only, and the candidates with the
  ``ck_tst`` side changed not at all, since those cells carry no clock at full or reduced rate.
