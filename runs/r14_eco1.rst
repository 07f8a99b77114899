r14: ECO 1, fourth and fifth tries on run r12's database
========================================================

Both tries ran ``make eco1`` at 8 threads on a copy of run r12's build
folder (``build/exshaw_nlf`` with release 1.0's repaired database and its
parasitics), with the leaf rule of run r13's third try. Neither reached the
ECO's sign-off. The fourth found a fault in the way the stage read the
router's markers, and the fifth routed clean in its scratch sessions but
not in the database, which the flow's routing check showed.

Fourth try (failed on a marker)
-------------------------------

The fourth try ran at commit ed4c5f1 with the leaf rule of the third. The
rule kept 31 leaves free of new sinks, among them ``clknet_leaf_25_clk_regs``,
and the 34 new flops went on 13 other leaves of clk, three at the most on
one leaf. Placement, repair and the first global route gave the same
figures as the third try:

.. code-block:: text

   Patched, global route, after repair
   corner    setup_wns    setup_tns     hold_wns     hold_tns
   slow           43.6          0.0          5.5          0.0
   fast          257.5          0.0          1.0          0.0
   Repair cells: 2
   Untouched nets whose wires were lost: 108, restored from the start: 108
   Changed nets: 299
   Route round 1: 299 nets, 5 iterations, 66 markers, 23 more nets for the next round
   Route round 2: 322 nets, 10 iterations, 11 markers, 4 more nets for the next round
   Route round 3: 326 nets, 10 iterations, 1 markers, 0 more nets for the next round
   Route round 4: 326 nets, 10 iterations, 1 markers, 0 more nets for the next round

The last marker was a short on M2 at x = 53.4 um, y = 101.4 um between the
changed net ``_08239_`` and the port net ``load_address[7]``, which kept
its start wires. The stage should have sent ``load_address[7]`` to the
next round, but it read the router's sources as a Tcl list, which dropped
the escapes of ``load_address\[7\]``, so the name was not found in the
database and the net was skipped without an error. The same 326 nets then
routed to the same short in every round. The try was stopped in its fifth
round. The stage now splits the sources at spaces, keeps the escaped names
as the database has them, and stops if a marker names a net that it cannot
find. Read that way, every net of the four rounds' reports was found.

Fifth try (routed, stopped at the routing check)
------------------------------------------------

The fifth try ran at commit de26cad on the same folder. The patch,
placement, clocks and repair came out as in the fourth try, and the rounds
now took the port and bus nets of the markers along:

.. code-block:: text

   Route round 1: 299 nets, 5 iterations, 66 markers, 24 more nets for the next round
   Route round 2: 323 nets, 10 iterations, 13 markers, 5 more nets for the next round
   Route round 3: 328 nets, 10 iterations, 1 markers, 1 more nets for the next round
   Route round 4: 329 nets, 10 iterations, 3 markers, 1 more nets for the next round
   Route round 5: 330 nets, 10 iterations, 16 markers, 2 more nets for the next round
   Route round 6: 332 nets, 10 iterations, 0 markers, 0 more nets for the next round
   Nets with new wires: 332, of which 33 for markers
   Antenna violations: 0

Each round routes all of its nets from the start again, so the markers
went up and down from round to round, and the route came out clean only
in the last round that the stage allows. A round took 15 to 24 minutes
at 8 threads, most of it in the router's first two iterations, and the
stage took 2 h 03 min in all.

The sign-off command's frozen check on the routed database (``--only
frozen,goals -D final=5_route``) passed, with the ECO's goals met:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 164 s
   figures: cells_added=238 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=331

The flow's ECO stage then read the routed database with extracted
parasitics. Timing was met with no swap (setup +36.4 ps at SS, hold +6.0
ps at SS and +1.6 ps at FF, in the flow's own mode), but its routing check
of the whole die, which the scratch sessions never ran, found 240 markers:

.. code-block:: text

   Markers of the routing check: 240
     103 Short, 95 Corner Spacing, 33 Lef58EolKeepOut, 8 Lef58SpacingEndOfLine, 1 Metal Spacing
     on M2 (158), M3 (62) and M4 (20), all within x = 31 to 90 um, y = 80 to 116 um
     244 nets, 151 of them neither changed nor routed in a round

Every marker lies in the area of the new cells, and two causes show in
them. First, a new cell can stand under a held net's M2 wire, which
crossed the free site in release 1.0. The new scan flops (SDFHx1) have
their D, SI and SE pins on M2, so ``u_regs.held_count[27]_reg`` sits on
the wire of ``_00042_``, for example. In the scratch session both are
fixed objects, the held net as special wiring and the cell as placed, and
the router checks neither against the other. Second, the router checks a
routed wire against special wiring with fewer rules than against another
routed wire: most of the markers between a changed and a held net are
corner spacing, end-of-line rules and shapes that only touch, none of
which the scratch sessions reported. So a clean route in the scratch
session does not mean a clean route in the database.

The flow's ECO stage then took the wires of the 244 nets of its markers
and routed them again in the database, with every other net's wires kept,
as it is written to do. Its router's first iteration had not ended after
30 minutes (1,038 violations at 60%, 19 GB), and the try was stopped there.
That stage also reads its markers' net names without their escapes, so it
would have skipped the bus and port nets among them, as the ECO's rounds
did in the fourth try. Release 1.0's ECO stage had no marker to route, so
this does not touch release 1.0.

Next try
--------

At commit 30a56cc the stage checks its own result in the database. Each round's wires
are brought into the database at once, and a round whose scratch route is
clean is checked by the flow's routing check in boxes over the area of the
new cells (5 um around them). The nets of any marker, changed or held, are
routed again in the next round, which starts from a DEF of the database,
so that every other net keeps the wires of the last round. The stage stops
with an error after eight rounds. The next run, r15, starts from run r12's
folder with this stage.

What is not done
----------------

- Neither try reached the ECO's sign-off, so release 1.1 has no sign-off,
  no committed views and no timing, power or clock figures after routing.
- The picture of the ECO's layout was not made, because no try reached
  the finish stage.
- In both tries the stage placed new cells in free sites under release
  1.0's M1 and M2 wires. The next try leaves those wires to its check and
  its rounds instead of keeping such sites free or taking those nets at
  the start.
