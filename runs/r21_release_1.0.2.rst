r20 and r21: release 1.0.2, the register port's acknowledge of a withdrawn request
===================================================================================

Release 1.0.1 could acknowledge a request that the host had already
withdrawn. The register port's reg_clk half qualified the shown acknowledge
with the registered request pin, which lags the host by one reg_clk edge.
When the core's acknowledge of a request reached the reg_clk half at the
edge after which the host lowered that request at a register-port reset,
reg_o_ack rose one edge later, reg_o_rdata took the read data and
``request_served`` was set, all for the withdrawn request. A host that had
seen reg_o_ack low and raised a write one edge after lowering the dropped
request took that acknowledge as the write's and lowered its request. The
internal request had already fallen with the acknowledge, so the write was
never performed. ``request_withdrawn`` would have blocked it, but it is set
only at the edge after the registered pin falls, one edge too late.

The fix is commit 4cd1778, one term in ``nlf_reg_port``: the shown
acknowledge also needs the live pin ``reg_i_req``. The pin is synchronous to
reg_clk, and the new path from it to reg_o_ack, the read data gate and
``request_served`` lies inside the register port's 1.8 ns input budget.

The testbench run reset_reg_held gained a sweep written from the interface
specification (commit 59ac867). The reset falls 8 to 28 ns after a read of
ID, in 250 ps steps, and the host lowers the read at the fall or after
edge 1 and raises a write of CUTOFF_SQ one edge later, 162 trials. The host
registers the block's outputs at each edge, takes any acknowledge seen
while its write is up as the write's, and reads the register back with a
new value in each trial. On the register port of 7f49414 the run fails
with 64 errors, in two bands of fall delay (11.00 to 14.75 ns with the read
lowered after edge 1, 15.00 to 18.75 ns with it lowered at the fall):

.. code-block:: text

   ERROR reg_o_ack is 1 for a write raised in a register-port reset, seen at reg_clk edge 3
     after reg_rst_n fell (reg_o_rdata 0x4e4c4601, fall 11.00 ns after the read)
   ERROR write raised after a read dropped at edge 1 by a register-port reset 11.00 ns after it:
     register 0x08 reads 0x016913df, expected 0x016c6e2a

On 4cd1778 it passes, and the run's wall time grew from about 0.2 s to
0.5 s.

Run r20
-------

Run r20 laid out the mended RTL from synthesis with the flow of release
1.0.1, in one call of ``make views`` at 8 threads (49 min). Global route
ended with 0 overflow and +5.2 ps of setup slack at SS after repair, and
the routing check found no marker. Its picture is
`r20_final.png <r20_final.png>`_, and its views were committed at 035d1d9.
The full sign-off run at that commit failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 305 s
           fail slew/func/TT: 67.023 ps (at most 60), u_walker.next_start[97]_reg/CLK; 5 of 7811 pins over
           fail slew/shift/TT: 67.023 ps (at most 60), u_walker.next_start[97]_reg/CLK; 5 of 7811 pins over
   SIGNOFF FAIL exshaw_nlf (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, faults

The five pins share the leaf net ``clknet_leaf_19_clk_regs``, a BUFx8 at
(63.4, 111.5) with 24 sinks. The tree builder had clustered them over
33 um at a cluster diameter of 30, and three sinks sat at x = 82 to 83 um.
The router reached those three through the branch at x = 59 um, up M3 to
y = 126 um and back on M6 and M5, about 60 um from the buffer with 15 um of
it on M3. The flow's clock-tree estimate gave 49.2 ps at SS for the worst
pin of the whole tree, and the final report 76.7 ps at this one. A larger
leaf buffer did not cure it, because the wire dominates (TT slew at the
farthest sink on r20's parasitics):

=================  ===========
Leaf buffer        Slew (ps)
=================  ===========
BUFx8 (as built)   67.0
BUFx12f            61.2
BUFx16f            59.3
BUFx24             58.4
=================  ===========

The other leaves were narrower, and release 1.0.1's worst clock pin had
48.0 ps at SS. Commit 2a690fd builds the tree with a cluster diameter of
20 um, so no leaf reaches that far. The tree then has 251 leaves (237
before), and the widest leaf of 24 sinks spans 20.4 x 15.1 um.

Run r21
-------

Run r21 started at the clock tree on r20's placement, whose inputs had not
changed, in one call of ``make views`` at 8 threads that started at 15:09
and took 48 min.

=================  =====  ==============================================
Stage              Ended  Note
=================  =====  ==============================================
Synthesis          13:28  51,672 cells by the sign-off count (from run r20)
Placement          13:33  from run r20
Clock tree         15:11  worst clock-pin slew 41.4 ps at SS, estimated
Route              15:43  0 overflow; slow setup +5.0 ps after repair
ECO                15:51  2 swaps, 0 markers kept
Finish             15:54
GDS and views      15:58
=================  =====  ==============================================

.. code-block:: text

   Global route, after repair
   slow            5.0          0.0         29.6          0.0
   fast          251.6          0.0         12.0          0.0
   Overflowed gcells at global route: 0

   Routed, extracted, before the ECO
   slow           33.2          0.0         25.4          0.0
   fast          263.9          0.0          4.6          0.0
   Swaps for hold: 2, for setup: 0
   Markers of the routing check: 0

   Final, func mode, extracted
   slow           33.2          0.0         25.4          0.0
   fast          263.9          0.0          5.0          0.0
   clk      slow       7729      331.3      348.2      364.6     33.3          8.2  edge_o_data[148]_reg/CLK
   worst register clock-pin slew 44.3 ps at u_fifo.read_select[10]_reg/CLK
   cells 57378 (hold buffers 2136), cell area 7870.3 um2, macro area 4716.2 um2, utilization 55.1%

The picture of the finished block is `r21_final.png <r21_final.png>`_.
The pin-order views are byte-equal to release 1.0.1's. The abstract, the
Liberty models, the SDC views and the budgets follow the new layout and
are committed at 2a690fd.

Sign-off
--------

``signoff run signoff/exshaw_nlf.toml -j 8 --record`` at commit 2a690fd
passed in 12 min 12 s, with the own checks running beside it:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 297 s
   PASS  bench        16 of 16 items passed, 360 s
   PASS  gatesim      24 of 24 items passed, 562 s
   PASS  drc          3 of 3 items passed, 673 s
   PASS  mutants      2 of 2 items passed, 724 s
   figures: ... setup_slack_ns=0.033183 hold_slack_ns=0.005046 ... power_mw=42.754 ...
   SIGNOFF PASS exshaw_nlf: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures are the exshaw_nlf rows of runs/signoff.csv, committed at
1665a57. The release run, ``signoff run signoff/exshaw_nlf.toml -j 8
--release``, then ran on the same build at commit 1665a57, which added only
those figures, with nothing on the pending list. It took 11 min 32 s:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS exshaw_nlf: 30 passed; not applicable: frozen, antenna, levels, faults The worst paths at each corner, from the slack check:

.. code-block:: text

   setup/func/SS    +33.2 ps  u_walker.next_present[2]_reg/QN to u_walker.atom[2]_reg/D
   hold/func/SS     +25.4 ps  box_x[10]_reg/QN to u_walker.box_x_negated[11]_reg/D
   hold/func/FF      +5.0 ps  u_basis.rounding_difference[11]_reg/QN to
                              u_basis.g_scaled[0].u_products.multiplier[11]_reg/D
   setup/shift/SS  +363.2 ps  rst_n to u_walker.partners_left[4]_reg/D
   hold/shift/FF     +5.0 ps  (the func path above)
   clock slew/TT    34.1 ps   u_fifo.read_select[10]_reg/CLK, 0 of 7811 pins over 60
   ir drop/VDD      0.78 %    5.47 mV at clkbuf_2_2__f_clk_regs (80.946, 96.93)
   ir drop/VSS      0.87 %    6.08 mV at clkload5 (80.892, 115.02)

The mutant draw caught 29 of 30 (all) and 19 of 20 (control), with release
1.0's two survivors (a held SRAM address bit and the reset of edge_sent).
Coverage is 99.6% of lines and of branches. The rtl check rests 76 of
24,534 compare points on 20,000 random cycles (74 in release 1.0.1).

Own checks
----------

``make checks CHECK_ODB=build/exshaw_nlf/6_final.odb
CHECK_SPEF=build/exshaw_nlf/6_final.spef`` passed on the routed database:
check_floorplan 37 of 37 (55.1% utilization, 0 cells and 0 wire shapes
below M5 in the keep-out), scan shift on all eight chains (7,800 scan
flops), the four-state simulation, SLVT 0.2% of cells, and the stall loop:

.. code-block:: text

   loop worst slack: 205.5 ps
   loop report PASS

Release 1.0.1 against 1.0.2
---------------------------

=================================  =======================  =======================
Figure (sign-off unless named)     Release 1.0.1 (r19)      Release 1.0.2 (r21)
=================================  =======================  =======================
Setup, func, SS / TT / FF (ps)     +51.6 / +211.9 / +267.8  +33.2 / +207.8 / +263.1
Hold, func, SS / TT / FF (ps)      +29.6 / +16.2 / +5.7     +25.4 / +13.5 / +5.0
Setup, shift, SS (ps)              +288.0                   +363.2
Hold, shift, SS / TT / FF (ps)     +8.1 / +11.0 / +1.8      +25.4 / +13.5 / +5.0
Clock slew at TT (ps)              under 60                 34.1
Stall loop (ps, loop_report)       +314.4                   +205.5
clk skew at SS (ps, final report)  42.3                     33.3
Port-register offset at SS (ps)    17.0                     8.2
Power, workload, TT (mW)           42.67                    42.75
IR drop VDD / VSS                  0.62% / 0.94%            0.78% / 0.87%
Cells at synthesis (sign-off)      51,566                   51,672
Wire length (um)                   276,958                  282,280
=================================  =======================  =======================

Release 1.0.1's clock slew is not kept as a figure, only its pass.

Views and latency
-----------------

After sign-off, ``make compare_views`` matched 992 arc values of the
Liberty models at SS and at FF to the block's own port paths within
3.0 ps. ``make trial_top`` placed four instances of the new abstract as the
integration notes write them, with 0 of 410 signal pins of any instance
off track and every M9 strap reached (16 of 16 VDD and 17 of 17 VSS).
``make latency`` gave the same intervals as release 1.0.1: 19 cycles from
the internal start to the first issue, 26 to the first survivor in the
FIFO and 37 to the first edge_o_valid.

Unchecked and open
------------------

- Setup at SS fell from +51.6 to +33.2 ps, on a walker path, and the stall
  loop from +314.4 to +205.5 ps. Both are met. On the same placement with
  the old tree, run r20 had +45.5 ps of setup at SS in the flow's routed
  report and +203.4 ps in the stall loop, so the loop's loss came with the
  new placement and part of the setup loss with the new tree. We did not
  trace either further.
- The new sweep runs with one clock relationship (reg_clk at 4 ns). Its
  failing bands on the old RTL are contiguous, so a change in the crossing
  latency moves them within the sweep, but that was not tried with other
  clock phases in the project's bench. It checks that a write is performed
  by reading back its value, so a write performed twice with the same value
  would pass.
- The bench prints its first 40 errors only, so the failures of the host
  that lowers the read at the fall show in the error count alone.
- The ID register is unchanged, so software cannot tell release 1.0.2
  from 1.0.1 or 1.0 by it.
