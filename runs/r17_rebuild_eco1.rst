r17: release 1.0 from an empty build folder on a new machine, and ECO 1's seventh try
=======================================================================================

Release 1.0
-----------

The build machine was replaced, so the build folder was empty. Run r17
built release 1.0 from commit ce09d04 with one call of ``make finish`` at
8 threads and then ``make views`` at 8 threads. The stage files carry
these times (the make call started at 11:31):

=================  =====  ==========================================
Stage              Ended  Note
=================  =====  ==========================================
Synthesis          11:33
Floorplan          11:34
Placement          11:44
Clock tree         11:50
Route              13:26  0 markers, 283,856 um, as in r12
ECO                13:29
Finish             13:47
=================  =====  ==========================================

So the flow took 2 h 16 min to the final database. The final report
(reports/6_final_summary.txt) equals r12's figures: setup +43.6 ps at SS
and +257.2 ps at FF, hold +21.4 ps at SS and +5.1 ps at FF (func), clk
skew 45.6 ps and port-register offset 10.3 ps at SS, 57,596 cells and
55.1% utilization. Every built view (LEF, Liberty at SS and FF, SDC by
mode, budgets and the four pin orders) came out byte-equal to the
committed one, by ``cmp``. The sign-off command and the own checks were
not run on this build: the session ran out of time.

ECO 1, seventh try
------------------

On this database, ``make eco1`` ran the ECO stage (eco/eco1.tcl) with two
changes:

- The start nets whose wires on Metal2 and above lie over or within 36 nm
  of a new cell's pin on the same layer route with the changed nets from
  the first round. On this database there were 71 such nets; with the 299
  changed nets the first round had 370 nets.
- In the scratch route session the nets outside the round stay ordinary
  nets without guides, so that the router checks the new wires against
  them by every rule; only the 112 nets with a non-default rule are held
  as special wiring. In a scratch trial on the platform's small example
  design (not committed), 17 nets routed this way came out with 0 markers,
  and the router left the wires of every other ordinary net unchanged.

Placement, clock, scan and repair came out as in r16: 2 hold buffers, and
at global route setup +43.6 ps and hold +5.5 ps at SS, setup +257.5 ps and
hold +1.0 ps at FF.

The first route round did not finish. The router's first iteration over
the whole block held 443 violations after the track assignment, with the
wires of all 54,000 other nets now checked, and at 20% of the second
iteration, 10 minutes in, the scratch session stopped with

.. code-block:: text

   [ERROR DRT-1231] Pin u_fifo.g_entry\[9\].word\[82\]_reg/D does not have access point

on a pin of a net outside the round, whose held ordinary wire the router
may not rip up. The stage then stopped (``child process exited
abnormally``). The try is kept as a failed run. The fix for the next try
is to read DRT-1231 lines from a round's log and route the nets of those
pins in the round again, as with markers. The ordinary held nets also make
every round check the whole block: the first iteration alone took about
as long as a whole round with special wiring (15 to 24 minutes in r16).

What went unchecked
-------------------

- Whether the 443 violations lie on the round's nets only, or include
  violations among held nets that the router cannot mend.
- How many rounds the DRT-1231 fix needs, and their time.
- The sign-off command and the own checks on r17's release 1.0 build.
