r08: closure rebuild with the ECO stage
=======================================

Run r08 rebuilt the block from an empty build folder with every fix that
the r07 misses called for, each recorded on its own: synthesis without
constant flops and three narrowed register fields (synthesis record), the
trimmed clock branches (clock-tree record), the constraints read again on
the parasitics of each stage with a hold margin of 12 ps at global route
(port-reference record), the ECO stage (ECO record) and the hand-off views
(views record). The flow is that of commit 97ea2d2 and the RTL that of
6015ca1. The stages ran at 8 threads, as ``make cts``, ``make route`` and
``make views`` one after the other in one build folder, while the later
stages' scripts were finished. Each stage ran once. The sign-off run was
``make signoff SIGNOFF_ARGS=--record`` on the same folder.

Sign-off passed every check, and the verdict was FAIL only because three
rows of the pending list, left from r07, no longer had anything failing
under them:

.. code-block:: text

   FAIL  slack        36 of 38 items passed, 301 s
           fail pending/hold/func/SS: nothing fails under the pending row exshaw_nlf:slack:hold/func/SS: remove the row
           fail pending/hold/shift/SS: nothing fails under the pending row exshaw_nlf:slack:hold/shift/SS: remove the row
   FAIL  routing      6 of 7 items passed, 1102 s
           fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row exshaw_nlf:routing:rules/Corner_Spacing/M3: remove the row
   SIGNOFF FAIL exshaw_nlf (not signed off): 27 passed; failed: routing, slack; not applicable: frozen, antenna, levels, faults, record

The project's floorplan check then failed one item of 37:

.. code-block:: text

   PASS outline: 179.93 x 128.52 um, aspect 1.400 (1.4 wanted)
   FAIL outline/frozen: 179.928 x 128.520 um (181.494 x 129.600 fixed)

The floorplan stage sized the die from the synthesized area at 54%
utilization, as it had since the first run. With 1,711 fewer cells the die
came out 1.566 um narrower and 1.080 um lower than the outline fixed at RTL
freeze. The goal on the die area (at most 23,521.7 um^2) passed, but the
level above places the monitor and both neighbors against the fixed outline,
so r08 is not the block to hand over. The floorplan now takes the fixed
outline and sizes nothing (commit 5c64f42), and run r09 rebuilds on it.

Stage figures
-------------

.. code-block:: text

   4_cts    After repair            slow setup +20.0 hold +10.8   fast hold +8.5
            clk skew at SS 32.9 ps, port registers within 15.6 ps of the mean
   5_route  Global route, after repair   slow setup +6.2 hold +15.0   fast hold +11.0
            Overflowed gcells at global route: 0
            Detailed route markers: 0
            Wire length: 285732 um
   5_eco    Routed, extracted, before the ECO   slow setup +51.1 hold +0.2   fast hold +3.5
            Swaps for hold: 1, for setup: 0 (input78 BUFx2 to RVT)
            after the swaps, worst paths        slow setup +51.1 hold +12.1  fast hold +5.4
            Routing check of build/exshaw_nlf/5_eco_swapped.odb: 362 markers in boxes, 0 kept
   6_final  slow setup +51.1 hold +12.1   fast setup +274.6 hold +5.4

The ECO stage took 24 minutes, 21 of them in the routing check, and swapped
one cell. The flow's final slack lies within 0.1 ps of sign-off's at SS and FF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - r07
     - r08
   * - Setup, func, SS / TT / FF (ps)
     - +23.2 / +200.5 / +260.1
     - +51.1 / +230.6 / +274.6
   * - Hold, func, SS / TT / FF (ps)
     - -0.7 / +4.6 / +2.3
     - +12.0 / +11.8 / +5.4
   * - Hold, shift, worst (ps)
     - -0.7
     - +5.4
   * - Routing rule violations
     - 1
     - 0
   * - clk skew at SS (ps)
     - 95.3
     - 35.7
   * - clk mean latency at SS (ps)
     - 352.2
     - 348.6
   * - Port registers from the mean, clk, SS (ps)
     - 27.1
     - 14.3
   * - Cells at synthesis
     - 53,342
     - 51,631
   * - Placed cells
     - 55,676
     - 54,337
   * - Hold buffers
     - 1,745 (route stage summary)
     - 2,191
   * - Die (um)
     - 181.494 x 129.600
     - 179.928 x 128.520
   * - Utilization
     - 55.7%
     - 56.0%
   * - Wire length (um)
     - 290,077
     - 285,811
   * - Power, workload at TT (mW)
     - 42.71
     - 42.55
   * - IR drop VDD / VSS
     - 0.88% / 0.70%
     - 0.60% / 0.69%
   * - Workload issue share
     - 99.9%
     - 99.9%

The project's own checks on r08's 6_final.odb, run with ``make -k`` at 4
threads: check_floorplan 36 of 37 (outline/frozen failed as above), scan
shift through all eight chains passed (chains of 1,103 and 1,104 flops on
clk, 76 on reg_clk), SLVT 0.2% of cells, and the stall loop 276.3 ps of
slack. The four-state simulation failed, because Icarus could not elaborate
two of the narrowed registers:

.. code-block:: text

   rtl/nlf_basis.sv:377: error: A reference to a net or variable (`term') is not allowed in a constant expression.
   rtl/nlf_packer.sv:129: error: A reference to a net or variable (`slot') is not allowed in a constant expression.
   four-state FAIL: iverilog did not run

The synthesis record had run the sign-off command's checks on that RTL but
not the four-state simulation. The writes now use constant indices in the
basis unit and generate loops in the packer (commit a70eca9), with the
same function, and the four-state simulation passes on them.

Not checked
-----------

- The stages were not run as one ``make signoff`` of an empty folder, but
  as four make calls on one folder, which ran each stage once. The stage
  hashes would have given the same stages from one call.
- Hold buffers rose from 1,745 to 2,191 with the trimmed clock branches and
  the margin of 12 ps. Which of the two caused how many was not measured.
