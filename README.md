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

The picture shows cell density in the routed layout of run V7, fill and
decap cells left out: the SRAM row in brown, the return pins on the west
and east edges, the fabric pins along the north edge, and the return
pass-through register with the staging FIFOs as the dense band at the
bottom centre.

## Status

Release 1.2 is signed off, and it stays the signed-off release while
release 1.3 is not (see below). Its release run V7, one `make signoff` from a
clean checkout laid out as CI lays it out, with an empty `build/` and the
Makefile's 12 threads, ended in `SIGNOFF PASS` (28 checks passed, none
open), and every one of the project's own checks passed. The run started
at commit ad9ac85 and was fast-forwarded during detailed routing to commit
02299a3, which changes only the ECO's margins; every earlier stage read
the same files at both commits, so the figures are those of 02299a3 (run
V7). `signoff run --release` on the same clone, with an output folder of
its own, applied the release bars and also ended in `SIGNOFF PASS` (29
checks passed, the record among them, about 18 minutes).
`signoff/pending` is empty. The figures in this README come from run V7
unless the table names another run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Bench on RTL, 16 items | all pass | 16 of 16 | V7 | closed |
| Corner-case bench, 9 runs | all pass | 9 of 9 | V7 (coverage) | closed |
| Cycles per bidirectional quarter-pel MB at 8 lanes | 256 | 186 | V7 | closed |
| Mutants caught | 85%, 70% of the control set | 90.0%, 75.0% | V7 | closed |
| Coverage, lines and branches | 90% | 98.5%, 97.3% | V7 | closed |
| Cells after synthesis | goal 78,300 (release 1.2) | 73,170 (86,995 in release 1.1) | V7 | closed |
| Power on the sustained workload | goal 48.2 mW (release 1.2) | 46.5 mW (clock 8.8, SRAMs 21.5) | V7 | closed |
| Setup at SS, extracted, func and shift | 0 ps | +10.5 ps, +127.5 ps | V7 | closed |
| Hold at SS, TT, FF, extracted, both modes | 0 ps | +19.7, +14.1, +6.5 ps | V7 | closed |
| Gate-level bench, synthesized and final netlists | all pass | 24 of 24 | V7 | closed |
| Final netlist equal to the synthesized one (`equiv`) | proved | proved | V7 | closed |
| Final netlist against the RTL (`rtl`) | equal | 7 of 7 items | V7 | closed |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS passes | V7 | closed |
| Data transition | 320 ps | no pin over at SS, TT, FF | V7 | closed |
| Clock transition at TT | 60 ps | 38.4 ps | V7 | closed |
| Port registers within the clock window | as locked | met | V7 | closed |
| Clock insertion at SS, FF | 350 ps | 320.3 ps, 216.0 ps | `make check-clock`, V7 | closed |
| Clock skew over the sinks at SS, FF | 80 ps | 55.7 ps, 48.5 ps | `make check-clock`, V7 | closed |
| Static IR drop per rail | 3% | 0.77% (5.37 mV) | V7 | closed |
| Starting utilization in the frozen core | at most 53% | 47.9% | `make check-utilization`, V7 | closed, see below |
| Scan shift through 16 chains | all bits | 0 wrong bits | `make scan-shift-sim`, V7 | closed |
| No control output unknown after reset | none | passes | `make xstate-sim`, V7 | closed |
| RTL and final netlist side by side under the bench | equal | 12 of 12 runs | `make rtl-miter`, V7 | closed |
| SLVT share | 28% | 13.7% | `make check-slvt`, V7 | closed |
| Liberty models SS, TT, FF against extracted timing | 10 ps | every arc within 3.0 ps | `make check-liberty`, V7 | closed |
| Two-instance abutment, 20 ps between clock pins | met at SS and FF | setup +140.2 ps, hold +155.5 ps at worst | `make check-abutment`, V7 | closed |
| Pins against release 1.1 | unchanged | size and all 902 pins equal | `make compare-pins`, V7 | closed |
| Outline (locked goal) | 29,345 to 29,346 um2 | 29,345.5 um2 | V7 | closed |

The design is one flat level, so flat timing across a hierarchy does not
apply to it.

Release 1.2 spends what the recovery freed on margin. Its aims are not
sign-off bars, and three of the four are met:

| Figure | Aim | Release 1.1 (V6) | Release 1.2 (V7) |
|---|---|---|---|
| Setup at SS, func | at least +10 ps | +3.8 ps | +10.5 ps |
| Hold at FF | at least +10 ps | +4.8 ps | +6.5 ps, missed |
| Clock insertion at SS | at most 330 ps | 341.4 ps | 320.3 ps |
| Clock skew at SS | at most 70 ps | 73.4 ps | 55.7 ps |

Hold at FF stays at +6.5 ps, set by the path from the scan input
`scan_in[5]` to the scan pin of `u_ref_capture.stale_q`. The ECO's hold
step works with slower twins of the same layout, and no swap on that path
raised its slack; a layout ECO with delay cells would be needed (run V7).

The releases compare as follows:

| Figure | Release 1.1 (V6, c486519) | Release 1.2 (V7, 02299a3) |
|---|---|---|
| Standard cells after synthesis | 86,995 | 73,170 |
| Cells of a hierarchical synthesis | 93,553 | 79,503 (run F2) |
| Placed standard cells | 93,944 | 81,532 |
| Standard-cell area | 14,031.0 um2 | 12,714.6 um2 |
| Utilization with the SRAMs | 57.4% | 52.8% |
| Flip-flops behind a clock gate | 85% | 92% |
| Power on the workload | 50.7 mW | 46.5 mW |
| Clock power (sign-off's split) | 9.9 mW | 8.8 mW |
| Wire | 559,606 um | 523,372 um |
| Setup SS, hold FF, insertion SS, skew SS | +3.8 ps, +4.8 ps, 341.4 ps, 73.4 ps | +10.5 ps, +6.5 ps, 320.3 ps, 55.7 ps |

The cells came out of the row fetch (one alignment per row for the 16 byte
selects, decoded crossbar and queue reads, a job queue of 2, shared GMC
position units), the GMC warp (a 40-bit datapath that still holds every
value of its input fields) and the lanes (shared filter sums), and 570
flip-flops of five units went behind clock gates (*Tawny-MC unit-level
description*, section 5; runs A1 and F2). The plan was reviewed before the
RTL changed (*Tawny-MC design review*, rows 26 to 34); the review found
that release 1.1 predicted Cr wrongly for a chroma window far to the
right of the picture (row 26), which release 1.2 fixes and the new
corner-case run `cr_right_edge` covers. The GMC run takes 0.05% more
cycles and the stalls run 0.6% more; the workload's 186 cycles are
unchanged, and no target covers the other runs (run F2).

The flow now makes at their own stages the corrections that release 1.1
left to its routing ECO: repair bounds every fanout to 32, the tree stage
moves registers off inner tree nets and swaps return-input delay cells that
drive long wires, and the ECO of run V7 moved no register and split no net
(runs T1 and V7).

The outline is that of release 1.1, fixed at its RTL freeze from 53%
starting utilization: 152.010 um wide and 193.050 um tall, 29,345.5 um2,
height over width 1.270 (run F1). With fewer cells, release 1.2 starts at
47.9% in it; the floorplan and utilization checks hold the core to the
frozen size and the start to at most 53%.

## Release 1.3, not signed off

Release 1.3 is the base release that takes metal-only changes. It adds a
read-only REVISION register at 0x01C, whose metal field comes from four
tie pairs (commit 2335cfc, RTL freeze in run F3), 1,056 spare cells in 48
clusters placed by a flow stage of their own before global placement,
and a scripted metal-only change stage (`make metal`, `make
metal-signoff`) with the change list of metal revision 1 in
`eco/metal_rev1/` (*Tawny-MC block specification*, sections 7.5 and 7.6;
integration notes, section 7). The function apart from REVISION, the
clock, the outline and the pin map are those of release 1.2.

Its first release run, V8 at commit 4993535 (a clean clone, an empty
`build/` and HOME, 12 threads, one commit throughout), ended in
`SIGNOFF FAIL`, so `signoff run --release` was not run. Sign-off's
`clocks` check found one port register,
`u_fetch_gen.quiet_count[11]`, 52.1 ps from the port registers' mean
clock arrival at SS against 47.15 ps, and the own check `check-clock`
found 88.4 ps of skew over the sinks at SS against 80 ps. Every other
sign-off check and own check passed. The tree of that run was built with
the spare flip-flops among its sinks, and its insertion at SS went from
320.3 ps (run V7) to 346.3 ps. Building the tree without the spare
flip-flops gave the same estimate, so they are not the cause. The latest
sinks and the late port register hang below one branch of the register
tree whose buffers sit under the return band, routed 220.9 um for a
bounding box of 87.3 um, and they arrive 19 to 42 ps later than
estimated while the median sink arrives 21.5 ps earlier; that detour is
the leading suspect, not yet confirmed. The routed ECO now moves
a port register that lies outside the window (run V8, section 6); no
release run has been made with that change.

| Figure | Release 1.2 (V7, 02299a3) | Release 1.3 candidate (V8, 4993535) |
|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL` (clocks: port register window) |
| Cells after synthesis | 73,170 | 73,626 |
| Placed standard cells, with spares | 81,532 | 83,063 |
| Placed standard cells, without spares | 81,532 | 82,007 |
| Power on the workload | 46.5 mW | 47.1 mW (spares 0.19 mW) |
| Setup SS, hold FF | +10.5 ps, +6.5 ps | +12.0 ps, +8.8 ps |
| Input ports' hold at FF, worst | +6.5 ps (`scan_in[5]`) | +11.4 ps (`ref_in_data[250]`) |
| Insertion SS, skew SS (`check-clock`) | 320.3 ps, 55.7 ps | 346.3 ps, 88.4 ps (limit 80) |
| Starting utilization | 47.9% | 48.4% |
| Return wires over their shortest tree | not measured | median 0.2 um, max 130.5 um, 474 of 2,307 nets over 9.17 um |
| Return paths, worst setup SS and hold FF | not measured | +26.3 ps, +11.4 ps |
| Pins against release 1.2 | | size and all 902 pins equal |

The metal-only stage has not yet been qualified by a whole sign-off run
on a signed-off database of release 1.3. Open items of release 1.3:

| Item | State | Best figure and what limits it |
|---|---|---|
| Sign-off of release 1.3 | open | run V8: `clocks` fails on one port register, 52.1 ps from the mean (47.15) |
| Clock skew over the sinks at SS | open | 88.4 ps against 80 (run V8); the routed tree arrives later than its estimate, cause not found |
| Clock insertion at SS, aim 330 ps | open | 346.3 ps (run V8) |
| Hold at FF, aim +10 ps | open | +8.8 ps on an internal scan path; every input at least +11.4 ps (run V8) |
| Return wires of a known length | open | straight global routes cost the outputs' setup in a trial; the spread is reported (run V8, section 5) |
| Metal-only stage qualified by a whole sign-off run | open | needs a signed-off release 1.3 database. On run V8's (run Q1): two nets rewired, base layers unchanged, LVS, DRC, `equiv` and the bench at revision 1 pass; fails the clock window kept from V8 and the missing record row |

## Release 1.2

Release 1.2 is the layout of run V7 at commit 02299a3, signed off by the
release run above, and it drops into the place of release 1.1: same
outline, pins and clock, same function under the locked bench. It contains
the RTL with its specification, reference model, the locked testbench and
a corner-case bench, the flow from RTL to GDS with both ECO stages, the
sign-off configuration with the locked limits and the release's goals, the
project's own checks, the hand-off views that `make views` builds (GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) and the integration
notes (`doc/integration.rst`, with run V7's figures).

Release 1.2 is rebuilt from its own commit: a clean clone checked out at
02299a3, with `build/` empty or a link to an empty folder, and
`make signoff` at the Makefile's 12 threads. A clean clone of 947e085,
which changes only documents after 02299a3, laid out so ran every stage
in 1 h 54 min (30.6 GB at most) and gave run V7's figures to the last
digit. `make views` in that clone then writes the release's LEF, against
which `make compare-pins OLD_LEF=...` compares a later release.

## Release 1.1

Release 1.1 is the layout of run V6 at commit c486519, signed off with
`SIGNOFF PASS` and every own check passing. It is rebuilt from its own
commit: a clean clone of c486519, laid out as CI lays it out, with an
empty `build/` and `make signoff` at that commit's Makefile's 8 threads,
rebuilt every stage in 4 h 48 min and gave run V6's figures to the last
digit. Release 1.0 was the layout of run V5 at commit 5ce0c88, not signed
off because the clock insertion and skew at SS missed.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | Verilog of every unit, one module per file, top `tawny_mc` |
| `sim/` | Simulation models of the SRAM macro and the clock gate cell |
| `tb/` | Self-checking top-level testbench, locked, and the corner-case bench |
| `model/` | Bit-exact reference model and the case generators |
| `tests/cases/` | Cases written by `model/gen_cases.py` (locked) and `model/gen_extra_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Flow settings and Tcl for synthesis, scan, floorplan, grid, placement, clock tree, routing and GDS |
| `scripts/` | Floorplan and scan check, the project's own sign-off checks, layout pictures |
| `signoff/` | Sign-off configurations (the block and metal revision 1) and the locked limits |
| `eco/` | Change lists and RTL and bench patches of metal-only changes |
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
clone of commit ad8ad62 with an empty HOME passed `.ci/run` in 13.9
minutes with these counts on an otherwise idle machine, and one of
02299a3 in 15.8 minutes on 3 and 3 threads beside the detailed routing of
run V7. A clean clone of 711f4c8, which adds the spare stage to the
placement that CI runs, passed in 47.7 minutes on 3 and 3 threads at low
priority beside the 12-thread detailed routing of run Q1. The flow pins 12 threads (`NUM_CORES` in the Makefile); a run
repeats exactly only at the same count. Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized and scan-inserted netlist |
| `make synth-units` | Cells and flip-flops of each unit from a synthesis with the hierarchy kept |
| `make floorplan` | Floorplan with SRAMs, pins, taps and power grid |
| `make place` | Placed database `build/flow/results/3_place.odb` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets held to the placed database |
| `make cts`, `make grt`, `make route`, `make final` | Clock tree with repair, global route, detailed route with the ECO stage, GDS |
| `make signoff` | GDS from a clean checkout, then `signoff run` and the project's own checks |
| `make own-checks` | Scan shift simulation, four-state reset simulation, RTL against the netlist under the testbench, utilization, clock insertion and skew, SLVT share, spare cells, hand-off views with the Liberty and abutment checks |
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make eco` | ECO stages on the routed database: Vt swaps for the slew limit and for hold at FF, clock moves of registers on inner tree nets and of port registers outside the clock window, then the split of nets still over the slew limit with incremental routing |
| `make compare-pins OLD_LEF=...` | Size and every pin of the built LEF view against another release's |
| `make picture` | Density picture of the placed database |
| `make check-spares` | Spare clusters and revision ties on the latest database against the spare stage's list |
| `make report-port-hold` | Hold at FF of every input on the tree stage's and the final database |
| `make report-return-wires` | Return wires' routed length over their shortest tree and the return paths' slack, at global route and final |
| `make metal`, `make metal-signoff` | Metal-only change `METAL_ECO` (default `metal_rev1`) on the routed base, in `build/metal`, and its sign-off |
| `python3 model/gen_cases.py` | Rewrites the locked cases in `tests/cases/` |
| `python3 model/gen_extra_cases.py` | Rewrites the corner cases in `tests/cases/` |
| `python3 scripts/unit_power.py --power ... --report ...` | Sign-off's workload power split by unit and kind |

Each flow stage runs again only when the content of one of its inputs
changes. `build/` may be a link to a folder outside the checkout.
