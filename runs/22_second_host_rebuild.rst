Runs 20 and 21: release 1.2 rebuilt on a second host and on this one
====================================================================

Run 20 is ``make signoff`` from a clean checkout of bd2ca9b with an empty build and an empty ``HOME``
on a second host of the same machine kind (15 cores, an Intel Xeon of family 6, model 106, with
AVX-512). It ended with exit status 0 after 4 h 57 min, ``SIGNOFF PASS`` with 29 checks passed and
every own check passing, but its layout is not run 17's. The figures below are those reported for that
host; its logs and databases are not in this repository and were not read here.

.. list-table:: Runs 17 to 19 and the second host (run 20)
   :header-rows: 1

   * - Figure
     - Runs 17 to 19
     - Run 20
   * - Stage lines
     - cts hold 5.3; global route -0.2 / -0.4; shift before hold +1.9;
       ``tst_se`` buffer ahead of 4 loads; eco before -49.4 ps, TNS
       -4577.4; 1,496 nets
     - cts hold 7.8; global route -0.4 / -0.7; shift before hold -7.0,
       unwired -19.4; ``tst_se`` buffer ahead of 3 loads; eco before
       -44.0 ps, TNS -2625.9; 1,544 nets; after 0.0, hold 6.5
   * - Setup at SS, ``full`` / ``reduced`` / ``shift``
     - +17.6 / +171.1 / +592.1 ps
     - +10.5 / +102.8 / +549.8 ps
   * - Hold, worst
     - +5.3 ps (FF)
     - +6.2 ps (FF, ``shift``, ``pf[19]`` to ``pf[12]`` scan input)
   * - Core tree at SS, ``full`` / ``reduced`` / ``shift``, skew
     - 333.3 / 334.1 / 335.4 ps, 50.8 ps
     - 323.8 / 324.5 / 326.0 ps, 43.8 ps
   * - ``ck_hif`` tree at SS, ``full`` / ``shift``
     - 313.4 / 331.9 ps
     - 326.1 / 340.2 ps
   * - Every ``ck_tst`` flop in shift, SS / FF
     - 50.8 / 49.7 ps
     - 58.0 / 55.2 ps
   * - Clock-path slew at TT (``clocks``)
     - 59.7 ps
     - 33.4 ps (``ats_req_data[25]_reg``)
   * - Utilization, SLVT share, final standard cells
     - 53.7%, 11.3%, 61,463
     - 53.7%, 11.2%, 61,362

Run 21 is the same ``make signoff`` of bd2ca9b from an empty build on this host (an AMD EPYC of family
25, model 17). Its detailed route was stopped by the kernel's out-of-memory killer after 7 minutes,
while a testbench build and an ECO sign-off run held 23 GB beside it, and it was not restarted. Up to
global route its stage lines equal run 19's, and every file up to ``cts.odb`` is equal to run 19's byte
for byte.

Where the layouts part
----------------------

First 16 hexadecimal digits of SHA-256 (run 20's as reported; "e0908 here" is this host building
from the second host's netlist, see below):

.. list-table::
   :header-rows: 1

   * - File
     - Runs 17 to 19, 21
     - Run 20
     - e0908 here
   * - ``synth.v``
     - cb0815e380c7a64c
     - e090815d8fd18ca8
     - e090815d8fd18ca8
   * - ``floorplan.odb``
     - adfd12437cabfba4
     - 8af779c6bba3731c
     - 8af779c6bba3731c
   * - ``pdn.odb``
     - 0fc30dc5248cdd7d
     - e2880478786f4bd2
     - e2880478786f4bd2
   * - ``scan.odb``
     - 1b93cc5dcb5a1fc2
     - e27f6d6a33cfb81d
     - e27f6d6a33cfb81d
   * - ``place_global.odb``
     - db228f8d42b71ca7
     - 78207d3e47e4671b
     - 78207d3e47e4671b
   * - ``stitch.odb``
     - b89fd0b10a70a837
     - 715a9f6bc7fd7fc5
     - 715a9f6bc7fd7fc5
   * - ``placed.odb``
     - 4c28da80838cb8f6
     - 65441e2e49b2a7c5
     - 65441e2e49b2a7c5
   * - ``cts_tree.odb``
     - bd66d0dbc9175013
     - 5afc410915ccd642
     - 5afc410915ccd642
   * - ``cts.odb``
     - c35a71f44aa5cb0e
     - a43ad9b3e72c86bc
     - a43ad9b3e72c86bc
   * - ``route.guide``
     - dc0188beaf5becff
     - db9766a2a03fa2f1
     - not run
   * - ``final.def``
     - e9e14ae923eb51b2 (runs 17 to 19)
     - d4a7408d7d5d3892
     - not run
   * - ``final.v``
     - ebff1837f8460fcc (runs 17 to 19)
     - 0e368e308906af76
     - not run

Synthesis is the first stage whose output differs. Both netlists have the same 52,848 cells with the
same connections and net names; they differ only in which of the 294 ``BUFx2`` buffers that ``insbuf``
adds takes which instance name, and sorted line by line the two files are equal. The floorplan carries
the names into the tie cells, and global placement is the first stage that places differently (58,313
against 58,248 instances, 5,158 of the 58,230 common ones in the same place). Every later stage
differs from there.

The netlist follows the memory layout of the Yosys process. Dumps of the design around every step of
``flow/synth.tcl`` were equal up to ``splitnets`` and equal in content but not in wire order after it;
``splitnets`` adds the bit wires in an order that follows their memory addresses, and the
``opt -keepdc -purge`` after it names nets in that order, which ABC then carries into the buffer names.
On this host ``make synth`` gave the second host's netlist with one extra environment variable of 1,024
characters, and run 19's with extra variables of 0, 64, 256 and 4,096 characters; renaming the build
folder alone also flipped it. Each setting gave the same netlist every time. Yosys worker counts of 1 to
15, ``read_slang -j 1``, the C library's FMA, AVX2 and AVX-512 paths turned off, the ABC cache in
``/tmp``, ``HOME``, ``LANG`` and ``TMPDIR`` did not change it, and ABC's own output was equal between the
two. From the second host's netlist, this host rebuilt that host's floorplan, power grid, scan,
placement and clock trees byte for byte (``cts`` ended with hold 7.8 ps as there), so the stages after
synthesis did not depend on the CPU, and ``place_global`` gave equal bytes at 2 and 4 threads.

The cause lies in the tool, not in a script's own ordering, and release 1.2's synthesis script stays as
it is so that make rebuilds release 1.2. A ``sort`` after ``splitnets`` gave one netlist in seven runs
over four environment sizes, three thread counts and two checkout paths, but that netlist is another
one (52,062 cells, a different mapping) and was neither placed nor signed off, so it is left for the
next change of the synthesis script.

The odb files after global route differ in their bytes between runs 17, 19 and 21 while their content
is equal: the DEF and every route guide written from them match, and the stage lines are equal.

What was not checked: no route stage was run from the second host's netlist here, so its route guides,
final DEF and netlist were not reproduced; the second host's environment was not available, so which of
its settings moved the netlist is not known; the equivalence check was not run between the two
netlists; and the CPU of the host that ran runs 17 to 19 is not recorded in their logs (their files
were written on this host's disk after its last boot, so very likely the same CPU).
