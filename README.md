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

The picture shows cell density in the routed layout of run V6, fill and
decap cells left out: the SRAM row in brown, the return pins on the west
and east edges, the fabric pins along the north edge, and the return
pass-through register with the staging FIFOs as the dense band at the
bottom centre.

## Status

The block is signed off. The release run V6, one `make signoff` from a
clean checkout of commit c486519 laid out as CI lays it out, ended in
`SIGNOFF PASS` (28 checks passed, none open), and every one of the
project's own checks passed. `signoff/pending` is empty. The figures in
this README come from run V6 unless the table names another run. The RTL
changed once after the freeze of run F1, at commit 04ed92d, for the
reason given in run E1.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Bench on RTL, 16 items | all pass | 16 of 16 | V6 | closed |
| Cycles per bidirectional quarter-pel MB at 8 lanes | 256 | 186 | V6 | closed |
| Mutants caught | 85%, 70% of the control set | 93.3%, 85.0% | V6 | closed |
| Coverage, lines and branches | 90% | 98.6%, 97.4% | V6 | closed |
| Cells: first estimate, planned, measured | about 50,000; 87,157 planned at `LANES` = 8 | 86,995 after synthesis, 93,944 placed | V6 | closed, see below |
| Setup at SS, extracted, func and shift | 0 ps | +3.8 ps, +141.5 ps | V6 | closed |
| Hold at SS, TT, FF, extracted, both modes | 0 ps | +23.7, +16.1, +4.8 ps | V6 | closed |
| Gate-level bench, synthesized and final netlists | all pass | 24 of 24 | V6 | closed |
| Final netlist equal to the synthesized one (`equiv`) | proved | proved | V6 | closed |
| Final netlist against the RTL (`rtl`) | equal | 7 of 7 items | V6 | closed |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS passes | V6 | closed |
| Data transition | 320 ps | no pin over at SS, TT, FF (24, 22 and 40 pins over in run V4) | V6 | closed |
| A buffer at each output port that switches | all | all, `scan_out` included | V6 | closed |
| Clock transition at TT | 60 ps | 44.8 ps | V6 | closed |
| Port registers within the clock window | as locked | met | V6 | closed |
| Clock insertion at SS, FF | 350 ps | 341.4 ps, 234.2 ps (368.8 ps at SS in run V5) | `make check-clock`, V6 | closed |
| Clock skew over the sinks at SS, FF | 80 ps | 73.4 ps, 59.1 ps (117.2 ps at SS in run V5) | `make check-clock`, V6 | closed |
| Power on the sustained workload | reported | 50.7 mW (clock 9.9, SRAMs 21.5) | V6 | closed |
| Static IR drop per rail | 3% | 1.22% (8.52 mV) | V6 | closed |
| Utilization at the floorplan | 53% | passes | `make check-utilization`, V6 | closed |
| Scan shift through 16 chains | all bits | 0 wrong bits | `make scan-shift-sim`, V6 | closed |
| No control output unknown after reset | none | passes | `make xstate-sim`, V6 | closed |
| RTL and final netlist side by side under the bench | equal | 12 of 12 runs | `make rtl-miter`, V6 | closed |
| SLVT share | 28% | 10.3% | `make check-slvt`, V6 | closed |
| Liberty models SS, TT, FF against extracted timing | 10 ps | every arc within 3.0 ps | `make check-liberty`, V6 | closed |
| Two-instance abutment, 20 ps between clock pins | met at SS and FF | setup +73.0 ps, hold +188.1 ps at worst | `make check-abutment`, V6 | closed |
| Outline (locked goal) | 29,345 to 29,346 um2 | 29,345.5 um2 | V6 | closed |

The design is one flat level, so flat timing across a hierarchy does not
apply to it.

Clock insertion and skew missed at SS up to run V5 (368.8 ps and
117.2 ps). The tree builder's latency balancer had padded gated branches
with delay buffers that overshot by up to 70 ps at SS, and the SRAM
clock gates followed the late registers near them. Three attempts were
made: a clock port without the BUFx4 driver, which sign-off's `sdc`
check rejected, and larger sink clusters, which gave a later tree (both
run C3); then run C4, which takes out the delay buffers that overshoot,
hangs the SRAM clock gates on leaf nets, and moves, on the routed
layout, the four registers that the tree builder had left on inner nets
to leaf nets. The margins are thin: 8.6 ps on insertion and 6.6 ps on
skew at SS. The ECO also swaps one setup path cell and 153 return-input
delay cells that drove long wires to faster twins of the same layout;
without the latter, the two-instance check missed at SS by 8.9 ps (run
C4).

The data transitions that left run V4 open were the loads of two buffers
that repair added at placement, with 66 and 108 loads. Repair at
placement and global route met their slew on estimated wire with 20% of
the limit in hand, but routed on M2 and M3 the far loads saw up to
351 ps at FF. The routing ECO stage now splits such nets after the Vt
swaps and routes only the touched nets again (run R3).

The cell count is 1.7 times the first estimate, which was made before
any synthesis. The planned size is now the trial synthesis count at
`LANES` = 8 (*Tawny-MC block specification*, section 2), where the reason
for each unit over its estimate is given: the excess lies in the row
fetch and the GMC warp, not in the lanes, and the block-column order
ties one lane to each column of an 8x8 block, so `LANES` stays at 8. The
size check of sign-off, set to twice the first estimate, passes.

The final outline, fixed at RTL freeze from 53% starting utilization, is
152.010 um wide and 193.050 um tall, 29,345.5 um2, height over width
1.270 (run F1).

## Release 1.1

Release 1.1 is the layout of run V6 at commit c486519, judged by the
release run above: `SIGNOFF PASS` from the command and every own check
passing, so the block is signed off. It contains the RTL with its
specification, reference model and testbench, the flow from RTL to GDS
with both ECO stages, the sign-off configuration with the locked limits,
the project's own checks, the hand-off views that `make views` builds
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) and the
integration notes (`doc/integration.rst`). `signoff run
signoff/tawny_mc.toml --release`, run on the same clone after the
verdict with an output folder of its own, applied the release bars and
also ended in `SIGNOFF PASS` (29 checks passed, the record among them,
23.3 minutes).

Release 1.0 was the layout of run V5 at commit 5ce0c88: `SIGNOFF PASS`
from the command (and from `--release`), and not signed off, since the
clock insertion and skew at SS missed.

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
that placement adds are final only after detailed placement. The entry
checks run beside the flow, on 9 threads, and the flow on 6. A clean
clone of commit 62c3b61 with an empty HOME passed `.ci/run` in 16.8
minutes, beside a 10-thread sign-off run. Other targets:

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
| `make eco` | ECO stages on the routed database: Vt swaps for the slew limit and for hold at FF, then the split of nets still over the slew limit with incremental routing |
| `make picture` | Density picture of the placed database |
| `python3 model/gen_cases.py` | Rewrites the cases in `tests/cases/` |

Each flow stage runs again only when the content of one of its inputs
changes. `build/` may be a link to a folder outside the checkout.
