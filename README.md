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

![Routed layout](runs/r08_final.png)

The picture shows the finished block of run r08: the four position banks in
the west bay, the cell table at the north edge, the interpolation table in
the north-east corner and the monitor keep-out just right of center.

## Targets and results

The figures come from run r08, whose flow is that of commit 97ea2d2 and
whose RTL is that of 6015ca1, with one whole run of `signoff run
signoff/exshaw_nlf.toml --record` on it. The block is **not signed off**.
That run passed every check of the command, and its verdict was SIGNOFF
FAIL only because three rows of [signoff/pending](signoff/pending), left
from run r07, no longer had anything failing under them; they are removed.
But r08 was built on the wrong outline: its floorplan sized the die again
from the smaller netlist, so the die is 179.928 x 128.520 um instead of the
181.494 x 129.600 um fixed at RTL freeze, and the project's floorplan check
fails it. The floorplan now takes the fixed outline, and the block must be
built again on it. The four-state simulation also failed on r08's RTL,
which Icarus could not elaborate; commit a70eca9 writes those registers
with constant indices and generate loops (same function), and the
simulation passes on it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func mode | 941 ps at SS with OCV, 28 ps uncertainty | setup +51.1 ps at SS, +230.6 at TT, +274.6 at FF | r08, signoff slack |
| Hold, func mode | every corner, 8 ps uncertainty | +12.0 ps at SS, +11.8 at TT, +5.4 at FF | r08, signoff slack |
| Shift mode | 10 ns, every corner | setup +327.5 ps at SS, hold as in func | r08, signoff slack |
| Sustained workload | issue in at least 95% of cycles | 99.9% (water box, 450 atoms, RTL bench) | r08, signoff bench |
| Size | about 50,000 placed cells (estimate) | 54,337 placed cells, 51,631 at synthesis | r08 |
| Outline | 1.4:1, 54% at synthesis, fixed at RTL freeze (181.494 x 129.600 um) | **179.928 x 128.520 um**, 56.0% utilization | r08, check_floorplan |
| Keep-out | no cells, no wires below M5 | 0 cells, 0 wire shapes below M5 | r08, check_floorplan |
| Vt mix | SLVT at most 28% of cells | 0.2% | r08, vt_share |
| Stall loop | one cycle, no exception | 276.3 ps worst slack (SS, OCV, extracted) | r08, loop_report |
| IR drop | 3% per rail | 0.60% VDD, 0.69% VSS at 42.55 mW (workload, TT) | r08, signoff ir |
| DRC | kit deck clean | 0 violations | r08, signoff drc |
| LVS | pins and ports on their nets | clean, SRAMs as black boxes | r08, signoff lvs |
| Routing | no router marker | 0 violations | r08, signoff routing |
| Clock tree | skew and port-register offset | clk skew 35.7 ps at SS, port registers within 14.3 ps of the mean (47.05 allowed) | r08, signoff clocks |

## Closed and open

Closed: the specification, reference model and test cases; the whole RTL at
full size; the testbench (nine runs, every edge compared with the model);
coverage (99.6% of lines, 99.2% of branches) and mutants (29 of 30 and 19 of
20 caught), both in CI; the flow from RTL to GDS with floorplan, pins, power
grid, scan chains, clock tree, routing, an ECO stage on the routed database
and fill; the hand-off views (`make views`, committed in [views/](views)
and held equal to the built ones by the sign-off run); the integration
notes ([doc/integration.rst](doc/integration.rst)); whole sign-off runs in
both modes with a figure for every check (r06, r07, r08).

Synthesis runs the stock optimizations, and three register fields that
never change were narrowed after the RTL freeze, with the synthesis report
as the reason. The RTL is frozen again at its last change, a70eca9, and the
outline stays as it was fixed at the first freeze. The block is one level,
so its flat timing is the level's own timing.

Open, each a row in [signoff/pending](signoff/pending) where it is a miss:
the block has not been built on the fixed outline since r07, and no whole
sign-off run has passed on one build. Release 1.0 waits for that build.
Also open: the integration notes give r08's figures, and their trial top
level used r07's abstract; the mutant survivors (a held SRAM address bit
and a redundant reset on edge_sent) stay listed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/exshaw_nlf.toml` is signed off.
It also uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
and the Debian packages jq, make and python3.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs `signoff run --only lock,design,bench,coverage,mutants`, the model's
self-test, the flow through placement, `signoff run --early` on the placed
database and the project's own checks.

| Command | What it does |
|---|---|
| `make synth floorplan place cts route eco finish gds` | The flow, stage by stage, each stage redone only when its inputs change |
| `make views` | The hand-off views in `build/exshaw_nlf/views`: GDS, abstract, netlists, Liberty at SS and FF, SPEF, SDC by mode, port budgets and pin orders |
| `make signoff` | The flow to GDS and the hand-off views, then the sign-off command and the project's own checks on the routed database |
| `make checks` | Floorplan and scan targets, scan shift, four-state simulation, Vt share, stall-loop path |
| `make early` | `signoff run --early` on the placed database |
| `python3 tests/gen_cases.py` | Regenerates the test cases from the reference model |

`build/` holds every database and report. Stages run at 8 threads, and the
thread count is part of each stage's input hash, so another `THREADS` value
rebuilds every stage. `make checks CHECK_ODB=build/exshaw_nlf/6_final.odb
CHECK_SPEF=build/exshaw_nlf/6_final.spef` runs the own checks on the routed
database. Runs are recorded in [runs/runs.rst](runs/runs.rst), and the
figures of the last whole sign-off run in [runs/signoff.csv](runs/signoff.csv),
which `signoff run --record` writes (`make signoff SIGNOFF_ARGS=--record`).
