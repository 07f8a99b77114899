r19: release 1.0.1, the reset faults of the ports repaired
==========================================================

Release 1.0 had two faults at its ports, both around resets.

- A register-port reset that came while the host still held an acknowledged
  request cleared reg_o_ack, the only thing that kept the held request from
  being taken again. After the reset the port raised its internal request
  from the pin, the core performed the access a second time, and that
  acknowledge landed on the host's next request, whose pins were never
  taken. A write that followed was acknowledged two reg_clk edges after its
  request and never performed, and a START held over the reset began a
  second run.
- load_o_ready was cleared by the core reset at the same edge as the logic
  behind it, so a beat was transferred at that edge and dropped with the
  cleared beat_valid.

The fix is commit a62534a. In ``nlf_reg_port``, ``request_served`` records
that the request on the pin was acknowledged and keeps it through a
register-port reset until the pin is seen low. ``request_pin`` is sampled
in reset too, an acknowledge reaches reg_o_ack only for a request that
stayed up (``request_withdrawn``), and the access pins are taken while no
request is up and frozen through the reset. The core reset passes a third
flop after its synchronizer (``nlf_reset_sync`` with LATE set), and
``load_o_ready`` is cleared from the synchronizer's own output, one edge
before the logic. The beat and write-enable flops of the load port lost
their reset, so a beat taken at the last ready edge is still written.

The testbench gained two runs written from the interface specification
(commit 83f0d5f). reset_reg_held holds an acknowledged request across a
register-port reset and lowers it in the reset or 0 to 8 cycles after it,
then writes and reads back, and it holds a START across a reset after a
finished run. reset_load drops rst_n at 12 phases of clk while beats
stream, checks that no beat is taken from edge 4 after the fall to edge 4
after the rise, and resumes position and table loads cut by a reset. On the
RTL of 32c7881 both fail (a write acknowledged at reg_clk edge 2 of its
request and never performed, a second run after a held START, a beat taken
at the reset's edge and lost, 17 to 62 edge mismatches in the resumed
loads). A third run, scan_bypass (commit 2c5960b), checks the scan-mode
bypass of both reset synchronizers at the ports. It catches the one new
mutant survivor of the repaired RTL, which held the scan-mode input of the
new early reset.

Build
-----

Run r19 is a new layout from an empty build folder with the RTL and flow
of commit a62534a, in one call of ``make views`` at 8 threads that started
at 07:37 and took 47 min.

=================  =====  ==============================================
Stage              Ended  Note
=================  =====  ==============================================
Synthesis          07:38  51,566 cells by the sign-off count (51,806 in 1.0)
Floorplan          07:38
Placement          07:42
Clock tree         07:44
Route              08:12  0 overflow; slow setup +2.1 ps after repair
ECO                08:13  4 swaps, 0 markers kept
Finish             08:19
GDS and views      08:24
=================  =====  ==============================================

.. code-block:: text

   Global route, after repair
   slow            2.1          0.0         21.9          0.0
   fast          256.3          0.0         11.7          0.0
   Overflowed gcells at global route: 0

   Routed, extracted, before the ECO
   slow           47.8          0.0         -2.8         -2.8
   fast          267.0          0.0         -6.2         -6.2
   Swaps for hold: 4, for setup: 0
   Markers of the routing check: 0

   Final, func mode, extracted
   slow           51.6          0.0         29.3          0.0
   fast          267.0          0.0          5.7          0.0
   clk      slow       7729      327.9      345.0      370.2     42.3         17.0  edge_o_data[4]_reg/CLK
   cells 57388 (hold buffers 2272), cell area 7869.0 um2, macro area 4716.2 um2, utilization 55.1%

The pin-order views came out byte-equal to release 1.0's. The abstract,
the Liberty models, the SDC views and the budgets follow the new layout
and were committed at 209446b.

Sign-off
--------

The first ``signoff run signoff/exshaw_nlf.toml -j 8 --record``, at
commit 209446b, failed only in gatesim, in all 24 runs from flops powered up
as ones:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 397 s
           fail synth/test=workload: fails from ones: BENCH FAIL: 1 errors in test workload,
             after: [3.528 ns] ERROR edge transferred with no run in progress: 1fff...ff
   SIGNOFF FAIL exshaw_nlf (not signed off): 28 passed; failed: gatesim

With the core reset acting at edge 4, the edge port holds its power-up
record through edge 3, and the testbench's engine model judged the transfer
at edge 4 of the first reset because it set its "first reset has acted"
flag in the same sample. The fault was in the testbench, not the block.
Commit ecf33e1 judges a transfer only if the first reset had acted before
its edge. The run then passed, at that commit, in 8 min 40 s:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 88 s
   PASS  bench        16 of 16 items passed, 200 s
   PASS  gatesim      24 of 24 items passed, 434 s
   PASS  drc          3 of 3 items passed, 477 s
   PASS  mutants      2 of 2 items passed, 514 s
   figures: ... setup_slack_ns=0.051575 hold_slack_ns=0.001821 ... power_mw=42.674 ...
   SIGNOFF PASS exshaw_nlf: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures are the exshaw_nlf rows of runs/signoff.csv, committed at
6ca26e1. The worst paths at each corner, from the slack check:

.. code-block:: text

   setup/func/SS    +51.6 ps  grid_nz[3]_reg/QN to u_regs.causes[1]_reg/D
   hold/func/SS     +29.6 ps  u_basis.harmonic_radial[9]_reg/QN to record_data[30]_reg/D
   hold/func/FF      +5.7 ps  box_y[6]_reg/QN to u_walker.box_y_negated[7]_reg/D
   setup/shift/SS  +288.0 ps  access_addr[0]_reg/QN to u_reg_port.read_hold[29]_reg/D
   hold/shift/FF     +1.8 ps  scan_in[0] to grid_nz[2]_reg/SI
   ir drop/VDD      0.62 %    4.36 mV at _55781_ (67.203, 104.49)
   ir drop/VSS      0.94 %    6.58 mV at delaybuf_17_clk (66.366, 111.24)

The mutant draw caught 29 of 30 (all) and 19 of 20 (control), and the two
survivors are release 1.0's (a held SRAM address bit and the reset of
edge_sent). Coverage is 99.6% of lines and 99.6% of branches. The rtl check
rests 74 of 24,534 compare points on 20,000 random cycles.

The release run, ``signoff run signoff/exshaw_nlf.toml -j 8 --release``,
then ran on the same build at commit 6ca26e1, which added only those
figures, with nothing on the pending list. It took 8 min 55 s:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS exshaw_nlf: 30 passed; not applicable: frozen, antenna, levels, faults

It ran again on the same build at commit 2c4818a, after a table fix in the
interface specification and the removal of ECO 1's HELD functions from the
reference model, in 9 min 9 s, and ended with the same two lines.

Own checks
----------

``make checks CHECK_ODB=build/exshaw_nlf/6_final.odb
CHECK_SPEF=build/exshaw_nlf/6_final.spef`` passed on the routed database:
check_floorplan 37 of 37 (55.1% utilization, 0 cells and 0 wire shapes
below M5 in the keep-out), scan shift on all eight chains (seven clk chains
of 1,103 or 1,104 flops and the reg_clk chain of 78, 7,800 scan flops), the
four-state simulation, SLVT 0.2% of cells, and the stall loop:

.. code-block:: text

                             314.4   slack (MET)
   loop worst slack: 314.4 ps

Release 1.0 against 1.0.1
-------------------------

=================================  =======================  =======================
Figure (sign-off unless named)     Release 1.0 (r11)        Release 1.0.1 (r19)
=================================  =======================  =======================
Setup, func, SS / TT / FF (ps)     +43.6 / +202.2 / +257.5  +51.6 / +211.9 / +267.8
Hold, func, SS / TT / FF (ps)      +21.4 / +12.5 / +5.1     +29.6 / +16.2 / +5.7
Setup, shift, SS (ps)              +403.8                   +288.0
Hold, shift, SS / TT / FF (ps)     +3.7 / +2.6 / +1.4       +8.1 / +11.0 / +1.8
Stall loop (ps, loop_report)       +268.3                   +314.4
clk skew at SS (ps, final report)  45.6                     42.3
Port-register offset at SS (ps)    10.3                     17.0
Power, workload, TT (mW)           42.51                    42.67
IR drop VDD / VSS                  0.60% / 0.63%            0.62% / 0.94%
Cells at synthesis (sign-off)      51,806                   51,566
Wire length (um)                   283,937                  276,958
=================================  =======================  =======================

Views and latency
-----------------

After sign-off, ``make compare_views`` matched 992 arc values of the
Liberty models at SS and at FF to the block's own port paths within
3.0 ps. ``make trial_top`` placed four instances of the new abstract as the
integration notes write them, with 48.906 um between the columns and
24.000 um between the rows, 0 of 410 signal pins of any instance off track
and every M9 strap reached. ``make latency`` gave the same intervals as
release 1.0: 19 cycles from the internal start to the first issue, 7 from
the issue to its survivor written and 37 from the start to the first
edge_o_valid.

Unchecked and open
------------------

- Shift-mode setup at SS fell from +403.8 to +288.0 ps. Its worst path,
  from ``access_addr[0]`` to ``u_reg_port.read_hold[29]``, is the register
  port's crossing from reg_clk to clk, which the constraints bound by
  ``set_max_delay 941`` in every mode, so in shift mode it is the worst
  path while in func mode the 941 ps paths within clk are. On the new
  layout the path ends in a hold buffer (``hold5184``, HB4xp67, 113.7 ps)
  that the flow placed at the flop's D pin for the clk paths of the read
  multiplexer. The bound is met with 288.0 ps to spare, and we did not
  compare it with release 1.0's path, whose report is not kept.
- Shift-mode hold at FF is +1.8 ps, from ``scan_in[0]``, below the ECO
  stage's 5 ps margin.
- The ID register is unchanged, so software cannot tell release 1.0.1
  from 1.0 by it.
