.. ===========================================================================
.. R2_routing.rst  Global and detailed routing of run C2
.. ===========================================================================

#########################
Run R2: routing of run C2
#########################

The database of run C2 (scan chains reordered, 5,812 hold buffers) was
routed on M2 to M7 with the clock on M5 to M7, global routing on 8 threads
(``make grt``) and detailed routing on 12 (``make route``).

1 Global route
==============

Two trials did not converge and were stopped. Both came out of the
congestion reports of the tool's extra iterations.

The first kept the adjustments that run R1 had set for detailed routing
(0.40 on M2, 0.30 on M3). It overflowed by about 40 tracks in the
south-west corner, where the return bus enters, and did not clear the
overflow in 15 minutes::

   comment: capacity:22 usage:24 overflow:2
   bbox = (7.9800, 3.9900) - (8.5500, 4.5600) on Layer -

That corner holds 882 hold buffers and 163 input buffers within 12 um of
the pins, since the ``ref_in`` inputs have a -20 ps hold budget against
the mean clock arrival, and their capture registers are clocked about
50 ps after that mean (243 ps against 192 ps at FF). A region adjustment
only lowers capacity further, so M2 went back to the platform's 0.25.

The second trial then overflowed by up to 185 tracks in single gcells
along root nets of gated branches, which carry the tree builder's
non-default rule::

   srcs: net:clknet_0_u_row_fetch.g_table\[7\].entry_clk
   comment: capacity:18 usage:200 overflow:182

flow/route.tcl now takes the rule off the 510 clock nets that had it
before global routing. The third trial overflowed by 14 tracks in the
same corner at the first pass and cleared it in its extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              644541        240723           37.35%             0 /  0 /  0
   M3              860824        392401           45.58%             0 /  0 /  0
   M4              717048        101574           14.17%             0 /  0 /  0
   M5              710216        110517           15.56%             0 /  0 /  0
   Total          3890061        896965           23.06%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 680264 um

Repair at global route found 299 setup endpoints at SS (-12.0 ps, TNS
-31.2 ns with global-route parasitics) and added 30 setup and 251 hold
buffers. The stage took 27 minutes, 11 of them in pin access.

.. table:: Timing at global route

   ==============================  =================  =================
   Item                            R1                 R2
   ==============================  =================  =================
   Setup WNS, TNS at SS            -1.0 ps, -1.8 ps   -0.5 ps, -0.5 ps
   Hold WNS at SS                  +19.2 ps           +25.9 ps
   Hold WNS at FF                  +11.4 ps           +12.0 ps
   ==============================  =================  =================

2 Detailed route
================

Detailed routing (``make route``, at most 20 passes, flow/droute.mk) took
85 minutes on 12 threads at up to 32 GB, 11 of them in pin access. The
first pass left about as many violations as in run R1, mostly end-of-line
keep-outs and shorts on M2, and the second cleared most of them::

   [INFO DRT-0199]   Number of violations = 26659.
   [INFO DRT-0199]   Number of violations = 3135.
   [INFO DRT-0199]   Number of violations = 1787.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The first pass took 24 minutes, against 65 minutes on 8 threads for the
database of run C1b with 6,800 more cells. Antenna checking found no
violation, and 114,268 fill and decap cells were placed::

   [INFO ANT-0002] Found 0 net violations.
   Design area 16360 um^2 57% utilization.
   Total wire length = 521386 um.
   Total number of vias = 940524.

No ECO was needed for routing violations.
