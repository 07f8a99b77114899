r08: clock-gate branches of the clk tree
========================================

The clk tree of run r07 read 95.3 ps of skew at SS in the sign-off run,
against 72.4 ps in r06, with a mean latency of 352 ps. This record takes
the tree apart by branch, names the cause and tests a fix in the clock-tree
stage alone. The fix is commit 7c988f3, which changes only flow/cts.tcl.
Routing and sign-off have not been run on it.

Figures marked r07 come from r07's own databases: 4_cts.odb with placement
estimates (clock wires on M5), and 6_final.odb with the flow's 6_final.spef
read for both corners. Figures marked trial come from the clock-tree stage of
commit 7c988f3 run by hand at 4 threads on r07's 3_place.odb. Every
arrival is at SS, midway between early and late as the sign-off measures
it, over the 7,856 register clock pins of clk (the SRAMs aside).

How the tree is built
---------------------

The builder splits clk into two trees. The 46 clock gates go on a tree of
their own, which it treats like macro sinks (clusters of four within 94 um,
an average of 169 um of wire to each gate), rooted at clkbuf_0_clk at
(100, 71) um, just north-east of the keep-out. The 856 ungated registers
form a second tree, whose root sits behind a chain of seven BUFx24 delay
buffers near the clk pin. Below each gate the builder grows a subtree of
one to three levels. It then evens out the branches with whole BUFx24
stages of 25 to 30 ps each, from its own delay estimate:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 46 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 856 sinks.
   [INFO CTS-0101]  Average sink wire length 169.39 um        (gate tree)
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 22 delay buffers

Branches
--------

Each branch is even within itself, mostly within 20 ps. The branches are
not even with each other. The means of single gates lie 55 ps apart at the
clock-tree stage and 71 ps apart when routed:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - r07 4_cts min / mean / max (ps)
     - r07 routed min / mean / max (ps)
     - trial 4_cts min / mean / max (ps)
   * - u_basis stage 8
     - 495
     - 344.7 / 350.0 / 354.8
     - 310.7 / 316.1 / 320.7
     - 400.1 / 405.4 / 410.2
   * - u_basis stage 3
     - 535
     - 350.4 / 355.2 / 359.8
     - 320.1 / 325.7 / 331.1
     - 400.6 / 405.4 / 410.0
   * - u_basis stages 4, 5, 7
     - 542
     - 349.4 / 361.7 / 374.0
     - 320.4 / 331.0 / 344.0
     - 397.3 / 409.5 / 421.9
   * - g_lane[1]
     - 451
     - 352.4 / 361.1 / 374.0
     - 329.9 / 338.8 / 353.1
     - 403.9 / 412.5 / 425.5
   * - u_walker state gate
     - 345
     - 319.2 / 368.3 / 383.1
     - 298.7 / 348.5 / 361.5
     - 391.8 / 401.9 / 416.1
   * - u_walker read gate
     - 242
     - 360.5 / 370.7 / 377.8
     - 322.8 / 333.4 / 341.3
     - 397.4 / 403.5 / 419.0
   * - u_load_port quarter gates (4)
     - 256
     - 373.9 / 376.6 / 379.5
     - 345.2 / 348.2 / 350.5
     - 396.8 / 400.3 / 403.1
   * - u_edge_out gates (3)
     - 735
     - 379.2 / 385.8 / 389.6
     - 348.4 / 354.6 / 359.5
     - 401.6 / 408.1 / 411.9
   * - Ungated registers
     - 856
     - 382.5 / 392.1 / 409.7
     - 361.0 / 370.0 / 380.0
     - 395.0 / 406.4 / 420.1
   * - u_fifo entry gates (16)
     - 1,520
     - 380.1 / 399.3 / 407.7
     - 357.9 / 377.8 / 394.0
     - 399.1 / 405.4 / 416.2
   * - All registers
     - 7,856
     - 319.2 / 378.8 / 409.7
     - 298.7 / 352.2 / 394.0
     - 391.8 / 406.2 / 425.5

The earliest registers are the basis unit's stages 8 and 3, the two largest
gated branches. They have three levels below their gate and the balancer
gave them no delay stage, so they arrive 24 to 36 ps before the mean. The
latest are the 16 survivor FIFO entries, 95 registers each behind a gate
with two levels below it. Twelve of them sit behind delaybuf_11, a fourth
delay stage that the other four entries lack, and arrive about 20 ps after
those four and 25 ps after the mean. The single earliest register,
u_walker.issue_center_position[47]_reg, hangs alone on a net of the
walker's upper level (clknet_1_0__leaf_u_walker.state_clk), one buffer
short of its branch, and arrives 50 ps before the rest of it.

Of the ungated registers, the latest leaf is clknet_leaf_26_clk_regs. Its
BUFx8 at (102, 101) um is fed from a level-two buffer about 40 um to the
west, and it clocks basis_stall_reg and u_edge_out.write_pointer_reg 26 ps
after the routed mean. The first is the endpoint of r07's one hold miss
(edge_i_ready to basis_stall_reg/D, -0.7 ps at SS), whose budget counts from
the mean, and the second is the worst port register in func mode at SS
(27.1 ps from the mean). The worst one in shift mode
(u_basis.harmonic_sum[109]_reg, 37.4 ps) sits in stage 8, the earliest
branch. The worst setup paths of r07 cross branches the wrong way, from
stage 2 into stage 3 (captured 17 ps early) and from the ungated tree
into the walker state branch (27 ps early).

The trunk past the keep-out is not a cause. The gate tree's root,
clkbuf_0_clk, stands at (100, 71) um above the keep-out's north-east
corner and is reached 81.6 ps after the clock edge. Its east half
(clkbuf_1_1__f_clk, 141 ps) feeds the basis stages and the edge output,
and its west half (behind delaybuf_14, 171 ps) the lanes, the walker, the
register file and the FIFO. The spread arises below that, from the number
of delay stages each gate got.

Nor are the SRAM leaf buffers part of the skew, because the sign-off
leaves macros out of it. clkbuf_sram_0 to clkbuf_sram_5 hang on level-two
nets of the ungated tree (all four banks on clknet_2_0__leaf_clk_regs) and
clock the macros 40 to 73 ps after the routed register mean in r07.

Fix
---

Whole branches are shifted, not single registers, so the fix works on
branches. After the tree is built and legalized, the stage finds the branch
with the latest mean arrival at SS. Every clock gate whose registers arrive
more than 12 ps before that gets a BUFx4 in front of its CLK pin (about
23 ps at SS), and this is repeated until none is early. A leaf net whose
registers are still early then gets a copy of its driver in front of
them. Nothing is removed, so the latest branch sets the new mean.

The tree is legalized before it is measured. The builder moves the clock
gates (the g_lane[1] gate from 58.6, 92.3 to 49.8, 64.8 um) and leaves
them and its buffers on top of other cells, and the repair step's
legalization later moved them again by several um (that gate by 8 um).
In a first trial without that, the trim read 24.4 ps before repair and
40.3 ps after it, with whole branches moved by up to 12 ps. The padding of
the later repair is now set before this first legalization.

.. code-block:: text

   clk branch target 409.4 ps
   clk branch round 0: 34 gates delayed
   clk branch round 1: 9 gates delayed
   clk leaf round 0: 33 leaf nets delayed
   clk leaf round 1: 1 leaf nets delayed

The builder's option -balance_levels was tried first. This OpenROAD
ignores it (CTS-0132, obsolete), and the tree came out the same as r07's,
with 89.1 ps before repair.

Results at the clock-tree stage
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless stated)
     - r07 4_cts
     - trial 4_cts
   * - clk skew before repair (ps)
     - 89.1
     - 33.1
   * - clk min / mean / max after repair (ps)
     - 319.2 / 378.8 / 409.7
     - 391.8 / 406.2 / 425.5
   * - clk skew after repair, SS / FF (ps)
     - 90.5 / 56.7
     - 33.7 / 30.2
   * - Port registers from the mean (ps)
     - 30.0
     - 10.9
   * - report_clock_skew -setup -scenes slow (ps)
     - 263.8
     - 233.5
   * - Setup WNS at SS, before / after repair (ps)
     - +17.4 / +18.5
     - -13.5 / +21.8
   * - Hold WNS at FF, before / after repair (ps)
     - -68.4 / -0.8
     - -58.0 / +1.9
   * - Hold TNS at FF before repair (ps)
     - -23,311.9
     - -16,714.5
   * - Hold, edge_i_ready to basis_stall_reg/D, SS / FF (ps)
     - +40.0 / +37.3
     - +58.7 / +47.0
   * - Clock buffers (tree, delay, SRAM, trim)
     - 586, 24, 6, 0
     - 586, 24, 6, 77
   * - Hold buffers
     - 1,423
     - 1,670
   * - SRAM clock pins after the register mean (ps)
     - +37 to +70
     - +10 to +42

report_clock_skew pairs a register with a clock gate's CLK pin (the gating
check), so its figure is mostly the gate's place in the tree, not the
spread among registers. The setup miss before repair was one path into
u_regs.causes[1]_reg, which repair closed with two buffers.

Global route without repair
---------------------------

Both clock-tree databases were also routed globally with the route
stage's layers and adjustments, and timed on those routes without any
repair. For r07 this gives the route stage's own figures before repair
again (-27.5 ps setup at SS), and a skew close to the sign-off's 95.3 ps:

.. list-table::
   :header-rows: 1

   * - Figure, global-route parasitics
     - r07 4_cts
     - trial 4_cts
   * - clk min / mean / max at SS (ps)
     - 328.2 / 390.2 / 424.3
     - 400.3 / 417.8 / 434.5
   * - clk skew, SS / FF (ps)
     - 96.1 / 62.6
     - 34.2 / 33.4
   * - Port registers from the mean, SS (ps)
     - 32.3
     - 16.9
   * - Setup WNS / TNS at SS (ps)
     - -27.5 / -125.5
     - -24.9 / -24.9
   * - Hold WNS at FF (ps)
     - -0.6
     - -0.1
   * - Worst register clock-pin slew (ps)
     - 56.9
     - 56.8

Not checked
-----------

- Detailed routing, extraction and sign-off. In r07 the routed arrivals
  came 20 to 34 ps below the clock-tree stage's estimates, different for
  each branch, and the global-route figure (96.1 ps) was within 1 ps of the
  sign-off's. The sign-off's port offset in shift mode and the hold miss
  on edge_i_ready were not measured on a routed database.
- The hold repair added 247 more buffers than in r07 (1,670). Counted by
  the pin that each hold buffer drives, scan inputs rose from 207 to 250
  and logic gates from 1,061 to 1,233, while SRAM inputs stayed near 263.
  The likely cause, not traced path by path, is the trim itself: it adds
  23 to 46 ps to each trimmed branch below the point it shares with the
  rest of the tree, and the 5% derate on that part takes hold slack from
  paths between branches. Lowering the late branches instead
  (the FIFO's extra delay stage, the ungated tree's chain) would avoid
  that, but needs the builder's delay buffers taken out by hand, and was
  not tried.
- The mean latency rose by 27 ps, because the trim only adds delay.
- The latest branch (a gate, or the ungated registers together) sets the
  target whatever its size, so a small gate that lands late in another
  placement would pull every other branch up to it.
- The loop report, the SRAM pins' hold and the fast corner's port offset
  in shift mode were not looked at.
