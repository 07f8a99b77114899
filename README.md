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

![Placed layout](runs/r03_place.png)

The picture shows the placed block (run r03): the four position banks in the
west bay, the cell table at the north edge, the interpolation table in the
north-east corner and the monitor keep-out just right of center.

## Targets and results

The layout figures come from the flow at commit 8b7b7cb, whose RTL is that
of cbab173, and the bench and mutant figures from commit 8b16902. The block
is **not signed off**: no whole sign-off run has been made yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func mode | 941 ps at SS with OCV, 28 ps uncertainty | +9.1 ps at global route in the flow's own mode, which leaves the scan inputs free (propagated clocks, global-route parasitics); +74.5 ps in func after placement | r04, r03 |
| Hold | at FF, 8 ps uncertainty | +4.8 ps at global route, after 7,695 hold buffers | r04 |
| Sustained workload | issue in at least 95% of cycles | 99.9% (water box, 450 atoms, RTL bench) | bench `test=workload` |
| Size | about 50,000 placed cells | 51,404 after placement, 62,978 after the clock tree and hold repair | r03, r04 |
| Outline | 1.4:1, 54% at synthesis | 180.04 x 128.52 um, 53.9% after placement | r03 |
| Keep-out | no cells, no wires below M5 | 0 cells, M1 to M4 blocked | r03 |
| Vt mix | SLVT at most 28% of cells | 0% | r03 |
| Stall loop | one cycle, no exception | 369.3 ps worst slack after the clock tree (SS, OCV, placement estimates) | r04, scripts/loop_report.tcl |
| IR drop | 3% per rail | 18.8% VDD, 16.2% VSS in the flow's own estimate at default activity; not signed off | r04 |
| DRC, LVS | kit deck clean | not run | |

## Closed and open

Closed: the specification, reference model and test cases; the whole RTL at
full size; the testbench (nine runs, every edge compared with the model);
coverage (99.6% of lines, 99.2% of branches) and mutants (29 of 30 and 19 of
20 caught); the flow through placement with the floorplan, pins, power grid
and scan chains; the clock tree and global route with setup and hold met;
the project's own checks.

Open: detailed routing, GDS and the whole sign-off run; the hold buffers on
scan links and SRAM inputs; the power grid's IR drop; the rows in [signoff/pending](signoff/pending). The RTL is
not frozen yet.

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
| `make checks` | Floorplan and scan targets, scan shift, four-state simulation, Vt share, stall-loop path |
| `make early` | `signoff run --early` on the placed database |
| `python3 tests/gen_cases.py` | Regenerates the test cases from the reference model |

`build/` holds every database and report. Runs are recorded in
[runs/runs.rst](runs/runs.rst).
