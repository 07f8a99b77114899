r04: clock tree and global route at two lanes
=============================================

Commit 8b7b7cb (layout from the RTL of cbab173), ``make cts route`` at 8
threads. The clock tree is built from the clk pin on the north edge with
clock wires estimated on M5, and the SRAM clock pins are taken off the root
net during the build and joined to the register tree after it. The
constraints are read again with the tree built, then setup is repaired at SS
and hold at FF.

After the clock tree and repair (the flow's own mode, in which scan_en and
scan_mode are free and no case analysis applies; propagated clocks,
placement estimates):

.. code-block:: text

   corner    setup_wns    setup_tns     hold_wns     hold_tns
   slow           29.6          0.0         20.2          0.0
   fast          275.0          0.0          5.9          0.0

   clock    corner    sinks     min_ps    mean_ps     max_ps  skew_ps port_offset_ps
   clk      slow       7732      316.2      338.9      373.1     56.9         34.1
   reg_clk  slow         80      179.0      191.8      195.3     16.3         12.8
   worst register clock-pin slew 48.8 ps
   g_bank[0].u_bank.g_bank.u_ram/clk arrival 392.8 ps slew 36.7 ps

   [INFO RSZ-0032] Inserted 7695 hold buffers.
   cells 62978 (hold buffers 7695), cell area 8208.5 um2, utilization 57.5%

Global route on M2 to M7 (clocks M4 to M7), with repair at global-route
parasitics, in the same mode:

.. code-block:: text

   Global route, after repair
   corner    setup_wns    setup_tns     hold_wns     hold_tns
   slow            9.1          0.0         21.8          0.0
   fast          241.5          0.0          4.8          0.0
   Overflowed gcells at global route: 0
   [INFO GRT-0018] Total wirelength: 398932 um

The stall loop's own report (``make loop_report`` on 4_cts.odb, SS with
OCV, placement estimates, propagated clocks) finds no exception on it:

.. code-block:: text

  worst slack 416.1 ps, basis_stall_reg to g_lane[0].u_lane.stall_reg/D
  SRAM address hold      32 loads, worst slack   429.8 ps
  SRAM pins              36 loads, worst slack   445.9 ps
  clock-gate enables     21 loads, worst slack   413.5 ps
  walker state           31 loads, worst slack   369.3 ps at u_walker.fetch_z[5]_reg/D
  loop report PASS

The register that synthesis named ``g_lane[0].u_lane.stall_reg`` is the
survivor FIFO's stall register: flattening gave it the name of the lane's
input net that it drives.

Diagnosis. Setup and hold are met at both stages and global routing has no
overflow, so detailed routing was started. The hold repair is the weak
point: 7,695 buffers, 15% of the cells. A sample of 2,068 endpoints that
missed hold at FF before repair (the same scripts on the four-lane copy)
held 1,565 scan inputs, 293 SRAM inputs and 210 D pins. The chains are
stitched by location across the branches of different clock gates, so a
scan link often runs from a late branch to an early one, and that is the
main cost. The SRAM inputs add to it: the SRAM clock pins hang at the
leaves of the register tree and their clock arrives 45 to 60 ps after the
mean register arrival (for example 235.8 ps at the interpolation table
against 176.9 ps at its address register, FF), on top of the macros' own
hold requirement of about 50 ps. The next run orders each chain by clock
gate before location, and moves the SRAM clock up the tree.

A first try at that, feeding each SRAM's own leaf buffer from the net one
level above the nearest register leaf, moved nothing: all six took the
first net below the root (``clknet_0_clk_regs``), whose wire to the macro
pins gives back the buffer that was skipped. The arrivals before repair were
393.9 ps at bank 0 (392.8 before) and 374.8 ps at the interpolation table
(401.8 before), and 4,828 endpoints still missed hold, so the try was
stopped and the script left unchanged. The SRAM branch needs buffers placed
along its own route from an upper level of the tree.

Detailed routing. The first pass took 33 minutes at 8 threads and left
12,340 violations, most on M2 (end-of-line keep-out and shorts at pin
access, as the four-lane copy showed with 16,202). The run was stopped in
its second pass, because the route script it had loaded called an odb
method that does not exist (``getVias``) after detailed routing and would
have ended before writing the database. The script now writes the database
before its reports. Detailed routing at this density takes about two hours
on 8 threads; raising the global-route adjustment on M2 and M3 is untried.

The flow's own static IR analysis on the clock-tree database, with default
activity (132 mW at SS), gave a worst drop of 18.8% on VDD and 16.2% on VSS
against the 3% limit. It is an estimate without the workload's activity,
but the grid needs work before sign-off.

Not run here: extraction, DRC, LVS, IR drop and the full sign-off run.
