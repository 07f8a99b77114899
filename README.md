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

![Routed layout](runs/r07_final.png)

The picture shows the finished block of run r07: the four position banks in
the west bay, the cell table at the north edge, the interpolation table in
the north-east corner and the monitor keep-out just right of center.

## Targets and results

The layout and sign-off figures come from run r07, whose flow is that of
commit e54f14c and whose RTL is that of 8b16902, with one whole run of
`signoff run signoff/exshaw_nlf.toml`. The block is **not signed off**: that
run ended SIGNOFF FAIL, with 26 checks passed and two failed by one item
each (a 0.7 ps hold miss and one router marker). Both are in
[signoff/pending](signoff/pending).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func mode | 941 ps at SS with OCV, 28 ps uncertainty | setup +23.2 ps at SS, +200.5 at TT, +260.1 at FF | r07, signoff slack |
| Hold, func mode | every corner, 8 ps uncertainty | **-0.7 ps at SS** (1 endpoint, edge_i_ready to basis_stall_reg), +4.6 at TT, +2.3 at FF | r07, signoff slack |
| Shift mode | 10 ns, every corner | setup met; hold as in func (**-0.7 ps at SS**, the same path) | r07, signoff slack |
| Sustained workload | issue in at least 95% of cycles | 99.9% (water box, 450 atoms, RTL bench) | r07, signoff bench |
| Size | about 50,000 placed cells | 55,676 placed cells, 53,342 at synthesis | r07 |
| Outline | 1.4:1, 54% at synthesis, fixed at RTL freeze | 181.494 x 129.600 um, 55.7% utilization | r07 |
| Keep-out | no cells, no wires below M5 | 0 cells, 0 wire shapes below M5 | r07, check_floorplan |
| Vt mix | SLVT at most 28% of cells | 0.3% | r07, vt_share |
| Stall loop | one cycle, no exception | 217.3 ps worst slack (SS, OCV, extracted) | r07, loop_report |
| IR drop | 3% per rail | 0.88% VDD, 0.70% VSS at 42.71 mW (workload, TT) | r07, signoff ir |
| DRC | kit deck clean | clean on the deck's 50 sampled windows | r07, signoff drc |
| LVS | pins and ports on their nets | clean, SRAMs as black boxes | r07, signoff lvs |
| Routing | no router marker | **1 M3 corner-spacing marker** found by the sign-off checker | r07, signoff routing |

## Closed and open

Closed: the specification, reference model and test cases; the whole RTL at
full size; the testbench (nine runs, every edge compared with the model);
coverage (99.6% of lines, 99.2% of branches) and mutants (29 of 30 and 19 of
20 caught), both in CI; the flow from RTL to GDS with floorplan, pins, power
grid, scan chains, clock tree, routing and fill; whole sign-off runs in both
modes with a figure for every check (r06 and r07); the project's own checks
on the routed database; the RTL freeze.

The RTL is frozen at commit 8b16902, the last change to `rtl/`, and the
outline with it. A later RTL change needs a reason from a report, a review
or a failing test. The block is one level, so its flat timing is the level's
own timing.

Open, each a row in [signoff/pending](signoff/pending): the 0.7 ps hold miss
at SS and the one router marker, both waiting for an ECO stage on the routed
database, which does not work yet; and the placed-cell count above the
estimate.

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
| `make synth floorplan place cts route finish gds` | The flow, stage by stage, each stage redone only when its inputs change |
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
which `signoff run --record` writes.
