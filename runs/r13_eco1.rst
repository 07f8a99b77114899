r13: ECO 1, the HELD register, on release 1.0's routed database
================================================================

ECO 1 adds the register HELD (0x0E) to release 1.0 without a new build.
``make eco1`` synthesizes the patched copy of the sources, finds the
difference against release 1.0's netlist, adds it to run r12's repaired
database before fill (``build/exshaw_nlf/5_eco.odb``), routes the changed
nets, and then runs the flow's ECO, finish, GDS and views stages on the
ECO's own folder. Every try below ran on run r12's build folder at 8
threads.

Netlist difference
------------------

Synthesis of the patched copy took two minutes. The difference is found by
function rather than by name, because synthesis numbers every gate afresh:
each net of both netlists is simulated on 4,096 random samples of the
register outputs and ports (in groups with a one-probability of 1/2, 1/32
and 31/32, so that wide compares toggle too), and a register input whose
values match 1.0's is unchanged. Only the cones of changed inputs are
copied, down to nets that 1.0 already has. The patched netlist is then
simulated again and compared with the new synthesis at every register,
SRAM and output.

.. code-block:: text

   Netlist difference, build/exshaw_nlf/1_synth.v to build/exshaw_nlf_eco1/1_synth.v
   Sinks changed or added: 100
   Cells added: 236, of which registers: 34
   Nets added: 236
   Existing inputs connected again: 32
   Old gates left without a load: 0

The 32 inputs connected again are the D pins of ``u_reg_port.read_hold``.
A first patch that wrote HELD as a new case of the read multiplexer gave
363 cells and left 158 of 1.0's gates without a load, because synthesis
rebuilt the whole multiplexer. The patch now keeps 1.0's multiplexer as a
net of its own and ORs HELD in behind it.

The goals of the ECO's sign-off configuration were set from this
difference before the first try: 236 to 260 cells added, none removed or
moved, and at most 572 nets routed again (twice the 286 nets to route of
the trial below).

Trials on run r10's database
----------------------------

The stage was first tried on run r10's database, which equals r12's.

- Routed in the working session with every other net's wires kept, the
  router was still in its first pass after ten minutes and was stopped.
  Run r08's try of the same kind had stopped at 70% of that pass with
  DRT-1231 on a kept pin.
- Routed in a scratch session from DEF with every other net held as
  special wiring, 286 nets kept 11 markers through 20 iterations. With
  the held nets of the markers routed again in a second round (6 nets), the
  route ended with 0 markers.
- The ECO stage's extraction then found hold misses at FF down to
  -10.6 ps, on registers of the load port (``table_write_data[195]_reg/D``,
  ``load_target[0]_reg/SI``). We took this for the load of 23 new flops on
  one clock leaf of 24 sinks and capped each leaf at an eighth more sinks.
  The real cause was the lost wires of the first try on r12 below.

First try on run r12's database (failed)
-----------------------------------------

The first full try ran with the cap and reached the ECO stage:

.. code-block:: text

   Routed, extracted, before the ECO
   slow           29.0          0.0         -0.5         -0.5
   fast          258.3          0.0        -10.6        -59.0
   Swaps for hold: 50, for setup: 0
   Routed, extracted, after the swaps, worst paths
   slow           29.1         -0.4
   fast          258.3         -2.9

The worst path at FF, from ``u_load_port.beat_data[3]_reg`` to
``table_write_data[195]_reg/D``, showed 1.1 fF on a net that had 4.0 fF in
release 1.0, and a clock trunk net of 37.2 fF at 13.3 fF. Those nets had
no wires at all: 440 nets of the ECO's routed database were unrouted
against 58 in release 1.0 (inputs of unused SRAM outputs). Counting the
unrouted nets after each step showed where they went:

.. code-block:: text

   NOWIRE start 58
   NOWIRE after_patch 294
   NOWIRE after_destroy 355
   NOWIRE after_end_inc 737

``global_route -end_incremental`` took the wires of 382 untouched nets,
the neighbours of the changed ones that it routed again globally. The
stage now writes the start's wires to a DEF before any change and gives
every untouched net that lost its wires those wires back, shape for shape
(checked on 566 sampled nets of r12's database), before the changed nets
are routed.

Second try on run r12's database (failed)
------------------------------------------

With the wires given back, the held nets filled the area around the new
cells again, and the changed nets kept markers through three rounds of
five router iterations:

.. code-block:: text

   Untouched nets whose wires were lost: 382, restored from the start: 382
   Changed nets: 299
   Route round 1: 299 nets, 45 markers, 17 more nets for the next round
   Route round 2: 316 nets, 11 markers, 2 more nets for the next round
   Route round 3: 318 nets, 15 markers, 3 more nets for the next round

The 15 markers of the last round were shorts and end-of-line spacing on
M2 and M3 between x = 46 and 53 um and y = 97 and 106 um, where
legalization had packed the new cells up to 14 um from their first places.
Nine of them were between routed nets only, so routing more held nets
alone would not end them. The stage now gives each new cell a site of
padding on either side at legalization, runs up to six rounds with ten
iterations after the first, and stops if markers remain.

Third try on run r12's database (failed on hold)
------------------------------------------------

With the padding, the changed nets routed clean in the third round:

.. code-block:: text

   Untouched nets whose wires were lost: 107, restored from the start: 107
   Changed nets: 299
   Route round 1: 299 nets, 5 iterations, 68 markers, 25 more nets for the next round
   Route round 2: 324 nets, 10 iterations, 1 markers, 1 more nets for the next round
   Route round 3: 325 nets, 10 iterations, 0 markers, 0 more nets for the next round
   Nets with new wires: 325, of which 26 for markers
   Antenna violations: 0

The routed database had 58 unrouted nets, the same unused SRAM outputs as
release 1.0. The sign-off command's frozen check on it (``--only
frozen,goals -D final=5_route``) gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 173 s
           pass placement: 0 changes
   pass cells_added/min: 238 (at least 236)
   pass cells_added/max: 238 (at most 260)
   pass cells_removed: 0 (at most 0)
   pass cells_moved: 0 (at most 0)
   pass nets_rerouted: 325 (at most 572)
   figures: cells_added=238 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=325

So the ECO's own goals are met: the 236 cells of the difference and two
hold buffers of its repair, no start cell moved or removed, and exactly the
routed nets changed. The 107 nets whose wires were given back do not count.

The flow's ECO stage on the extracted parasitics then found one hold miss
that its swaps cannot mend:

.. code-block:: text

   Routed, extracted, before the ECO
   slow           35.5          0.0         -2.5         -2.5
   fast          257.0          0.0         -3.7         -3.7
   Swaps for hold: 0, for setup: 0

The path is the shift path from ``scan_in[1]`` to
``u_walker.box_x_negated[1]_reg/SI``, the one that release 1.0's ECO
mended with an RVT port buffer, an RVT capturing flop and an SLVT clock
leaf buffer (``clkbuf_leaf_25_clk_regs``), to +1.4 ps at FF. The stage had
put three new flops on that same leaf, which delayed it, and every cell of
the path was already swapped. The stage now keeps every leaf that clocks a
register within 10 ps of a hold miss at the start free of new sinks. On
r12's database that rule excludes ``clknet_leaf_25_clk_regs`` among the
ungated leaves of clk.

The third try was taken no further. The next try (run r14) runs with that
rule, on a copy of r12's build folder.

What is not done
----------------

- No try has reached the sign-off of the ECO's configuration, so release
  1.1 has no sign-off, no committed views and no figures beyond those above.
- The stall loop, skew, port-register offset, power and IR drop of the ECO
  were not measured, and the comparison of the ECO's Liberty models with
  its paths was not run.
- The netlist difference leaves out a new register that nothing reads and
  does not handle a changed output port. ECO 1 has neither, and the script
  stops with an error on the second.
