.. ===========================================================================
.. T1_flow_corrections.rst  Flow corrections tried on release 1.1's netlist
.. ===========================================================================

###################################################
Run T1: flow corrections on release 1.1's netlist
###################################################

Release 1.1 needed its routing ECO for three things that earlier stages
left behind (run V6). This run tried the corrections of commit 5eb4bde at
their own stages on release 1.1's synthesized netlist, from global
placement to global routing, with 8 threads, before the RTL of release 1.2
was frozen.

1 Fanout at placement
=====================

Repair at placement, after the tree and at global route now bounds the
fanout of every signal net to 32 (``TMC_MAX_FANOUT``). At placement this
repaired 572 fanout violations with 1,097 buffers::

   [INFO RSZ-0035] Found 572 fanout violations.
   [INFO RSZ-0038] Inserted 1097 buffers in 631 nets.

Global routing then found 2 fanout violations, where release 1.1 had
sixteen nets of 101 to 121 pins before detailed routing.

2 Clock tree
============

The tree stage moved the 2 registers that the tree builder left on
fourth-level nets to leaf nets of their own gate, and hung the SRAM clock
gates with the delay that their load adds below the leaf counted against
them. ``make check-clock`` on the tree stage's database (estimated wire, SS):

.. table:: Tree stage at SS, release 1.1's netlist

   ===========  ===========================  ===========================
   Figure       Run V6 (tree stage)          Run T1 (tree stage)
   ===========  ===========================  ===========================
   Insertion    335.1 ps                     325.2 ps
   Skew         58.0 ps over 16,292 sinks    44.6 ps over 16,292 sinks
   SRAM pins    287.8 to 308.1 ps            286.5 to 309.1 ps
   ===========  ===========================  ===========================

The register side of the tree still passes four delay buffers at its
root. The tree builder pads it to match the gated side: every gated
register sits below a leaf buffer, its clock gate and two more levels of
the gate's own tree (the 71 gates with more than 64 registers), so the
ungated registers need about 77 ps more to meet them at SS. Shortening
the gated side needs gates that drive their registers from the leaf
level, that is clock gates cloned near their registers, which this
release does not do.

3 Return-input delay cells
==========================

After hold repair at the tree stage, delay cells on return-input paths
whose estimated output slew at SS passes ``TMC_RETURN_SLEW_SS`` go to
faster twins. At 80 ps and at 50 ps the same 19 cells were swapped, with
estimated slews of up to 160.8 ps and hold left at 38 ps or more at their
endpoints. In run V6 the ECO swapped 153 such cells whose extracted slew
passed 100 ps; the three worst, 309.8 to 317.6 ps extracted, had been
estimated at 153.9 to 172.3 ps on V6's tree stage, so extraction about
doubles the estimate on these wires. After the swaps 31 delay cells of
any path stay above 150 ps of estimated output slew, against 203 on V6's
tree stage. The ECO step stays for those that extraction shows over
100 ps.

4 Global route
==============

Global routing ended without overflow, with 1.5% more wire than run V6.
Setup at SS was -92.5 ps against +0.1 ps, set by three paths from the
pass-through register to ``ref_out_data``::

   slow  setup WNS    -92.5 ps  TNS     -414.9 ps   hold WNS     26.2 ps
   fast  setup WNS    180.8 ps  TNS        0.0 ps   hold WNS      5.8 ps

The cells of these paths stand where they stood in run V6 and give
+128.9 ps against +114.3 ps on placement wire. Their global routes are
longer: the register's output net loads 24.3 fF against 18.3 fF and the
inverter after it 35.7 fF against 25.3 fF, so both switch at over 300 ps.
The timing repair at global route reported +0.02 ps before the last
incremental global route, which lengthened these nets again. The run was
not routed further; the release run is judged at the same stage.
