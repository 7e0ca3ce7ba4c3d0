Run 11: the ECO round's lost patches and its reroute
=====================================================

Run 11 took run 10's placement, the tree of 13c5585 and the ECO round of 0c6a9fd, in which the
reroute runs in a session of its own. The reroute again left the layout without the router's patches,
so its session was not the cause. Its sign-off ended ``SIGNOFF FAIL`` with 22 checks passed, failing
``routing``, ``drc`` and ``lvs`` as run 10 did.

.. code-block:: text

   FAIL  drc          2 of 8 items passed
           fail rule/V1.M2.EN.2: 19066 of 'enclosure of V1 by M2 on one side : 5nm'
           fail rule/M3.S.6: 1327 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   FAIL  routing      4 of 22 items passed
           fail rules/Corner_Spacing/M3: 4106 in .../routing/violations.txt
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Cause
-----

The extractor rewrites the wires of the database that it runs on as ordered paths, and the router's
patches (short rectangles that fill M2 and M3 ends at vias) are not part of a path. A DEF written from
run 11's routed database holds 116,487 patch rectangles; the same database written after
``extract_parasitics`` holds none. Both the repair session (which extracts the routed database before
its repair) and the reroute session (which extracted its new routes to report their timing, and then
wrote ``eco.odb``) wrote their database after an extraction. The first detailed route writes its
database without extracting, which is why runs 9 and earlier were clean.

Fix (529b717, e893c08): the reroute session writes ``eco.odb`` ahead of its extraction, and a repair
that changes nothing copies the routed database instead of writing its own.

Reroute and setup
-----------------

The round repairs on the extracted routes and then routes every net again from its guides. In run 11
the repair's own estimate was +0.9 ps of setup at SS (8 cells resized, 321 hold buffers, 700 nets
changed), but the new routes changed the parasitics of every path:

.. list-table:: Run 11, full mode, SS setup and FF hold
   :header-rows: 1

   * - Database
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
   * - Detailed route (extracted)
     - -30.3
     - -0.745
     - -4.2
   * - ECO repair (estimate on the old routes)
     - +0.9
     - 0
     - +10.0
   * - ECO reroute (extracted)
     - -28.9
     - -1.693
     - +7.3
   * - Sign-off, final layout
     - -28.9 (128 endpoints)
     - -1.693
     - +3.6 (every mode)

With the shift-mode hold repair of f48bb49 ahead of it (125 hold buffers in shift mode, then 8 cells
resized and 32 hold buffers in full mode, 769 nets changed) and the patches kept, the same routed
database was routed again to 0 violations in 64 minutes at 12 threads (run 11b). Setup came out at
-33.3 ps (TNS -1.757 ns) and hold at +6.8 ps, so a second full reroute moved setup by another 4 ps
the wrong way while the repair's estimate was met.

The worst path is the same in runs 10 and 11, from ``u_lookup/s3_pasid[18]_reg`` through 28 cells of
the merge match and allocation into ``u_merge/page_size[2]_reg``: the one-cycle loop that the
requirements name as a risk. Its slack moves with each route by tens of picoseconds.

A reroute of only the changed nets was tried on the same database (changed nets without wires, every
other net with its wires and without guides, parasitics read from a SPEF written in a session of its
own, so that no kept wire lost its patches). The router kept the 60,460 unchanged nets and started
from 1,517 violations, but stopped in its third iteration, 35 minutes in, with ``DRT-1231`` (pin
``u_merge/tail[7][7]_reg/SI`` has no access point) on a flop whose cell and neighbours the repair had
not touched. The remedy, routing that pin's nets again as well, needs a loop over further sessions and
is not written, so the round keeps the full reroute.

Run 11b sign-off
----------------

Run 11b's final layout (run 11's routed database through the ECO round of f48bb49 and e893c08, then
fill and stream by ``make finish gds``) went through ``signoff run signoff/atp.toml --record``. Its DEF
holds 117,137 rectangle lines against 503 in run 11's. ``routing``, ``drc`` and ``lvs`` pass; they and
``record`` (which wrote ``runs/signoff.csv``) failed only on their pending rows, which are removed.

.. code-block:: text

   OPEN  slack        65 of 66 items passed
           fail setup/full/SS: -0.033272 ns (at least 0), u_lookup/s3_pasid[18]_reg/QN to
           u_merge/page_size[3]_reg/D; 132 of 19482 endpoints miss, by 1.757 ns in all
   OPEN  electrical   16 of 19 items passed
           fail slew/full/SS: 2 pins over; worst _59854_/A2 0.3336 ns (at most 0.32)
   SIGNOFF FAIL atp (not signed off): 23 passed; failed: routing, drc, lvs, record; open: slack, electrical

Hold is met in every mode and corner (+4.9 ps at FF in shift). The own checks on the same layout: core
tree 335.3 ps and 52.5 ps of skew at SS in full, 335.7 ps in reduced and 356.4 ps in shift (over the
plan's 350 ps in shift only), every ``ck_tst`` flop within 55.5 ps in shift, utilization 53.3% and
SLVT 11.9% of cells.
