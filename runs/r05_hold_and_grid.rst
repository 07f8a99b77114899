r05: scan order, hold cells and power mesh
==========================================

Commit 2d20b40, RTL of 8b16902, ``make synth floorplan place cts route`` at
8 threads. This run took the fixes that r04 called for: scan chains ordered
by clock gate, hold repair with the HB delay cells, and a denser power mesh.
Its logic probes then showed that the netlist could not be proved equal to
the RTL, so it was not taken to sign-off, and run r06 was built from a new
synthesis.

Hold. In r04 most hold misses after the clock tree were on scan links that
ran from a late clock-gate branch to an early one. The chains now keep the
flops of one gated clock net together (47 nets on clk, 3 on reg_clk) and
snake through each group in 10 um bands, so only a group's last link
crosses branches. Hold repair may also use the HB delay cells, which the
platform bars with the other fractional drives.

.. code-block:: text

   r04   Found 4828 endpoints with hold violations.   Inserted 7695 hold buffers.
   r05   Found 1341 endpoints with hold violations.   Inserted 1503 hold buffers.

Power grid. The flow's own static analysis at default activity put the worst
drop of the r04 grid on row pieces in the channel between the banks, which
one M5 strap fed from one side, and on M6 straps south of the keep-out. The
strap at x = 28.2 um already stood 63 mV low, and the rail lost another
55 mV over the 8 um to the bank's edge. The M5/M6 mesh now repeats every
5.4 um and the M9 straps every 10.8 um, with no M8.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Hold buffers after the clock tree
     - 7,695
     - 1,503
   * - Cells after the clock tree
     - 62,978
     - 56,322
   * - Setup / hold after the clock tree (ps, flow mode)
     - +29.6 / +5.9
     - +25.8 / +8.1
   * - Setup / hold at global route (ps, flow mode)
     - +9.1 / +4.8
     - +9.5 / +5.0
   * - Flow's IR estimate on the placed block, VDD
     - 10.5% (93 mW)
     - 3.7% (91 mW)
   * - clk skew / mean insertion at SS (ps)
     - 56.9 / 338.9
     - 49.4 / 349.7

Global routing keeps half of M2 and 40% of M3 in reserve, against 25% on
every layer before, because M2 held most detailed-routing markers in r04.
It had no overflow:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)
   M2        293616   129657     44.16%
   M3        465432   176183     37.85%
   M4        473111    98886     20.90%
   M5        522603    42430      8.12%

Probes on the clock-tree database. ``signoff run --only`` on 4_cts.odb
(``-D final=4_cts``) passed size, structure, equiv and crossings, and failed
two checks:

- gatesim: every run failed on its first two cycles, where edge_o_valid
  still held its power-up value before the synchronized reset reached it,
  and the bench counted a transfer. The bench now judges the edge port only
  after the first reset has acted, and gatesim passed 18 of 18 on the same
  netlists.
- rtl: 522 of 7,912 registers differed from the RTL. Synthesis had recoded
  the walker's phase and fetch_state registers one-hot, and replaced the
  top sum bit of three carry-save sums in the basis unit by a constant,
  because the bias rows fix it. Neither has a partner register in the RTL.
  A netlist synthesized with the stock script without FSM recoding and with
  -keepdc on every optimization passed rtl 7 of 7, with 75 of 24,696 points
  resting on random cycles.

A DRC probe (the kit deck through ``signoff --only drc`` on a GDS streamed
from 4_cts.odb) found 173 markers of M7.W.2, M7 wider than 0.64 um across
its direction, on the M7 pads of the M6 to M9 via stacks, which are as wide
as the 1.6 um M9 straps. The straps are now 0.6 um.

The project's checks on 4_cts.odb passed: check_floorplan 36 of 36, scan
shift through all 8 chains, SLVT 0.2% of cells, and a stall-loop worst slack
of 193.7 ps (an SRAM address pin, behind its hold cells).

Detailed routing ran beside the first stages of r06 and was stopped in its
fourth pass to free the machine for it:

.. code-block:: text

   pass 0   Number of violations = 10855.   (25 min, r04: 12,340)
   pass 1   Number of violations = 1048.
   pass 2   Number of violations = 607.     M2 eolKeepOut 165, Recheck 151

Not run on this layout: extraction, the GDS and the whole sign-off run.
