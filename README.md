# Tawny-MC

Tawny-MC is the MPEG-2 and MPEG-4 Part 2 motion compensation unit of a
broadcast gateway SoC, hardened as one flat ASAP7 macro for 1.06 GHz that
the SoC places four times in a row. It takes macroblock commands and
residuals, rebuilds the motion vectors, fetches reference windows from the
memory fabric into eight 128x64 SRAMs, interpolates them in eight lanes
(MPEG-2 half-pel, MPEG-4 half-pel with rounding control, quarter-pel with
the 8-tap filter, GMC with one to three warping points) and writes
reconstructed 8-bit pixels.

![Placed layout, cell density](runs/img/place.png)

The picture shows cell density after placement (run P2 below): the SRAM
row in brown, the return pins on the west and east edges and the fabric
pins along the north edge.

## Status

The design has not been signed off. It has been taken from RTL through
placement, the clock tree with repair at SS and FF, and global routing
without overflow. Detailed routing did not converge (run R1: 27,508
violations after its first pass, mostly on M2 and M3), so no GDS exists
yet, and the one whole `signoff` run (V1) was made on the global-route
database. A tree with less spread, which removes most of the 12,607 hold
buffers, and wider routing on M4 and M5 are the next work. The RTL is
frozen at commit ec20476 (run F1). The table gives each target against the
figure measured so far, with the run and commit that produced it; the
figures in this README come from the commits named in the table.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench on RTL, 12 runs | all pass | 12 of 12 pass | `signoff --only bench`, 2b37c60 | closed |
| Cycles per bidirectional quarter-pel MB at 8 lanes | 256 | 186 | bench workload, 2b37c60 | closed |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | M1, 2b37c60 | closed; 5 survivors change no port |
| Coverage, lines and branches | 90% | passes | `signoff --only coverage`, 2b37c60 | closed |
| Standard cells | about 50,000 | 87,157 after synthesis | P2, ec20476 | open, see below |
| Placed setup WNS at SS, 0.943 ns | -47 ps | -45.5 ps | P2, ec20476 | closed |
| Setup at SS after the tree and repair | 0 ps | +0.3 ps, placement parasitics | C1b, 269fc14 | open until extraction |
| Hold at FF after the tree and repair | 0 ps | -19.8 ps, shift paths | C1b, 269fc14 | open |
| Setup and hold, every mode and corner, extracted | 0 ps | not run: no routed database | V1, d24835a | open |
| Gate-level bench on the synthesized netlist | all pass | 12 of 12 | V1, d24835a | closed |
| Gate-level bench on the final netlist | all pass | 0 of 12, at a wrong bench check since removed | V1, d24835a | open |
| Final netlist equal to the synthesized one | proved | proved | V1, d24835a | closed for that database |
| Final netlist against the RTL | equal | 33 outputs and 6,236 registers differ | V1, d24835a | open |
| Detailed routing | no violation | stopped with 27,508 after the first pass | R1, 269fc14 | open |
| Clock insertion at SS, FF | 350 ps | 365 ps, 235 ps | `make check-clock` on C1b | open |
| Clock skew at SS, FF, all sinks | 80 ps | 204 ps, 128 ps (80, 66 ps over flip-flops and SRAMs) | `make check-clock` on C1b | open |
| Utilization at the floorplan | 53% | 53.09% | `make check-utilization`, P2 | closed |
| Scan shift through 16 chains | all bits | passes | `make scan-shift-sim` on C1b | closed |
| No control output unknown after reset | none | passes | `make xstate-sim`, 2b37c60 | closed |
| SLVT share | 28% | 10.1% of cells | `make check-slvt` on C1b | closed until routing |
| Static IR drop per rail | 3% | not run | | open |
| Port budgets | as locked | constraints pass `signoff --early` | P2, ec20476 | open until timing |
| DRC, LVS, antennas | clean | not run | | open |
| Liberty models, abutment check | 10 ps, 20 ps skew | not built | | open |

Every miss stands in `signoff/pending` with its figure. The design is one
flat level, so flat timing across a hierarchy does not apply to it.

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
that placement adds are final only after detailed placement. It takes
about 35 minutes on 8 threads. Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized and scan-inserted netlist |
| `make floorplan` | Floorplan with SRAMs, pins, taps and power grid |
| `make place` | Placed database `build/flow/results/3_place.odb` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets held to the placed database |
| `make cts`, `make route`, `make final` | Clock tree with repair, routed database, GDS |
| `make signoff` | GDS from a clean checkout, then `signoff run` and the project's own checks |
| `make own-checks` | Scan shift simulation, four-state reset simulation, utilization, clock insertion and skew, SLVT share |
| `make picture` | Density picture of the placed database |
| `python3 model/gen_cases.py` | Rewrites the cases in `tests/cases/` |

Each flow stage runs again only when the content of one of its inputs
changes. `build/` may be a link to a folder outside the checkout.
