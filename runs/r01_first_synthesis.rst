r01: first synthesis and placement at four lanes
================================================

Commit 621babe, LANES = 4, flow through placement at 8 threads.

The whole RTL was synthesized at each lane count to size the block before
any floorplan work. Synthesis maps for delay at 941 ps to LVT, with Booth
multipliers and Kogge-Stone adders and no adder map. The counts, from
``stat`` after mapping:

=====  ======  ===========  =====  =========================
LANES  Cells   Logic cells  Flops  Area with macros (um^2)
=====  ======  ===========  =====  =========================
4      60,922  58,347       9,031  12,567
3      56,282  53,959       8,422  11,959
2      51,782  49,609       7,812  11,363
=====  ======  ===========  =====  =========================

The four-lane netlist was taken through placement on a 189.32 x 135.27 um
die (54% at synthesis, scan flops included). Setup at SS in the func mode,
with placement estimates and ideal clocks:

.. code-block:: text

   grid_nz[2]_reg/QN -> ... -> u_regs.causes[1]_reg/D   arrival 815.3  required 883.0  slack 67.7
   u_basis.harmonic_sum[95]_reg/D                        arrival 772.8  required 884.0  slack 111.2

The placed design held 60,460 cells and 3,221 taps at 54% utilization. A
trial global route on M2 to M7 had no overflow, with 38% usage on M2, 33% on
M3 and 15% on M4.

Decision. Timing met with margin at four lanes, but the count is 22% above
the 50,000-cell estimate before the clock tree and hold buffers. The basis
unit, about 20,000 cells, does not shrink with the lanes, so only two lanes
come near the estimate. The block is built with LANES = 2, which keeps the
issue share (99.9% on the water box in the bench) and halves the candidate
rate.
