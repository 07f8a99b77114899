r02: placement stopped by a cut rail at the keep-out
====================================================

Commit cbab173, LANES = 2. The first placement at two lanes stopped at the
supply check that placement now runs before its reports:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (99.900um, 64.251um) - (100.224um, 64.269um), layer: M1.
   [WARNING PSM-0039] Unconnected instance u_fifo.g_entry\[11\].word\[33\]_reg/VSS at location (88.155um, 64.260um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

Cause. The die is 128.52 um high, so the keep-out square ends at
0.4 x 128.52 + 128.52 / 10 = 64.260 um, exactly on a row boundary. The M1 to
M4 obstruction of the square then covered the lower half of the rail on that
boundary, and the grid generator cut the rail back to an 18 nm sliver with no
via, which left every cell of the row above the keep-out without VSS. The
four-lane die of r01 had its edges between boundaries, which is why it did
not show there.

Fix (commit 8b7b7cb). The rows are cut a rail clearance (0.036 um) beyond the
square, and the obstruction reaches from the square to within that clearance
of the boundary rails, so it still covers the whole square and never touches
a rail. The check passed on the next run:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
