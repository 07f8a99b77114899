Exshaw-NLF integration notes
============================

The chip carries four instances of the hard macro ``exshaw_nlf``, one for
each message-passing engine. Each instance takes atom positions and tables
from the DMA fabric on its west edge and sends edge records to its engine
on its east edge. The register port, both clocks and both resets enter on
the north edge, and the scan ports sit on the south edge. The function,
number formats and edge record are in the Exshaw-NLF specification, and the
ports, registers and protocols in the Exshaw-NLF interface specification.

The block to integrate is release 1.0.2, run r21, with the RTL of commit
4cd1778, at which the RTL is frozen. Run r21 built the clock tree and every
stage after it on the synthesis and placement of run r20. Every figure below
names the run that made it.

For the top level, release 1.0.2 changes one behavior of the register port
and the views of a new layout. ``reg_o_ack`` is shown only while the live
``reg_i_req`` pin is up as well as its registered copy (commit 4cd1778). A
request that the host lowered at a register-port reset is therefore no
longer acknowledged one reg_clk edge later, and a request raised after it is
performed. ``reg_i_req`` now also drives logic directly, not only the
register next to its pin, as described under Port budgets. The Exshaw-NLF
interface specification gives the rules in section Resets. The clock tree
is built with leaf clusters of 20 um (commit 2a690fd). The layout is new,
so the abstract's obstructions on M5 to M7 and on the implant layers and
the figures of the Liberty models have moved. The pins, their order, the
outline, the M9 straps, the keep-out and the power grid are as they were in
release 1.0.1, and they were read again on run r21.

The sign-off command's run with ``--record`` on r21, at commit 2a690fd,
ended with this line:

.. code-block:: text

   SIGNOFF PASS exshaw_nlf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run of the sign-off command, ``--release``, on the same build
at commit 1665a57 passed every release bar and ended with this line:

.. code-block:: text

   SIGNOFF PASS exshaw_nlf: 30 passed; not applicable: frozen, antenna, levels, faults

Setup and hold were met in func and shift mode at every corner. The
project's own checks passed on the routed database of r21. The floorplan
check passed 37 of 37 items, scan shift passed on all eight chains, the
four-state simulation passed, SLVT cells are 0.2% of the total, and the
stall loop has +205.5 ps of slack. The SRAM views are typical only, so
every figure that rests on them is an estimate and is marked as such. The
stall loop's slack is an estimate too, because its worst path ends at an
address pin of a position bank.

Outline and placement
---------------------

The outline is a rectangle of 181.494 x 129.600 um with its origin at the
south-west corner, fixed at RTL freeze. Run r21 was built on it, and the
table gives its figures.

=======================  ===================================  ====
Figure                   Value                                Run
=======================  ===================================  ====
Outline                  181.494 x 129.600 um                 r21
Core                     1.080 to 180.414 um by 1.080 to      r21
                         128.520 um
Area                     23,521.6 um^2                        r21
Placed cells             54,382 and six SRAM macros           r21
Utilization              55.1%                                r21
=======================  ===================================  ====

Every instance should be placed in R0. MY would put the load port on the
east and the edge port on the west. MX would move the register port and
clocks to the south edge and reverse the order of every west and east pin.

Every signal pin lies on a track of its layer, with the platform's track
offsets counted from the block's origin (0.012 um on M4 and M5, 0.016 um on
M6 and M7). An origin on a multiple of 0.192 um on both axes, the least
common multiple of the 0.048 and 0.064 um pitches, therefore keeps every
pin on a track of a top level that uses the same offsets. For example:

.. code-block:: tcl

   # Four instances in R0, origins on the 0.192 um grid
   place_macro -macro_name u_nlf_0 -location {19.200 19.200} -orientation R0
   place_macro -macro_name u_nlf_1 -location {249.600 19.200} -orientation R0
   place_macro -macro_name u_nlf_2 -location {19.200 172.800} -orientation R0
   place_macro -macro_name u_nlf_3 -location {249.600 172.800} -orientation R0

``make trial_top`` builds a trial top level of 480 x 320 um in OpenROAD
with four instances of the abstract that ``make views`` writes, and places
them with these lines. With the abstract of run r21 every instance was
placed as written, in R0 and inside the die, with 48.906 um between the
columns and 24.000 um between the rows. None of the 410 signal pins of any
instance was off a track of its layer. Note that ``place_macro`` without
``-exact`` moves an origin that would leave pins off track and reports no
error (an origin of 249.650 um was placed at 249.792 um in the trial), so
the trial compares every location with the one written.

Pins
----

The pins are spread evenly over a span on each edge, in the order of the
committed pin-order files, and alternate between two layers starting with
the lower one. Every pin shape reaches 0.240 um into the outline from the
edge. It is 0.024 um wide on M4 and M5 and 0.032 um wide on M6 and M7.

.. list-table:: Pins by edge (run r21)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (um)
     - Pitch (um)
     - Order file
   * - West
     - Load port
     - 66
     - M4, M6
     - y 87.900 to 126.224
     - 0.590 (0.548 to 0.628)
     - |pins_west|
   * - East
     - Edge port
     - 247
     - M4, M6
     - y 3.228 to 79.548
     - 0.310 (0.260 to 0.364)
     - |pins_east|
   * - North
     - Register port, clocks, resets
     - 79
     - M5, M7
     - x 3.468 to 67.116
     - 0.816 (0.796 to 0.836)
     - |pins_north|
   * - South
     - Scan
     - 18
     - M5, M7
     - x 60.876 to 175.056
     - 6.716 (6.668 to 6.732)
     - |pins_south|

The pitch is the span that the pin script gives the edge divided by its pin
count. Each pin is centered on the nearest track of its layer, so the
distance between neighbors varies within the range in parentheses. On one
layer the pins are twice the pitch apart. The spans, layers, spacings and
the centers below were measured on the abstract of run r21.

The order files list one port bit a line. On the west and east edges the
order runs from south to north, and on the north and south edges from west
to east. The first pin of each file is on the lower layer (M4 or M5). The
west edge starts with ``load_o_ready`` and ``load_i_valid``, followed by
``load_i_data[0]`` to ``load_i_data[63]``. The east edge starts with
``edge_i_ready`` and ``edge_o_valid``, followed by ``edge_o_data[0]`` to
``edge_o_data[244]``. The DMA fabric and the engine should take their pins
in the same order, so that the wires between them run straight. The flow
places the pins from these files, and the floorplan check fails on any other
order.

A few pins that the top level routes on its own (run r21):

===========  =====  =====  =================
Port         Edge   Layer  Center (um)
===========  =====  =====  =================
reg_rst_n    North  M5     x 3.468
reg_clk      North  M7     x 4.304
rst_n        North  M7     x 66.320
clk          North  M5     x 67.116
scan_en      South  M5     x 60.876
scan_mode    South  M7     x 67.600
===========  =====  =====  =================

Power
-----

The block's supply pins are its M9 straps, which run north to south over
the whole core. In run r21 a VSS strap and a VDD strap form a pair every
10.8 um, 16 pairs in all, and the last VSS strap (x 178.980 to 179.580 um)
has no VDD partner. No signal of the block goes above M7, and the block has
no M8 straps. Its only M8 shapes are the via landings under the M9 straps.

====  ======  ======================  =====  =====  =======================
Net   Straps  First strap, x (um)     Pitch  Width  Extent, y (um)
====  ======  ======================  =====  =====  =======================
VSS   17      6.180 to 6.780          10.8   0.600  1.071 to 128.529
VDD   16      7.380 to 7.980          10.8   0.600  1.071 to 128.529
====  ======  ======================  =====  =====  =======================

The straps are the only M9 shapes of the abstract, which has no M9
obstruction. The top level lands on them from above, with horizontal straps
on the Pad layer and V9 vias. It must reach every strap of both nets,
because the block's IR-drop figure takes all 33 straps as ideal supplies.
The drop along the straps from the top level's vias is therefore part of the
top level's share. For example, with OpenROAD's grid generator:

.. code-block:: tcl

   # Pad straps over the chip, joined to each instance's M9 straps
   add_pdn_stripe -grid top -layer Pad -width 2.0 -spacing 2.0 -pitch 20.0 -offset 5.0
   define_pdn_grid -name nlf -macro -cells exshaw_nlf -voltage_domains CORE
   add_pdn_connect -grid nlf -layers {M9 Pad}

On the trial top level above, with the abstract of run r21 (16 VDD and 17
VSS straps), these lines put V9 via arrays on every strap of both nets of
every instance. The trial adds a core grid ``top`` that holds only the Pad
straps, and ``make trial_top`` fails if any M9 strap is left without a via.
A strap takes one via array from each Pad strap of its net that it
crosses. The Pad straps repeat every 20 um from the die's origin, so a VDD
strap crosses six of them on either row of instances, and a VSS strap
seven on the lower row and six on the upper one.

.. list-table:: V9 via arrays on the trial top level (run r21)
   :header-rows: 1

   * - Instance
     - Origin (um)
     - VDD vias
     - VSS vias
     - VDD straps reached
     - VSS straps reached
   * - u_nlf_0
     - 19.200, 19.200
     - 96
     - 119
     - 16 of 16
     - 17 of 17
   * - u_nlf_1
     - 249.600, 19.200
     - 96
     - 119
     - 16 of 16
     - 17 of 17
   * - u_nlf_2
     - 19.200, 172.800
     - 96
     - 102
     - 16 of 16
     - 17 of 17
   * - u_nlf_3
     - 249.600, 172.800
     - 96
     - 102
     - 16 of 16
     - 17 of 17

The widths and pitch of the Pad straps are the top level's choice.

The static IR drop inside the block is within the specification's 3% per
rail with most of it to spare. In a hierarchy the drops add, so the chip's
grid down to the M9 straps may use only what the chip's budget leaves after
the block's share.

.. list-table:: Power and IR drop of one instance (run r21, estimates)
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the sustained workload, TT
     - 42.75 mW, of which 26.62 mW in the SRAMs
   * - IR drop, VDD
     - 0.78% (5.47 mV of 0.70 V), worst at (80.946, 96.930) um
   * - IR drop, VSS
     - 0.87% (6.08 mV), worst at (80.892, 115.020) um
   * - Limit per rail
     - 3%

The SRAM power is the specification's 1.5 mW for each bank, 2.0 mW for the
interpolation table and 0.6 mW for the cell table, so both power and IR
drop are estimates. Four instances draw about 171 mW on this workload.

Monitor keep-out
----------------

The chip's thermal and process monitor sits in a square inside each
instance, a fifth of the outline height on a side, centered 55% across and
40% up. Inside it the block has no rows, cells, taps or fill, and no wire of
any net on M1 to M4. The block's signal wires on M5 to M7, its M5 and M6
power mesh and its M9 straps may cross the square.

.. list-table:: Keep-out (run r21, um from the block's origin)
   :header-rows: 1

   * - Item
     - x
     - y
   * - Monitor square, side 25.920
     - 86.862 to 112.782
     - 38.880 to 64.800
   * - No rows or cells
     - 86.832 to 112.806
     - 38.610 to 65.070
   * - No wires on M1 to M4
     - 86.862 to 112.782
     - 38.646 to 65.034

The last row is the block's routing obstruction on M1 to M4, and every wire
of the block on those layers lies outside it. The top level may place the
monitor in the square and wire it there on M1 to M4. The abstract |lef|
leaves exactly that obstruction's area open on M1 to M4 and blocks those
layers everywhere else. On M5 to M8 it carries the block's own wires as
obstructions, so the level above can route over the block, the square
included, only in the tracks that they leave free.

Clocks
------

.. list-table:: Clocks (constraints)
   :header-rows: 1

   * - Clock
     - Pin
     - func
     - shift
     - Uncertainty
   * - clk
     - North edge, M5
     - 941 ps
     - 10 ns
     - 28 ps setup, 8 ps hold
   * - reg_clk
     - North edge, M7
     - 4.0 ns (250 MHz)
     - 10 ns
     - 120 ps setup, 8 ps hold

The two clocks are asynchronous to each other. Inside the block the register
port crosses between them through two-flop synchronizers, so the top level
needs no phase relation between them and times no path between them.

The clock tree starts at each clock pin. The table gives the insertion delay
of the rising edge to the register and SRAM clock pins. The earliest and
latest pins were measured with OpenSTA on the routed database
(``6_final.odb``) and its ``6_final.spef``, one corner to a session, with
the SPEF read before the func constraints, including their input driver
and 5% OCV derate. In run r21 that SPEF differs from the sign-off command's
parasitics of every corner only in its date line. The mean is the sign-off
command's, the midway latency averaged over the registers, and it is the
reference of the port budgets below.

.. list-table:: Clock insertion delay (run r21, ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Mean
     - Latest
     - Liberty min / max
   * - clk
     - SS
     - 304.4
     - 348.2
     - 405.2 (bank 2 clock pin, estimate)
     - 254.3 / 310.8
   * - clk
     - FF
     - 175.8
     - 202.7
     - 237.3 (bank 2 clock pin, estimate)
     - 161.1 / 198.4
   * - reg_clk
     - SS
     - 152.8
     - 175.0
     - 192.7
     - 120.5 / 138.7
   * - reg_clk
     - FF
     - 88.3
     - 100.0
     - 109.8
     - 76.1 / 86.3

At TT the mean is 254.7 ps for clk and 126.8 ps for reg_clk. The sign-off
skew of clk is 33.3 ps at SS, and the port registers of clk lie within
8.2 ps of the mean at SS against a limit of 47.05 ps. The last column is the
minimum and maximum clock-tree path of the rising edge in the Liberty models
of run r21 (|lib_ss| and |lib_ff|). They lie up to 94 ps below the figures
of the same corner (310.8 against 405.2 ps for clk at SS), because the
models leave out the input driver of the constraints and the OCV derate.
The same sessions without either give exactly the models' figures at both
corners, for example 254.3 ps for the earliest clk pin at SS and 310.8 ps
for the latest. The top level adds its own clock driver and derate to the
models' paths.

Port budgets
------------

The block was built and checked against the budgets below. Every delay
counts from the clock edge at the block's mean register arrival, not from
the clock pin. At SS in run r21 that edge is 348.2 ps after the edge at the
clk pin. The top level must therefore give each neighbor's flops and the
block's registers the same clock arrival, within the budget's margin, for
the budgets to hold.

.. list-table:: Port budgets in func mode (constraints)
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Delay outside the block, max / min (ps)
     - Left inside the block (ps)
   * - load_i_valid, load_i_data
     - West
     - clk
     - input 500 / 0
     - 441
   * - load_o_ready
     - West
     - clk
     - output 450 / 0
     - 491
   * - edge_i_ready
     - East
     - clk
     - input 380 / 0
     - 561
   * - edge_o_valid, edge_o_data
     - East
     - clk
     - output 360 / 0
     - 581
   * - reg_i_req, reg_i_write, reg_i_addr, reg_i_wdata
     - North
     - reg_clk
     - input 1,800 / 0
     - 2,200
   * - reg_o_ack, reg_o_rdata
     - North
     - reg_clk
     - output 1,800 / 0
     - 2,200
   * - scan_in, scan_out
     - South
     - clk (chains 0 to 6), reg_clk (chain 7)
     - 3,000 / 0, in shift only
     - 7,000
   * - rst_n, reg_rst_n
     - North
     - none
     - asynchronous, with the wire inside the block bounded to 941
     -
   * - scan_en, scan_mode
     - South
     - none
     - held static, 0 in func and 1 in shift
     -

In shift every port has 3,000 ps outside the block, on 10 ns clocks. The
block's constraints drive every input with ``BUFx2_ASAP7_75t_R`` and load
every output with 4 fF. In func the scan inputs and outputs are false
paths, because they carry nothing outside shift.

Every input except ``edge_i_ready`` is sampled by a register next to its
pin, and every output comes from a register. ``edge_i_ready`` drives the
output register's load enable and the skid buffer's steering directly. In
run r21 its paths hold by at least +54.6 ps at SS and +37.5 ps at FF, both
into ``u_edge_out.write_pointer_reg`` (+70.9 and +44.1 ps into
``basis_stall_reg``). ``reg_i_req``, which is sampled as well, also drives
logic directly, because it qualifies the acknowledge that reaches
``reg_o_ack``. Its direct loads are ``reg_o_ack_reg``, the enable of the
read-data clock gate and the served flag
(``u_reg_port.request_served_reg``). In run r21 the paths of ``reg_i_req``
hold by at least +130.8 ps at SS and +56.2 ps at FF, both into the register
next to its pin, and its direct paths by at least +195.8 and +86.4 ps, both
into the served flag. Their setup slack is at least +1,666.8 ps at SS and
+1,867.2 ps at FF, both into the enable of the read-data clock gate. The
slacks of both inputs come from the OpenSTA sessions described under Clocks.
The 0 ps minimum of both budgets therefore stands as written. At SS the
output setup slack is +271.1 ps (``load_o_ready``) and the output hold slack
+79.9 ps (``reg_o_ack``), both from run r21's sign-off in func mode.

The block's constraints read the budgets like this for the edge port:

.. code-block:: tcl

   set core_clock [at_mean_arrival clk]
   set_input_delay {*}$core_clock -max 380 [get_ports edge_i_ready]
   set_input_delay {*}$core_clock -min 0 [get_ports edge_i_ready]
   set_output_delay {*}$core_clock -max 360 $edge_outputs
   set_output_delay {*}$core_clock -min 0 $edge_outputs

A neighbor built on its own takes the mirror of these budgets. For the
engine, with the same reference:

.. code-block:: tcl

   # Engine side of the edge port
   set_input_delay -clock clk -max 581 [get_ports {edge_i_valid edge_i_data[*]}]
   set_output_delay -clock clk -max 561 [get_ports edge_o_ready]

The port names on the engine's side are examples. The two sides add up to
the period, so the wire between the pins must fit in one of the two
shares. The top level can instead time the block from the Liberty models,
which carry the block's arcs relative to its clock pins.

Resets
------

Each clock domain has its own active-low reset pin. Both are asynchronous
at the pin and synchronized inside the block at assertion as well as
release, so that every flop sees both edges timed to its own clock.
``rst_n`` passes three flops on clk and ``reg_rst_n`` two on reg_clk. The
clocks must run while a reset is low. The table counts the rising edges of
the pin's clock from the first one after the pin changes, which is edge 1.
A change too close to edge 1 to meet the synchronizer's setup time may be
seen one edge later.

=========  ========  ======================  ==============================
Reset      Clock     Minimum low             Acts on the logic
=========  ========  ======================  ==============================
rst_n      clk       4 cycles (3.76 ns)      From edge 4 after the fall to
                                             edge 3 after the rise
reg_rst_n  reg_clk   4 cycles of each clock  From edge 3 after the fall to
                     (16 ns of reg_clk)      edge 2 after the rise
=========  ========  ======================  ==============================

The SRAM contents are kept through either reset, so after a reset the host
need not reload positions or tables, except what it was loading when a core
reset came. In the first cycle after a reset ends every port accepts a new
transfer or request.

A core reset alone (``rst_n``) stops any run, and records in flight are
lost. ``load_o_ready`` is 0 in the value that edge 3 after the fall sets,
one edge before the logic is reset, so edge 3 is the last edge at which a
beat can be transferred. Every beat transferred up to then is written,
except those of an interpolation-table row that the reset leaves
incomplete. ``edge_o_valid`` is 0 in the value that edge 4 sets. Both stay
0 until the reset ends, and ``load_o_ready`` is 1 again in the value that
edge 4 after the rise sets when no run is active. The parameters,
``LOAD_TARGET``, status and counters return to their reset values, so the
host writes the parameters again and resumes an interrupted load by writing
``LOAD_TARGET``. A register access that the core has not yet begun waits,
without acknowledge, until the core is out of reset, and is then performed
once. This works because the core's half of the register handshake is reset
from ``reg_rst_n``, passed through the reg_clk synchronizer and then a clk
synchronizer, not from ``rst_n``.

A register-port reset alone (``reg_rst_n``) drops ``reg_o_ack`` and the
request in progress. ``reg_o_ack`` is 0 in the value that edge 3 after the
fall sets, and a request can be taken again at edge 3 after the rise. The
core finishes its half of the handshake and goes on with its registers,
any run, and the load and edge ports unchanged. A request that was up when
the pin fell can still be performed once, until the reset reaches the
core's half of the handshake two to three clk cycles after it acts, and it
may then complete without ``reg_o_ack``. The host reads such a register
back when the outcome matters. A request that is still up when the reset
ends is ignored until it falls if it had been acknowledged, and is taken as
a new request if it had not. The full rules are in the interface
specification, section Resets.

Scan
----

Scan is full. Every functional flop except the synchronizers is a scan flop
(7,800 of the 7,811 flops in run r21), and the chains keep to one clock
domain. Clock gates take ``scan_en`` as their test enable, so every gated
clock runs during shift.

===========  =======  =====  ============
Chain        Clock    Flops  Polarity
===========  =======  =====  ============
0            clk      1,103  inverted
1            clk      1,103  inverted
2            clk      1,103  inverted
3            clk      1,103  inverted
4            clk      1,103  inverted
5            clk      1,103  inverted
6            clk      1,104  true
7            reg_clk  78     true
===========  =======  =====  ============

The lengths were traced on the routed database of run r21 by the project's
floorplan check, from each ``scan_in`` pin through the scan inputs and the
buffers between them to its ``scan_out`` pin. The scan flops have only an
inverted output, so the data inverts at each stage and a chain of odd length
inverts as a whole. The chains are ordered by clock gate and location after
placement, so their order changes from run to run, and test patterns must
come from the netlist of the run being integrated.

Shift runs with ``scan_en`` and ``scan_mode`` at 1 and both clocks at 10 ns
(100 MHz). The longest chain takes 1,104 shift cycles (11.0 us) to load.
With ``scan_mode`` at 1 the reset pins drive the logic directly, bypassing
the synchronizers, so the tester controls reset. The shift test of the
project holds both reset pins high. In run r21 shift met setup at every
corner (+363.2 ps at SS) and hold at every corner, by +25.4 ps at SS,
+13.5 ps at TT and +5.0 ps at FF. In operation ``scan_en`` and
``scan_mode`` must be tied to 0.

Throughput and latency
----------------------

The sustained workload is a periodic water box of 450 atoms with a 5 A
cutoff and 3 x 3 x 3 cells, run on the RTL testbench with the engine always
ready. The block is built with two candidate lanes.

.. list-table:: Sustained workload (run r21, RTL testbench at 941 ps)
   :header-rows: 1

   * - Figure
     - Value
   * - Groups issued in the active cycles
     - 99.9% (51,927 of 51,953)
   * - Edges a frame
     - 11,614
   * - Frame, from the start request to the status read that finds it over
     - 52,085 cycles (49.0 us)
   * - Average output
     - 0.223 edges a cycle, about 237 million edges a second
   * - Peak output
     - one edge a cycle

The figures come from the workload log of run r21's sign-off bench.

The latency of the first edge of a run is measured on the same workload by
``make latency``. It builds the RTL testbench with a probe module beside it,
which watches the core's internal start (``run_start``, raised once the
start has crossed the register port), the walker's issue, the survivor
FIFO's write and ``edge_o_valid``. An interval is the number of clk cycles
between the edges at which its two events take place. These are the edge
that raises ``run_start``, the edge at which the banks take the address of
the first issued group, the edge that writes the first survivor and the
edge that raises ``edge_o_valid``. The probe is built on its own, so the
sign-off bench and its logs are unchanged, and the run is not part of
sign-off or CI. The figures below come from that run on the RTL of commit
4cd1778. The first survivor comes from the first issued group, 7 cycles
after it, as in the specification's pipeline.

.. list-table:: First-edge latency (RTL 4cd1778, workload, clk cycles)
   :header-rows: 1

   * - Interval
     - Cycles
   * - Start performed by the core to the first issued group
     - 19
   * - Start to the first survivor written into the FIFO
     - 26
   * - Start to the first ``edge_o_valid``
     - 37
   * - Survivor written to ``edge_o_valid``
     - 11

The start itself first crosses the register port, which takes about 6
reg_clk cycles from request to acknowledge. Bank address to survivor written
is 7 cycles in the specification's pipeline, and at most 9. When the
engine holds ``edge_i_ready`` low, the records back up through the
survivor FIFO and the walker stalls, and no record is lost.

Hand-off views
--------------

The folder ``views/`` holds the small views that the top level reads, at
present those of run r21. The large ones are built by ``make views`` into
``build/exshaw_nlf/views/`` and are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - |lef|
     - Placement, pin access, routing blockage and the M9 supply pins
   * - |lib_ss|
     - Setup at the top level and the clock insertion delay at SS
       (SRAM arcs are estimates)
   * - |lib_ff|
     - Hold at the top level and the clock insertion delay at FF
   * - |sdc_func|, |sdc_shift|
     - The block's own constraints by mode, for the budgets and for a flat
       analysis with the netlist and SPEF
   * - |budgets|
     - The port budgets of the table above, in a form a script reads
   * - |pins_west|, |pins_east|, |pins_north|, |pins_south|
     - Pin orders, the same files for the block and its neighbors
   * - ``exshaw_nlf.gds``
     - Chip assembly and DRC. The SRAMs are empty cells in it, because the
       kit's SRAM models have no layout
   * - ``exshaw_nlf.v``
     - Gate-level simulation and flat timing of the top level
   * - ``exshaw_nlf_pwr.v``
     - LVS and power analysis of the top level, with supply pins
   * - ``exshaw_nlf.spef``
     - Flat timing of the top level with the block's parasitics, one
       extraction for every corner

The Liberty models of run r21 take each input's setup and hold, with the 5%
OCV, and each output's clock-to-output from the block's own paths. The
clock-to-output is without OCV, because the level above derates it. Each
clock-to-output table is matched to the block's path at the load where a
reader of the model looks it up, which is the constraints' 4 fF plus the
output pin's own capacitance. On the views of run r21,
``make compare_views`` passes at SS and at FF, with each of the 992 arc
values within 3.0 ps of the block's paths. A model has one clock-to-output table
for each output edge, from the latest path, so hold into the engine and the
DMA fabric must come from flat timing across the hierarchy. The models were
written in func mode, so shift at the top level is timed flat or left to the
block's own sign-off. Views carry the misses of the run that made them, and
run r21's sign-off found none.

.. Hand-off file names, written by the views target. Change them here only.

.. |lef| replace:: ``views/exshaw_nlf.lef``
.. |lib_ss| replace:: ``views/exshaw_nlf_ss.lib``
.. |lib_ff| replace:: ``views/exshaw_nlf_ff.lib``
.. |sdc_func| replace:: ``views/exshaw_nlf_func.sdc``
.. |sdc_shift| replace:: ``views/exshaw_nlf_shift.sdc``
.. |budgets| replace:: ``views/exshaw_nlf_budgets.txt``
.. |pins_west| replace:: ``views/exshaw_nlf_pins_west.txt``
.. |pins_east| replace:: ``views/exshaw_nlf_pins_east.txt``
.. |pins_north| replace:: ``views/exshaw_nlf_pins_north.txt``
.. |pins_south| replace:: ``views/exshaw_nlf_pins_south.txt``
