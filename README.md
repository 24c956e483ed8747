# Tawny-MC

Tawny-MC is the MPEG-2 and MPEG-4 Part 2 motion compensation unit of a
broadcast gateway SoC, hardened as one flat ASAP7 macro for 1.06 GHz that
the SoC places four times in a row. It takes macroblock commands and
residuals, rebuilds the motion vectors, fetches reference windows from the
memory fabric into eight 128x64 SRAMs, interpolates them in eight lanes
(MPEG-2 half-pel, MPEG-4 half-pel with rounding control, quarter-pel with
the 8-tap filter, GMC with one to three warping points) and writes
reconstructed 8-bit pixels.

![Routed layout, cell density](runs/img/v9_route.png)

The picture shows cell density in the routed layout of run V9, fill and
decap cells left out: the SRAM row in brown, the return pins on the west
and east edges, the fabric pins along the north edge, and the return
pass-through register with the staging FIFOs as the dense band at the
bottom centre.

## Status

Release 1.3 is signed off, and it replaces release 1.2. Its release run
V9, `make signoff` from a clean checkout laid out as CI lays it out, with
an empty `build/`, an empty HOME and the Makefile's 12 threads, ended in
`SIGNOFF PASS` (28 checks passed, none open), and `signoff run --release`
on the same clone, with an output folder of its own, applied the release
bars and also ended in `SIGNOFF PASS` (29 checks passed, the record among
them, about 15 minutes).
The run started at commit 6c957fd and was fast-forwarded to dad3d88,
whose ECO script takes an endpoint's least slack over its path groups,
before the ECO stage ran again. Every stage up to detailed routing read
the same files at both commits, so the figures are those of dad3d88. The
own check `check-liberty` failed on a fault of its own, the block side of
an input's arcs read from too few paths, and passed on the same database
at 4801046, which changes only that script. Every other own check passed.
`signoff/pending` is empty. The figures in this README come from run V9
at commit dad3d88 unless the table names another run; the commits after
it change only documents and the `check-liberty` script.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Bench on RTL, 16 items | all pass | 16 of 16 | V9 | closed |
| Corner-case bench, 12 runs | all pass | 12 of 12 | V9 (coverage) | closed |
| Cycles per bidirectional quarter-pel MB at 8 lanes | 256 | 186 | V9 | closed |
| Mutants caught | 85%, 70% of the control set | 90.0%, 75.0% | V9 | closed |
| Coverage, lines and branches | 90% | 98.9%, 98.1% | V9 | closed |
| Cells after synthesis | goal 78,300 (release 1.2) | 73,177 | V9 | closed |
| Power on the sustained workload | goal 48.2 mW (release 1.2) | 47.05 mW | V9 | closed |
| Setup at SS, extracted, func and shift | 0 ps | +9.6 ps, +114.3 ps | V9 | closed |
| Hold at SS, TT, FF, extracted, both modes | 0 ps | +24.1, +15.6, +5.2 ps | V9 | closed |
| Gate-level bench, synthesized and final netlists | all pass | 24 of 24 | V9 | closed |
| Final netlist equal to the synthesized one (`equiv`) | proved | proved | V9 | closed |
| Final netlist against the RTL (`rtl`) | equal | 7 of 7 items | V9 | closed |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS passes | V9 | closed |
| Data transition | 320 ps | no pin over at SS, TT, FF (worst 312.9 ps at SS) | V9 | closed |
| Clock transition at TT | 60 ps | 32.3 ps | V9 | closed |
| Port registers within the clock window | 47.15 ps | 33.4 ps at SS | V9 | closed |
| Clock insertion at SS, FF | 350 ps | 323.6 ps, 223.1 ps | `make check-clock`, V9 | closed |
| Clock skew over the sinks at SS, FF | 80 ps | 63.9 ps, 54.7 ps | `make check-clock`, V9 | closed |
| Static IR drop per rail | 3% | 1.25% (8.77 mV) | V9 | closed |
| Starting utilization in the frozen core | at most 53% | 48.3% | `make check-utilization`, V9 | closed |
| Scan shift through 16 chains | all bits | 0 wrong bits | `make scan-shift-sim`, V9 | closed |
| No control output unknown after reset | none | passes | `make xstate-sim`, V9 | closed |
| Status handshake under core and APB resets | no reload during a transfer, no lost event, ages of interface section 9 | 55,538 and 50,253 checks pass | `make status-crossing-sim`, V9 | closed |
| RTL and final netlist side by side under the bench | equal | 12 of 12 runs | `make rtl-miter`, V9 | closed |
| SLVT share | 28% | 12.0% | `make check-slvt`, V9 | closed |
| Liberty models SS, TT, FF against extracted timing | 10 ps | every arc within 2.8 ps | `make check-liberty` at 4801046, V9 | closed |
| Two-instance abutment, 20 ps between clock pins | met at SS and FF | setup +60.5 ps, hold +193.2 ps at worst | `make check-abutment`, V9 | closed |
| Pins against release 1.2 | unchanged | size and all 902 pins equal | `make compare-pins`, V9 | closed |
| Spare cells | 1% of the gates, every register within 30 um of a spare flip-flop | 1.16%, 23.9 um | `make check-spares`, V9 | closed |
| Outline (locked goal) | 29,345 to 29,346 um2 | 29,345.5 um2 | V9 | closed |

The design is one flat level, so flat timing across a hierarchy does not
apply to it.

The aims that release 1.2 set for margin are not sign-off bars. Release
1.3 meets two of the four:

| Figure | Aim | Release 1.2 (V7) | Release 1.3 (V9) |
|---|---|---|---|
| Setup at SS, func | at least +10 ps | +10.5 ps | +9.6 ps, missed |
| Hold at FF | at least +10 ps | +6.5 ps | +5.2 ps, missed |
| Clock insertion at SS | at most 330 ps | 320.3 ps | 323.6 ps |
| Clock skew at SS | at most 70 ps | 55.7 ps | 63.9 ps |

Hold at FF is set by the scan path from
`u_gmc_warp.g_lanes[3].lane_pos_x[7]` to the scan pin of
`u_row_fetch.bank_words[1][1]`. The ECO's own extraction read +9.7 ps
at FF after its hold swaps, and the final report and sign-off read
+5.2 ps. The capture register hangs on `clknet_leaf_0_clk_core_regs`, the
leaf net to which the ECO moved the port register `quiet_count[6]`; the
ECO weighs a move against the moved register's own slacks, not those of
the other loads of the net that it joins. That is the likely cause, not
confirmed by a trial. Every input port is at least
+24.3 ps at FF (`make report-port-hold`). Setup at SS ends at +9.6 ps on
the reference capture's slot registers after the ECO's SLVT swaps.

## Release 1.3

Release 1.3 is the base release that takes metal-only changes. Against
release 1.2 it adds a read-only REVISION register at 0x01C, whose metal
field comes from four tie pairs, 1,056 spare cells in 48 clusters placed
by a flow stage of their own before global placement, and a scripted
metal-only change stage (`make metal`, `make metal-signoff`) with the
change list of metal revision 1 in `eco/metal_rev1/` (*Tawny-MC block
specification*, sections 7.5 and 7.6; integration notes, section 7). It
also repairs two faults that release 1.2 has:

- An averaged prediction (bidirectional or dual prime) came out wrong in
  one word when the output queue filled, because `pix_ready` or the
  residuals held it: the first prediction of a row wrote its samples
  into the head entry. The queue now reserves an entry at the first part
  of a row's record. The corner-case run `avg_backpressure` covers it.
- STATUS bits could be lost after a core reset or once a count had
  saturated, and a core reset could reload the status holding register
  while the register file sampled it. STATUS bits now follow events
  carried in the status word, and the core side of the status handshake
  is reset only with the register file (*Tawny-MC interface
  specification*, sections 2.2 and 9). The runs `status_events` at APB
  clocks of 5.0 and 13 ns and `make status-crossing-sim` cover it.

The clock, the outline and the pin map are those of release 1.2, and the
workload's cycles are unchanged.

| Figure | Release 1.2 (V7, 02299a3) | Release 1.3 (V9, dad3d88) |
|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` |
| Cells after synthesis | 73,170 | 73,177 |
| Placed standard cells, with spares | 81,532 | 82,874 |
| Power on the workload | 46.5 mW | 47.05 mW |
| Setup SS, hold FF | +10.5 ps, +6.5 ps | +9.6 ps, +5.2 ps |
| Input ports' hold at FF, worst | +6.5 ps (`scan_in[5]`) | +24.3 ps (`scan_in[15]`) |
| Insertion SS, skew SS (`check-clock`) | 320.3 ps, 55.7 ps | 323.6 ps, 63.9 ps |
| Clock transition at TT | 38.4 ps | 32.3 ps |
| Static IR drop | 0.77% | 1.25% |
| Starting utilization | 47.9% | 48.3% |
| Return wires over their shortest tree | not measured | median 0.2 um, max 64.7 um, 440 of 2,326 nets over 9.67 um |
| Return paths, worst setup SS and hold FF | not measured | +22.9 ps, +26.9 ps |

The first release run of release 1.3, V8 at commit 4993535, failed
sign-off on one port register outside the clock window, with 88.4 ps of
skew at SS from one late branch of the register tree. Run V9, with the
repaired RTL and so a new placement, did not show that branch, and its
routed ECO moved the one port register that lay 38.9 ps from the mean
(run V9, sections 1 and 4).

Release 1.3 is rebuilt from its own commit: a clean clone with `build/`
empty or a link to an empty folder, and `make signoff` at the Makefile's
12 threads. A clean clone of e07d4e8, which changes only documents and
the `check-liberty` script after dad3d88, laid out so with an empty HOME
ran every stage, sign-off and the own checks in 1 h 43 min (30.6 GB at
most) and ended in `SIGNOFF PASS` with 29 checks, its `record` check
finding all 18 figures of `runs/signoff.csv` unchanged, and every own
check passing with run V9's figures.

Open items of release 1.3:

| Item | State | Best figure and what limits it |
|---|---|---|
| Setup at SS, aim +10 ps | open | +9.6 ps after the ECO's swaps on the slot registers (run V9) |
| Hold at FF, aim +10 ps | open | +5.2 ps on an internal scan path; every input at least +24.3 ps (run V9) |
| Return wires of a known length | open | straight global routes cost the outputs' setup in a trial; the spread is reported (run V9, section 5) |
| Metal-only stage qualified by a whole sign-off run | open | not yet run on the signed-off release 1.3 database. On run V8's (run Q1): two nets rewired, base layers unchanged, LVS, DRC, `equiv` and the bench at revision 1 pass |

## Release 1.2

Release 1.2 is the layout of run V7 at commit 02299a3, signed off with
`SIGNOFF PASS` and `signoff run --release`, and every own check passing
(run V7). It drops into the place of release 1.1: same outline, pins and
clock. It is rebuilt from its own commit: a clean clone checked out at
02299a3, with `build/` empty or a link to an empty folder, and
`make signoff` at the Makefile's 12 threads. A clean clone of 947e085,
which changes only documents after 02299a3, laid out so ran every stage
in 1 h 54 min (30.6 GB at most) and gave run V7's figures to the last
digit. `make floorplan` in a clean clone of 02299a3 and `write_abstract`
on its floorplan database (`VIEWS_ODB`) write the LEF against which
`make compare-pins OLD_LEF=...` compared release 1.3.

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
priority beside the 12-thread detailed routing of run Q1, and one of
a357d1e in 19.1 minutes on 3 and 3 threads at low priority beside the
12-thread sign-off of run V9a. A clean clone of 9df6180 with an empty HOME
passed it in 13.0 minutes with the default counts on an otherwise idle
machine. The flow pins 12 threads (`NUM_CORES` in the Makefile); a run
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
| `make own-checks` | Scan shift simulation, four-state reset simulation, status handshake simulation under resets (`make status-crossing-sim`), RTL against the netlist under the testbench, utilization, clock insertion and skew, SLVT share, spare cells, hand-off views with the Liberty and abutment checks |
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
