Runs
====

One row per run that decided something. Slack is at SS with OCV and the
specification's uncertainty, on the stage's own parasitics (placement
estimates with ideal clocks before the clock tree). It is in the func mode
for r01 and r03, and in the flow's own mode, which leaves the scan inputs
free, for r04 and r05. From r06 on it is the sign-off command's figure
in func mode with extracted parasitics. Hold is at FF.
Area is the standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um^2)
   * - `r01 <r01_first_synthesis.rst>`_
     - 621babe
     - 4
     - placement
     - +67.7
     - 0
     - -16.5 (before the tree)
     - 0 (trial route)
     - not run
     - 60,460
     - 8,604
   * - `r02 <r02_keepout_rails.rst>`_
     - cbab173
     - 2
     - placement, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r03 <r03_placement.rst>`_
     - 8b7b7cb
     - 2
     - placement
     - +74.5
     - 0
     - -14.3 (before the tree)
     - not run
     - not run
     - 51,404
     - 7,315
   * - `r04 <r04_clock_tree_and_global_route.rst>`_
     - 8b7b7cb
     - 2
     - global route
     - +9.1
     - 0
     - +4.8
     - 0
     - not run
     - 62,978
     - 8,209
   * - `r05 <r05_hold_and_grid.rst>`_
     - 2d20b40
     - 2
     - detailed route, stopped in pass 3 (607 markers)
     - +9.5 (global route)
     - 0
     - +5.0
     - 0
     - 173 (probe on 4_cts, M7.W.2)
     - 56,322
     - 7,769
   * - `r06 <r06_first_full_pass.rst>`_
     - e364aee
     - 2
     - GDS and the whole sign-off run (26 passed, routing and slack failed)
     - +34.2
     - 0
     - -3.2 (func), -46.3 (shift, SS)
     - 0
     - 0 (deck), 2 router markers
     - 55,610
     - 7,927
   * - `r07 <r07_hold_and_seams.rst>`_
     - e54f14c
     - 2
     - GDS and the whole sign-off run (26 passed, routing and slack failed by one item each)
     - +23.2
     - 0
     - -0.7 (SS, one input path), +2.3 (FF)
     - 0
     - 0 (deck), 1 router marker
     - 55,676
     - 7,934
   * - `r08 <r08_closure.rst>`_
     - 97ea2d2
     - 2
     - GDS and the whole sign-off run (every check passed; FAIL on three stale pending rows), built on a die that the floorplan had sized again (179.928 x 128.520 um)
     - +51.1
     - 0
     - +5.4 (FF)
     - 0
     - 0 (deck), 0 router markers
     - 54,337
     - 7,769

   * - `r10 <r10_fixed_outline.rst>`_
     - 632bc3b
     - 2
     - GDS and the whole sign-off run on the fixed outline (every check passed but slack: one shift-mode hold path)
     - +43.6
     - 0
     - -5.0 (shift, SS), +5.1 (func, FF)
     - 0
     - 0 (deck), 0 router markers
     - 54,600
     - 7,792
   * - `r11 <r11_release.rst>`_
     - 9f22d51
     - 2
     - ECO and later stages again on r10's routed database; SIGNOFF PASS, release 1.0
     - +43.6
     - 0
     - +1.4 (shift, FF), +5.1 (func, FF)
     - 0
     - 0 (deck), 0 router markers
     - 54,600
     - 7,792
   * - `r12 <r12_rebuild.rst>`_
     - 0bcc231
     - 2
     - Release 1.0 from an empty build folder in one make signoff call; SIGNOFF PASS, figures equal to r11's
     - +43.6
     - 0
     - +1.4 (shift, FF), +5.1 (func, FF)
     - 0
     - 0 (deck), 0 router markers
     - 54,600
     - 7,792
   * - `r13 <r13_eco1.rst>`_
     - 14a3104
     - 2
     - ECO 1 on r12's database, third try: routed with 0 markers, frozen goals met (238 cells added, 0 moved, 325 nets routed again); stopped at the flow's ECO stage on a shift hold miss
     - +35.5 (flow)
     - 0
     - -3.7 (shift, FF, flow)
     - 0
     - not run
     - 54,838
     - not measured
   * - `r14 <r14_eco1.rst>`_
     - de26cad
     - 2
     - ECO 1 on r12's database, fourth and fifth tries: routed clean in the scratch sessions in six rounds, frozen goals met (238 cells added, 0 moved, 331 nets routed again); stopped at the flow's ECO stage, whose routing check found 240 markers around the new cells
     - +36.4 (flow)
     - 0
     - +1.6 (flow)
     - 0
     - 240 markers (flow check)
     - 54,838
     - not measured
   * - `r15 <r15_eco1.rst>`_
     - 30a56cc
     - 2
     - ECO 1 on r12's database, sixth try: rounds of only the markers' nets from the database, 66 then 53 router markers; stopped in the third round
     - not measured
     - not measured
     - not measured
     - 0
     - 53 router markers
     - 54,838
     - not measured
   * - `r17 <r17_rebuild_eco1.rst>`_
     - ce09d04
     - 2
     - release 1.0 from an empty build folder on a new machine (views byte-equal); ECO 1's seventh try, with held nets as ordinary nets in the route rounds, ended in its first round
     - +43.6
     - 0.0
     - +21.4
     - 0
     - 0 (1.0); ECO not routed
     - 57,596
     - not measured
   * - `r18 <r18_rebuild_eco1.rst>`_
     - e9ada34
     - 2
     - release 1.0 from an empty build folder on a new machine (views byte-equal, SIGNOFF PASS, own checks pass); ECO 1's eighth try routed clean in five rounds (238 cells added, 0 moved, 404 nets rerouted), SIGNOFF PASS with --record and own checks pass; not released: the LEF differs from 1.0's and the stall loop lost 7.1 ps through a shared clock leaf
     - +36.7 (ECO, final report)
     - 0.0
     - +5.0 (func, FF, final report)
     - 0
     - 0 router markers, 0 flow-check markers
     - 57,834
     - 7,908.9
   * - `r19 <r19_release_1.0.1.rst>`_
     - a62534a
     - 2
     - release 1.0.1: the register port's and load port's reset faults repaired, new layout from an empty build folder (pin orders byte-equal to 1.0's), SIGNOFF PASS and own checks pass
     - +51.6
     - 0.0
     - +5.7
     - 0
     - 0
     - 57,388
     - 7,869.0
   * - `r20 <r21_release_1.0.2.rst>`_
     - 4cd1778
     - 2
     - release 1.0.2, first layout: the register port's acknowledge of a withdrawn request repaired; sign-off failed only the clock slew at TT (67.0 ps against 60) on one leaf spread over 33 um
     - +45.5
     - 0.0
     - +5.4
     - 0
     - 0
     - 57,380
     - 7,868.2
   * - `r21 <r21_release_1.0.2.rst>`_
     - 2a690fd
     - 2
     - release 1.0.2: r20 from the clock tree on, with leaf clusters of 20 um; SIGNOFF PASS and own checks pass
     - +33.2
     - 0.0
     - +5.0
     - 0
     - 0
     - 57,378
     - 7,870.3

Run r09 started on r10's inputs and was lost with its build machine during
detailed routing. Its clock-tree figures equal r10's.

Records of the changes that went into r08, each tried on r07's databases
first: `synthesis without constant flops <r08_synthesis.rst>`_,
`clock-gate branches of the clk tree <r08_clock_tree.rst>`_,
`flow timing against sign-off timing <r08_port_reference.rst>`_,
`the ECO stage <r08_eco.rst>`_ and `the hand-off views <r08_views.rst>`_.
The hand-off models of r10 and r11 are compared with the block's paths in
`r10: hand-off timing models <r10_views.rst>`_.
