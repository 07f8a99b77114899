r08: flow timing against sign-off timing
========================================

No new layout. We timed the finished block of run r07 (its ``6_final.odb``)
again to find why the flow's own extraction read hold +5.7 ps at SS on
``edge_i_ready`` to ``basis_stall_reg/D`` while sign-off read -0.7 ps in func
and shift. Each session ran OpenROAD at one thread on a copy of the database.

Extraction is not the cause. Sign-off extracts with the same OpenROAD, the
same ``rcx_patterns.rules`` and the via resistances of the technology LEF
(only V9, which carries no signal, differs), and its SS, FF and TT SPEF files
are byte for byte the flow's ``6_final.spef`` except the date line:

.. code-block:: text

   $ cmp -l exshaw_nlf/6_final.spef signoff/exshaw_nlf/parasitics/SS.spef | wc -l
   3
   $ cmp signoff/exshaw_nlf/parasitics/SS.spef signoff/exshaw_nlf/parasitics/FF.spef
   (no output)

Total capacitance and the sum of resistances of all 56,018 nets are the same
in the three files. The nets of the failing path, and the leaf clock nets
that feed its launch reference and its capture flop, are listed below.

The cause is the register that port budgets count from. The constraints ask
``at_mean_arrival`` for the register nearest the mean clock arrival when they
are read. ``flow/finish.tcl`` reads them in ``open_stage``, before any
parasitics and with both corners loaded, and gets ``pack_entry[116]_reg``.
Sign-off reads its SPEF first, runs one session per corner, and gets
``edge_o_data[186]_reg`` at SS (``u_edge_out.g_skid[1].data[51]_reg`` at
FF). The input external delay of every clk input port then starts 6.3 ps
later in the flow at SS:

.. code-block:: text

   flow session, flow SPEF, slow corner
            29.6854    1.5288  331.1434 ^ pack_entry[116]_reg/CLK (SDFHx1_ASAP7_75t_L)
                       0.0000  331.1434 ^ input external delay
                                 5.6675   slack (MET)

   SS session as sign-off, sign-off SPEF
            26.7321    0.2305  324.8026 ^ edge_o_data[186]_reg/CLK (SDFHx1_ASAP7_75t_L)
                       0.0000  324.8026 ^ input external delay
                                -0.6734   slack (VIOLATED)

The rest of both reports is the same line by line. The SS session, set up
as sign-off's (SS libraries only with sign-off's SEQ views, SPEF read before
and after the func constraints, propagated clocks, OCV, recovery, removal
and clock-gating checks), gave the slack of every one of the 33,518 checks in
sign-off's own ``timing/func/SS/sta.tsv`` within 0.0005 ps, and the FF
session likewise for ``timing/func/FF``.

Comparison
----------

Worst slack by corner (ps). "Flow" is a two-corner session as
``open_stage`` builds it, in func mode, with ``read_spef -corner`` for each
corner. Endpoints that differ are all port paths (input and output ports of
clk and reg_clk); every register-to-register endpoint agrees exactly.

.. list-table::
   :header-rows: 1

   * - Check
     - Flow, flow SPEF
     - Flow, sign-off SPEFs
     - One session per corner, sign-off SPEF
     - Sign-off r07
     - Endpoints that differ
     - Largest difference
   * - Hold SS
     - +5.67
     - +5.67
     - -0.67
     - -0.673
     - 395 of 16,656
     - 6.34
   * - Setup SS
     - +23.21
     - +23.21
     - +23.21
     - +23.207
     - 395 of 16,862
     - 6.29
   * - Hold FF
     - +2.25
     - +2.25
     - +2.25
     - +2.254
     - 395 of 16,656
     - 4.64
   * - Setup FF
     - +255.06
     - +255.06
     - +260.12
     - +260.121
     - 395 of 16,862
     - 5.06

The two flow columns are equal on every endpoint, as the files are. Inputs
of clk lose 6.34 ps of hold at SS and 4.64 ps at FF at sign-off, and outputs
of clk lose 6.29 ps and 5.06 ps of setup. The reg_clk ports move by 0.7 ps
to 0.9 ps the same way (``reg_o_rdata[10]_reg`` against ``[11]`` at SS).

Isolation runs:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference picked (clk)
     - edge_i_ready hold, SS
     - Largest difference from sign-off
   * - Two corners, constraints before parasitics (as finish)
     - pack_entry[116]_reg
     - +5.67
     - 6.34 ps
   * - SS only, constraints before parasitics
     - pack_entry[116]_reg
     - +5.67
     - 6.34 ps
   * - Two corners, parasitics before constraints
     - cutoff_sq[14]_reg
     - -0.33
     - 0.35 ps hold SS, 0.40 hold FF, 0.96 setup SS
   * - SS only, parasitics before constraints (as sign-off)
     - edge_o_data[186]_reg
     - -0.67
     - 0

So the read order accounts for 6.0 ps of the 6.3 ps, and picking one
register for both corners for the last 0.35 ps. Loading SS and FF libraries
in one session, the LVT-first library order and the platform's SEQ views in
place of sign-off's changed no register-to-register slack.

Worst 20 endpoints, with the columns flow SPEF in the flow session, sign-off
SPEF in the flow session, sign-off-like session, and its difference from the
first (ps):

.. code-block:: text

   hold at SS
     basis_stall_reg/D                          5.67     5.67    -0.67  -6.34  from edge_i_ready
     u_load_port.beat_data[33]_reg/D           31.69    31.69    25.35  -6.34  from load_i_data[33]
     u_edge_out.write_pointer_reg/D            31.72    31.72    25.38  -6.34  from edge_i_ready
     u_load_port.beat_data[14]_reg/D           33.31    33.31    26.97  -6.34  from load_i_data[14]
     u_packer.delay_mask[1]_reg/D              27.60    27.60    27.60  +0.00  from group_mask[1]_reg/QN
     u_load_port.beat_data[40]_reg/D           35.00    35.00    28.66  -6.34  from load_i_data[40]
     g_lane[1].u_lane.number_q[0]_reg/D        28.67    28.67    28.67  +0.00
     u_basis.row_difference[11]_reg/D          29.28    29.28    29.28  +0.00
     u_basis.row_difference[16]_reg/D          29.42    29.42    29.42  +0.00
     u_basis.row_difference[23]_reg/D          29.57    29.57    29.57  +0.00
     u_regs.edge_count[17]_reg/SI              29.83    29.83    29.83  +0.00
     center_number[2]_reg/SI                   29.87    29.87    29.87  +0.00
     u_walker.wrap_x_up[1]_reg/D               30.19    30.19    30.19  +0.00
     u_basis.row_difference[28]_reg/D          30.22    30.22    30.22  +0.00
     u_load_port.beat_data[28]_reg/D           36.57    36.57    30.23  -6.34  from load_i_data[28]
     u_load_port.beat_data[20]_reg/D           36.61    36.61    30.27  -6.34  from load_i_data[20]
     u_walker.row_down[1]_reg/SI               30.34    30.34    30.34  +0.00
     ...multiplier[4]_reg/D                    30.64    30.64    30.64  +0.00
     ...multiplier[2]_reg/D                    30.73    30.73    30.73  +0.00
     u_basis.row_difference[29]_reg/D          30.74    30.74    30.74  +0.00

   setup at SS: the 20 worst are all register paths and agree exactly,
   from u_basis.interpolation_sum[15]_reg/D at 23.21 to
   u_basis.interpolation_sum[16]_reg/D at 58.88

   hold at FF
     u_packer.delay_mask[1]_reg/D               2.25     2.25     2.25  +0.00
     u_fifo.g_entry[5].word[75]_reg/D           3.50     3.50     3.50  +0.00
     u_load_port.beat_data[33]_reg/D            8.20     8.20     3.56  -4.64  from load_i_data[33]
     g_bank[0].u_bank.g_bank.u_ram/addr_in[5]   3.60     3.60     3.60  +0.00
     u_fifo.g_entry[11].word[36]_reg/D          3.72     3.72     3.72  +0.00
     g_lane[1].u_lane.number_q[1]_reg/D         3.93     3.93     3.93  +0.00
     basis_stall_reg/D                          8.78     8.78     4.14  -4.64  from edge_i_ready
     u_load_port.beat_data[14]_reg/D            9.15     9.15     4.51  -4.64  from load_i_data[14]
     u_load_port.beat_data[40]_reg/D            9.30     9.30     4.66  -4.64  from load_i_data[40]
     u_fifo.g_entry[11].word[53]_reg/D          4.79     4.79     4.79  +0.00
     u_fifo.g_entry[6].word[22]_reg/D           5.00     5.00     5.00  +0.00
     g_lane[1].u_lane.number_q[2]_reg/D         5.20     5.20     5.20  +0.00
     u_fifo.g_entry[5].word[12]_reg/D           6.26     6.26     6.26  +0.00
     g_bank[3].u_bank.g_bank.u_ram/wd_in[49]    6.42     6.42     6.42  +0.00
     u_fifo.g_entry[3].word[36]_reg/D           6.45     6.45     6.45  +0.00
     u_load_port.beat_data[28]_reg/D           11.16    11.16     6.51  -4.64  from load_i_data[28]
     u_fifo.g_entry[6].word[53]_reg/D           6.58     6.58     6.58  +0.00
     u_fifo.g_entry[6].word[54]_reg/D           6.62     6.62     6.62  +0.00
     u_load_port.beat_data[37]_reg/D           11.34    11.34     6.70  -4.64  from load_i_data[37]
     u_fifo.g_entry[5].word[94]_reg/D           6.76     6.76     6.76  +0.00

   setup at FF: the 20 worst are load port inputs, each +5.06 at sign-off,
   from u_load_port.beat_data[56]_reg/D at 255.06 (flow) and 260.12

Nets of the failing path and its two clock leaves. Capacitance is the SPEF
total, resistance the sum of the net's segments, and both are the same in
the flow's SPEF and sign-off's SS and FF SPEFs. The last column is the load
on the net's driver at SS with the global-route estimate against extraction.

.. list-table::
   :header-rows: 1

   * - Net
     - Capacitance (fF)
     - Resistance (ohm)
     - Driver load, global route / extracted (fF)
   * - edge_i_ready
     - 0.24
     - 118.2
     - 2.12 / 1.84
   * - net1051 (wire1052/Y, the port buffer)
     - 17.22
     - 3,143.4
     - 28.97 / 18.61
   * - _46382_ (_91680_/Y)
     - 0.15
     - 101.5
     - 0.67 / 0.55
   * - _09313_ (_91681_/Y to basis_stall_reg/D)
     - 1.75
     - 474.1
     - 2.19 / 2.21
   * - clknet_leaf_26_clk_regs (capture)
     - 12.24
     - 3,332.2
     - 24.33 / 23.31
   * - clknet_leaf_5_u_packer.gated_clk (flow's reference)
     - 5.41
     - 1,338.0
     - 14.00 / 13.59
   * - clknet_leaf_4_u_edge_out.output_clock (sign-off's reference)
     - 3.77
     - 1,971.9
     - not reported

Global route against extraction
-------------------------------

We routed the r07 global-route database (``5_1_grt.odb``) again with the
route stage's layers and adjustments, took global-route parasitics, and
compared every endpoint with the extracted timing in the same two-corner
session, whose reference is ``pack_entry[116]_reg`` in both. On
``edge_i_ready`` to ``basis_stall_reg`` at SS the reference's early clock
arrival fell from 370.1 ps to 331.1 ps, the data path from 118.0 ps to
95.7 ps and the capture clock from 445.7 ps to 403.9 ps, so the hold slack
fell from 24.9 ps to 5.7 ps.

.. code-block:: text

   hold, SS, GRT slack below 40 ps: 712 endpoints, extracted minus GRT worst -19.24 (the stall path), register paths worst -9.55
   hold, FF, GRT slack below 30 ps: register paths 9,667, worst -16.11, 0.1% -11.61, 1% -8.48; ports worst -13.82
   setup, SS, extracted slack below 100 ps: 99 endpoints, smallest change +5.35 (u_walker.atom[6]_reg/D)
   hold at FF below 10 / 12 / 15 / 25 ps on the global route: 35 / 278 / 1,175 / 8,469 endpoints

This route read worst hold 5.2 ps at FF and worst setup -9.3 ps at SS, where
the route stage's own summary after repair gave 10.0 ps and 0.3 ps, so it is
close to what repair saw but not the same routes.

Input ports
-----------

In the flow's own mode (neither func nor shift), with both corners loaded,
every data input has a hold check at the slow and at the fast corner: load_i_valid,
load_i_data[63:0], edge_i_ready, reg_i_req, reg_i_write, reg_i_addr[7:0],
reg_i_wdata[31:0] and scan_in[7:0]. scan_in keeps its hold check there
because only its setup is a false path. The check asked for the worst path
from each port on the finished database, since whether a path is
constrained does not depend on the parasitics. Worst hold per group at SS and FF
in the flow (flow reference):

.. code-block:: text

   edge_i_ready   slow   5.67  fast   8.78   basis_stall_reg/D
   load_i_data    slow  31.69  fast   8.20   u_load_port.beat_data[33]_reg/D
   load_i_valid   slow  74.39  fast  29.89   u_load_port.beat_valid_reg/D
   reg_i_addr     slow  58.18  fast  21.63   access_addr[4]_reg/D
   reg_i_wdata    slow  57.60  fast  21.50   access_wdata[14]_reg/D
   reg_i_write    slow  68.50  fast  26.97   access_write_reg/D
   reg_i_req      slow 105.23  fast  48.37   u_reg_port.request_pin_reg/D
   scan_in        slow  36.33  fast  19.44   grid_nz[3]_reg/SI, g_lane[0].u_lane.high_square_q[1]_reg/SI

No input is checked for hold by sign-off and unconstrained in the flow. In
the SS sessions set up as sign-off, shift mode checks the same groups
(scan_in worst 29.99 ps) and func mode all but scan_in, which is a false
path there. The flow's exceptions are a subset of func's and shift's, and
case analysis only removes paths, so this holds at FF as well. Four inputs
have no hold check in any mode: rst_n and reg_rst_n (hold false path, as
reset pins) and scan_en and scan_mode (no input delay, constant by case
analysis in func and shift, free and unconstrained in the flow's mode).

Every port's hold is checked, but at a reference that the flow picks
differently from sign-off, which is the gap above.

Recommended margins
-------------------

As derived in the specification's budgets: global route 10 ps setup, 12 ps
hold and 30 ps hold on input-port paths, and an ECO stage on extracted
parasitics with 3 ps of each, reading the parasitics before the constraints.
No flow file was changed.

Not checked
-----------

- TT was not timed. Sign-off's TT hold (+4.6 ps) was not compared.
- The global-route figures come from a fresh global route, not the route
  stage's incremental one, which was not saved.
- Whether ``repair_timing -hold`` in the route stage repairs at the slow
  corner as well as the fast one was not checked. In r07 no slow endpoint
  was below the 10 ps margin at global route.
- The effect of an ECO's own rerouting on the nets it repairs could not be
  measured, because there is no working ECO stage.
- The port check set up as sign-off ran at SS only. FF was argued from the
  constraints, not run.
