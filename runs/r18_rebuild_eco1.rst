r18: release 1.0 from an empty build folder on a new machine, and ECO 1's eighth try
======================================================================================

Release 1.0
-----------

The build machine was replaced again, so the build folder was empty. Run
r18 built release 1.0 at commit 406b1ed, whose flow inputs are those of
release 1.0, with one call of ``make views``
at 8 threads, started at 18:04. The stage files carry these times:

=================  =====  ==========================================
Stage              Ended  Note
=================  =====  ==========================================
Synthesis          18:05
Floorplan          18:06
Placement          18:14
Clock tree         18:18
Route              19:39  0 markers, 283,856 um, as in r12 and r17
ECO                19:42
Finish             19:58
GDS                20:09
=================  =====  ==========================================

The flow took 1 h 54 min to the final database and 2 h 5 min to the
views. The final report (reports/6_final_summary.txt) equals r12's and
r17's: setup +43.6 ps at SS and +257.2 ps at FF, hold +21.4 ps at SS and
+5.1 ps at FF (func), clk skew 45.6 ps and port-register offset 10.3 ps at
SS. Every built view (LEF, Liberty at SS and FF, SDC by mode, budgets and
the four pin orders) came out byte-equal to the committed one, by ``cmp``.

``make checks`` on this build's final database and SPEF passed: the
floorplan check 37 of 37, scan shift on all eight chains, the four-state
simulation, SLVT at 0.2% of cells, and the stall loop at +268.3 ps.

``signoff run signoff/exshaw_nlf.toml -j 3`` (without ``--record``, so
runs/signoff.csv was not written) then ran on this build at commit
406b1ed with sign-off command 1.6d, beside the ECO's route rounds, and took
42 minutes:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  slack        36 of 36 items passed, 568 s
   PASS  routing      6 of 6 items passed, 1363 s
   PASS  drc          3 of 3 items passed, 2463 s
   PASS  mutants      2 of 2 items passed, 2522 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... wire_length_um=2.8394e+05 power_mw=42.511 period_ns=0.941 setup_slack_ns=0.043592 hold_slack_ns=0.001448 ...
   SIGNOFF PASS exshaw_nlf: 30 passed; not applicable: frozen, antenna, levels, faults

The mutant draw's two survivors are the same two as in r12 (a held SRAM
address bit, ``g_bank[1].u_bank.sampled_address[7]``, and the reset of
``edge_sent``).

ECO 1, eighth try
-----------------

``make build/exshaw_nlf_eco1/5_route.odb`` at 8 threads, started at 20:00
on this build, ran the ECO stage (eco/eco1.tcl) of commit e9ada34, with one
change since r17: a route round whose scratch session stops with DRT-1231 (a pin
without an access point) is a round result. The stage reads the pins of
those lines from the round's log, takes their nets, and routes them in
the next round like the nets of markers. A line that does not parse, or
an instance that is not in the database, stops the stage; that was tried
once on this build's floorplan database with a made-up pin and a garbled
line, and both stopped it.

The netlist difference, placement, clock, scan and repair came out as in
r16 and r17: 236 cells (34 of them flops) and 32 reconnected inputs, the
34 new scan flops on one chain between ``u_regs.issued_count[19]_reg`` and
``u_regs.issued_count[21]_reg``, the new cells legalized within 14.0 um of
their first places, 2 hold buffers, and at global route setup +43.6 ps and
hold +5.5 ps at SS, setup +257.5 ps and hold +1.0 ps at FF. The route
rounds, from the stage's summary (reports/5_eco1_summary.txt):

.. code-block:: text

   Changed nets: 299
   Start nets with wires over or within 36 nm of new cells' pins: 71
   Route round 1: 370 nets, 5 iterations, router stopped on 1 pins without access point, no check, 1 more nets
   Route round 2: 371 nets, 10 iterations, 35 router markers, no check, 28 more nets
   Route round 3: 399 nets, 10 iterations, 1 router markers, no check, 1 more nets
   Route round 4: 400 nets, 10 iterations, 0 router markers, 5 check markers, 5 more nets
   Route round 5: 405 nets, 10 iterations, 0 router markers, 0 check markers, 0 more nets
   Nets with new wires: 405, of which 106 unchanged nets of markers
   Antenna violations: 0

Round 1 stopped on the same pin as in r17
(``u_fifo.g_entry[9].word[82]_reg/D``), and with its net in the round the
router did not stop again. The first iteration of each round checks the
whole block, about 11 minutes, and the rounds took 24, 45, 32, 34 and
35 minutes with their checks. Of round 2's 35 markers, most were shorts on
Metal2 between held wires and new scan flops (``u_regs.held_count[*]_reg``)
at shapes that are not pins; the start nets over new pins are found from
the pins only. Round 4's five markers were corner spacing in the flow's
check, three of them against clock nets with a non-default rule, which the
scratch session holds as special wiring; round 5 routed those clock nets
(``clknet_0_u_regs.atoms_clk``, ``u_regs.atoms_clk``,
``clknet_0_u_walker.state_clk``) again. The stage ended at 22:55, 2 h 55
min after it started.

The flow's ECO, finish, GDS and views stages then ran on the ECO's folder
(``make eco1_views``), from 23:01 to 23:29. The ECO from release 1.0's
routed database to the ECO's views thus took 3 h 29 min, and with the
sign-off run and the own checks 3 h 55 min. The ECO stage's extraction read setup +36.7 ps and
hold +6.2 ps at SS, and setup +257.0 ps and hold +1.7 ps at FF, in the
flow's mode; it swapped one cell for hold and its routing check found 0
markers. The final report (reports/6_final_summary.txt), func mode:

.. code-block:: text

   corner    setup_wns    setup_tns     hold_wns     hold_tns
   slow           36.7          0.0         21.5          0.0
   fast          257.0          0.0          5.0          0.0
   clock    corner    sinks     min_ps    mean_ps     max_ps  skew_ps port_offset_ps
   clk      slow       7762      316.3      343.5      369.4     53.0         14.5
   reg_clk  slow         80      163.7      174.9      177.7     14.0         11.1
   cells 57834 (hold buffers 2218), cell area 7908.9 um2, macro area 4716.2 um2, utilization 55.2%

The worst setup path is release 1.0's path from ``u_walker.phase[0]_reg``
to the address of SRAM bank 1; it lost 6.9 ps, and its launch clock runs
through ``clknet_0_u_walker.state_clk``, which round 5 routed again. The
clk skew rose from 45.6 to 53.0 ps and the port-register offset from 10.3
to 14.5 ps (47.05 ps allowed).

Views
~~~~~

``make eco1_views`` wrote the ECO's views; they are committed in
``views/eco1`` (commit 1654e76), so that the ECO configuration's
[[rebuilt]] entries hold them. Against release 1.0's committed views, by
``cmp``:

- The four pin orders are byte-equal.
- The LEF is not, which the ECO's bar calls a fault of the ECO. The pins,
  the outline, the M1 to M4 blockage and the M9 supply pins are the same;
  the obstruction rectangles that the abstract takes from the block's own
  shapes differ on M5 (2,425 rectangles in 1.0, 2,418 now), M6 (661, 663),
  M7 (916, 937) and on the threshold-voltage implant layers LVTN, LVTP,
  RVTN and RVTP (four rectangles more on each). The differing rectangles
  were counted by layer and not traced one by one to nets and cells; the
  causes below are read from the stage's design. On M5 to M7 the cause is
  that the route rounds take the wires of whole nets up and route them
  again on every signal layer, and 106 of the 405 nets were release 1.0
  nets routed again for markers, among them clock nets that route on M4
  to M7. On the implant layers the cause is cells of another threshold
  voltage where release 1.0 had another: a count of both final databases
  (scratch session, not committed) gives 236 new LVT cells and 2 new RVT
  cells (the hold buffers), one LVT cell swapped to RVT by the flow's ECO
  stage (``_68484_``, NOR2x1), and 39 fewer RVT fill cells (10,577 against
  10,619), so new LVT cells also stand where RVT fill stood.
  A top level routed against 1.0's LEF over the block on M5 to M7 could
  therefore meet the new wires. A query of the start database (in a scratch
  session, not committed) found 33 of the 167 release 1.0 nets routed
  again with wires on M5 or M6: 14 of the 61 changed 1.0 nets (among them
  the clock leaf ``clknet_leaf_23_clk_regs``) and 19 of the 106 nets of
  markers (among them four clock nets with a non-default rule).
- The Liberty models, the SDC by mode and the budgets differ, as expected
  of a changed block.

The fix for the next try, not yet made: keep every wire on M5 and above
as it is. A net outside the changed ones that has such wires is held, and
the nets of markers against it route instead, on M2 to M4. This does not
serve the 14 changed release 1.0 nets with wires on M5 or M6, which gain
or lose pins: for them the stage must add the new branch and keep the rest
of the wire. A scratch trial on the platform's small example design (not
committed) shows that the router does not do it by itself: a buffer input
added to a routed four-pin net with wires on M4, the net's wire kept and a
new incremental global route, then ``detailed_route``, left the net's 19
shapes as they were, the new pin unconnected, and reported 0 markers. The
branch must therefore be routed in another way and joined to the kept
wire, and the router's 0 markers do not show an open. The other half is to add no cell of another threshold
voltage than the fill it replaces: hold buffers in LVT, no swap to RVT in
the ECO's own flow stage, and new cells only on sites whose fill has their
implant.

Sign-off
~~~~~~~~

``make eco1_signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on this build at
commit 1654e76, from 23:30 to 23:52 for the sign-off command, with the
ECO's views committed. It wrote the ``exshaw_nlf_eco1`` rows of
runs/signoff.csv.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 329 s
   PASS  routing      6 of 6 items passed, 777 s
   PASS  slack        36 of 36 items passed, 254 s
   PASS  drc          3 of 3 items passed, 1257 s
   PASS  mutants      2 of 2 items passed, 1296 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... cell_area_um2=7821.6 wire_length_um=2.8711e+05 power_mw=42.604 period_ns=0.941 setup_slack_ns=0.036704 hold_slack_ns=0.001572 timed_endpoints=33160
   SIGNOFF PASS exshaw_nlf_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen figures against release 1.0's repaired database
(``build/exshaw_nlf/5_eco.odb``), from the run's report.json, with the
goals set before the first try:

===============  =====  ==========
Figure           Value  Goal
===============  =====  ==========
cells_added      238    236 to 260
cells_removed    0      at most 0
cells_resized    1      none set
cells_moved      0      at most 0
nets_rerouted    404    at most 572
===============  =====  ==========

The cell resized is the hold swap of the flow's ECO stage. The ports,
pins, pin order, outline and placement items each read 0 changes.

Timing before (release 1.0, r18's build, the sign-off run above) and after
(the ECO) from the sign-off command: worst slack, skew and offset in ps,
power in mW and IR drop in percent of the supply:

========================  ===========  ===========
Item                      1.0          ECO 1
========================  ===========  ===========
setup func SS             +43.6        +36.7
setup func TT             +202.2       +205.6
setup func FF             +257.5       +256.8
hold func SS              +21.4        +21.5
hold func TT              +12.5        +12.5
hold func FF              +5.1         +5.0
setup shift SS            +403.8       +242.4
setup shift TT            +568.1       +451.2
setup shift FF            +655.3       +569.2
hold shift SS             +3.7         +6.3
hold shift TT             +2.6         +6.7
hold shift FF             +1.4         +1.6
clk skew SS               45.6         53.0
port offset, clk, SS      10.3         14.5
power, TT, workload (mW)  42.51        42.60
IR drop VDD / VSS (%)     0.60 / 0.63  0.60 / 0.63
========================  ===========  ===========

The func setup path at SS is the same path in both (``u_walker.phase[0]_reg``
to the address of SRAM bank 1). The shift setup path at SS, TT and FF moved
from ``rst_n`` into ``u_walker.home_partner[5]_reg`` to ``rst_n`` into
release 1.0's ISSUED register (``u_regs.issued_count[29]_reg`` and
``[13]``) and lost 161 ps at SS. Its cause was not traced; HELD is cleared
with ISSUED, so the start's clear net now has more loads, but that was not
checked. Shift runs at 10 ns, so the path keeps 242 ps.

Own checks on the ECO's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco1_checks``, in the same make call, passed: the floorplan check
37 of 37 (utilization 55.2%, 7,832 of 7,832 scan flops on the chains),
scan shift on all eight chains (chain 0 now 1,137 flops), the four-state
simulation of the patched copy, SLVT at 0.2% of cells, and the stall loop.

The stall loop, from the loop report:

.. code-block:: text

   1.0 (r18):  bank_hold_reg -> ... -> g_bank[1].u_bank.g_bank.u_ram/addr_in[0]   268.3 ps slack (MET)
   ECO 1:      bank_hold_reg -> ... -> g_bank[1].u_bank.g_bank.u_ram/addr_in[0]   261.2 ps slack (MET)

The path and its cells are the same, and ``edge_i_ready``'s load is
unchanged: in both final databases the port drives only its input buffer
(``input28``, BUFx12f SLVT), whose output net drives the same three pins
(``_68646_/B``, ``_89326_/A``, ``_89328_/C``). The loop still lost 7.1 ps,
because three new flops (``u_regs.held_q_reg``, ``held_count[26]`` and
``[23]``) went on ``clknet_leaf_27_clk_regs``, the leaf that clocks the
loop's start register ``bank_hold_reg``: its fanout went from 24 to 27 and
the register's clock arrival from 363.0 to 367.7 ps. The counter thus
lengthens the loop's worst path through its clock, which the ECO's bar
does not allow: a second fault of this try. The fix for the next try is
to keep new sinks off the clock leaves of the stall loop's registers, as
the stage already does for the leaves of registers near a hold miss. That
fix is in the stage since commit ce0ca21: it picks the loop's registers
as the loop report does (7 on this build's start database, on the leaves
``clknet_leaf_23_clk_regs`` and ``clknet_leaf_27_clk_regs``, in a scratch
session), and stops when it finds no stall register or no occupancy
register, which a scratch run with a wrong register name showed. No ECO
run has used it yet.

Release run
~~~~~~~~~~~

``signoff run signoff/exshaw_nlf_eco1.toml --release`` was not run. The
two faults above (the LEF differs from release 1.0's, and the stall loop
is 7.1 ps longer through a shared clock leaf) fail the ECO's own bars, so
this build is not release 1.1 whatever the release run would say.

What went unchecked
-------------------

- The release run on the ECO's build.
- The cause of the shift setup loss on ``rst_n`` into ISSUED.
- The differing LEF rectangles, net by net and cell by cell.
- Release 1.0's ``signoff run --record`` on this build (the run above was
  without it, so runs/signoff.csv was not compared).
