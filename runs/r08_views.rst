r08: hand-off views, first built on the r07 database
====================================================

``make views`` now writes the whole hand-off set of the finished block into
``build/exshaw_nlf/views/``, from the 6_final files only. The small views
are committed in ``views/`` and held equal to the built ones by the
sign-off command's rebuilt check. Every figure below comes from the r07
databases (6_final.odb and 6_final.spef of run r07, flow of commit e54f14c)
copied into a build folder of their own. No stage before the views was
rebuilt.

.. list-table::
   :header-rows: 1

   * - View
     - File in build/exshaw_nlf/views
     - Committed
     - Made by
   * - Layout
     - exshaw_nlf.gds
     - no
     - copy of 6_final.gds
   * - Abstract
     - exshaw_nlf.lef
     - yes
     - flow/abstract.tcl
   * - Netlist
     - exshaw_nlf.v
     - no
     - copy of 6_final.v
   * - Netlist with supplies
     - exshaw_nlf_pwr.v
     - no
     - flow/abstract.tcl
   * - Parasitics
     - exshaw_nlf.spef
     - no
     - copy of 6_final.spef behind a title line
   * - Timing models
     - exshaw_nlf_ss.lib, exshaw_nlf_ff.lib
     - yes
     - flow/views.tcl, one session a corner
   * - Constraints
     - exshaw_nlf_func.sdc, exshaw_nlf_shift.sdc
     - yes
     - flow/views_sdc.tcl, one session a mode
   * - Port budgets
     - exshaw_nlf_budgets.txt
     - yes
     - flow/views_sdc.tcl and make
   * - Pin orders
     - exshaw_nlf_pins_west.txt, _east, _north, _south
     - yes
     - flow/abstract.tcl

Abstract
--------

The abstract is OpenROAD's own, with the block's shapes on every layer, so
the level above can route over the block on M5 to M8 wherever the block's
wires leave tracks free. M1 to M4 are blocked over the whole die, which
takes in the monitor keep-out. M9 holds only the supply straps, and these
are the VDD and VSS pins (16 VDD and 17 VSS straps, 0.6 um wide), so M9
gets no obstruction. The pins sit on the layers that the floorplan gave
them (M4 and M6 east and west, M5 and M7 north and south).

Netlist with supplies
---------------------

``exshaw_nlf_pwr.v`` is written with ``write_verilog -include_pwr_gnd`` and
leaves out the fillers and taps, as 6_final.v does. Neither holds a
transistor, so an LVS at the level above compares the same devices with
or without them. The taps' well and substrate ties are in the layout, and
a netlist that lists them would need empty cell definitions at the top.

Timing models
-------------

Each corner is modelled in its own session, from the func constraints
without ``set_driving_cell`` and with every port delay at zero from the
clock edge at the clock pin. A first comparison of the tool's models with
the block's own port paths (func constraints less the input drivers,
6_final.odb with 6_final.spef, one corner loaded) showed two faults:

- ``write_timing_model`` leaves out the timing derates. Setup and hold are
  checks, which the level above does not derate, so they came out 12 to
  28 ps optimistic at SS and 7 to 15 ps at FF.
- Its clock-to-output came out up to 22 ps below the block's paths even
  without OCV (for example edge_o_data[241] at SS: 428.7 ps in the model
  against 451.0 ps on the path).

flow/views.tcl now reads each input's setup and hold (rising and falling
data) from the block's paths with the 5% OCV, and moves each output's
clock-to-output table by the difference to the block's path at the
constraints' 4 fF load, without OCV, because the level above derates a
cell delay itself. The model files begin with a comment that says so.

Setup of load_i_data[56] at SS, as the block's own report gives it with
the func constraints (mean-arrival reference and 500 ps input delay) and
as the SS model predicts it:

.. code-block:: text

    500.0  807.8 v input external delay
           1075.4   data arrival time
    -28.0 1199.3   clock uncertainty
    -22.0 1177.3   library setup time
            102.0   slack (MET)

   model: 941 - 28 - 807.8 - 3.2 (setup arc) = 102.0 ps

The same holds for edge_i_ready (setup 941 - 28 - 687.8 - 136.9 = 88.3 ps,
hold 263.6 - 1.0 - 8 = 254.6 ps, both equal to the arcs) and reg_i_req
(setup 4000 - 120 - 1941.9 - 1867.1 = 71.0 ps). At FF the report gives
941 - 28 - 695.4 - 265.3 = -47.7 ps for the setup of load_i_data[56]
against an arc of -47.6 ps, and 169.2 - 4.0 - 8 = 157.2 ps for the hold
of edge_i_ready, equal to its arc. The report's clock-to-output of
load_o_ready at SS, 475.5 ps, is 1.05 times the model's 452.8 ps.

The pin capacitances are the tool's. VDD and VSS, which the tool writes
as inputs, are written as supply pins (pg_pin, with a voltage_map at the
corner's voltage), so that they agree with the abstract.

The table gives, for each group of ports, the worst arc of the block's own
paths, the same arc in the r07 model (written by the previous views
script) and in the new one, and the largest difference over the group's
ports between model and block. Setup and hold are compared with OCV.
Clock-to-output is compared without it, so the block's figure with OCV is
1.05 times the one shown (567.2 ps for edge_o_valid at SS). Each figure is
the larger of rising and falling data, in ps.

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - Block
     - r07 model
     - New model
     - Largest difference, r07 / new
   * - load_i_* setup
     - SS
     - 3.2
     - -24.6
     - 3.2
     - -27.8 / 0.0
   * - load_i_* hold
     - SS
     - 220.4
     - 200.0
     - 220.4
     - -25.5 / 0.0
   * - edge_i_ready setup
     - SS
     - 88.3
     - 71.1
     - 88.3
     - -17.2 / 0.0
   * - edge_i_ready hold
     - SS
     - 254.6
     - 234.7
     - 254.6
     - -20.0 / 0.0
   * - reg_i_* setup
     - SS
     - 71.0
     - 57.2
     - 71.0
     - -13.8 / 0.0
   * - reg_i_* hold
     - SS
     - 50.8
     - 39.4
     - 50.8
     - -12.2 / 0.0
   * - load_o_ready clock-to-output
     - SS
     - 452.8
     - 438.5
     - 452.8
     - -14.4 / 0.0
   * - edge_o_* clock-to-output
     - SS
     - 540.2
     - 529.0
     - 540.2
     - -22.3 / 0.0
   * - reg_o_* clock-to-output
     - SS
     - 279.0
     - 278.4
     - 279.0
     - -15.7 / 0.0
   * - load_i_* setup
     - FF
     - -47.6
     - -63.0
     - -47.6
     - -15.3 / 0.0
   * - load_i_* hold
     - FF
     - 153.5
     - 140.8
     - 153.5
     - -14.7 / 0.0
   * - edge_i_ready setup
     - FF
     - 40.3
     - 29.5
     - 40.3
     - -10.9 / 0.0
   * - edge_i_ready hold
     - FF
     - 157.2
     - 144.6
     - 157.2
     - -12.5 / 0.0
   * - reg_i_* setup
     - FF
     - 17.1
     - 9.6
     - 17.1
     - -7.5 / 0.0
   * - reg_i_* hold
     - FF
     - 43.0
     - 36.1
     - 43.1
     - -7.3 / 0.0
   * - load_o_ready clock-to-output
     - FF
     - 265.2
     - 258.7
     - 265.2
     - -6.5 / 0.0
   * - edge_o_* clock-to-output
     - FF
     - 322.1
     - 316.5
     - 322.1
     - -10.5 / 0.0
   * - reg_o_* clock-to-output
     - FF
     - 154.8
     - 154.4
     - 154.8
     - -7.0 / 0.0

The new figures agree with the block's paths by construction, because
flow/views.tcl reads them from the same kind of path search. What the
comparison shows beyond that is that every arc was found and replaced
(216 setup and hold arcs and 560 clock-to-output tables at each corner)
and that the report_checks figures above, taken with the real port delays
and the mean-arrival reference, come out of the model arcs to 0.1 ps.

With the input drivers of the func constraints left in, the block's own
paths move by up to 105 ps at SS, mostly through the BUFx2 that drives the
clock pin. That is the driver that the level above replaces with its own
clock tree, so the models leave it out, as before.

The SRAM timing views are typical only, so every figure here that passes
through an SRAM is an estimate. None of the port paths above does.

Constraints and budgets
-----------------------

The func and shift constraints are written by ``write_sdc -no_timestamp``
from constraints/exshaw_nlf.sdc with MODE=func and MODE=shift, on
6_final.odb with its SPEF read at both corners before the constraints. The
mean-arrival reference register is therefore chosen on the routed clock
at both corners (cutoff_sq[14]_reg/CLK for clk in func). A session with
one corner may choose another register near the mean, as the report above
did (edge_o_data[76]_reg/CLK at SS). The budget file lists, for each mode,
the clocks with their mean register arrival at SS and FF, and the port
delays that the level above must meet.

Rebuilt check
-------------

With the views built by ``make views`` and copied into ``views/``:

.. code-block:: text

   $ signoff run signoff/exshaw_nlf.toml --only rebuilt -j 2 --out build/signoff/views_check
   PASS  rebuilt      10 of 10 items passed, 1 s

It was seen to fail on a committed copy with one hold value of
edge_i_ready moved from 254.6 to 262.0 ps and the M1 obstruction cut
short:

.. code-block:: text

   fail views/exshaw_nlf.lef: differs from build/exshaw_nlf/views/exshaw_nlf.lef
   fail views/exshaw_nlf_ss.lib: 1 entries differ from build/exshaw_nlf/views/exshaw_nlf_ss.lib:
        exshaw_nlf/edge_i_ready/timing/rise_constraint/values (262.00000 against 254.61322)

A change of 0.2 ps to one setup value passed, as the check allows 0.5 ps.

``make views`` ran at the build's 8 threads (on two cores) and rewrote
only views.hash. The hash files of every stage up to GDS stayed equal to
r07's, and no stage recipe ran.

To see that a rebuild gives the same files, the SS model and the func
constraints were also written at one thread into a scratch folder. The
model came out byte-equal. The constraints first differed in the order of
the SRAM derates, which write_sdc lists once for each corner in no fixed
order, so flow/views_sdc.tcl now sorts them. After that change the
one-thread constraints were byte-equal to those of the 8-thread build.

Not done or open
----------------

- Hold at the level above across the output ports. A model has one
  clock-to-output table per edge, from the latest path, and the level
  above uses it for hold as well. Under the 0.95 early derate it is still
  later than the block's earliest path by up to 29.3 ps at SS
  (edge_o_data[241]), 24.6 ps on load_o_ready and 16.5 ps on reg_o_*, and
  by 11.4, 9.4 and 6.5 ps at FF. Hold into the engine and the DMA fabric
  must therefore be taken from flat timing across the hierarchy, or from
  a separate min model, which is not written.
- The setup arcs of rst_n and reg_rst_n are the tool's own, because their
  bound is a max delay without clock latency, which a model cannot hold.
  The budget file gives that 941 ps bound.
- The scan outputs keep the tool's clock-to-output, and the scan inputs
  have no arcs, because both are false paths in func mode. The models are
  func mode only, and shift timing at the level above rests on the shift
  constraints and budgets.
- The constraint views choose the mean-arrival reference register with
  both corners loaded. The sign-off command reads one corner at a time and
  may choose another register near the mean (edge_o_data[76]_reg at SS in
  the reports above, against cutoff_sq[14]_reg in the view).
- The SPEF view is 6_final.spef behind a ``//`` title line. Read back
  with read_spef on 6_final.odb it annotates the same nets as 6_final.spef
  (324 unannotated drivers in both, among them the clock tree's dummy
  loads). It is the flow's one extraction, with the platform's rules,
  read for SS and FF alike. The sign-off command extracts its own
  parasitics for each corner, and these were not compared with it.
- The abstract was not read back by a router at the level above, and the
  netlist with supplies was not put through an LVS.
- Everything above was built from the r07 databases. The committed views
  were then rebuilt from run r08 and committed again, and r08's sign-off
  run held them equal to the built ones. The figures above were not
  measured again on r08.
- The first abstract blocked M1 to M4 over the whole die, the monitor
  keep-out included, where the level above must place the monitor. It now
  leaves the keep-out open on those layers.
