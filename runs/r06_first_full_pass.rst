r06: first full pass to GDS and sign-off
========================================

Commit ade3f13 for synthesis to global route, 214b2f3 for detailed routing
and e364aee for the finish, all with the RTL of 8b16902, at 8 threads in
its own build folder. This is the first layout of the netlist that the RTL
check accepts, with the M9 straps narrowed after the r05 DRC probe.

.. image:: r06_final.png
   :width: 600

Synthesis and placement. Synthesis without FSM recoding and with -keepdc
gave 53,348 cells, 2,007 more than the stock script, and 7,936 flops
(124 with a constant input that are kept). The die follows from that area
at 54%: 181.494 x 129.600 um, which is now the fixed outline. Placement
ended at +61.9 ps in the flow's mode.

Clock tree and global route, in the flow's mode:

.. code-block:: text

   After repair (clock tree)
   corner    setup_wns    setup_tns     hold_wns     hold_tns
   slow           27.9          0.0         10.9          0.0
   fast          211.9          0.0          0.0          0.0
   clk      slow    7856 sinks   mean 361.0 ps   skew 61.0 ps   port offset 21.4 ps
   [INFO RSZ-0032] Inserted 1537 hold buffers.
   cells 58454 (hold buffers 1537), cell area 7999.1 um2, utilization 55.6%

   Global route, after repair
   slow           27.0          0.0         14.3          0.0
   fast          250.0          0.0         -6.9       -120.5
   Overflowed gcells at global route: 0

Hold at FF fell to -6.9 ps when the nets that the repair touched were
routed again, which the stage accepts (its bar is -10 ps).

Detailed routing took 1 h 35 min in 40 passes:

.. code-block:: text

   pass 0   Number of violations = 11202.   29 min
   pass 1   Number of violations = 1079.    32 min
   pass 2   Number of violations = 639.     14 min
   pass 3   Number of violations = 27.       7 min
   pass 4   Number of violations = 2.
   ...
   pass 39  Number of violations = 2.
   Metal Spacing on M4
     inst:g_bank[0].u_bank.g_bank.u_ram  net:g_bank[1].u_bank.read_data[0]  (17.776, 43.104)
     inst:g_bank[2].u_bank.g_bank.u_ram  net:g_bank[3].u_bank.read_data[0]  (38.800, 43.104)

The two markers are a floorplan fault. Each column of the bank bay stacks two
banks with no gap, and the lowest pin of the upper bank (rd_out[0], M4, 48 nm
above its edge) lies closer to the lower bank's full-height M4 obstruction
than the spacing rule allows. No routing can clear them. The next floorplan
must leave a gap of at least one row between the stacked banks. The route
stage then stopped on any marker and wrote no database, so the database
with the two markers was renamed to 5_route.odb by hand, and the stage now
writes it itself for up to 50 markers.

ECO. The flow's extraction of the routed database read setup +34.2 ps at SS
and hold -3.2 ps at FF (TNS -12.8 ps). An ECO stage put 80 hold buffers on
the 54 endpoints within its 5 ps margin, and routed the 433 changed nets
again between global_route -start_incremental and -end_incremental. Its
detailed route counted 541,479 markers at 30% of the first pass, so it was
stopped and taken out of the flow. The hold misses stay in the layout.

Sign-off. ``signoff run signoff/exshaw_nlf.toml -j 10 --record`` on the
finished database (commit e364aee) passed 26 checks and failed two, routing
and slack. Lock, design, bench, coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, power, ir, drc, lvs,
corners, parasitics, clocks, electrical, sdc, constrained, exceptions and
goals passed. Frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (record wrote runs/signoff.csv).

.. code-block:: text

   FAIL  slack        32 of 36 items passed
     fail hold/func/FF:   -0.003212 ns, u_basis.interpolation_sum[116]_reg/QN to
                          u_basis.g_value[3].u_round.biased[2]_reg/D; 7 of 16376 endpoints miss
     fail hold/shift/SS:  -0.046304 ns, scan_in[3] to u_fifo.g_entry[6].word[16]_reg/SI; 5 miss
     fail hold/shift/TT:  -0.037118 ns, the same path; 5 miss
     fail hold/shift/FF:  -0.034476 ns, the same path; 12 miss
   FAIL  routing      5 of 6 items passed
     fail rules/Metal_Spacing/M4: 2, g_bank[1].u_bank.read_data[0] and
                          inst:g_bank[0].u_bank.g_bank.u_ram at 17.788 43.128 um, and the same at bank 3
   SIGNOFF FAIL exshaw_nlf (not signed off): 26 passed; failed: routing, slack

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +34.2 / +204.3 / +267.2
     - +13.4 / +10.7 / -3.2
   * - shift
     - +317.1 / +504.6 / +598.9
     - -46.3 / -37.1 / -34.5

Other figures of the run: 55,610 placed cells (7,927 um^2) at 55.7%
utilization; clk latency 331.9 ps and skew 72.4 ps at SS, port registers
within 22.9 ps of the mean (47.05 allowed) and clock-pin slew 40.0 ps at TT
(60 allowed); 42.61 mW on the water-box workload at TT, 26.62 mW of it the
SRAMs' stated figures; static drop 0.76% on VDD and 0.68% on VSS; DRC clean
on the 50 of 247 windows that the deck ran on, with 19,708 markers in rules
that stock blocks break too; LVS clean with the SRAMs as black boxes; wire
length 290,855 um with 519,365 vias.

The two hold misses have plain causes. In shift the scan inputs reach the
first flop of their chains with no logic, and the flow's own mode had made
them false paths, so hold repair never saw them. In func the route stage
repaired hold with a 10 ps margin and then routed the repaired nets again,
which cost 17 ps. The fixes for run r07: the flow's mode keeps the scan
inputs' hold checks (only their setup, which the func period cannot meet,
is left out), the route stage repairs hold with a 25 ps margin, and the
upper banks stand 0.48 um above the lower ones.

The project's checks on 6_final.odb with the flow's SPEF all passed:
check_floorplan 37 of 37 (keep-out free of wires below M5 and no signal
above M7 on the routed wires), scan shift through all 8 chains, four-state
simulation, SLVT 0.3% of cells, and the stall loop at 223.2 ps worst slack
with no exception on it. The routed-wire items were new code, and were seen
to fail on a copy of the database with one M3 wire added inside the
keep-out (``FAIL keepout/wires: 1 wire shapes below M5 inside it``).
