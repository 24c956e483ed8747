# Tawny-MC

Tawny-MC is the MPEG-2 and MPEG-4 Part 2 motion compensation unit of a
broadcast gateway SoC, hardened as one flat ASAP7 macro for 1.06 GHz that
the SoC places four times in a row. It takes macroblock commands and
residuals, rebuilds the motion vectors, fetches reference windows from the
memory fabric into eight 128x64 SRAMs, interpolates them in eight lanes
(MPEG-2 half-pel, MPEG-4 half-pel with rounding control, quarter-pel with
the 8-tap filter, GMC with one to three warping points) and writes
reconstructed 8-bit pixels.

![Routed layout, cell density](runs/img/route.png)

The picture shows cell density in the routed layout, fill and decap
cells left out (run R2 below): the SRAM row in brown, the return pins on
the west and east edges, the fabric pins along the north edge, and the
dense block of hold buffers on the return inputs at the south-west corner.

## Status

The design has not been signed off. A clean checkout builds it to a
routed GDS with no router violation (run R2), and the whole `make
signoff` of run V3 judged it in both modes (`func`, `shift`) at SS, TT
and FF and ran every own check on the final database. Setup and hold are
met at every corner after extraction, and power, static IR drop, the
gate-level runs, crossings and equivalence pass. Run V3 took its database
from a slew ECO that, as found in that run, dropped the router's patches,
so routing, DRC and LVS failed there. The same routing without the ECO
passed all three in run V2, and the flow at this commit builds that
routing again: the ECO is out of the route chain until a whole run judges
its corrected form. The hand-off views and their Liberty and abutment
checks joined the own checks after run V3 and were run on its final
database separately. The misses are listed below and in `signoff/pending`,
each with its figure. The figures in this README come from the runs and
commits named in the table. The RTL is frozen at commit ec20476 (run F1).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench on RTL, 12 runs | all pass | 12 of 12 pass | V3, 782f474 | closed |
| Cycles per bidirectional quarter-pel MB at 8 lanes | 256 | 186 | V3, 782f474 | closed |
| Mutants caught | 85%, 70% of the control set | 93.3%, 85.0% | V3, 782f474 | closed |
| Coverage, lines and branches | 90% | 98.6%, 97.4% | V3, 782f474 | closed |
| Standard cells | about 50,000 | 87,149 after synthesis, 95,240 placed | V3, 782f474 | open, see below |
| Setup at SS, extracted, both modes | 0 ps | +10.3 ps (func), +176.3 ps (shift) | V3, 782f474 | closed |
| Hold at SS, TT, FF, extracted, both modes | 0 ps | +22.4, +10.6, +2.8 ps | V3, 782f474 | closed |
| Gate-level bench, synthesized and final netlists | all pass | 24 of 24 | V3, 782f474 | closed |
| Final netlist equal to the synthesized one | proved | proved | V3, 782f474 | closed |
| Final netlist against the RTL (`rtl`) | equal | open as a tool row; `make rtl-miter` passes 12 of 12 runs | V3, 782f474 | open |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS passes (V2); fail after the ECO (V3) | V2, 01b9441; V3, 782f474 | closed without the ECO |
| Data transition | 320 ps | 28 pins over at SS (374.8 ps), 20 at FF (324.2 ps); 8 at FF (321.2 ps) with the ECO | V2, 01b9441; V3, 782f474 | open |
| Scan output ports buffered | a buffer at each port | 16 `scan_out` ports unbuffered | V3, 782f474 | open |
| Clock transition | 60 ps | 66.4 ps at one clock pin at TT | V3, 782f474 | open |
| Clock insertion at SS, FF | 350 ps | 346.3 ps, 222.3 ps | `make check-clock`, V3 | closed |
| Clock skew at SS, FF, all sinks | 80 ps | 193.2 ps, 120.4 ps (75.4, 58.0 ps over flip-flops and SRAMs; 67 ps by sign-off's measure) | `make check-clock`, V3 | open |
| Power on the sustained workload | reported | 50.7 mW | V3, 782f474 | closed |
| Static IR drop per rail | 3% | 0.88% | V3, 782f474 | closed |
| Utilization at the floorplan | 53% | 53.09% | `make check-utilization`, V3 | closed |
| Scan shift through 16 chains | all bits | passes | `make scan-shift-sim`, V3 | closed |
| No control output unknown after reset | none | passes | `make xstate-sim`, V3 | closed |
| SLVT share | 28% | 11.0% of cells | `make check-slvt`, V3 | closed |
| Port budgets | as locked | met in both modes | V3, 782f474 | closed |
| Liberty models SS, TT, FF against extracted timing | 10 ps | setup and hold arcs within 0.6 ps; clock-to-output arcs up to 95.2, 58.8, 39.4 ps off | `make check-liberty` on V3 | open |
| Two-instance abutment, 20 ps between clock pins | met at SS and FF | setup +225.3, +548.9 ps; hold +299.0, +138.9 ps | `make check-abutment` on V3 | closed |

The design is one flat level, so flat timing across a hierarchy does not
apply to it.

The `rtl` check of the sign-off command leaves registers that synthesis
merged or recoded unpaired and then reports them as different: 33
`req_data` flip-flops that Yosys merged into `u_fetch_gen.win_open_data`,
the eight lanes' identical valid pipelines, which it kept once, and five
state machines that it recoded one-hot. The `equiv` check proves the
final netlist equal to the synthesized one. The item stays open with a
reason starting with `tool:`, and the project's own `make rtl-miter`
stands in for it: the RTL and the netlist run side by side under the
testbench, and every output but `scan_out` is compared at each cycle.

The cell count is 1.7 times the plan's estimate. Most of the excess is the
row fetch (window table, job and output queues, byte selectors) and the
GMC warp datapath, not the lanes, so lowering `LANES` would not bring the
count near 50,000, and the block-column order of this design ties one lane
to each column of an 8x8 block, so `LANES` is 8. The locked size limit is
100,000 cells, twice the specification's estimate. The measured count
passes that limit but would fail one drawn from the specification, so the
item stands in `signoff/pending`.

The final outline, fixed at RTL freeze from 53% starting utilization, is
152.010 um wide and 193.050 um tall, 29,345.5 um2, height over width 1.270
(run F1).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | Verilog of every unit, one module per file, top `tawny_mc` |
| `sim/` | Simulation models of the SRAM macro and the clock gate cell |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact reference model and the case generator |
| `tests/cases/` | Cases written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Flow settings and Tcl for synthesis, scan, floorplan, grid, placement, clock tree, routing and GDS |
| `scripts/` | Floorplan and scan check, the project's own sign-off checks, layout pictures |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, unit description, integration notes, review table, test plan |
| `runs/` | Table of runs and the record of each run that decided something |

## Tools

The project needs the `signoff` command installed on the machine; its
verdict is the project's sign-off, and only `SIGNOFF PASS` is signed off.
It also needs OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout and Python 3 with NumPy.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/tawny_mc.toml --only lock,design,bench,mutants,coverage`,
the flow through global and detailed placement, `signoff run --early` on
the placed database, and the floorplan and scan check. The checks read the
legalized placement, because keep-outs and the supplies of the buffers
that placement adds are final only after detailed placement. A clean clone of commit a498103 passed it in 28
minutes on 4 threads. Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized and scan-inserted netlist |
| `make floorplan` | Floorplan with SRAMs, pins, taps and power grid |
| `make place` | Placed database `build/flow/results/3_place.odb` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets held to the placed database |
| `make cts`, `make grt`, `make route`, `make final` | Clock tree with repair, global route, detailed route with the ECO stage, GDS |
| `make signoff` | GDS from a clean checkout, then `signoff run` and the project's own checks |
| `make own-checks` | Scan shift simulation, four-state reset simulation, RTL against the netlist under the testbench, utilization, clock insertion and skew, SLVT share, hand-off views with the Liberty and abutment checks |
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make eco` | ECO trial on the routed database (Vt swaps for the slew limit), not taken by the final stage |
| `make picture` | Density picture of the placed database |
| `python3 model/gen_cases.py` | Rewrites the cases in `tests/cases/` |

Each flow stage runs again only when the content of one of its inputs
changes. `build/` may be a link to a folder outside the checkout.
