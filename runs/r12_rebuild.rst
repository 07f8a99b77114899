r12: release 1.0 from an empty build folder
============================================

Run r12 built release 1.0 again from a clean clone of commit 0bcc231 (the
release 1.0 sources with the ECO's locked limits copied in) with an empty
build folder, in one call of ``make signoff SIGNOFF_ARGS=--record`` at 8
threads. It is the start of ECO 1: the ECO reads its routed and repaired
database (5_eco.odb) and its netlist. r11, which release 1.0 was signed off
on, had taken its stages up to route from run r10's folder, so r12 also
settles that weakness.

Build
-----

The clone's build folder was a link to an empty folder. Every stage ran,
from the unpacked Liberty through synthesis to the views, and then the
sign-off command and the project's own checks. The stage logs end at these
times (the make call started at 17:49):

=================  =====  ================================
Stage              Ended  Note
=================  =====  ================================
Synthesis          17:51  51,806 cells, as in r10
Floorplan          17:51
Placement          18:01
Clock tree         18:06
Route              19:41  0 markers, 283,856 um
ECO                20:00  6 swaps, 0 markers kept
Finish and GDS     20:14
Views              20:14
Sign-off           20:38  29 passed
Own checks         20:41  all passed
=================  =====  ================================

So the one make call took 2 h 52 min at 8 threads. Other runs shared the
machine for most of it, so this is an upper bound. The synthesized netlist
is byte-equal to run r10's, and the route stage ended with the same
summary as r10's.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  slack        36 of 36 items passed, 232 s
   PASS  routing      6 of 6 items passed, 788 s
   PASS  mutants      2 of 2 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 1309 s
   PASS  ir           2 of 2 items passed, 1370 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS exshaw_nlf: 29 passed; not applicable: frozen, antenna, levels, faults, record

``--record`` wrote runs/signoff.csv again, and it came out byte-equal to
the committed file of run r11. So every recorded figure equals r11's:
wire length 283,937 um, setup +43.6 ps at SS, hold +1.4 ps at FF (shift),
power 42.51 mW and 17 figures in all. Every committed view came out
byte-equal to the built one (rebuilt 10 of 10). The own checks in the same
call passed: check_floorplan 37 of 37 (181.49 x 129.60 um, 55.1%), scan
shift on all eight chains (7,798 flops), the four-state simulation, SLVT
0.2%, and the stall loop with +268.3 ps.

This sign-off ran the testbench of release 1.0 as of 0bcc231. The tests
below came after it, and ``signoff run signoff/exshaw_nlf.toml --record``
ran again on the same build at commit 6bcfee5 with them. It ended
``SIGNOFF PASS exshaw_nlf: 29 passed`` (bench 13 of 13, mutants 29 of 30
and 19 of 20), and runs/signoff.csv came out unchanged.

Tests for release 1.0's mutant survivors
----------------------------------------

Release 1.0's mutant draw left two mutants alive. The testbench gained the
case full_dense (1,024 atoms over all 512 cells, clusters up to the last
cell, 5,004 edges, so that the upper rows of all four banks and of the cell
table are read under back-pressure) in both edge runs, and a core reset of
the shortest legal length with a transfer at its first edge. Neither
survivor is caught, and for both we find that no legal sequence at the
ports can expose it.

Entry 13, ``g_bank[1].u_bank.sampled_address[7]`` stuck at 0 on its hold
input (pin A of Yosys's multiplexer, the register's own feedback). The bit
is then cleared only at an edge where the bank's chip enable is low, which
is a cycle with no read, no write and no stall. That cycle's read register
takes the previous read's word and ``issue_valid`` takes ``cursor_valid``,
which is 0. If the next enabled cycle is a read, the address is written
again and the cleared bit is gone. If it is a stall, the bank repeats a read
of the wrong row, but the walker's state and read clocks are gated for the
whole stall, so ``issue_valid`` stays 0 and neither center register loads
the word. The cycle that ends the stall presents the walker's own address
again. The wrong row is therefore only ever read into a word that is
discarded. In scratch runs (not committed) the exact mutant and a stronger
one, with every bank's sampled address random in every idle cycle, passed
every bench run, while a real fault of the read path (bit 7 stuck at 0 while
the bank is enabled) failed both edge runs in each of the four banks with
full_dense alone.

Entry 104, the reset of ``u_edge_out.edge_sent`` removed. The flag's only
load is ``edge_sent_q`` in the register unit, which has no reset and feeds
EDGES, and the core reset clears EDGES. Number the clk edges with the core
reset high E1, E2, E3. At E1 edge_o_valid is cleared, so from E2 on
edge_sent is 0 with or without its reset. The mutant differs only by a
transfer flagged at E1, which reaches edge_sent_q at E2 and EDGES at E3,
where the reset still clears it. The interface asks for rst_n low for at
least four clk cycles and the reset synchronizer has two flops, so the core
reset is high at three or more edges in a row. The new shortest reset, with
transfers at E1, passes with the mutant. A scratch run with an illegal reset
of two edges read EDGES = 1 with the mutant and 0 without. In release 1.1
held_q also loads edge_sent and HELD is cleared at E3 as well, so the same
holds.

The mutants check with the new tests gave the same draw and verdict:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
        all: 96.667 % (at least 85), 29 of 30 caught
        control: 95 % (at least 70), 19 of 20 caught
        survivor 13 (all): rtl/nlf_sram.sv:43: g_bank[1].u_bank.sampled_address[7] stuck at 0 in
          'sampled_address <= address;' (Yosys's $mux, pin A, bit 7 of 8)
        survivor 104 (control): rtl/nlf_edge_out.sv:97: u_basis.reset stuck at 0 as the
          condition of 'if (reset) begin', in the logic of u_edge_out.edge_sent

Coverage after the change is 99.6% of lines and 99.2% of branches.
