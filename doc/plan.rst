Exshaw-NLF specification
========================

Exshaw-NLF builds the edge list for one message-passing engine of the
molecular dynamics chip. The host loads the positions of up to 1,024 atoms of
one periodic cell, sorted into a grid of cells, together with a cell table and
an interpolation table. After a start, the block visits every pair of atoms
closer than the cutoff exactly once and sends one 245-bit edge record for each
such pair to the engine. The record carries the two atom numbers, six radial
features of the distance and the l = 1 and l = 2 real spherical harmonics of
the pair direction.

The block is one flat ASAP7 hard macro, ``exshaw_nlf``, clocked at 941 ps
(1.0625 GHz) at SS, 0.63 V, 100 C. The chip carries four copies, one per
engine. The ports, registers and protocols are in the interface
specification. This document covers the function, the number formats, the
pipeline and the physical plan.

Units
-----

Data flows west to east through these units. All run on ``clk`` except the
register side of the register port.

=====================  ==========================================================
Module                 Job
=====================  ==========================================================
``nlf_reg_port``       Request/acknowledge slave on ``reg_clk`` and its
                       4-phase crossing into the core
``nlf_regs``           Run parameters, start checks, load target, status and
                       counters
``nlf_load_port``      64-bit valid/ready stream that fills the six memories
``nlf_walker``         Cell loop, center loop, 14-cell loop with wrap and box
                       shift, bank addressing, cell-table prefetch
``nlf_lane``           One per lane: difference vector, three squares, exact
                       compare against the cutoff
``nlf_packer``         Compacts up to LANES survivors of a group
``nlf_survivor_fifo``  16 entries, LANES writes and one read per cycle, owns
                       the stall register
``nlf_basis``          Table lookup, seven interpolations, unit vector, l = 2
                       products
``nlf_edge_out``       Output register and skid buffer at the east pins
``nlf_sram``           Wrapper of each SRAM macro, with the read-address hold
``nlf_clock_gate``     Wrapper of the integrated clock gate
``nlf_sync``,          Two-flop synchronizer and reset synchronizer
``nlf_reset_sync``
=====================  ==========================================================

The number of candidate lanes is the parameter LANES, between 2 and 4. The
banks always deliver four consecutive atoms and a candidate group holds the
first LANES of them. The hard macro is built with LANES = 2, for the reason
given in `Size and lanes`_.

Number formats
--------------

All formats are two's complement where signed. "Unit" is the value of one
least significant bit.

==================  =======  ========  ============  =============================
Quantity            Bits     Signed    Unit          Range used
==================  =======  ========  ============  =============================
Position x, y, z    16       no        2^-10 A       0 to 64 A (Q6.10)
Box length          16       no        2^-10 A       up to 64 A
Difference d        15       yes       2^-10 A       magnitude below 16 A
r squared           30       no        2^-20 A^2     below 3 x 2^28
Cutoff squared      28       no        2^-20 A^2     below 2^28 (r_c below 16 A)
Table intercept a   16       yes       channel's     channel's
Table slope b       16       yes       channel's     channel's
Fraction f          16       no        2^-16         0 to 1
1/r (channel 0)     16       yes       2^-12 / A     Q3.12, up to 8 / A
Radial (ch. 1-6)    16       yes       host's        host's scale
Unit vector u       16       yes       2^-14         Q1.14
l = 2 values        16       yes       2^-13         Q2.13
==================  =======  ========  ============  =============================

Rounding. Every product that is narrowed rounds to nearest, ties to even, on
the exact two's complement value. We write ``rne(v, n)`` for v / 2^n rounded
this way: with q = floor(v / 2^n) and the remainder r = v - q 2^n, the result
is q + 1 when r > 2^(n-1), or when r = 2^(n-1) and q is odd, and q otherwise.
``sat16(v)`` clamps v to -32,768 ... 32,767.

Memories and records
--------------------

Six SRAM macros hold the atoms and tables. Each sits behind an ``nlf_sram``
wrapper. The SRAM views are typical only, so SRAM timing carries a 10% derate
and every figure that rests on them is an estimate.

===================  ===================  ==========================================
Instance             Macro                Contents
===================  ===================  ==========================================
Position banks 0-3   ``fakeram_256x64``   Atom k is in bank k mod 4 at row k / 4
Cell table           ``fakeram7_256x32``  Start and count of 512 cells, two a row
Interpolation table  ``fakeram7_64x256``  64 segments of seven channels
===================  ===================  ==========================================

Atom record, 64 bits. Bits 15:0 hold x, 31:16 y, 47:32 z, 57:48 the atom
number and 63:58 are spare (stored, never read). The atom number is the
host's own 10-bit name for the atom and is what the edge record carries. It
need not equal the atom's place in the banks.

Cell table. Cell c is in row c / 2, in bits 15:0 when c is even and 31:16 when
it is odd. Each half holds the index of the cell's first atom in bits 9:0 and
its atom count (0 to 63) in bits 15:10.

Interpolation table. Row s covers the segment s of r squared. Channel c (0 for
1/r, 1 to 6 for the radial functions) holds its intercept a in bits 32c+15:32c
and its slope b in bits 32c+31:32c+16. Bits 255:224 are spare.

The host must keep these rules, which the block does not check:

- atom k lies in cell floor(x NX / BOX_X), floor(y NY / BOX_Y),
  floor(z NZ / BOX_Z), with coordinates inside the box (0 <= x < BOX_X);
- atoms are stored in cell order, and the cells' ranges are contiguous: each
  non-empty cell starts where the previous non-empty cell ends (the first may
  start at any atom), because the
  walker reads the next center at i + 1 (the start of an empty cell is not
  read, nor are cell-table rows beyond the grid);
- each cell side (box length / cells on that axis) is at least r_c;
- the channel tables are such that no interpolated value overflows the
  16-bit result (the block saturates if one does);
- ATOMS equals the sum of the cell counts. The block checks only its range.

Note that 1/r is linear in r squared only within a segment, so the table is
least accurate at short range. With SEG_SHIFT = 19 and a bonded O-H pair at
0.96 A, 1/r comes out about 2.4% high and so does the length of u. The
result is still exact to the model.

Cell grid and walker order
--------------------------

The grid has NX x NY x NZ cells, at least 3 on each axis and at most 512 in
all. Cell (cx, cy, cz) has the index c = cx + NX (cy + NY cz). Because each
axis has at least 3 cells and each cell side is at least r_c, the home cell
and the 13 half-shell neighbors below are 14 distinct cells and every pair
closer than r_c is seen exactly once.

The 13 half-shell offsets, in walker order:

=====  ==========  =====  ==========  =====  ==========
k      (dx,dy,dz)  k      (dx,dy,dz)  k      (dx,dy,dz)
=====  ==========  =====  ==========  =====  ==========
0      (1, 0, 0)   5      (0,-1, 1)   10     (-1, 1, 1)
1      (-1, 1, 0)  6      (1,-1, 1)   11     (0, 1, 1)
2      (0, 1, 0)   7      (-1, 0, 1)  12     (1, 1, 1)
3      (1, 1, 0)   8      (0, 0, 1)
4      (-1,-1, 1)  9      (1, 0, 1)
=====  ==========  =====  ==========  =====  ==========

Neighbor coordinates wrap. When cx + dx is NX the neighbor is at cx' = 0 and
its atoms are shifted by +BOX_X; when cx + dx is -1 it is at NX - 1 and they
are shifted by -BOX_X. The other axes work the same way.

The walker visits pairs in this order, which fixes the order of the edges:

.. code-block:: text

   for c in 0 .. NX*NY*NZ-1, skipping empty cells:
     for center i in start(c) .. start(c)+count(c)-1:
       home:     j = i+1 .. start(c)+count(c)-1, shift (0,0,0)
       for k in 0 .. 12:
         n = neighbor(c, k), with its shift s
         j = start(n) .. start(n)+count(n)-1

A pair survives when, with d = x_j + s - x_i on each axis, no component of d
has a magnitude of 16 A (16,384 units) or more, and
r^2 = dx^2 + dy^2 + dz^2 <= CUTOFF_SQ. A pair with a saturated component is
rejected whatever the sum, so the test is exact up to the largest legal
cutoff. Two atoms at one position give r^2 = 0 and survive.

Groups and issue. A candidate group is up to LANES consecutive atoms j of one
cell, each in its own lane. The home cell of center i starts at atom i + 1,
and every other cell at its first atom. The last group of a cell has its
unused lanes masked. Empty neighbor cells and masked lanes cost no cycle.
The walker issues at most one group a cycle.

The lanes need the center's position. The first home group of center i reads
atom i + 1, which is the next center, so the walker captures it from that
read. When center i has no home partner (it is the last atom of its cell), the
walker issues one extra group at atom i + 1 with every lane masked, only to
read the next center. A run starts with such a read of the first center. This
costs one cycle for each non-empty cell. These masked reads do not count as
issued groups.

The walker keeps the 14 (start, count) pairs of the current home cell in
registers. A second register set is filled from the cell table for the next
non-empty home cell while the current one runs. This prefetch is not frozen
by the stall. It fills the idle set and waits. The walker takes the next
home cell's set no sooner than 17 cycles after the current one, plus 2 for
each empty cell between them, so a home cell whose groups and masked read
take fewer cycles costs the difference.

The first-edge flag of an edge is 1 on the first edge of each center, and 0
on the others. A center with no survivor has no edge.

Basis unit
----------

The survivor FIFO entry holds the center and neighbor atom numbers, the
first-edge flag, d (three 15-bit values) and r^2 (30 bits), 96 bits in all.
The basis unit takes one entry per cycle and computes, for each edge:

.. code-block:: text

   seg   = r2 >> SEG_SHIFT                          (0 .. 63)
   f     = (r2 >> (SEG_SHIFT - 16)) mod 2^16        (fraction)
   v[c]  = sat16(a[c] + rne(b[c] * f, 16))          c = 0 .. 6, row seg
   inv_r = v[0]                                      Q3.12
   u[k]  = sat16(rne(d[k] * inv_r, 8))               k = x, y, z; Q1.14
   xy    = sat16(rne(ux*uy, 15))                     Q2.13
   yz    = sat16(rne(uy*uz, 15))
   z2    = sat16(rne(2*uz*uz - ux*ux - uy*uy, 15))
   xz    = sat16(rne(ux*uz, 15))
   x2y2  = sat16(rne(ux*ux - uy*uy, 15))

SEG_SHIFT lies between 16 and 22 and the start check makes
CUTOFF_SQ < 64 x 2^SEG_SHIFT, so the segment of a survivor never exceeds 63.
The l = 2 sums are formed from the exact products and rounded once. The
spherical harmonics carry no normalization constants. They are ordered by m
from -l to l, as real spherical harmonics usually are: l = 1 is (u_y, u_z,
u_x) and l = 2 is (xy, yz, 2z^2 - x^2 - y^2, xz, x^2 - y^2). For r = 0 the
table's segment 0 gives 1/r and u is 0.

Edge record
-----------

=========  =====  ==============================================
Bits       Width  Field
=========  =====  ==============================================
9:0        10     Center atom number (atom i)
19:10      10     Neighbor atom number (atom j)
20         1      First edge of this center
116:21     96     Radial values v[1] .. v[6], 16 bits each
164:117    48     l = 1: u_y, u_z, u_x
244:165    80     l = 2: xy, yz, 2z^2-x^2-y^2, xz, x^2-y^2
=========  =====  ==============================================

Within a group of fields the first listed value is in the lowest bits.

Pipeline
--------

We count cycles from the edge at which the bank address enters the SRAMs.

=====  ===============================================================
Cycle  Stage
=====  ===============================================================
0      Banks sample the four addresses
1      Read data (218 ps clock-to-output, typical view) is rotated into
       lane order and registered
2      d = x_j + s - x_i per axis, magnitude saturated to 14 bits with
       a flag
3      Partial products of the three squares (7-bit halves)
4      Sum of squares, r^2 registered
5      Compare r^2 <= CUTOFF_SQ, survivor mask registered
6      Packer compacts the survivors
7      Survivors written into the FIFO
=====  ===============================================================

The bound is 9 cycles from bank address to survivor written, so two cycles
are left for timing repair. The basis unit adds table address, table read,
two multiply stages, add and round, two stages for u, two for the l = 2 terms
and the output register.

The stall loop
--------------

The survivor FIFO owns one stall register. Each cycle it computes the next
occupancy from the current one, the number of survivors written this cycle
and the basis unit's read, and sets stall for the next cycle when that
occupancy exceeds 16 - LANES. A cycle without stall can therefore always
write LANES survivors, and no survivor is dropped or replayed.

Stall freezes every stage from the bank address to the packer and the walker
state, through the enables of their clock gates, in the same cycle. The banks
must not lose the read in flight, so each SRAM's address pins come through a
mux that the stall selects, from a register of the address it last sampled,
with chip enable high. The read then repeats and rd_out stays valid. The
interpolation table does the same under the basis unit's own stall.

It is one cycle from the occupancy to the stall register and one from the
stall register to every enable, with no timing exception on either. The FIFO
sits by the basis unit and the walker by the banks, about 90 um apart with
the monitor keep-out between them. Replicas of the stall register, computed
from the same occupancy, may sit near each group of loads. A project script
reports the worst path of the loop alone at SS with OCV.

Back-pressure from the engine reaches the walker only through the FIFO
occupancy. ``edge_i_ready`` drives the output register's load enable and the
skid buffer's steering directly. The stall returned from the output to the
basis unit is registered, and the two-entry skid buffer takes the record that
is in flight when it rises.

Runs
----

A run is active from an accepted start until the walker has issued its last
group and the edge port has transferred the last edge, with every pipeline
stage, the FIFO and the output empty. The one run-active flag drives
``load_o_ready``, the busy and done status, and the refusal of starts and
parameter writes. The memories therefore never change while an edge that
needs them is in flight.

A start is refused, with the cause in the status register, when any of these
holds:

- fewer than 3 cells on an axis, or more than 512 cells;
- more than 1,024 atoms;
- CUTOFF_SQ of 2^28 or more;
- SEG_SHIFT below 16 or above 22, or CUTOFF_SQ of 64 x 2^SEG_SHIFT or more.

Clocks, resets and modes
------------------------

=========  =========  =================================  ========
Clock      Port       func                               shift
=========  =========  =================================  ========
clk        clk        941 ps, uncertainty 28 ps setup,   10 ns
                      8 ps hold
reg_clk    reg_clk    4.0 ns, uncertainty 120 ps setup,  10 ns
                      8 ps hold
=========  =========  =================================  ========

The clocks are asynchronous to each other. In ``shift`` mode scan_en and
scan_mode are 1 by case analysis, and in ``func`` both are 0. There is no
capture-at-speed mode.

Each domain has its own reset pin: ``rst_n`` for clk and ``reg_rst_n`` for
reg_clk. Functional flops use synchronous resets, because the ASAP7 scan flops
have none, and datapath registers have no reset. Both edges of each reset are
synchronized by ``nlf_reset_sync``, a plain two-flop synchronizer, so that
every flop sees assertion and release timed to its own clock. The core reset
passes one more flop after the synchronizer, and load_o_ready is cleared
from the synchronizer's own output, so that the port stops taking beats one
edge before the logic behind it enters reset. The load beat and its write
enables have no reset, so a beat taken at that last edge is still written. The core's half
of the register handshake is reset by reg_rst_n after it has been
synchronized to reg_clk and then to clk, not by rst_n, so that a core reset
neither drops nor repeats an acknowledged access. What each reset does at the
ports is in the interface specification.

Scan is full. Every functional flop except those of the synchronizers, the
core reset's third flop among them, is a scan flop, with chains kept within
one clock domain. Clock gates are ICG cells with
their test enable on scan_en. scan_mode bypasses the reset synchronizers, so
the reset pins control the logic directly and shift cannot reset it.

Size and lanes
--------------

LANES is set at the first synthesis so that the block comes nearest 50,000
placed cells. The first synthesis of the whole RTL gave these counts:

=====  ======  ===========  =====  =============================
LANES  Cells   Logic cells  Flops  Cell and macro area (um^2)
=====  ======  ===========  =====  =============================
4      60,922  58,347       9,031  12,567
3      56,282  53,959       8,422  11,959
2      51,782  49,609       7,812  11,363
=====  ======  ===========  =====  =============================

The clock tree and hold repair add cells to every one of these, so LANES = 2
comes nearest the estimate, and the block is built with two lanes. The basis
unit alone is about 20,000 cells, and it does not shrink with the lanes.

The specification's 50,000 placed cells is an estimate, and the planned size
is about 54,000. At LANES = 2, the lowest count the specification accepts,
synthesis gives 51,631 cells (run r08, with the constant flops removed), and
the clock tree, its branch trims, timing repair and about 2,200 hold buffers
bring the placed count to 54,337 (taps aside). Fewer cells would mean less
function, so the count is neither padded nor cut to meet the estimate.

Two lanes halve the candidate rate but not the issue share. On the water box
the walker issues 51,927 groups for 11,614 edges, about 0.22 edges a cycle,
and the FIFO stall is rarer than with four lanes. A frame then takes about
52,000 cycles (49 us at 1.0625 GHz) instead of 28,000.

Floorplan
---------

The die is 1.4 times as wide as it is high, sized for 54% utilization (cells,
taps and macros over the core) at synthesis. With the netlist of the RTL
freeze this gives 181.494 x 129.600 um, and that outline is now fixed: the
floorplan check fails on any other. The monitor keep-out
is a square with a side of one fifth of the die height, centered at 55% of
the width and 40% of the height. It has no rows, cells, taps or fill, and no
wire of any net on M1 to M4. M5 to M7 and the M8/M9 straps may cross it.

Data runs west to east. The four banks form a bay at the west edge, two
columns of two, flush with the south edge. The upper bank of each column
stands 0.48 um above the lower one, because the lowest pin of a bank is
48 nm above its edge and may not abut the M4 obstruction of another. The outer column is mirrored so
that its M4 pins face east, and the inner column faces west, with a channel
of about 21 um between them for the bank address logic, read registers and
rotator. The cell table stands at the north edge just east of the bay, pins
facing west toward the walker control. The lanes fill the region east of the
bay and the band south of the keep-out. The packer and survivor FIFO sit just
east of the keep-out near mid-height. The basis unit takes the band north of
the keep-out and the east third. The interpolation table stands in the
north-east corner, flush with the north and east edges, pins facing west.
The edge output registers line the east edge below the table.

Macros are flush with an edge or at least 14 um from another macro or edge,
because narrower rows get no taps. Pins on the east and west edges use M4 and
M6, and those on the north and south edges M5 and M7. The pin orders of the
load and edge ports are committed files, so that both neighbors can be handed
the same order.

Power, clock tree and Vt
------------------------

The grid has M1 and M2 follow-pin rails, an M5/M6 mesh with a pair of
straps every 5.4 um that also lands on the macros' M4 supply pins, and M9
straps every 10.8 um. The block's VDD and VSS pins are its M9 straps, and no
signal goes above M7. There are no M8 straps, because one of the other net
would lie across the M6 to M9 via stacks. Static IR drop stays within 3% on
each rail, with 1.5 mW for each bank, 2.0 mW for the interpolation table and
0.6 mW for the cell table.

The mesh is that dense because the rails are 18 nm wide and the row pieces
in the channel between the banks are fed from one side only. With straps
every 10.8 um and M8/M9 straps every 21.6 um, the flow's own static analysis
of the placed block gave a worst drop of 10.5% on VDD at the default
activity (93 mW at SS), most of it along those row pieces and the M6 straps
south of the keep-out. The present grid gave 3.7% on the same analysis (run
r05).

The clock enters on the north edge. The SRAM clock pins join the register
tree after clock tree synthesis, so that the macros are not clocked early.
The tree builder evens out each clock-gate branch but leaves whole branches
30 to 55 ps apart, so after it the flow delays every branch, and every leaf,
that arrives more than 12 ps before the latest branch with a buffer in
front of its gate or its registers. That took the skew at SS from 90 ps to
33 ps at the clock-tree stage (run r08).
LVT is the first flavor, used for flops and clock buffers, and RVT and SLVT
are allowed, with SLVT at most 28% of the cells. The ECO stage after routing
mends the last setup and hold misses by swapping a cell's flavor, which
keeps its outline and pins and so every wire.

Budgets
-------

Stage logic at SS. 941 ps less 28 ps of uncertainty, the 5% derate, clock to
output and setup leaves about 780 ps of logic and wire. A 14-bit square, a
16 x 16 product or the 90 um stall broadcast each fit in one stage.

Ports. The edge output leaves 941 - 360 - 28 ps for clock to output and the
output buffer, so the output flops sit at the east pins. The load port's
500 ps input delay leaves about 400 ps, so its first flops sit at the west
pins. ``edge_i_ready`` has about 450 ps after its 380 ps input delay to reach
the output register enables.

Throughput. On the water box (450 atoms, box length 16.5 A, 3 x 3 x 3 cells
of 5.5 A, r_c = 5 A) a center has about 62 four-atom or 115 two-atom groups
and 26 survivors. With two lanes a frame takes about 52,000 cycles, with 0.22
survivors a cycle against one read a cycle. The masked center reads cost 27
cycles and the FIFO stall is the only other loss. The walker must issue a
group in at least 95% of the cycles from the first issue to the last while
the output is never back-pressured.

Repair margins. The flow repairs timing on its own parasitics and sign-off
times the layout again, so each repair keeps a margin for the difference.
We measured that difference on the finished block of run r07. The flow's
extraction and the sign-off extraction are one tool with one rules file and
the same via resistances on the signal layers, and their SPEF files differ
only in the date line. Both read the same constraints with the same 5%
derate. On every register-to-register endpoint the flow's final timing and
sign-off agreed exactly, at SS and at FF, so neither extraction nor OCV needs
a margin. Two other effects do.

The first is the port reference. Port budgets count from the register whose
clock arrives nearest the mean, and that register is picked when the
constraints are read. The finish stage reads them before any parasitics, so
it picked ``pack_entry[116]_reg`` where sign-off picks
``edge_o_data[186]_reg``, whose clock comes 6.3 ps earlier at SS. Every
input port's hold check therefore read 6.3 ps better at SS and 4.6 ps better
at FF than at sign-off, and the output ports' setup 6.3 ps and 5.1 ps
better. That is the whole step from the flow's +5.7 ps to the -0.7 ps of
sign-off on ``edge_i_ready`` to ``basis_stall_reg``. With the parasitics
read before the constraints, the flow came within 0.4 ps of sign-off on hold
and 1.0 ps on setup.

The second is the step from global-route parasitics to extracted ones. The
global-route estimate carries more capacitance than extraction (29.0 fF
against 18.6 fF of load on the buffer behind ``edge_i_ready``, for example),
so clocks and data both arrive late. On a register path much of that
cancels, but an input port is launched from the reference register on
another branch of the tree. On ``edge_i_ready`` to ``basis_stall_reg`` at SS
the reference's early latency fell from 370.1 ps to 331.1 ps and the hold
slack from 24.9 ps to 5.7 ps. Setup gained on every endpoint that ended
within 100 ps of its limit.

====================================  ==========  ==========  ===========
Change from flow to sign-off (ps)     Hold, SS    Hold, FF    Setup, SS
====================================  ==========  ==========  ===========
Extraction, libraries and derates     0.0         0.0         0.0
Reference picked before parasitics    -6.3        -4.6        -6.3
Reference picked after parasitics     -0.4        -0.4        -1.0
Global route, register paths, 0.1%    -9.6        -11.6       +5.4
Global route, register paths, worst   -9.6        -16.1       +5.4
Global route, ``edge_i_ready`` path   -19.2       -13.8       n/a
====================================  ==========  ==========  ===========

The global-route rows take register endpoints with a global-route hold
slack below 40 ps at SS or 30 ps at FF, and every endpoint that ended within
100 ps of its setup limit. The 0.1% row is the loss that one endpoint in a
thousand exceeds. These rows come from a fresh global route of the r07
global-route database with the route stage's layer settings. Its worst hold
at FF read 4.8 ps lower, and its worst setup at SS 9.6 ps lower, than on the
stage's own incremental routes.

The margins below cover the worst figures of each column, except the single
worst register path at FF, which is left to the ECO stage. Raising the hold
margin at global route costs hold buffers quickly. On that route of the
repaired r07 database, 35 endpoints at FF lay below 10 ps, 278 below 12 ps,
1,175 below 15 ps and 8,469 below 25 ps.

============================  =============  ===========
Repair                        Setup margin   Hold margin
============================  =============  ===========
Global route                  10 ps          12 ps
ECO on extracted parasitics   3 ps           5 ps
============================  =============  ===========

At global route, register paths need 11.6 ps. The input ports would need
19.2 ps for the step to extracted parasitics and 6.3 ps for the reference,
but the repair takes one margin for every endpoint, and a margin of 25 ps
would have reached the 8,469 endpoints above. The constraints are
therefore read again on the global-route parasitics, which removes the
reference error, and the ports' remaining loss is left to the ECO stage.
Setup keeps its 10 ps although no path near its limit lost any, because the
route stage's own routes were not the ones we measured. An ECO stage that
reads the extracted parasitics before the constraints sees the sign-off
figures within 1.0 ps. Its margins also cover the new wires of the
repaired nets, and the hold margin has 2 ps more for the TT corner, which
sign-off checks and the flow does not time (r07 read +4.6 ps there against
+2.3 ps at FF).

On a single long net the step from global route can be far larger. In run
r10 the port buffer behind ``scan_in[1]`` drove 85 um of M2 and M3, which
the estimate gave 15.4 fF against 8.5 fF extracted, and the reference
register moved 43 ps earlier, so that path fell from +20.4 ps at global
route to -15.6 ps extracted at SS. No margin at global route covers such a
net without reaching thousands of other endpoints, so the ECO stage takes
it. Where no data cell is left to swap, it makes the capturing flop RVT and
its clock leaf buffer SLVT (run r11).

Sign-off and RTL freeze
-----------------------

The block is one level. Its flat timing, in func and shift at SS, TT and FF
with parasitics extracted from the routed layout, is the level's own timing,
and there is no partition below it whose views would have to be checked
against it. The flow repairs setup at SS and hold at FF, and the sign-off
command then times every mode at every corner.

Synthesis keeps the name of every RTL register on its flops and runs
without FSM recoding, so that the final netlist can be proved equal to the
RTL register by register. It runs the stock optimizations otherwise, so a
flop whose input is constant is replaced by its value. Three register
fields that never change were narrowed in the RTL after the freeze, with
the synthesis report as the reason: the walker's ``row_up`` (a six-bit
value in nine bits), the packer's count and first-edge flag (bits that two
lanes never set), and the top sum bit of the xy, yz and xz products, which
is always 1. Together with the constant carry bits that synthesis removes,
this took 128 flops and 1,711 cells out of the netlist (53,342 to 51,631 at
synthesis, run r08). The four-state simulation then failed to elaborate two
of the narrowed registers in Icarus, so they are written with constant
indices and generate loops since commit a70eca9. The function is the same,
but the mapped logic came out at 51,806 cells, with the same 7,808 flops.

The RTL is frozen at commit 4cd1778, the last change to ``rtl/``. A later
RTL change needs a reason from a report, a review or a failing test, and is
recorded with that reason.
