r10: first build on the fixed outline, and a shift-mode hold miss
===============================================================

Run r10 built the block from an empty build folder with ``make views`` at
commit 632bc3b (RTL a70eca9, floorplan on the outline fixed at RTL freeze,
181.494 x 129.600 um), at 8 threads. It took 2 h 26 min, 1 h 30 min of it in
detailed routing. The views were then committed (b3c1043) and ``make
signoff SIGNOFF_ARGS=--record`` ran on the same folder, which rebuilt no
stage.

Run r09 had started on the same inputs and was lost with its build machine
during detailed routing. Its clock-tree stage had read 35.9 ps of clk skew
at SS and +22.5 ps of setup slack after repair, and r10's clock-tree stage
read the same two figures, as the same inputs at a fixed thread count
should give.

Stage figures
-------------

.. code-block:: text

   4_cts    After repair            slow setup +22.5 hold +21.6   fast hold +8.4
            clk skew at SS 35.9 ps, port registers within 12.5 ps of the mean
   5_route  Global route, after repair   slow setup +8.6 hold +20.0   fast hold +11.8
            Overflowed gcells at global route: 0
            Detailed route markers: 0
            Wire length: 283856 um
   5_eco    Routed, extracted, before the ECO   slow setup +43.6 hold -15.6   fast hold -6.7
            Swaps for hold: 4, for setup: 0
            after the swaps, worst paths        slow setup +43.6 hold -4.9   fast hold -3.4
            Markers of the routing check: 0
   6_final  func mode   slow setup +43.6 hold +21.4   fast setup +257.2 hold +5.1

The ECO stage times the flow's own mode, which leaves scan_en and
scan_mode free, so it saw a hold miss that the func-mode figures of the
finish stage do not show. It swapped the one data cell on the path to RVT
and stopped 4.9 ps short.

Sign-off
--------

Every check passed but slack, which failed on one endpoint in shift mode:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 234 s
           fail hold/shift/SS: -0.005041 ns (at least 0), scan_in[1] to u_walker.box_x_negated[1]_reg/SI; 1 of 16074 endpoints miss, by 0.005041 ns in all
           fail hold/shift/TT: -0.0001 ns (at least 0), scan_in[1] to u_walker.box_x_negated[1]_reg/SI; 1 of 16074 endpoints miss, by 0.0001 ns in all
           fail hold/shift/FF: -0.003145 ns (at least 0), scan_in[1] to u_walker.box_x_negated[1]_reg/SI; 1 of 16074 endpoints miss, by 0.003145 ns in all
   SIGNOFF FAIL exshaw_nlf (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

make stopped there, so the project's own checks did not run on r10.

Cause
-----

``scan_in[1]`` enters on the south edge and feeds the first flop of chain 1
through its port buffer and 85 um of M2 and M3. The flop sits on the late
end of the port-register branch of clk, so its clock arrives 51 ps after
the clock of the register that the port budget counts from (SS, sign-off's
path report):

.. code-block:: text

   0.3162 ^ u_basis.harmonic_sum[75]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.0000    0.3162 v input external delay
   0.0444    0.3687 v input140/Y (BUFx2_ASAP7_75t_R)
   0.0133    0.3820 v u_walker.box_x_negated[1]_reg/SI (SDFHx1_ASAP7_75t_L)
   0.0428    0.3632 ^ clkbuf_leaf_25_clk_regs/Y (BUFx8_ASAP7_75t_L)
   0.0044    0.3677 ^ u_walker.box_x_negated[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.0114    0.3871   library hold time
  -0.0050   slack (VIOLATED)

The route stage's hold repair saw this path at +20.4 ps (SS) on
global-route parasitics, well above its 12 ps margin. Timed again on r10's
5_1_grt.odb, the estimate differs from the extracted wires in two ways:

.. list-table:: scan_in[1] to the SI pin at SS, port buffer in LVT (ps, fF)
   :header-rows: 1

   * - Figure
     - Global route
     - Extracted
   * - Load of the port buffer (net139, 85 um)
     - 15.42 fF
     - 8.50 fF
   * - Data path, port to SI pin
     - 87.3
     - 55, from the slack
   * - Reference register's clock arrival
     - 359.1 (u_fifo.g_entry[8].word[19]_reg)
     - 316.2 (u_basis.harmonic_sum[75]_reg)
   * - Hold slack
     - +20.4
     - -15.6

The estimate almost doubles the capacitance of this long M2 and M3 net,
so it makes the data late, which flatters hold. And the register that the
port budget counts from is picked again on each set of parasitics, and
moved 43 ps earlier. Together they took 36 ps off the slack.

The ECO stage could not mend it. Its hold swaps only slow down data cells,
and the port buffer was the only one on the path.

Fix
---

The ECO stage now treats the capture side of a path that stays below the
hold margin once no data cell is left. The capturing flop goes to RVT if
its own outputs have 60 ps of setup slack, and its clock leaf buffer goes
to SLVT if the design's worst hold slack then improves and its worst setup
slack stays above the margin. Both swaps keep every wire (commit c9d4147).

The swaps were first timed as sign-off times them, with its own parasitics
and libraries of each corner and the constraints of each mode, in OpenSTA
on r10's final database:

.. list-table:: Hold slack of scan_in[1] to u_walker.box_x_negated[1]_reg/SI, shift mode (ps)
   :header-rows: 1

   * - Swap
     - SS
     - TT
     - FF
   * - none (r10)
     - -5.0
     - -0.1
     - -3.1
   * - flop to RVT
     - -2.7
     - +1.7
     - -1.1
   * - leaf buffer to SLVT
     - +2.6
     - +4.4
     - -0.7
   * - both
     - +5.6
     - +6.2
     - +1.4

With both swaps, func mode kept its worst slacks at every corner (setup
+43.6, +205.8 and +257.4 ps, hold +21.4, +12.5 and +5.1 ps at SS, TT and
FF), and the flop's own outputs kept +278.6 ps of setup slack at SS. A
BUFx2 to HB2xp67 swap, which has the same outline, would have given +56.9 ps
at SS, but its output pin does not cover the router's via on the BUFx2
output (at 0.171, 0.225 um in the cell), so it would need the router.

The stage code, run on r10's routed database with its extracted parasitics,
made the same two swaps after the four of r10:

.. code-block:: text

   swaps: {input140 BUFx2 R} {_68525_ NOR2x1 R} {_68485_ NOR2x1 R} {_68522_ NOR2x1 R}
          {{u_walker.box_x_negated[1]_reg} SDFHx1 R} {clkbuf_leaf_25_clk_regs BUFx8 SL}
   slow min +5.7  slow max +43.6  fast min +1.2  fast max +257.2

Run r11 reruns the ECO stage and what follows it on r10's routed database.

Not checked
-----------

- The fix leaves 1.4 ps of hold slack at FF on this path, below the ECO
  margin of 5 ps. The flow's figure for it lies within 0.2 ps of sign-off's,
  because both time the same extracted wires.
- The route stage's hold repair was not changed. Other long nets may read
  as optimistic for hold at global route, and only this one was compared
  with its extracted figure.
- The own checks did not run on r10.
