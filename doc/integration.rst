Bometa-ATP integration notes
============================

Bometa-ATP is a flat hard block, one per 800G port, so the NIC carries two. It
sits between transport, which abuts its west edge, and the DMA engine, which
abuts its east edge. The host interface is reached over the north edge, and the
register port, the test pins and the core clocks enter on the south edge. Ports
and registers are specified in the *Bometa-ATP interface specification*, and
the sizes and budgets quoted here are derived in the *Bometa-ATP design plan*.

Outline and pins
----------------

The core is 231.012 x 144.45 um, long side west to east, inside a margin of
2.16 um, so the block is 235.332 x 148.77 um (35,010 um2). The outline was
fixed at RTL freeze. Signals use M1 to M7. M8 carries power straps, and M9 the
straps and the supply pins.
West and east pins are on M4 and M6, north and south pins on M5 and M7.

The timing views assume these surroundings:

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Port load
     - Outside the block
   * - West (``dsc_*``)
     - transport, abutting
     - 3 fF
     - inputs 45%, outputs 40% of the core period
   * - East (``dma_*``)
     - DMA engine, abutting
     - 3 fF
     - outputs 40%, inputs 45% of the core period
   * - North (``ats_*``)
     - host interface, far
     - 10 fF
     - 55% of ``ck_hif`` both ways
   * - South (``cfg_*``)
     - register access
     - 5 fF
     - 50% of ``ck_cfg`` both ways
   * - South (``tst_*``)
     - tester
     - 5 fF
     - 50% of ``ck_tst`` in shift mode

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R``. Every port has
a register right behind its pin, and no path runs from an input port to an
output port.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Enters
     - Insertion at SS
     - Notes
   * - ``ck_core``
     - 1.0 GHz
     - south edge, middle
     - at most 350 ps, switch included (333.3 ps, 222.1 ps at FF)
     - core PLL, may be powered down on the 400G part
   * - ``ck_eco``
     - 625 MHz
     - south edge, middle
     - at most 350 ps, switch included (334.1 ps, 222.8 ps at FF)
     - fabric PLL, must run whenever the block is powered
   * - ``ck_hif``
     - 500 MHz
     - north edge, at the ATS gap
     - 313.4 ps (215.9 ps at FF)
     - host interface clock
   * - ``ck_cfg``
     - 100 MHz
     - south edge, beside the register block
     - 114.9 ps (70.5 ps at FF)
     - register port
   * - ``ck_tst``
     - 100 MHz
     - south edge, middle
     - that of the core tree, in every domain (335.4 ps, 223.6 ps at FF)
     - scan shift and capture

The figures in parentheses are the latest register or macro arrival with the
SDC's derates on run 18's final layout, release 1.2 (``make check-clock-tree``),
which is signed off and meets the 350 ps limit of the core tree in every
mode. The README's table gives every mode and corner.

The four functional clocks are asynchronous to each other. ``ck_core`` and
``ck_eco`` meet in the block's glitch-free switch, and the core domain runs on
whichever is selected. Transport and the DMA engine must run on the same clock
as the block. The block exports neither its core clock nor its select, so each
of them needs a glitch-free switch of its own between ``ck_core`` and
``ck_eco``. The system moves that switch to the new source while the block
changes rate (see Changing the rate), and back to ``ck_eco`` with the core
reset. Their clocks should reach their port registers with the same insertion
as ours, 350 ps at SS at both rates, because the port budgets on the west and
east edges assume aligned clocks.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Must be reset with it
   * - ``rst_core_n``
     - 64 ns
     - transport's and the DMA engine's port logic, credit counters and clock
       selects
   * - ``rst_hif_n``
     - 64 ns
     - ``rst_core_n`` while the core domain has no clock, since ``rst_hif_n``
       alone needs a running core clock
   * - ``rst_cfg_n``
     - 100 ns
     -

All three are active low, may be asserted at any time and are synchronized
inside. A reset of the core domain is a reset of the port. Transport and the
DMA engine must be reset with it, drop to ``ck_eco`` with the block, and restart
with no descriptor credits and with the DMA engine's buffers empty. ``ck_eco``
must run during the core reset, since the core domain is cleared on it. At
power-on, assert all three resets with ``ck_eco``, ``ck_hif`` and ``ck_cfg``
running, and release them in any order.

``rst_cfg_n`` alone returns ``DMA_CREDITS`` to 32 and sets ``CONTROL.enable``.
The core keeps the command limit in use until the port is next quiesced, and
takes 32 then. A system whose DMA engine grants fewer than 32 command credits
must therefore write ``DMA_CREDITS`` again after every register port reset,
before it sets ``enable`` at the end of the next quiesce.

Transport
---------

Transport starts with no credits. Within 270 core cycles of the release of
``rst_core_n``, the block returns 8 credits as 8 ``dsc_credit`` pulses, and
afterwards one for every descriptor that leaves its intake FIFO. Transport
sends one descriptor per credit, at most one per cycle, and never without a
credit. To keep one descriptor per cycle it must send within 5 cycles of
sampling a credit. A slower turn-around costs throughput, never a descriptor.
A hit leaves 6 core cycles after its descriptor was sampled, at both rates.

DMA engine
----------

The block sends a command only against a credit. It starts with
``DMA_CREDITS`` credits after the core reset (32 unless software has written
another value, which the core takes during the reset) and gains one per
``dma_credit`` pulse.
The DMA engine must never return more credits than it has received commands.
With 32 credits the block keeps one command per cycle if each credit comes back
within 23 cycles of the command being sampled. An engine that needs longer
should be given 9 plus its turn-around in cycles, up to 255, if its buffer
holds that many commands.

A packet that crosses a page boundary arrives as two commands, which may be
far apart and in either order. A fault command (``fault`` set) carries no
address. Commands of packets that hit keep their order, and packets that
missed are free to overtake or fall behind, as the interface specification
states.

Host interface
--------------

The host must answer every request exactly once, in any order, including
requests that were sent before a reset of either domain alone. After a reset of
both ``rst_core_n`` and ``rst_hif_n`` together it answers no request sent
before it. The two resets either overlap by at least 64 ns, which is a reset of
both together, or one rises at least 64 ns before the other falls. Anything
between is not allowed, because the block and the host must agree on which of
the two it was. Each answer echoes the request's 8-bit tag and gives the page
size and physical page number of the translation, or a failure status.

``ats_req_valid`` and ``ats_cpl_ready`` change only on ``ck_hif`` edges, also
when ``rst_hif_n`` is asserted, so a host that samples them late sees the same
transfers as the block. Both are low from the first ``ck_hif`` edge that sees
the reset, and a transfer on that edge counts: the host must answer a request
that it took there, and an answer that it gave there has been taken (and
dropped). The interface specification's Resets section gives the edges.

Completions with a tag that is not waiting are dropped and counted, so a
duplicate or late answer does no harm as long as the entry's generation has
not come round again (*Bometa-ATP design plan*, Tags and generations). After a
core reset the block takes and drops every completion until the requests sent
before the reset have been answered.

The block caches translations. Host software must write ``COMMAND`` bit 0
after it changes or removes a mapping that the block may hold, and may reuse
the old frame once ``STATUS.flush_busy`` reads 0.

Changing the rate
-----------------

Software changes the rate only with the port quiet:

#. Stop transport and wait until it holds all 8 of its descriptor credits.
#. Clear ``CONTROL.enable`` and wait until ``STATUS.idle`` reads 1.
#. Write ``CONTROL.rate`` (1 for ``ck_core``, 0 for ``ck_eco``).
#. Wait until ``STATUS.active_rate`` follows.
#. Set ``CONTROL.enable`` and restart transport.

From the write of ``CONTROL.rate`` until ``STATUS.active_rate`` follows,
nothing crosses the west and east ports: no descriptor, no ``dsc_credit``
pulse, no command and no ``dma_credit`` pulse. Steps 1 and 2 stop the first
three, and the DMA engine must hold back its credit returns in that window.
The switches of transport and the DMA engine change source inside the same
window, so they need no alignment with the block's switch. The core clock
never has a high or low phase shorter than that of the slower source. A write
of ``CONTROL.rate`` with packets inside the block is not allowed.

Prefetch disable (release 1.3)
------------------------------

Release 1.3 adds ``CONTROL`` bit 2, ``prefetch_off``, for bring-up. Setting it
stops new prefetches while translation, merging, parking and hits go on as
before, and no quiesce is needed. Because ``CONTROL`` holds ``enable``,
``rate`` and ``prefetch_off`` in one word, software writes the bit together
with the current values of the other two. ``rst_cfg_n`` clears it. The
interface specification gives the bound after ``cfg_ack`` from which packets
see the new value.

Release 1.3 is release 1.2's layout with an ECO: 19 cells of logic and flops
and four hold buffers in free sites, 50 nets routed again, and every other
cell and wire in place. Its ports, pins, outline and pin order are those of
release 1.2, and its LEF view is the same file byte for byte (runs 22 and 24). The
netlist and SPEF views gain the new cells and nets. In the Liberty views the
register port's inputs change, because the new decode loads ``cfg_addr``,
``cfg_write``, ``cfg_wdata[2]`` and ``rst_cfg_n``: their arcs move by up to
43.0 ps at SS and 21.3 ps at FF (``cfg_write``), against a ``ck_cfg`` period
of 10 ns, ``rst_cfg_n``'s by up to 8.5 ps, and pin capacitances by up to
0.04 fF. Every other arc moves by at most 1.5 ps at SS. At da4eafc,
``make views BUILD=build/eco`` builds the ECO's views in ``build/eco/views``,
and ``make check-views BUILD=build/eco`` passes on them (runs 22 and 24).

Revision B (release 2.0)
------------------------

Revision B is a new layout of the block with the same outline, macro row, pins
and power grid. What an integrator sees changes as follows.

* ``CONTROL.prefetch_off`` is part of the RTL and behaves as in release 1.3.
  The netlist view has the bit's logic among the other cells instead of as
  cells added by name.
* The netlist holds about 1,100 spare cells in clusters, all named
  ``spare_*``. Their inputs and flop clocks are tied low inside the block and
  their outputs are open, so they add no port, no timing arc and no clock
  load, and no scan chain passes through them. They are there for a later
  change in metal only.
* The switch ends in a NOR3 and an inverter instead of an OR3, the test muxes
  in a NOR2 and an inverter, and the ``ck_core``, ``ck_eco`` and ``ck_tst``
  ports drive BUFx6f buffers instead of BUFx16f. The clock ports' capacitance
  in the Liberty views changes with them, and the duty cycle at the core tree
  comes within about 1 ps of the source's on the placement estimate instead of
  losing 27.7 ps at SS.
* The enables of the switch's gates are timed in the functional modes, so the
  views of ``full`` and ``reduced`` carry the case analysis of the closed gate
  only.

The views of run 34 compare with release 1.2's as follows. Each timing figure
below is the first entry of its Liberty table (the smallest load or
transition).

* The LEF is byte for byte release 1.2's: the same size, pins, layers and
  obstructions.
* The clock ports load less, because each now drives a small port buffer or a
  clock gate (full mode at SS):

  .. list-table::
     :header-rows: 1

     * - Port
       - Capacitance, release 1.2 / revision B (fF)
       - Latest clock tree path, release 1.2 / revision B (ps)
     * - ``ck_core``
       - 2.53 / 1.39
       - 341.2 / 307.5
     * - ``ck_eco``
       - 2.49 / 1.40
       - 16.7 / 15.4
     * - ``ck_hif``
       - 17.92 / 2.51
       - 279.7 / 157.8
     * - ``ck_cfg``
       - 4.17 / 2.75
       - 96.3 / 115.5
     * - ``ck_tst``
       - 2.58 / 2.01
       - none in the functional views

* The ``ck_hif`` tree is about 120 ps shorter at SS (179.5 ps to its flops
  against 313.4 ps). The ATS inputs therefore need up to 157 ps more setup
  (462.9 ps at most, against 330.5 ps) and up to 146 ps less hold, and the
  ATS outputs come up to 199 ps earlier, except ``ats_cpl_ready``, whose
  clock-to-output grows from 778.1 to 823.6 ps at SS.
* On ``ck_core`` the latest clock-to-output is 705.9 ps at SS (639.3 ps in
  release 1.2), and setup and hold at the inputs move by 54 ps at most.

The timing views of run 34 are not accepted: their ``ats_cpl_ready``
clock-to-output arc is 3.6 to 4.0 ps earlier than the layout's own timing,
against the 3 ps that ``make check-views`` allows, because its port net
detoured around the macro corner. The port buffers of ``ats_cpl_ready`` and
``ats_req_valid`` now stand beside their pins, and the views will be those of
the mended RTL's layout, which is not yet built.

Test
----

In functional operation ``tst_mode`` and ``tst_se`` are held low. For test,
``tst_mode`` high selects ``ck_tst`` in every domain and bypasses the reset
synchronizers, and ``tst_se`` selects shift. The eight chains run from
``tst_si[7:0]`` to ``tst_so[7:0]``, about 1,150 flops each, so one load takes
about 11.5 us at 100 MHz.

Hand-off views
--------------

``make views`` builds the views from the final database (``build/atp/final.odb``
with the GDS and netlist written beside it) into ``build/atp/views``. It reads
those files where they stand and never starts a stage of the back end, so it
can also be pointed at another run's database with ``VIEWS_DB``,
``VIEWS_GDS`` and ``VIEWS_NETLIST``. A view is made again only when the
content of one of its inputs changes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``atp.gds``
     - copy of the final GDS, with each macro as an empty placeholder cell
   * - ``atp.lef``
     - ``CLASS BLOCK`` abstract: outline, signal pins on M4 (west and east)
       and M5 (north and south), ``VDD`` and ``VSS`` as 11 straps each on M9,
       obstructions that cover M1 to M7 whole and the supply straps on M8
   * - ``atp_full_ss.lib``, ``atp_full_ff.lib``, ``atp_reduced_ss.lib``,
       ``atp_reduced_ff.lib``
     - timing model of the block in the ``full`` and ``reduced`` modes at SS
       and FF: clock to output, setup and hold at every port, and the clock
       insertion as clock tree path arcs
   * - ``atp.v``
     - flat, scan-stitched netlist of the final layout, fill and tap cells
       included
   * - ``atp_ss.spef``, ``atp_ff.spef``
     - parasitics extracted with OpenRCX from the final database
   * - ``full.sdc``, ``reduced.sdc``, ``shift.sdc``
     - each mode's constraints as signed off, in one generated file
       (``flow/views_sdc.py``)

The LEF is written by ``write_abstract_lef``. The signal layers are covered
whole, because the block routes them everywhere. M8 keeps the obstructions of
its supply straps and M9 holds only the supply pins, so the top can strap to
them there.

Each Liberty view comes from ``write_timing_model`` in an openroad session of
its own, with the libraries of one corner alone. With both corners loaded,
every view would get the slow corner's clock-to-output. The mode is read as
the flow reads it after the clock tree (clock gate enables released, clocks
propagated), but from a copy of its SDC without ``set_driving_cell``, since
the model would count the port driver's delay into every arc. The views are
nominal, because the model leaves out the SDC's derates and port budgets. The
top must therefore apply its own derates to the block and time it with
propagated clocks, so that the clock tree path arcs add the block's
insertion (the README gives run 18's figures, with derates).

The kit has one extraction rule set, so both SPEF files hold the same
parasitics. The SDC files still source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival`` and propagate their clocks only where
``clock_tree_built`` is set to 1 before they are read, as in the flow.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` reads the views as a user of the block would, and
``make check-views-fails`` shows that it refuses bad ones. Both run among the
project's own checks in ``make signoff``. The check
(``flow/checks/views.py``) holds:

- the LEF outline to the GDS's bounding box and to the floorplan (core plus
  margin, from the flow's settings);
- the LEF's pins to the netlist's ports by name and direction, each signal
  pin to its edge and layers by the rules of the floorplan check, and each pin
  shape to a pin shape of the GDS on the same layer that carries the pin's
  label;
- the obstructions on M1 to M7 to the whole outline;
- each Liberty view's pins to the netlist's ports, and its clock-to-output
  and setup figures at twelve named ports (``dsc_credit``, ``dma_valid``,
  ``dma_cmd[64]``, ``ats_req_valid``, ``ats_cpl_ready``, ``cfg_ack`` out;
  ``dsc_valid``, ``dsc_data[64]``, ``dma_credit``, ``ats_req_ready``,
  ``ats_cpl_data[0]``, ``cfg_req`` in) to the timing of the same layout,
  which OpenSTA reports on the same database and SPEF at the same corner and
  in the same mode (``flow/checks/views_timing.tcl``).

A view must agree with the layout within 3 ps, rising and falling. The
clock-to-output table is read at the SDC's port load plus the view's own
output pin capacitance, which the top's timer adds to the net it drives. The
check also prints the layout's figures with the SDC's derates. A missing file,
section, arc or path fails the check.

The check passed on run 18's final database, release 1.2, which is signed
off. The table gives the rising figures of the ``full`` mode (``ck_core``,
``ck_hif`` and ``ck_cfg``).

.. list-table:: Timing views against the layout, run 18, ``full`` mode, rising (ps)
   :header-rows: 1

   * - Figure
     - View, SS
     - Layout, SS
     - With derates, SS
     - View, FF
     - Layout, FF
   * - Clock to output, ``dsc_credit``
     - 610.8
     - 611.1
     - 641.6
     - 365.2
     - 365.5
   * - Clock to output, ``dma_valid``
     - 640.2
     - 640.5
     - 672.5
     - 379.9
     - 380.2
   * - Clock to output, ``ats_req_valid``
     - 567.0
     - 568.5
     - 596.9
     - 339.6
     - 341.0
   * - Clock to output, ``ats_cpl_ready``
     - 796.0
     - 797.6
     - 837.5
     - 463.4
     - 464.9
   * - Clock to output, ``cfg_ack``
     - 266.8
     - 267.3
     - 280.7
     - 148.5
     - 149.0
   * - Setup, ``dsc_valid``
     - -128.6
     - -128.6
     - -111.0
     - -103.8
     - -103.8
   * - Setup, ``dma_credit``
     - -115.2
     - -115.2
     - -96.6
     - -96.2
     - -96.2
   * - Setup, ``ats_cpl_data[0]``
     - -4.5
     - -4.5
     - 16.2
     - -49.6
     - -49.6
   * - Setup, ``cfg_req``
     - 434.9
     - 434.9
     - 463.6
     - 209.8
     - 209.8

The 48 setup figures of both modes and corners agree within 0.05 ps. The 48
clock-to-output figures are 0.2 to 1.6 ps early, because the view lumps the
wire of a port net into its driver's load and leaves out the wire's
resistance. The most is at ``ats_cpl_ready``. The ``reduced`` figures on
``ck_eco`` are within 1.3 ps of the ``full`` ones on ``ck_core``. The LEF
matched the GDS and the floorplan at 235.332 x 148.770 um, with 497 signal pins
(130 west and 130 east on M4, 134 north and 103 south on M5).

The failing cases are a LEF with ``dma_valid`` moved from M4 to M5 (refused
for its layer and for the missing GDS shape), a Liberty view whose rising
clock-to-output at ``dma_valid`` is 10 ps late (refused at +9.8 ps), a views
folder without ``atp_reduced_ff.lib``, and a layout timing report cut short.
The ``shift`` mode and the TT corner have no view, and the hold arcs of the
views are not compared with the layout.

Abstract memories
-----------------

The nine macros are the kit's abstract memories: six ``fakeram_256x128``, two
``fakeregfile_128x64`` and one ``fakeregfile_64x64``. They have one Liberty view
for every corner (218 ps clock to output, 50 ps setup and hold) and no layout.
Every figure that rests on them is an estimate. That covers the timing of the
stages that start or end at a macro, the hold buffering of the macro inputs,
and the power and drop of the macro row (44 mW assumed). The GDS holds no macro
layout, so DRC and LVS of the macro areas, and final timing, wait until real
memories of the same size and pin order are substituted and the block is timed
again with their views.
