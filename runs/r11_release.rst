r11: sign-off pass and release 1.0
==================================

Run r11 took r10's routed database (5_route.odb of commit 632bc3b) through
the ECO stage again with the capture-side hold swaps (commit c9d4147), then
through finish, GDS and the views, in r10's build folder. The stage hashes
of synthesis, floorplan, placement, clock tree and route were unchanged, so
make rebuilt only the ECO stage and what follows it. ``make views`` then ran
once more for the views script's clock-to-output fix (commit 4233659). The
views were committed at 9f22d51, and ``make signoff SIGNOFF_ARGS=--record``
ran at that commit on the same folder and rebuilt nothing.

ECO stage
---------

.. code-block:: text

   Routed, extracted, before the ECO
   slow           43.6          0.0        -15.6        -15.6
   fast          257.2          0.0         -6.7         -6.7
   Swaps for hold: 6, for setup: 0
     input140 BUFx2 R
     _68525_ NOR2x1 R
     _68485_ NOR2x1 R
     _68522_ NOR2x1 R
     u_walker.box_x_negated[1]_reg SDFHx1 R
     clkbuf_leaf_25_clk_regs BUFx8 SL
   Routed, extracted, after the swaps, worst paths
   slow           43.6          5.7
   fast          257.2          1.2
   Routing check of build/exshaw_nlf/5_eco_swapped.odb: 392 markers in boxes, 0 kept
   Markers of the routing check: 0

The stage took 18 minutes, and finish, GDS and the views 12 more. The
flow's figures are in its own mode, with scan_en and scan_mode free.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 232 s
   PASS  clocks       16 of 16 items passed, 525 s
   PASS  routing      6 of 6 items passed, 978 s
   PASS  drc          3 of 3 items passed, 1241 s
   figures: ... setup_slack_ns=0.043592 hold_slack_ns=0.001448 ...
   SIGNOFF PASS exshaw_nlf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks then ran on 6_final.odb and 6_final.spef from
the same make call. check_floorplan passed 37 of 37 items (outline/frozen
181.494 x 129.600 um), scan shift passed on all eight chains (1,103 to
1,104 flops on clk, 76 on reg_clk), the four-state simulation passed, SLVT
was 0.2% of the cells and the stall loop had 268.3 ps of slack.
``make compare_views`` passed at SS and FF, with 992 arc values each within
3.0 ps of the block's paths.

Release run
-----------

``signoff run signoff/exshaw_nlf.toml --release -j 8 --out
build/signoff/release`` ran on the same build at commit 9d4bdfc, which
added only the renewed runs/signoff.csv and the emptied pending list to
9f22d51. It took 25 minutes, and its record check held the run's figures
against runs/signoff.csv:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  slack        36 of 36 items passed, 322 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.043592 hold_slack_ns=0.001448 ... power_mw=42.511 ...
   SIGNOFF PASS exshaw_nlf: 30 passed; not applicable: frozen, antenna, levels, faults

This is release 1.0 of the block.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - r08
     - r10
     - r11
   * - Die (um)
     - 179.928 x 128.520
     - 181.494 x 129.600
     - 181.494 x 129.600
   * - Setup, func, SS / TT / FF (ps)
     - +51.1 / +230.6 / +274.6
     - +43.6 / +205.8 / +257.4
     - +43.6 / +202.2 / +257.5
   * - Hold, func, SS / TT / FF (ps)
     - +12.0 / +11.8 / +5.4
     - +21.4 / +12.5 / +5.1
     - +21.4 / +12.5 / +5.1
   * - Hold, shift, SS / TT / FF (ps)
     - met
     - -5.0 / -0.1 / -3.1
     - +3.7 / +2.6 / +1.4
   * - clk skew at SS (ps)
     - 35.7
     - 45.6
     - 45.6
   * - Port registers from the mean, func, SS (ps)
     - 14.3
     - 10.2
     - 10.3
   * - Placed cells
     - 54,337
     - 54,600
     - 54,600
   * - Utilization
     - 56.0%
     - 55.1%
     - 55.1%
   * - Wire length (um)
     - 285,811
     - 283,937
     - 283,937
   * - Power, workload at TT (mW)
     - 42.55
     - 42.51
     - 42.51
   * - IR drop, worst rail
     - 0.69%
     - 0.63%
     - 0.63%
   * - Verdict
     - FAIL (stale pending rows), wrong outline
     - FAIL (shift hold)
     - PASS

Not checked
-----------

- r11 was not built from an empty folder in one ``make signoff`` call. Its
  stages up to route were built from an empty folder in r10, with inputs
  equal by content to r11's, and the stage hashes held them. A rebuild from
  an empty folder at the release commit would take about 2 h 50 min with
  sign-off and was not run.
- Hold at FF in shift mode keeps 1.4 ps, on the path that the ECO's
  capture-side swaps mended, below the ECO margin of 5 ps.
