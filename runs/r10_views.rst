r10: hand-off timing models against the block's paths
=====================================================

The SS and FF models that run r10 handed off (flow of commit 632bc3b, RTL of
a70eca9) were held against the block's own port paths on the same
database. ``make compare_views`` runs scripts/compare_views.tcl in one
OpenROAD session per corner, at 4 threads, in about a minute and a half
each. Each session loads r10's 6_final.odb and 6_final.spef with the func
constraints that flow/views.tcl wrote for the port paths
(views_exshaw_nlf_ss_model.sdc and _ff in the build's reports, with no
input drivers and every port delay at 0 from the clock edge at the clock
pin) and times each port as that script defines it. Setup and hold of
every input carry the 5% OCV, and the clock-to-output of every output is
its latest arrival at the constraints' 4 fF load, without OCV. The model's
arcs are read from the Liberty text. An arc more than 3 ps off, an arc
missing on either side, or a port whose arcs cannot be read fails. The r10
files were copied into a build folder of their own, and no stage or views
target ran.

Two things differ from the way flow/views.tcl reads the paths. The check
takes every endpoint that an input reaches, not only the one of worst
slack. It also reads each output table where a reader of the model looks
it up, at the 4 fF of the constraints plus the output pin's own
capacitance.

Result
------

Setup and hold agree with the block to 0.0 ps on all 108 inputs at both
corners. Clock-to-output fails on 18 outputs at SS and 12 at FF, always on
the pessimistic side, by up to 16.2 ps:

.. code-block:: text

   model: tables read at 4 fF plus the pin's own capacitance, at most 6.19 fF (edge_o_valid)
     load_o_ready: rising_edge rise to clk differs by 13.1 ps (model 446.2, block 433.2)
     edge_o_valid: rising_edge rise to clk differs by 16.2 ps (model 569.6, block 553.4)
     edge_o_data[239]: rising_edge rise to clk differs by 12.5 ps (model 457.2, block 444.7)
   compare views FAIL: 36 arcs or ports at SS missing, unread or more than 3.0 ps off
   compare views FAIL: 23 arcs or ports at FF missing, unread or more than 3.0 ps off

Read at the bare 4 fF, every table meets the block's path to 0.1 ps, which
is also what the comparison of run r08 saw.

Cause
-----

write_timing_model gives each output pin the capacitance of the wire inside
the block between the output buffer and the pin, and flow/views.tcl keeps
it. For edge_o_valid the buffer (output393, BUFx2) is placed at (180, 53)
and the pin at (181, 4), so the pin carries 6.19 fF. A reader of the model
adds the pin's own capacitance to the net's load before it looks up the
table, because the table's variable is the total output net capacitance.
We read the SS model into OpenSTA under a one-instance top level with 4 fF
on the output and a propagated clock:

.. code-block:: text

        Cap     Slew    Delay     Time   Description
               0.000    0.000    0.000 ^ u/clk (exshaw_nlf)
     10.190   64.540  569.577  569.577 ^ u/edge_o_valid (exshaw_nlf)

flow/views.tcl moves each clock-to-output table so that it meets the
block's path at 4 fF without that capacitance. The wire is already in the
block's path, so the reader counts it twice, and the model comes out late
by the table's slope times the pin capacitance (about 2.6 ps/fF times
6.19 fF for edge_o_valid at SS). The 18 outputs that fail at SS are exactly
those with 1.38 fF or more of inner wire. Short wires such as reg_o_ack's
0.10 fF cost less than 0.5 ps.

Fix
---

The offset of each output is now taken at the load that the reader uses,
in the clock-to-output loop of flow/views.tcl (commit 4233659):

.. code-block:: tcl

   regexp {capacitance : ([0-9.]+);} $pin_text -> pin_capacitance
   set offset [expr {$arrival - [table_at $index $values [expr {$output_load + $pin_capacitance}]]}]

On the models of run r11, which ``make views`` wrote with that script,
``make compare_views`` passes at both corners:

.. code-block:: text

   compare views PASS: 992 arc values at SS within 3.0 ps of the block's paths
   compare views PASS: 992 arc values at FF within 3.0 ps of the block's paths

Before the fix went in, we tried its effect on copies of r10's models in
which every output table was moved down by its rise from 4 fF to 4 fF plus
the pin capacitance. That is what the fixed script writes, to the fifth
decimal. Both copies passed as well:

.. code-block:: text

   compare views PASS: 992 arc values at SS within 3.0 ps of the block's paths
   compare views PASS: 992 arc values at FF within 3.0 ps of the block's paths

The table gives, for each group, the worst arc of the block and of the r10
model, and the largest difference between model and block over the group's
ports, for the r10 model and for the copy with the fix. Block and model
figures are the larger of rising and falling data, and a difference is the
larger of the two edges' differences, in ps, from run r10.

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - Block
     - r10 model
     - Largest difference, r10
     - With the fix
   * - load_i_* setup
     - SS
     - -47.2
     - -47.2
     - 0.0
     - 0.0
   * - load_i_* hold
     - SS
     - 195.0
     - 195.0
     - 0.0
     - 0.0
   * - edge_i_ready setup
     - SS
     - 86.6
     - 86.6
     - 0.0
     - 0.0
   * - edge_i_ready hold
     - SS
     - 207.1
     - 207.1
     - 0.0
     - 0.0
   * - reg_i_* setup
     - SS
     - 35.8
     - 35.8
     - 0.0
     - 0.0
   * - reg_i_* hold
     - SS
     - 77.0
     - 77.0
     - 0.0
     - 0.0
   * - load_o_ready clock-to-output
     - SS
     - 433.2
     - 446.2
     - +13.1
     - 0.0
   * - edge_o_* clock-to-output
     - SS
     - 553.7
     - 569.6
     - +16.2 (edge_o_valid)
     - 0.0
   * - reg_o_* clock-to-output
     - SS
     - 257.2
     - 257.4
     - +1.7 (reg_o_rdata[20])
     - 0.0
   * - load_i_* setup
     - FF
     - -63.0
     - -63.0
     - 0.0
     - 0.0
   * - load_i_* hold
     - FF
     - 137.0
     - 137.0
     - 0.0
     - 0.0
   * - edge_i_ready setup
     - FF
     - 65.9
     - 65.9
     - 0.0
     - 0.0
   * - edge_i_ready hold
     - FF
     - 122.1
     - 122.1
     - 0.0
     - 0.0
   * - reg_i_* setup
     - FF
     - -3.3
     - -3.3
     - 0.0
     - 0.0
   * - reg_i_* hold
     - FF
     - 55.8
     - 55.8
     - 0.0
     - 0.0
   * - load_o_ready clock-to-output
     - FF
     - 250.4
     - 256.3
     - +6.0
     - 0.0
   * - edge_o_* clock-to-output
     - FF
     - 330.4
     - 337.3
     - +7.4 (edge_o_valid)
     - 0.0
   * - reg_o_* clock-to-output
     - FF
     - 145.3
     - 145.4
     - +0.8 (reg_o_rdata[20])
     - 0.0

None of these figures rests on the typical-only SRAM views. The script
marks a row as an estimate when the path behind it passes through an SRAM
or ends at one, and it marked 0 of 496 rows at each corner. Every SRAM
clock pin also has a clock buffer of its own (clkbuf_sram_*), so the SRAM
views do not load the clock branches of the port registers.

Check on bad inputs
-------------------

The check passes on the copy of the SS model with the fix above. It was
then run on that copy with the rising setup of edge_i_ready moved from
86.6 to 96.6 ps, and on the same copy with the template of its rising hold
renamed to one that the library does not define. Each run was ``CORNER=SS COMPARE_LIB=<copy> openroad -no_init
-no_splash -exit -threads 4 scripts/compare_views.tcl`` with FLOW_HOME and
BUILD_DIR set, and both exited with status 1:

.. code-block:: text

     edge_i_ready: setup_rising rise to clk differs by 10.0 ps (model 96.6, block 86.6)
   compare views FAIL: 1 arc or port at SS missing, unread or more than 3.0 ps off

     edge_i_ready: not read (hold_rising: rise_constraint table of template template_2 not read)
     edge_i_ready: hold_rising rise to clk missing from the model
     edge_i_ready: hold_rising fall to clk missing from the model
   compare views FAIL: 3 arcs or ports at SS missing, unread or more than 3.0 ps off

On r10's own models ``make compare_views`` ran both corners and then
stopped with status 2. A model file that does not exist stops the session
before the database is read.

Not checked
-----------

- The block side follows the definitions of flow/views.tcl, so a fault in
  those definitions, rather than in the model files, would pass.
- Each output table was compared at one load only. Its slope over other
  loads, the transition tables and the input pin capacitances were not
  compared. The setup and hold arcs are scalars for a zero input slew, and
  the slew of a real driver at the level above was not tried.
- Hold at the level above across the output ports. A model has one
  clock-to-output table per edge, from the latest path.
- The arcs that the models take from write_timing_model unchanged: the
  setup of rst_n and reg_rst_n, the scan outputs, and the clock-tree paths
  of clk and reg_clk. The Clocks section of the integration notes already
  lists a gap between those clock-tree paths and the measured insertion
  delay.
- The read-back above used a propagated clock. With an ideal clock OpenSTA
  takes the clock-tree path out of every arc (edge_i_ready's setup check
  showed a macro clock tree delay of -243.2 ps), so the models suit a level
  above that propagates its clock.
- Only runs r10 and r11 were compared. There is no TT model, and the
  models hold the func mode only.
