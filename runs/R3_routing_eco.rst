.. ===========================================================================
.. R3_routing_eco.rst  Routing of the corrected RTL and the ECO stage
.. ===========================================================================

##############################################
Run R3: routing and the ECO on the routed block
##############################################

The RTL of commit 04ed92d (run E1) was taken from synthesis to GDS with
the placement of run P3 and the tree of run C3, on a new machine, every
stage from a clean build folder.

1 Global and detailed routing
=============================

Global routing (8 threads, 16 minutes with its repair) needed ten extra
iterations and ended without overflow::

   Total          3890017        965477           24.82%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 723333 um

Repair at global route inserted 194 buffers on 107 nets over the slew
margin and 320 hold buffers, leaving setup at -16.2 ps at SS on ten
``u_row_fetch.diff_x`` endpoints and hold at +12.0 ps at FF. Detailed
routing then ran on 12 threads (45 minutes, 32.5 GB)::

   [INFO DRT-0199]   Number of violations = 28425.
   [INFO DRT-0199]   Number of violations = 3211.
   [INFO DRT-0199]   Number of violations = 1691.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 560590 um.

The flow's extraction after the final stage gave +1.4 ps of setup at SS
and -2.4 ps of hold at FF on one endpoint,
``u_recon.mb_count[0]`` to ``u_apb_regs.status_hold_core[48]``, whose
capture clock arrives 66 ps after the launch at FF.

2 Sign-off before the ECO
=========================

A whole ``signoff run`` on that database (not the release run, stopped
once the checks below had reported) found the same hold miss, -2.44 ps
at FF in both modes, and 42 pins over the 320 ps transition limit at SS,
27 at TT and 44 at FF. They are the loads of two repair buffers from
placement: ``place10727`` (BUFx5, 66 loads in a 16 x 18 um box) and
``place11078`` (BUFx24, 108 scan-enable loads in ``u_row_fetch``).
Repair at placement and global route had met them on estimated wire.
Of the other checks that had reported, every one passed, ``lvs``,
``equiv``, ``crossings``, ``power``, ``clocks`` and ``sdc`` among them;
``rtl``, ``drc``, ``gatesim`` and the rest had not reported when the run
was stopped.

3 ECO stage
===========

flow/eco.tcl now runs between detailed routing and the final stage. It
chooses Vt swaps on extracted parasitics in one session and applies them
to a fresh copy of the routed database in another, so that the router's
patches stay (the fault of run V3). Besides the SLVT swaps of slew
drivers it now mends hold at FF: the cells of each data path under 3 ps,
from the endpoint back to the launching flip-flop, may take their slower
twin, and a swap is kept only where hold improves and setup at SS stays
at or above zero. Its first version kept the paths across swaps and
crashed in OpenSTA; paths are now read before any swap. ::

   u_apb_regs.status_hold_core[48]$_DFF_P_/D: u_recon.mb_count\[0\]$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
   u_apb_regs.status_hold_core[48]$_DFF_P_/D: -2.4 to 9.2 ps
   u_row_fetch.g_lane[2].u_lane.v2_scaled[9]$_SDFF_PN0_/SI: 0.7 to 10.8 ps
   hold: 2 cells swapped, 0 endpoints under 0 ps left

The slew swaps took both repair buffers to SLVT and left 40 pins over the
limit in the flow's extraction, since a stronger threshold cannot carry
66 and 108 loads. Those nets need splitting (section 4).

.. table:: Flow's extracted timing after the final stage

   =============  =========  ==========
   Figure         No ECO     ECO
   =============  =========  ==========
   Setup, SS      +1.4 ps    +1.4 ps
   Hold, FF       -2.4 ps    +3.3 ps
   Hold, SS       +14.8 ps   +23.5 ps
   =============  =========  ==========

4 Routing ECO trial
===================

After run V4, flow/eco_route.tcl (``make eco-route``, not taken by the
final stage) split the two nets on the ECO database: the loads, sorted
along the longer side of each net, go to groups of at most 24, each
behind a BUFx6f SLVT at its centre. The other cells stay locked while the
new buffers are legalized, and only the touched nets lose their wires
before incremental global and detailed routing::

   ECO route: place10727, 66 loads in 3 groups
   ECO route: place11078, 108 loads in 5 groups

The first try stopped in the legalizer (DPL-0033), because
``insert_buffer`` appends a number to each buffer name, so the new
buffers were not found by name and were locked with the rest; they are
now found by prefix. Incremental detailed routing then walked the whole
die on each pass, about 11 minutes a pass on 8 threads (29.8 GB), and
ended clean: 131, 16, 3 and 0 violations. The final stage now takes this
database (commit 3e29b51), and run V5 judged it: ``electrical`` passes.
