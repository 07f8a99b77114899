r03: placement at two lanes
===========================

Commit 8b7b7cb, LANES = 2, ``make synth floorplan place`` at 8 threads.

.. image:: r03_place.png
   :width: 600

Floorplan. The die is 180.04 x 128.52 um (core 22,476 um^2), sized from
7,318 um^2 of cells and 4,716 um^2 of macros at 54%. The banks stand in the
west bay with a 21 um channel, the cell table at the north edge 14 um east of
the bay, the interpolation table in the north-east corner and the keep-out
square at 86.1 to 111.9 by 38.3 to 64.5 um (rows cut to whole sites and
rows). Scan flops were swapped in the floorplan and stitched into 8 chains
after a first placement.

Timing at SS in the func mode, with placement estimates and ideal clocks:

.. code-block:: text

   corner    setup_wns    setup_tns     hold_wns     hold_tns
   slow           74.5          0.0         11.6          0.0
   fast          315.8          0.0        -14.3      -3053.1

   Startpoint: grid_nz[1]_reg   Endpoint: u_regs.causes[1]_reg     arrival 809.4   slack 74.5
   Startpoint: u_basis.g_interpolation[0].u_products.multiplier[4]_reg
   Endpoint: u_basis.interpolation_sum[11]_reg                     arrival 797.2   slack 87.4

The worst path is the start check's cause logic, which sees the grid product
of the parameter registers. Hold misses at FF are left for the repair after
the clock tree.

Size. 51,404 placed cells (7,315 um^2) and 2,971 taps. SLVT 0%, LVT 99.9%.

Project checks on the placed database (``make check_floorplan vt_share``):

.. code-block:: text

   PASS outline: 180.04 x 128.52 um, aspect 1.401 (1.4 wanted)
   PASS keepout/cells: 0 instances overlap it
   PASS utilization: 53.9% of the core (cells, taps and macros; 45 to 72 allowed)
   PASS utilization/west: 38.4% of its rows (80 at most)
   PASS utilization/middle: 51.1% of its rows (80 at most)
   PASS utilization/east: 45.6% of its rows (80 at most)
   PASS scan/all: 7802 of 7802 scan flops on the chains
   36 passed, 0 failed

The floorplan check was seen to fail on a flow setting of signals up to M8
(``FAIL layers/setting: ... {place.tcl: -signal M2-M8}``) and, in CI, on a
reversed east pin order.

Not run here: global and detailed routing, extraction, DRC and IR drop.
