Clock switch duty cycle (run 10's final database)
=================================================

The core clock reaches the tree through its port buffer, its source's ICG in the switch and the
switch's OR3. With a 50% source at the port, the switch output stays high for half a period plus the
path's fall delay less its rise delay, and low for half a period less that difference. Unless the two
delays are exactly equal, one phase is under 500 ps. The rate-switch simulation with run 9's delays
measured the steady ``ck_core`` low phase at the switch output at 487.7 ps at SS and 492.0 ps at FF,
against the 500 ps of the requirements.

Measurement
-----------

``tests/netsim/switch_duty.py`` runs ``tests/netsim/switch_duty.tcl`` in one OpenROAD session per mode
and corner. Each session reads the final database in its mode with the tree built (``full`` for
``ck_core``, ``reduced`` for ``ck_eco``), extracts the parasitics with OpenRCX and reads them into its
one corner. The derate is taken off and the late delays are used at SS and the early ones at FF, as in
the simulation's SDF. The session reads the rise and fall arrivals at the port buffer, the gate, the
OR output and the first tree level, then swaps every size and flavour of the port buffers (both
together), the ``ck_core`` and ``ck_eco`` gates (both together) and the OR gate with ``replace_cell``
and reads them again (9,720 combinations). The swaps are a delay estimate only: the cells stay where
they are, on the extracted wires, and nothing is legalized or written back. A last step compares the
OR gates on the placement estimate, with the first tree level as placed and moved beside the OR gate.

.. code-block:: text

   tests/netsim/switch_duty.py --db <final.odb> --build <folder> --headroom 16.4

The insertion changes below are those of the rising arrivals, multiplied by 1.05, the late derate
that the clock tree check counts. The headroom of 16.4 ps is what run 11's routed core tree (333.6 ps
at SS) leaves under the 350 ps limit.

On run 9's final database the script gives the simulation's figures back: 487.5 ps at SS (12.47 ps
of fall less rise) and 492.0 ps at FF. The SDF that the simulation ran on rounds every delay to
0.1 ps, and its sum to the switch output is 12.3 ps, so the two agree to 0.2 ps.

Cause
-----

Run 10 has the four-unit OR gate of 71c18e4, and its duty cycle is worse than run 9's. Nearly all of
the loss comes from the OR gate:

.. list-table:: ``ck_core`` through the switch as built in run 10 (ps)
   :header-rows: 1

   * - Stage
     - SS rise / fall
     - SS fall - rise
     - FF rise / fall
     - FF fall - rise
   * - Port to port buffer output (wire, BUFx16f_SL)
     - 36.73 / 37.61
     - +0.88
     - 18.90 / 19.09
     - +0.19
   * - Gate (ICGx2_SL)
     - 13.42 / 14.36
     - +0.94
     - 7.76 / 7.89
     - +0.13
   * - OR gate (OR3x4_SL), loaded by the tree's first wire
     - 30.78 / 56.92
     - +26.14
     - 14.74 / 28.32
     - +13.58
   * - Port to switch output
     - 80.93 / 108.89
     - +27.96
     - 41.40 / 55.29
     - +13.89
   * - Switch output, high / low
     - 528.0 / 472.0
     -
     - 513.9 / 486.1
     -
   * - Added below the switch to the first level (``clkbuf_0_clk``, ``clkbuf_regs_1_ck_core``)
     -
     - +6.2, +6.3
     -
     - +3.4, +3.1

The OR gate drives the tree's first wire, which runs about 60 um north from the switch to the first
level's two buffers and carries 14.4 of the net's 19.0 fF (``report_net`` on the extracted net).
``ck_eco`` in the reduced mode loses 28.70 ps at SS and 14.21 ps at FF, which leaves it 771.3 and
785.8 ps of its 800 ps low phase. The kit's OR3 is a NOR3 with three PMOS in series, each of 3 fins,
and an output inverter of 3, 6 or 12 fins for x1, x2 and x4. A falling output waits for the NOR3 to
rise through its series PMOS into the inverter's gate, so the larger the output inverter, the later the
fall. The rise comes from the NOR3's parallel NMOS and stays quick.

Candidates
----------

Each row swaps one stage with the others as built, except the last two. The 30 gates and 36 port
buffers move the narrower phase by at most 4 ps, so only a few of them are listed.

.. list-table:: ``ck_core`` phases at the switch output (ps) and insertion change at SS
   :header-rows: 1

   * - Port buffers, gates, OR gate
     - SS high / low
     - FF high / low
     - Insertion, OR output
     - Insertion, first level
   * - BUFx16f_SL, ICGx2_SL, OR3x4_SL (built)
     - 528.0 / 472.0
     - 513.9 / 486.1
     - 0
     - 0
   * - OR3x4_L
     - 535.6 / 464.4
     - 516.2 / 483.8
     - +7.1
     - +8.1
   * - OR3x4_R
     - 550.5 / 449.5
     - 520.7 / 479.3
     - +19.2
     - +21.5
   * - OR3x2_SL
     - 513.3 / 486.7
     - 508.2 / 491.8
     - +15.8
     - +19.8
   * - OR3x2_L
     - 517.2 / 482.8
     - 509.8 / 490.2
     - +26.2
     - +31.4
   * - OR3x2_R
     - 525.4 / 474.6
     - 512.4 / 487.6
     - +43.4
     - +50.5
   * - OR3x1_SL
     - 497.4 / 502.6
     - 502.7 / 497.3
     - +56.5
     - +65.3
   * - OR3x1_L
     - 497.4 / 502.6
     - 503.2 / 496.8
     - +74.1
     - +83.8
   * - OR3x1_R
     - 499.1 / 500.9
     - 504.6 / 495.4
     - +103.7
     - +115.0
   * - ICGx1_SL
     - 527.0 / 473.0
     - 513.9 / 486.1
     - +0.7
     - +0.7
   * - ICGx1_R
     - 526.2 / 473.8
     - 513.5 / 486.5
     - +9.4
     - +9.3
   * - ICGx4_SL
     - 528.1 / 471.9
     - 513.6 / 486.4
     - +2.7
     - +2.7
   * - ICGx5_SL
     - 528.1 / 471.9
     - 513.4 / 486.6
     - +4.7
     - +4.7
   * - BUFx6f_SL
     - 527.8 / 472.2
     - 514.0 / 486.0
     - -4.6
     - -4.6
   * - BUFx12f_SL
     - 527.6 / 472.4
     - 513.9 / 486.1
     - -3.2
     - -3.2
   * - BUFx4_R
     - 531.9 / 468.1
     - 514.5 / 485.4
     - +22.0
     - +22.0
   * - BUFx5_SL, ICGx5_SL, OR3x1_SL (closest to 500 ps)
     - 498.0 / 502.0
     - 502.2 / 497.8
     - +62.9
     - +71.7
   * - BUFx6f_SL, ICGx2_SL, OR3x2_SL (closest within 16.4 ps)
     - 513.2 / 486.8
     - 508.2 / 491.8
     - +11.2
     - +15.2

Only the one-unit OR gate comes near 500 ps, because its small output stage rises slowly into the
long wire and so makes up for the late fall. It costs 65 to 115 ps of insertion at the first level,
several times the headroom.

A lighter load on the OR gate does not help either. On the placement estimate, with the first
level's two buffers moved beside the OR gate, the OR output loses 26.0 ps instead of 27.9 ps at SS
with OR3x4_SL, 17.3 ps instead of 13.5 ps with OR3x2_SL and 10.6 ps instead of -2.4 ps with OR3x1_SL.

The same script on run 11's final database (the tree of 13c5585 on run 10's placement) gives the same
picture: 472.0 and
486.0 ps as built, 487.1 and 491.9 ps with BUFx6f_SL, ICGx2_SL and OR3x2_SL at +16.0 ps at the first
level.

Recommendation
--------------

No size or flavour of these cells keeps the narrower phase at 500 ps within the insertion limit. The
closest choice within it is:

* ``u_clock_switch/u_clock_or``: OR3x2_ASAP7_75t_SL (back from OR3x4),
* ``ck_core_port_buffer`` and ``ck_eco_port_buffer``: BUFx6f_ASAP7_75t_SL (from BUFx16f),
* the three switch gates: ICGx2_ASAP7_75t_SL, as built.

It takes the narrower ``ck_core`` phase from 472.0 to 486.8 ps at SS and from 486.1 to 491.8 ps at FF
(``ck_eco`` from 771.3 to 786.1 ps and 785.8 to 791.4 ps). It adds 15.2 ps of insertion at SS on
run 10 and 16.0 ps on run 11, which would put run 11's routed core tree at 349.6 ps against 350. That
is run 9's switch again, with a faster port buffer paying for part of the OR gate's delay. The switch
output still misses 500 ps with it, by 13.2 ps at SS and 8.2 ps at FF, and that miss stays open. With
a 50% source, 500 ps at the switch output needs equal rise and fall delays at both corners, which no
choice of these cells gives within the limit.

Not checked
-----------

* Nothing was built with these cells. The OR3x2 and BUFx6f cells are narrower than the built ones and
  were swapped in place without legalization or fill, and the tree builder would balance the tree
  around the new delays.
* The rate-switch simulation, setup and hold, the port budgets and the insertion and skew check were
  not run with the new cells, and nor were the TT corner, the shift mode and the ``ck_tst`` gate.
* With OR3x2 the OR output's slew goes up again (117 ps at SS in run 9's routed tree). Clock-path slew
  was not measured here.
* The insertion change is read at the first level's outputs. The tree below it was not timed again.
* The headroom comes from run 11's routed tree before its ECO round, not from its final layout.
