r07: hold and bank seams
========================

Commit e54f14c, RTL of 8b16902, ``make synth floorplan place cts route
finish gds`` at 8 threads in its own build folder. The run takes the three
fixes that r06 called for.

.. image:: r07_final.png
   :width: 600

Changes from r06:

- The flow's constraints keep the hold checks of the scan ports. In the
  flow's own mode they were false paths, so no hold repair ever saw the
  link from scan_in to the first flop of a chain. Only their setup is left
  out, because the flow times everything at the func period and the 3 ns
  shift budgets cannot be met there.
- The route stage starts incremental global routing before its repairs and
  repairs hold a second time, with the same 10 ps margin, after the
  repaired nets have been routed again. A first try with a single 25 ps
  margin found 8,963 endpoints to repair and was stopped in favor of this.
- The upper bank of each column stands 0.48 um above the lower one, so
  that the lowest pin of the upper bank no longer abuts the lower bank's
  M4 obstruction. The floorplan check's bay item now wants that gap, and it
  was seen to fail on the r06 floorplan, whose banks abut.

Clock tree and global route, in the flow's mode:

.. code-block:: text

   After repair (clock tree)
   slow           18.5          0.0         12.3          0.0
   fast          219.8          0.0         -0.8         -0.8
   [INFO RSZ-0032] Inserted 1423 hold buffers.
   clk      slow    7856 sinks   mean 378.8 ps   skew 90.5 ps   port offset 30.0 ps

   Global route, after repair
   slow            0.3          0.0         26.5          0.0
   fast          238.5          0.0         10.0          0.0
   [INFO RSZ-0032] Inserted 201 hold buffers.   (first round)
   [INFO RSZ-0032] Inserted 121 hold buffers.   (second round)
   Overflowed gcells at global route: 0

Detailed routing took 1 h 24 min and ended clean:

.. code-block:: text

   pass 0   Number of violations = 10309.   30 min
   pass 1   Number of violations = 1041.    33 min
   pass 2   Number of violations = 628.     13 min
   pass 3   Number of violations = 12.       8 min
   pass 4   Number of violations = 0.

The flow's extraction of the finished block read setup +23.2 ps at SS and
hold +5.7 ps at SS and +2.3 ps at FF.

Sign-off. ``signoff run signoff/exshaw_nlf.toml -j 10 --record`` passed 26
checks and failed slack and routing, the same two as in r06, each now by one
item:

.. code-block:: text

   FAIL  slack        34 of 39 items passed
     fail hold/func/SS:  -0.000673 ns, edge_i_ready to basis_stall_reg/D; 1 of 16376 endpoints miss
     fail hold/shift/SS: -0.000673 ns, the same path; 1 of 16226 endpoints miss
   FAIL  routing      5 of 7 items passed
     fail rules/Corner_Spacing/M3: 1, _03393_ and net3293 at 97.767 20.583 um
   SIGNOFF FAIL exshaw_nlf (not signed off): 26 passed; failed: routing, slack

The other failed items of those two checks were the pending rows of r06 under
which nothing failed any more: hold at FF in func, hold on the scan inputs
in shift, and the M4 markers at the bank seams. Those rows are gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Setup func SS / TT / FF (ps)
     - +34.2 / +204.3 / +267.2
     - +23.2 / +200.5 / +260.1
   * - Hold func SS / TT / FF (ps)
     - +13.4 / +10.7 / -3.2
     - -0.7 / +4.6 / +2.3
   * - Hold shift SS / TT / FF (ps)
     - -46.3 / -37.1 / -34.5
     - -0.7 / +4.6 / +2.3
   * - Router markers (sign-off check)
     - 2 (M4 spacing at the bank seams)
     - 1 (M3 corner spacing)
   * - clk latency / skew at SS (ps)
     - 331.9 / 72.4
     - 352 / 95
   * - Port registers from the mean (ps, 47.05 allowed)
     - 22.9
     - 37
   * - Placed cells
     - 55,610
     - 55,676
   * - Power on the workload at TT (mW)
     - 42.61
     - 42.71
   * - IR drop VDD / VSS
     - 0.76% / 0.68%
     - 0.88% / 0.70%
   * - Wire length (um)
     - 290,855
     - 290,077

DRC was clean on the 50 of 247 windows that the deck ran on, and LVS clean
with the SRAMs as black boxes. The clock tree's skew rose from 72 to 95 ps
at SS with the new placement, and the one hold miss left is an input port
path into the stall register whose clock arrives late.

The project's checks on the routed database all passed: check_floorplan 37
of 37, scan shift through all 8 chains, four-state simulation, SLVT 0.3% of
cells, and the stall loop at 217.3 ps worst slack with no exception on it.

Not done: an ECO to repair the last hold miss and reroute the corner-spacing
marker on the routed database. The route stage's summary gives a wrong wire
length (5,193 um); the sign-off figure is the one quoted.
