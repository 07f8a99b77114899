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

![Routed layout](runs/r21_final.png)

The picture shows the finished block of run r21: the four position banks in
the west bay, the cell table at the north edge, the interpolation table in
the north-east corner and the monitor keep-out just right of center.

## Release 1.0.2

This is release 1.0.2 of the block. It repairs one fault of release 1.0.1
at the register port and is laid out again with a clock tree of narrower
leaf clusters. The ports, pin orders, outline, power grid and keep-out are
unchanged.

- Register port. When the core's acknowledge of a request arrived just
  after the host had lowered that request at a register-port reset,
  reg_o_ack still rose for it, because the port judged the request by its
  registered pin, one reg_clk edge behind the host. A request that the
  host raised one edge later took that acknowledge and was never performed.
  The acknowledge is now shown only while the live request pin is up as
  well (commit 4cd1778), so reg_i_req reaches logic beside the register at
  its pin, within its port budget.
- Clock tree. The first layout of the repaired RTL, run r20, failed only
  the sign-off clock slew at TT (67.0 ps against 60) on one leaf whose sinks
  the tree builder had spread over 33 um. The tree is now built with leaf
  clusters of 20 um (commit 2a690fd).

Run r21 built release 1.0.2 with `make views` at 8 threads, from the clock
tree on run r20's synthesis and placement, in 48 min. Its views are
committed at 2a690fd. `signoff run signoff/exshaw_nlf.toml --record` on
this build at commit 2a690fd ended `SIGNOFF PASS exshaw_nlf: 29 passed`,
and the project's own checks passed on its routed database.

The release run `signoff run signoff/exshaw_nlf.toml --release` then ran
on the same build at commit 1665a57, which added only the renewed figures
of [runs/signoff.csv](runs/signoff.csv), with nothing on the pending list,
and it passed every release bar in 11 min 32 s:

```
PASS  record       19 of 19 items passed, 0 s
SIGNOFF PASS exshaw_nlf: 30 passed; not applicable: frozen, antenna, levels, faults
```

The record is [runs/r21_release_1.0.2.rst](runs/r21_release_1.0.2.rst).

| View | File | Use |
|---|---|---|
| Abstract | views/exshaw_nlf.lef | Placement and routing at the top level, with the M9 straps as VDD and VSS pins and the keep-out |
| Timing models | views/exshaw_nlf_ss.lib, views/exshaw_nlf_ff.lib | Top-level timing at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), func mode, propagated clocks |
| Constraints | views/exshaw_nlf_func.sdc, views/exshaw_nlf_shift.sdc | The block's constraints as signed off |
| Port budgets | views/exshaw_nlf_budgets.txt | The delays the top level must give each port |
| Pin orders | views/exshaw_nlf_pins_west.txt, _east, _north, _south | Load port west, edge port east, register port and clocks north, scan south |
| Layout, netlists, parasitics | build/exshaw_nlf/views/exshaw_nlf.gds, .v, _pwr.v, .spef | Streaming, LVS at the top (the _pwr netlist) and flat timing |

`make views` builds the GDS, the netlists (with and without supply pins)
and the SPEF beside the committed views.

## Release 1.0.1

Release 1.0.1 (run r19, RTL a62534a) repaired two reset faults of release
1.0 at the ports and was signed off with `SIGNOFF PASS` in its release run
([runs/r19_release_1.0.1.rst](runs/r19_release_1.0.1.rst)). It is replaced
by 1.0.2 and should not be integrated. It builds at commit 7f49414 with
`make signoff`.

## Release 1.0

Release 1.0 (run r11, RTL a70eca9) was signed off with `SIGNOFF PASS` in
its release run at commit 9d4bdfc ([runs/r11_release.rst](runs/r11_release.rst)),
and run r12 built it again from an empty folder with every view byte-equal
([runs/r12_rebuild.rst](runs/r12_rebuild.rst)). Release 1.0 is replaced by
1.0.2 and should not be integrated. It builds at commit 32c7881 with
`make signoff_1.0`.

## Targets and results

The figures come from run r21 and its sign-off run at commit 2a690fd.
The SRAM views are typical only, so the figures that rest on them (SRAM
paths, power and IR drop) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func mode | 941 ps at SS with OCV, 28 ps uncertainty | setup +33.2 ps at SS, +207.8 at TT, +263.1 at FF | r21, signoff slack |
| Hold, func mode | every corner, 8 ps uncertainty | +25.4 ps at SS, +13.5 at TT, +5.0 at FF | r21, signoff slack |
| Shift mode | 10 ns, every corner | setup +363.2 ps at SS; hold +25.4 ps at SS, +13.5 at TT, +5.0 at FF | r21, signoff slack |
| Sustained workload | issue in at least 95% of cycles | 99.9% (water box, 450 atoms, RTL bench) | r21, signoff bench |
| Latency | bank address to survivor written in at most 9 cycles | 7 cycles from the first issue to its survivor written, 37 from start to the first `edge_o_valid` (RTL 4cd1778) | `make latency` |
| Size | about 50,000 placed cells (estimate) | 54,382 placed cells without taps and fill (2,136 of them hold buffers), 51,672 at synthesis | r21 |
| Outline | 1.4:1, 54% at synthesis, fixed at RTL freeze (181.494 x 129.600 um) | 181.494 x 129.600 um, 55.1% utilization | r21, check_floorplan |
| Keep-out | no cells, no wires below M5 | 0 cells, 0 wire shapes below M5 | r21, check_floorplan |
| Vt mix | SLVT at most 28% of cells | 0.2% | r21, vt_share |
| Stall loop | one cycle, no exception | +205.5 ps worst slack (SS, OCV, extracted) | r21, loop_report |
| IR drop | 3% per rail | 0.78% VDD, 0.87% VSS at 42.75 mW (workload, TT) | r21, signoff ir |
| DRC | kit deck clean | 0 violations | r21, signoff drc |
| LVS | pins and ports on their nets | clean, SRAMs as black boxes | r21, signoff lvs |
| Routing | no router marker | 0 violations | r21, signoff routing |
| Clock tree | skew, port-register offset and clock slew | clk skew 33.3 ps at SS (final report), port registers within 8.2 ps of the mean (47.05 allowed), clock-pin slew 34.1 ps at TT (60 allowed) | r21, signoff clocks |
| Hand-off models | within a few ps of the block's paths | 992 arc values at SS and at FF within 3.0 ps | r21, `make compare_views` |

## Closed and open

Closed: the specification, reference model and test cases; the whole RTL at
full size; the testbench (twelve runs, every edge compared with the model,
with register-port resets across held and dropped requests, core resets at
every phase of a streaming load and the scan-mode reset bypass); coverage (99.6% of
lines and of branches) and mutants (29 of 30 and 19 of 20 caught), both in
CI; the flow from RTL to GDS with floorplan, pins, power grid, scan chains,
clock tree, routing, an ECO stage on the routed database and fill; the
hand-off views, held equal to the built ones by the sign-off run; the
integration notes; and the whole sign-off run of release 1.0.2, `SIGNOFF
PASS` with nothing on the pending list.

Synthesis runs the stock optimizations. The RTL is frozen at its last
change, 4cd1778, and the outline stays as it was fixed at the first freeze.
The block is one level, so its flat timing is the level's own timing.

Open: nothing is on [signoff/pending](signoff/pending). These weaknesses
stay listed:

- Hold at FF keeps 5.0 ps in both modes, at the ECO stage's margin.
  The global-route estimate can read long nets as much as 36 ps better for
  hold than the extracted wires
  ([runs/r10_fixed_outline.rst](runs/r10_fixed_outline.rst)).
- Setup at SS fell from +51.6 ps in release 1.0.1 to +33.2 ps, and the
  stall loop from +314.4 to +205.5 ps. Both are met, and neither was traced
  to a cause ([runs/r21_release_1.0.2.rst](runs/r21_release_1.0.2.rst)).
- Two mutants survive: a held SRAM address bit and a redundant reset on
  `edge_sent`. For both, [runs/r12_rebuild.rst](runs/r12_rebuild.rst) shows
  why no legal sequence at the ports can expose them, and the argument for
  `edge_sent` still holds with the core reset acting at three or more edges
  in a row.
- The sign-off rtl check rests 76 of 24,534 compare points on 20,000 random
  cycles rather than a proof, and equivalence is checked with scan_en and
  scan_mode at 0 only.
- The sign-off DRC ran the deck on 50 of the die's 247 windows.
- The ID register reads 0x4E4C4601 in releases 1.0, 1.0.1 and 1.0.2, so
  software cannot tell them apart by it.
- The testbench holds twelve runs, the most that the sign-off command
  takes, so a further test has to join an existing run.
- The scan-mode test drives one phase of rst_n and streams no load beats in
  scan mode.
- The register-port sweep of a dropped read and a following write runs with
  one phase of reg_clk against clk, and it judges a write by its read-back
  value, so a write performed twice with the same value would pass.
- The ECO stage of the flow reads its routing check's net names without
  their escapes, so it would not route a marker's bus or port net again
  (a run r14 finding). Release 1.0.2's check found no marker, so its
  database is not affected.

## ECO 1 (HELD register), deferred

ECO 1 adds a read-only register, HELD at 0x0E, that counts the cycles of a
run in which the engine holds back an edge record, as a functional ECO on
the routed database of release 1.0. It is deferred and is not part of the
build or of CI at this commit. Its files stay in the tree: the stage
[eco/eco1.tcl](eco/eco1.tcl) with its route rounds
[eco/eco1_route.tcl](eco/eco1_route.tcl), the netlist difference
[eco/netlist_diff.py](eco/netlist_diff.py) and its test
[tests/test_netlist_diff.py](tests/test_netlist_diff.py), the RTL and
testbench patches [eco/rtl.patch](eco/rtl.patch) and
[eco/tb.patch](eco/tb.patch), the configuration
[signoff/exshaw_nlf_eco1.toml](signoff/exshaw_nlf_eco1.toml) and the views
of its last try in [views/eco1](views/eco1). They apply to release 1.0 and
run at commit 32c7881, with `make eco1_signoff` there. Its tries are runs
r13 to r18, and the last of them, [runs/r18_rebuild_eco1.rst](runs/r18_rebuild_eco1.rst),
ended `SIGNOFF PASS` on its own configuration but was not released, because
its abstract differed from release 1.0's and the stall loop lost 7.1 ps.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/exshaw_nlf.toml` is signed
off. It also uses Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and the Debian packages jq, make, patch and python3.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs `signoff run --only lock,design,bench,coverage,mutants`, the
model's self-test, the flow through placement, `signoff run --early` on the
placed database and the project's own checks.

| Command | What it does |
|---|---|
| `make synth floorplan place cts route eco finish gds` | The flow, stage by stage, each stage redone only when its inputs change |
| `make views` | The hand-off views in `build/exshaw_nlf/views`: GDS, abstract, netlists, Liberty at SS and FF, SPEF, SDC by mode, port budgets and pin orders |
| `make signoff` | Release 1.0.2 from a clean checkout: the flow to GDS and the hand-off views, then the sign-off command and the project's own checks on the routed database |
| `make checks` | Floorplan and scan targets, scan shift, four-state simulation, Vt share, stall-loop path |
| `make compare_views` | The Liberty models against the block's own port paths, after `make views` |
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
