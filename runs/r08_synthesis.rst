r08: synthesis without constant flops
=====================================

Up to r07 every optimization in synthesis ran with ``-keepdc`` and the
netlist kept every RTL register, including flops whose input synthesis could
prove constant. The aim was an easy register-by-register match in the
sign-off RTL check. It cost 128 flops and about 1,600 cells of logic
around them. Synthesis now runs the stock optimizations, still without FSM
recoding. Register bits that never change were narrowed in the RTL where
they lie outside their value's range or in an unused field, and where the
RTL check cannot match them once synthesis removes them.

Registers found
---------------

We took the generic netlist of the r07 flow (commit e54f14c, RTL of 8b16902,
``flow/synth.tcl`` up to the renaming of the flops) and ran ``opt_dff``,
``opt_dff -sat`` and ``opt -sat -full`` on it. ``opt_dff`` found 104 flops
whose input is a constant. ``opt_dff -sat`` found no more. The following
``opt -full`` merged 24 more flops with another flop of the same input.

.. code-block:: text

   Setting constant 1-bit at position 0 on u_basis.harmonic_sum[32]_reg ($_DFF_P_) from module exshaw_nlf.
   Setting constant 0-bit at position 0 on u_walker.row_up[8]_reg ($_DFF_P_) from module exshaw_nlf.
   Setting constant 0-bit at position 0 on pack_count[2]_reg ($_SDFF_PP0_) from module exshaw_nlf.
   Cell `\u_regs.grid_nx_ny[8]_reg' is identical to cell `\u_walker.plane[8]_reg'.

Flops with a constant input:

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Value
     - Cause
     - Now
   * - ``u_basis.interpolation_carry[c][6:0]``, every channel
     - 49
     - 0
     - low columns of the carry-save tree never produce a carry
     - removed by synthesis
   * - ``u_basis.scaled_carry[a][6:0]``, every axis
     - 21
     - 0
     - the same
     - removed by synthesis
   * - ``u_basis.harmonic_carry``: [6:0] of xy, yz and xz, [2:0] of
       2z^2 - x^2 - y^2, [1:0] of x^2 - y^2
     - 26
     - 0
     - the same
     - removed by synthesis
   * - ``u_basis.harmonic_sum[t][32]`` of xy, yz and xz
     - 3
     - 1
     - the top bit of the sum row of a signed 16 x 16 tree is fixed by the
       tree's shape
     - narrowed in the RTL
   * - ``u_walker.row_up[8:6]``
     - 3
     - 0
     - zero extension of the 6-bit ``grid_nx``
     - narrowed in the RTL
   * - ``u_packer.pack_count[2]``
     - 1
     - 0
     - a group of two lanes gives at most two survivors
     - narrowed in the RTL
   * - ``u_packer.pack_entry[1][20]``
     - 1
     - 0
     - the first-edge flag is only ever set in slot 0
     - narrowed in the RTL

Flops that hold the same bit as another register:

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Same as
   * - ``u_regs.grid_nx_ny[8:0]``, ``u_walker.plane[9]``
     - 10
     - the other of the two, both ``grid_nx * grid_ny``
   * - ``u_walker.wrap_x_down[4:0]``, ``u_walker.last_x[5]``
     - 6
     - the other of the two, both ``grid_nx - 1``
   * - ``u_walker.wrap_x_down[8:7]``, ``u_walker.wrap_x_up[8:7]``
     - 4
     - bit 6 of the same register (sign extension)
   * - ``u_walker.wrap_x_up[0]``, ``u_walker.row_up[1:0]``
     - 3
     - ``last_x[0]``, ``wrap_x_up[1]`` and ``row_down[0]``
   * - ``u_walker.center_offset[2][17]``
     - 1
     - bit 16, since the z shift is never negative

Narrowed in the RTL
-------------------

The RTL is frozen at 8b16902, and each change below rests on the synthesis
report above. Each is bit-exact: the testbench compares every edge with the
reference model, and all nine runs pass.

- ``u_walker.row_up`` holds the six bits of ``grid_nx`` and is extended
  where ``delta_y`` takes it.
- ``pack_count`` is ``$clog2(LANES + 1)`` bits wide, which is two at two
  lanes and three at four, as before.
- The packer registers the first-edge flag once, for slot 0, and gives 0 in
  the other slots.
- The basis unit registers bits 31:0 of the xy, yz and xz sum rows and ties
  bit 32 to 1 where the sum is formed. Only the two squared terms keep a
  register for their top sum bit.

Left in the RTL
---------------

The 96 carry bits are constant because of the shape of each carry-save
tree, not because of the range of a value. Their number differs from tree to
tree (seven, three or two bits) and would change with the row order, so the
registers keep the full carry row of ``nlf_compress`` and synthesis drops
the constant bits. The RTL check proves these registers, since their
constant is 0.

The 24 merged flops serve the function. Each holds a value that the walker
or the register block reads, and the same value happens to be registered a
second time under another name, such as the cell count of a plane, which
both the refusal check and the walker's wrap use. Synthesis keeps one flop
for each such bit.

Synthesis and the RTL check
---------------------------

``flow/synth.tcl`` now runs ``opt_expr``, ``opt``, ``wreduce`` and the later
passes without ``-keepdc``. The first ``opt`` still has ``-nodffe -nosdff``,
as in the stock script, and FSM recoding stays off. A first try with this
flow on the RTL of 8b16902 passed ``equiv`` but failed ``rtl``:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 307 s
           fail registers: 48 of 7962 registers' next states differ from the RTL: record_data[165], record_data[166], record_data[167], record_data[168], record_data[169] and 43 more

The 48 bits are the xy, yz and xz fields of the record, the ones behind the
three constant-1 sum bits. The check matched the 96 constant-0 carry bits
without trouble. With those three bits narrowed in the RTL it passes, and no
``-keepdc`` is needed on any pass:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 410 s
           note: not a full proof: 76 of 24525 compare points rest on 20000 random cycles (g_lane[0].u_lane.cross_q[10], ...)

That run compared the floorplan database. In r07, 74 of 24,696 points
rested on random cycles, all in the lanes and ``u_walker.cells``. The new
ones are three bits of ``u_basis.harmonic_carry``, one of
``u_regs.grid_nx_ny`` and one of ``u_walker.plane``.

Before and after
----------------

Figures from ``reports/synth_stat.txt`` of ``make synth`` (8 threads) and,
for placement, from ``flow/place.tcl`` on the stage's own floorplan. Cells
leave out the six SRAMs, logic cells also the buffers and ties, as the
sign-off size check counts them. Placed cells leave out taps.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Logic cells
     - Flops
     - Area (um^2)
     - Flop area (um^2)
     - Placed cells
     - Placed area (um^2)
   * - r07 (flow e54f14c, RTL 8b16902)
     - 53,342
     - 51,173
     - 7,936
     - 11,548.2
     - 2,314.1
     - 53,052
     - 12,316
   * - stock optimization, RTL 8b16902
     - 51,786
     - 49,608
     - 7,808
     - 11,355.7
     - 2,276.8
     - not placed
     - not placed
   * - stock optimization, narrowed RTL
     - 51,631
     - 49,449
     - 7,808
     - 11,347.0
     - 2,276.8
     - 51,207
     - 12,098

Area includes the SRAMs. The synthesized netlist is 1,711 cells (3.2%) and
201 um^2 smaller. The flop count falls by exactly the 128 flops above, and
the rest is the logic behind them. After placement the difference is 1,845
cells, and the worst setup slack of the placement estimate moved from
+43.4 ps to +68.4 ps.

Sign-off on the narrowed RTL, with this commit's ``make synth`` and its
placed database as the final netlist:

.. code-block:: text

   signoff run signoff/exshaw_nlf.toml --only design,bench,coverage,mutants,equiv,rtl,structure,gatesim -D final=3_place -j 3
   PASS  structure    6 of 6 items passed, 33 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  bench        13 of 13 items passed, 136 s
   PASS  gatesim      18 of 18 items passed, 506 s
   PASS  rtl          7 of 7 items passed, 626 s
           note: not a full proof: 75 of 24525 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 680 s

   signoff run signoff/exshaw_nlf.toml --only equiv,rtl,structure,size -D final=3_place -j 3
   PASS  size         2 of 2 items passed, 37 s

Coverage is 99.6% of lines and 99.2% of branches, and the mutants are the
same 29 of 30 and 19 of 20 as in r07, with the same two survivors.

Not checked
-----------

The flow was not run past placement, so the final cell count, timing and
the layout checks of this netlist are still to come from a whole run. The
placement above ran ``flow/place.tcl`` at one thread outside make. ``equiv``,
``rtl``, ``structure`` and ``gatesim`` took the placed netlist, with its
scan chains, as the final one, not a routed one.
