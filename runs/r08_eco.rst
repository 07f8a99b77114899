r08: ECO stage on the routed database
=====================================

Run r07 ended with two sign-off misses that only a change to the routed
database can mend: a hold miss of 0.7 ps at SS on edge_i_ready to
basis_stall_reg/D, in both modes, and one M3 corner-spacing marker between
_03393_ and net3293 at (97.767, 20.583) um, which the sign-off routing
check found although detailed routing had ended with 0 markers. This
record covers the ECO stage (``make eco``, flow/eco.tcl), which now sits
between route and finish, its three versions, and the trials on copies of
r07's 5_route.odb that decided between them. The stage's run in r08 itself
is in the r08 record.

Why the first ECO failed
------------------------

The ECO that was tried on r06 (taken out again in e364aee) repaired hold
with 80 buffers, destroyed the wires of the 433 nets that changed, routed
them globally between ``global_route -start_incremental`` and
``-end_incremental`` and ran ``detailed_route``. The router counted 541,479
markers at 30% of its first pass, against 1,820 at the same point of r07's
route from scratch.

A routed database keeps the global-route guides of every net. r07's
5_route.odb holds 506,687 guides on 56,018 nets, and ``detailed_route``
routes each net that has guides, whether or not it is routed already. On
r07's database with no change at all, track assignment handled the same
wires as r07's route from scratch:

.. code-block:: text

   r07 route stage         Done with 232630 vertical wires in 7 frboxes and 166313 horizontal wires
   r07 database, no change Done with 232630 vertical wires in 7 frboxes and 166313 horizontal wires
   r06 ECO (433 nets)      Done with 232546 vertical wires in 7 frboxes and 166195 horizontal wires

So the r06 ECO routed every net a second time on top of the wires that
55,600 of them had kept. The other suspects do not apply: the guides are
in the database after read_db, 5_route.odb holds no filler cells (the
finish stage places them), and the r06 ECO had the route stage's layers and
adjustments.

Second version: buffers and a partial route
-------------------------------------------

The second version cleared the guides of every net that kept its wires, so
the router saw only the changed nets (1,191 guides instead of 506,687, and
499 and 404 wires in track assignment). On r07's database it repaired hold
on extracted parasitics with 8 buffers (10 endpoints within 5 ps), locked
every other cell for legalization, and routed 281 guides. The router still
visited the whole die in its first pass, at 19.5 GB, counted 221 markers
at 70% of it, and then stopped:

.. code-block:: text

       Completing 70% with 221 violations.
       elapsed time = 00:26:10, memory = 19523.43 (MB).
   [ERROR DRT-1231] Pin u_fifo.g_entry\[14\].word\[88\]_reg/SE does not have access point
   Error: eco_test.tcl, 286 DRT-1231

That pin is on net3326, a scan-enable branch of 52 flops that the ECO had
not touched and whose wires were kept. The router computes access points
only for pins that still need a route (5,838 via access points for 187,038
pins here), and in its first pass it also rips up kept nets around the
markers that it finds among the old wires, and then has no access point
for their pins.
Destroying the named net and running again would cost another pass of
about 30 minutes each time, with no bound on the number of rounds.

Third version: threshold-voltage swaps
--------------------------------------

The flavors of an ASAP7 cell share their outline and pins (the LEFs of
BUFx2 in LVT and RVT differ only in the implant layer of the
obstruction), so a swap needs no new wire. The stage now does:

#. Extraction of 5_route.odb with the platform's rules, in a session of its
   own because extraction drops the router's patches.
#. The SPEF for the slow and the fast corner, then the constraints again,
   so that the port budgets count from the same register as at sign-off.
#. Hold: on each path within 5 ps, the LVT cell of the data path with the
   most setup slack at its output (at least 60 ps) becomes RVT. Setup: on
   each path within 3 ps, the cell with the most hold slack (at least
   20 ps) goes one flavor faster. The margins are derived in the plan
   (Budgets). Clock-tree cells stay as they are.
#. A routing check of the written database over the whole die, as sign-off
   makes it (see below).
#. Only if the check confirms a marker: the nets of the marker lose their
   wires and are routed again on their own guides, every other net keeps
   its wires and loses its guides. If the router stops, the stage keeps the
   swapped database.

On r07's database the swaps mended the hold miss:

.. code-block:: text

   Routed, extracted, before the ECO
   corner    setup_wns    setup_tns     hold_wns     hold_tns
   slow           23.2          0.0         -0.3         -0.3
   fast          260.0          0.0          2.3          0.0

   Swaps for hold: 11, for setup: 0
   Routed, extracted, after the swaps, worst paths
   corner    setup_wns     hold_wns
   slow           23.2         16.1
   fast          260.0          4.6

The first try of this version also swapped four clock buffers of the
walker's read branch, because a path's pins run on through the launching
flop into its clock tree. The stage now stops at the launching flop.
After the swaps, the timer's worst slack by endpoint read a setup miss of
-1,031.7 ps at SS that no path of the design showed (``report_checks
-slack_max 0`` found none, and the same swaps made one by one in a fresh
session left +23.2 ps). The stage therefore reports its figures after the
swaps from the worst paths, and the finish stage times the result afresh.

Routing check and the missed marker
-----------------------------------

The router's checker, run afresh on r07's 5_route.odb with
``drt::check_drc`` in a box around the place, reports the marker that
sign-off found:

.. code-block:: text

   violation type: Corner Spacing
           srcs: net:_03393_ net:net3293
           bbox = (97.7580, 20.5790) - (97.7760, 20.5870) on Layer M3

The same check on r07's 6_final.odb reports the same marker, so it is in
the routed database and the finish stage did not make it. Nothing ran after
the last router pass: the route stage found no antenna violation and wrote
the database right after routing. That last pass worked only in the tiles
around pass 3's 12 markers and counted 0 when it ended. The router's figure
is the count of its own last pass, not a check of the whole layout, and a
repair next to the edge of a tile is the likely cause. Pass 3's marker list
was not written, so this was not shown.

The stage therefore checks the written database in a session of its own.
Over the whole die at once the checker took more than 26 GB and had not
ended after 5 minutes, so it runs in 30 um boxes. The boxes report false
markers: on r07's database they gave 421, of which 420 lay within 40 nm of
a line of the router's 7-gcell grid, and a second grid of boxes shifted by
half a box gave the same 421. A box of 4 um centred on a marker does not
report such a marker again, so the check keeps only markers that a centred
box finds too. Around the r07 marker and in the north of the bay that kept
1 of 36, the corner-spacing marker.

The whole third version ran once more on r07's database at 6 threads.
The check kept the corner-spacing marker (425 markers in boxes, 1 kept),
and the stage routed its two nets again with every other net's guides
cleared. The router stopped on the same kind of pin once more, and the
stage kept the swapped database, as it should:

.. code-block:: text

   Routing check of .../5_eco_swapped.odb: 425 markers in boxes, 1 kept
   [ERROR DRT-1231] Pin u_fifo.g_entry\[14\].word\[88\]_reg/SE does not have access point
   Markers of the routing check: 1
   Detailed route of 2 marker nets failed: DRT-1231
   Written: 5_eco.odb from 5_eco_swapped.odb

So even two nets routed again on this database make the router rip up a
kept net far from them. On r07 the stage would have mended the hold miss
and left the marker to sign-off. On r08 the check found no marker, so the
router did not run.

Route summary
-------------

The route stage's line "Wire length" summed ``dbWire length``, which is not
the routed length (5,193 um for r07). It now gives the routed length by
layer from ``report_wire_length -summary -detailed_route`` and their sum,
289,996 um for r07's database against 290,077 um from sign-off.

Not done
--------

- A marker that the check confirms still needs the router, and the router
  on a routed database has not been seen to finish (the second version,
  and the third on r07's marker). The stage then keeps the swapped
  database and names the marker, which sign-off fails. Three attempts
  stand: the r06 ECO (every net routed again), the second version and the
  third one's route of the marker nets (both DRT-1231).
- Swaps cannot mend a slew or capacitance miss, which needs a larger cell
  or a buffer. The stage does not look for them. Sign-off's electrical
  check passed on r06 and r07.
- The check's confirmation reads the design again for every marker, about
  4 seconds each.
