.. ===========================================================================
.. V1_signoff_global_route.rst  Whole sign-off run on the global-route database
.. ===========================================================================

##############################################
Run V1: sign-off of the global-route database
##############################################

Detailed routing of run R1 had not ended, so the whole sign-off run was
made on the global-route database to find the faults that do not need
routed wires. A scratch copy of signoff/tawny_mc.toml named
``5_1_grt.odb`` as the layout and a GDS that does not exist, and
``signoff run`` ran every check on 2 cores in 32 minutes. Its verdict::

   SIGNOFF FAIL tawny_mc_grt (not signed off): 10 passed; failed: gatesim, rtl, structure,
   crossings, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
   electrical, sdc, constrained, exceptions, record; not applicable: frozen, antenna,
   rebuilt, levels, faults

1 Results
=========

The table lists each check that did not pass, with the tool's figure.

.. table:: Checks that failed in run V1

   ===========  ==================================================================
   Check        Result
   ===========  ==================================================================
   routing      102,193 of 102,209 signal nets open, as expected without
                detailed routing
   drc, lvs     not run: no GDS
   timing       parasitics, corners, slack, clocks, electrical, sdc,
                constrained and exceptions not run: extraction found no
                routed net
   gatesim      12 of 24 items: every run fails on the final netlist at the
                bench's check that ``scan_out`` is low in functional mode
                (``fffe`` at 39.1 ns), since the stitched chains drive it;
                every run passes on the synthesised netlist
   power, ir    not run: the workload fails on the final netlist as above
   rtl          33 of 416 outputs (``req_data[8]`` and up), 6,236 of 16,675
                registers and 8 SRAM ``ren_in`` pins differ from the RTL,
                while equiv proves the final netlist equal to the
                synthesised one
   structure    10 constant outputs (``req_data[7:0]``, ``req_data[45:44]``)
                and 16 unread inputs (``apb_pwdata[31:16]``) not listed
   crossings    136 crossings of the two handshakes not listed
   grid         1,212 supply pins of cells added by repair at global route
                on no net
   record       no row in runs/signoff.csv
   ===========  ==================================================================

Lock, design, bench, coverage, mutants, size, equiv, placement and macros
passed.

2 Fixes
=======

The configuration now lists the reserved request bits and the unused
write data under ``[[allow]]``, both as the interface specification
defines them, and the handshake requests, acknowledges and holding
registers under ``[[crossing]]``. A second run of structure and
crossings alone on the same database passed structure (7 of 7) and left
one crossing item::

   fail synchroniser/u_apb_regs.config_request: ... stage 1 of 2
   (u_apb_regs.u_config_sync_core.stage_first[0]) must feed one flip-flop of its own
   clock and nothing else, and feeds scan_out[2], u_apb_regs.u_config_sync_core.stage_second[0]

Chain 2 of this database ends on that first stage. The stitcher's fix of
run F1 applies from the next placement. The grid item is expected to
clear on the final database, whose report runs ``global_connect``.

3 Open
======

The bench's ``scan_out`` check makes every gate-level run fail once the
chains are stitched, which also stops power and IR drop. Either the
bench holds that check to the RTL, or the chain outputs are gated with
``scan_en``. The rtl differences need a look at the synthesis, since the
layout keeps the synthesised logic. Every open item is in
signoff/pending.
