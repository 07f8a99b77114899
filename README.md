# Exshaw-NLF

Exshaw-NLF is the neighbor-list and edge-basis front end of an ML-potential
molecular dynamics chip. For a periodic cell of up to 1,024 atoms it walks
every atom's home cell and its 13 half-shell neighbor cells, tests candidate
pairs exactly against the cutoff, and turns each surviving pair into a 245-bit
edge record with six radial features and the l = 1 and l = 2 real spherical
harmonics of the pair direction. The chip carries four copies, one per
message-passing engine.

The block is a flat ASAP7 hard macro, `exshaw_nlf`, with six SRAM macros
(four position banks, a cell table and an interpolation table), built for
1.0625 GHz (941 ps) at SS, 0.63 V, 100 C. It is built with two candidate
lanes. The specification is [doc/plan.rst](doc/plan.rst) and the ports and
registers are in [doc/interface.rst](doc/interface.rst).
The chip-level integration notes are in [doc/integration.rst](doc/integration.rst).

![Routed layout](runs/r11_final.png)

The picture shows the finished block of run r11: the four position banks in
the west bay, the cell table at the north edge, the interpolation table in
the north-east corner and the monitor keep-out just right of center.

## Release 1.0

This is release 1.0 of the block, signed off. Run r11 ended `SIGNOFF PASS`
in `make signoff SIGNOFF_ARGS=--record` at commit 9f22d51, with RTL a70eca9
(frozen), and the project's own checks passed in the same make call. The
release run `signoff run signoff/exshaw_nlf.toml --release` then ran on the
same build at commit 9d4bdfc, which added only the renewed figures of
[runs/signoff.csv](runs/signoff.csv) and an empty pending list, and it
passed every release bar:

```
PASS  record       19 of 19 items passed, 0 s
SIGNOFF PASS exshaw_nlf: 30 passed; not applicable: frozen, antenna, levels, faults
```

The record is [runs/r11_release.rst](runs/r11_release.rst). Run r12 then
built release 1.0 again from a clean clone of commit 0bcc231 with an empty
build folder, in one `make signoff SIGNOFF_ARGS=--record` call of 2 h 52
min at 8 threads. It ended `SIGNOFF PASS exshaw_nlf: 29 passed`, every
committed view came out byte-equal to the built one, runs/signoff.csv came
out byte-equal, and the own checks passed
([runs/r12_rebuild.rst](runs/r12_rebuild.rst)). The testbench has since
gained the tests for the two mutant survivors, and `signoff run
signoff/exshaw_nlf.toml --record` on r12's build at commit 6bcfee5 ended
`SIGNOFF PASS exshaw_nlf: 29 passed` with runs/signoff.csv unchanged.

Release 1.0 contains the RTL, the testbench and reference model, the flow
from RTL to GDS with the ECO stage, the constraints for the func and shift
modes, the committed hand-off views in [views/](views) and the integration
notes ([doc/integration.rst](doc/integration.rst)). `make views` builds the
GDS, the netlists (with and without supply pins) and the SPEF beside them.

| View | File | Use |
|---|---|---|
| Abstract | views/exshaw_nlf.lef | Placement and routing at the top level, with the M9 straps as VDD and VSS pins and the keep-out |
| Timing models | views/exshaw_nlf_ss.lib, views/exshaw_nlf_ff.lib | Top-level timing at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), func mode, propagated clocks |
| Constraints | views/exshaw_nlf_func.sdc, views/exshaw_nlf_shift.sdc | The block's constraints as signed off |
| Port budgets | views/exshaw_nlf_budgets.txt | The delays the top level must give each port |
| Pin orders | views/exshaw_nlf_pins_west.txt, _east, _north, _south | Load port west, edge port east, register port and clocks north, scan south |
| Layout, netlists, parasitics | build/exshaw_nlf/views/exshaw_nlf.gds, .v, _pwr.v, .spef | Streaming, LVS at the top (the _pwr netlist) and flat timing |

## Targets and results

The figures come from run r11 and its sign-off run at commit 9f22d51. r11
reran the ECO stage and the stages after it on the routed database of run
r10, which was built from an empty folder at commit 632bc3b with the same
inputs for every earlier stage. The SRAM views are typical only, so the
figures that rest on them (SRAM paths, power and IR drop) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func mode | 941 ps at SS with OCV, 28 ps uncertainty | setup +43.6 ps at SS, +202.2 at TT, +257.5 at FF | r11, signoff slack |
| Hold, func mode | every corner, 8 ps uncertainty | +21.4 ps at SS, +12.5 at TT, +5.1 at FF | r11, signoff slack |
| Shift mode | 10 ns, every corner | setup +403.8 ps at SS; hold +3.7 ps at SS, +2.6 at TT, +1.4 at FF | r11, signoff slack |
| Sustained workload | issue in at least 95% of cycles | 99.9% (water box, 450 atoms, RTL bench) | r11, signoff bench |
| Latency | bank address to survivor written in at most 9 cycles | 7 cycles from the first issue to its survivor written, 37 from start to the first `edge_o_valid` (RTL a70eca9) | `make latency` |
| Size | about 50,000 placed cells (estimate) | 54,600 placed cells, 51,806 at synthesis | r11 |
| Outline | 1.4:1, 54% at synthesis, fixed at RTL freeze (181.494 x 129.600 um) | 181.494 x 129.600 um, 55.1% utilization | r11, check_floorplan |
| Keep-out | no cells, no wires below M5 | 0 cells, 0 wire shapes below M5 | r11, check_floorplan |
| Vt mix | SLVT at most 28% of cells | 0.2% | r11, vt_share |
| Stall loop | one cycle, no exception | 268.3 ps worst slack (SS, OCV, extracted) | r11, loop_report |
| IR drop | 3% per rail | 0.60% VDD, 0.63% VSS at 42.51 mW (workload, TT) | r11, signoff ir |
| DRC | kit deck clean | 0 violations | r11, signoff drc |
| LVS | pins and ports on their nets | clean, SRAMs as black boxes | r11, signoff lvs |
| Routing | no router marker | 0 violations | r11, signoff routing |
| Clock tree | skew and port-register offset | clk skew 45.6 ps at SS, port registers within 10.3 ps of the mean (47.05 allowed) | r11, signoff clocks |
| Hand-off models | within a few ps of the block's paths | 992 arc values at SS and at FF within 3.0 ps | r11, `make compare_views` |

## Closed and open

Closed: the specification, reference model and test cases; the whole RTL at
full size; the testbench (nine runs, every edge compared with the model);
coverage (99.6% of lines, 99.2% of branches) and mutants (29 of 30 and 19 of
20 caught), both in CI; the flow from RTL to GDS with floorplan, pins, power
grid, scan chains, clock tree, routing, an ECO stage on the routed database
and fill; the hand-off views, held equal to the built ones by the sign-off
run; the integration notes; and the whole sign-off run, `SIGNOFF PASS` in
run r11 with nothing on the pending list.

Synthesis runs the stock optimizations, and three register fields that
never change were narrowed after the RTL freeze, with the synthesis report
as the reason. The RTL is frozen again at its last change, a70eca9, and the
outline stays as it was fixed at the first freeze. The block is one level,
so its flat timing is the level's own timing.

Open: nothing is on [signoff/pending](signoff/pending). These weaknesses
stay listed:

- Shift-mode hold at FF keeps 1.4 ps on the path from `scan_in[1]`, below
  the ECO stage's 5 ps margin. The global-route estimate can read long nets
  as much as 36 ps better for hold than the extracted wires
  ([runs/r10_fixed_outline.rst](runs/r10_fixed_outline.rst)).
- Two mutants survive: a held SRAM address bit and a redundant reset on
  `edge_sent`. The testbench now runs a case of 1,024 atoms over every cell
  and the shortest legal core reset, and neither is caught. For both,
  [runs/r12_rebuild.rst](runs/r12_rebuild.rst) shows why no legal sequence
  at the ports can expose them.
- The sign-off rtl check rests 78 of 24,525 compare points on 20,000 random
  cycles rather than a proof, and equivalence is checked with scan_en and
  scan_mode at 0 only.
- The sign-off DRC ran the deck on 50 of the die's 247 windows.
- The ECO stage of the flow reads its routing check's net names without
  their escapes, so it would not route a marker's bus or port net again
  (a run r14 finding). Release 1.0's check found no marker, so its
  database is not affected.

## Release 1.1 (ECO 1), not released

Release 1.1 adds one read-only register, HELD at 0x0E, which counts the
cycles of a run in which the engine holds back an edge record
(`edge_o_valid` high and `edge_i_ready` low), as a functional ECO on the
routed database of release 1.0. `rtl/` and `tb/` stay release 1.0. The RTL
and testbench changes are the patches [eco/rtl.patch](eco/rtl.patch) and
[eco/tb.patch](eco/tb.patch), which `make eco1_src` applies to a copy in
the build folder, and the ECO's sign-off configuration is
[signoff/exshaw_nlf_eco1.toml](signoff/exshaw_nlf_eco1.toml), with the
block's limits and a [frozen] table on release 1.0's repaired database.
Lock, design, bench (ten runs, HELD checked exactly in each) and mutants
pass on the patched copy in CI.

The ECO stage ([eco/eco1.tcl](eco/eco1.tcl)) synthesizes the patched copy,
finds the difference against release 1.0's netlist by function
([eco/netlist_diff.py](eco/netlist_diff.py): 236 cells, 34 of them flops,
and 32 reconnected inputs), adds the new cells in free sites beside the
logic they join, makes the new flops scan flops on a chain, clocks them
from existing leaf nets, repairs timing on the new logic, and routes the
changed nets in rounds in a scratch session in which every other net is
held ([eco/eco1_route.tcl](eco/eco1_route.tcl)). A round that routes clean
there is checked in the database by the flow's routing check, and the nets
of its markers join the next round. The flow's ECO, finish, GDS and views
stages then run on the ECO's folder.

Release 1.1 is not released. Three tries of the stage on run r12's
database failed in run r13: the incremental global route took the wires of
untouched nets, the changed nets kept router markers around the packed new
cells, and the third try, which routed clean with 238 cells added, no
release 1.0 cell moved or removed and 325 nets routed again (the sign-off
command's frozen check, within the ECO's goals), put new flops on a clock
leaf that carries release 1.0's tightest hold path, which then missed by
3.7 ps at FF ([runs/r13_eco1.rst](runs/r13_eco1.rst)). Two more tries
failed in run r14 ([runs/r14_eco1.rst](runs/r14_eco1.rst)). The fourth lost
the escapes of bus net names in the router's markers and kept one short
through every round. The fifth routed clean in the scratch sessions and met
the frozen goals (238 cells added, none moved or removed, 331 nets routed
again), but the flow's routing check found 240 markers around the new
cells, because the scratch session holds every other net as special
wiring, which the router checks with fewer rules and never against a
placed cell. Run r15 checked each round in the database and routed only
the nets of the last markers from there, which left 53 of 66 markers after
its second round ([runs/r15_eco1.rst](runs/r15_eco1.rst)). The stage now
routes every round from the placed start with the nets of all markers so
far, and checks a clean round in the database. It also routes, from the
first round, the start nets whose wires lie over or within 36 nm of a new
cell's pin, and in its scratch session it keeps the nets outside the round
as ordinary nets without guides, so that the router checks new wires
against them by every rule, with only the nets of a non-default rule held
as special wiring. Run r17 rebuilt release 1.0 from an empty build folder
on a new machine (every view byte-equal to the committed one, final
figures equal to r12's; sign-off not run on it) and tried the stage on it:
the first round (370 nets) stopped with DRT-1231, a pin without an access
point on a net outside the round ([runs/r17_rebuild_eco1.rst](runs/r17_rebuild_eco1.rst)).
The stage now routes the nets of such pins in the next round.

Run r18 ([runs/r18_rebuild_eco1.rst](runs/r18_rebuild_eco1.rst)) rebuilt
release 1.0 on another new machine from an empty build folder at commit
406b1ed: every view byte-equal to the committed one, the final figures
equal to r12's, `signoff run signoff/exshaw_nlf.toml` ended `SIGNOFF PASS
exshaw_nlf: 30 passed`, and the own checks passed. The ECO stage of commit
e9ada34 then routed clean on it in five rounds in 2 h 55 min: 405 nets
with new wires (299 changed nets and 106 release 1.0 nets of markers),
238 cells added (236 of the difference and 2 hold buffers), 0 router
markers and 0 markers in the flow's routing check. The final report reads
setup +36.7 ps at SS and +257.0 ps at FF, hold +21.5 ps at SS and +5.0 ps
at FF (func), clk skew 53.0 ps and port-register offset 14.5 ps at SS. Its
views are committed in [views/eco1](views/eco1).

`make eco1_signoff SIGNOFF_ARGS=--record` on that build at commit 1654e76
ended `SIGNOFF PASS exshaw_nlf_eco1: 30 passed; not applicable: antenna,
levels, faults, record`, with the frozen figures cells_added 238,
cells_removed 0, cells_resized 1, cells_moved 0 and nets_rerouted 404
(goals 7 of 7), and the own checks on the ECO's database passed (floorplan
37 of 37, scan shift on all eight chains, four-state, SLVT 0.2%, stall
loop +261.2 ps). Its figures are the `exshaw_nlf_eco1` rows of
[runs/signoff.csv](runs/signoff.csv).

Release 1.1 is still not released, because this try has two faults
against the ECO's own bars:

- The LEF is not equal to release 1.0's (the pin orders are). Its
  obstructions on M5 to M7 and on the implant layers changed, because the
  route rounds route whole nets again on every layer (33 of the 167
  release 1.0 nets routed again had wires on M5 or M6) and the hold repair
  added cells of another threshold voltage.
- The stall loop's worst path is the same path with the same cells, and
  `edge_i_ready` drives the same three pins behind its input buffer, but
  the path lost 7.1 ps (268.3 to 261.2 ps), because three new flops went
  on the clock leaf of the loop's start register.

Since r18 the ECO stage keeps new sinks off the clock leaves of the stall
loop's registers (on r18's database, `clknet_leaf_23_clk_regs` and
`clknet_leaf_27_clk_regs`, found in a scratch session; no ECO run has used
it yet). The other two fixes (hold every wire on M5 and above in the route
rounds, and add no cell of another threshold voltage) are not made, and
`signoff run signoff/exshaw_nlf_eco1.toml --release` was not run.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/exshaw_nlf.toml` (release
1.0) or `signoff run signoff/exshaw_nlf_eco1.toml` (release 1.1) is signed
off. It also uses Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and the Debian packages jq, make, patch and python3.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs `signoff run --only lock,design,bench,coverage,mutants` on
release 1.0, the model's self-test, `make eco1_src` and `signoff run
--only lock,design,bench,mutants` on the ECO's configuration, the flow
through placement, `signoff run --early` on the placed database and the
project's own checks.

| Command | What it does |
|---|---|
| `make synth floorplan place cts route eco finish gds` | The flow of release 1.0, stage by stage, each stage redone only when its inputs change |
| `make views` | The hand-off views of release 1.0 in `build/exshaw_nlf/views`: GDS, abstract, netlists, Liberty at SS and FF, SPEF, SDC by mode, port budgets and pin orders |
| `make signoff_1.0` | Release 1.0: the flow to GDS and the hand-off views, then the sign-off command and the project's own checks on the routed database |
| `make eco1_src` | The patched copy of the sources for ECO 1 in `build/exshaw_nlf_eco1/src` |
| `make eco1` | ECO 1 on release 1.0's routed database (building release 1.0 first where needed), then its finish, GDS and views in `build/exshaw_nlf_eco1` |
| `make eco1_signoff` | `make eco1`, then `signoff run signoff/exshaw_nlf_eco1.toml` and the own checks on the ECO's database |
| `make signoff` | `make signoff_1.0`, then `make eco1_signoff`: both releases from a clean checkout |
| `make checks` | Floorplan and scan targets, scan shift, four-state simulation, Vt share, stall-loop path |
| `make compare_views` | The Liberty models against the block's own port paths, after `make views` (`COMPARE_STAGE=build/exshaw_nlf_eco1` for the ECO's) |
| `make trial_top` | Four instances on a trial top level, placed and strapped as the integration notes show, after `make views` |
| `make latency` | First-edge latency on the sustained workload, from the testbench |
| `make early` | `signoff run --early` on the placed database |
| `python3 tests/gen_cases.py` | Regenerates the test cases from the reference model |

`build/` holds every database and report. Stages run at 8 threads, and the
thread count is part of each stage's input hash, so another `THREADS` value
rebuilds every stage. `make checks CHECK_ODB=build/exshaw_nlf/6_final.odb
CHECK_SPEF=build/exshaw_nlf/6_final.spef` runs the own checks on the routed
database. Runs are recorded in [runs/runs.rst](runs/runs.rst), and the
figures of the last whole sign-off run in [runs/signoff.csv](runs/signoff.csv),
which `signoff run --record` writes (`make signoff SIGNOFF_ARGS=--record`).
