.. ===========================================================================
.. README.rst  Table of flow runs
.. ===========================================================================

#############
Tawny-MC runs
#############

Every run that decided something has a record in this folder. Timing is
setup at the SS corner unless a column says otherwise; figures before the
clock tree use ideal clocks.

.. table:: Runs

   ===  ========  ============  =========  ==========  ==========  ========  =========  =============  ==========================
   Run  Commit    Stage         WNS (ps)   TNS (ps)    Hold (ps)   Overflow  DRC count  Area (um2)     Record
   ===  ========  ============  =========  ==========  ==========  ========  =========  =============  ==========================
   S1   c29f260   synthesis     n/a        n/a         n/a         n/a       n/a        9,240 (RVT)    trial count, below
   P1   c926301   placement     -177.4     -7,551      not run     not run   not run    13,738 cells   P1_first_placement.rst
   P2   ec20476   placement     -45.5      -337.5      not run     not run   not run    13,900 cells   P2_placement_after_fixes.rst
   C1a  269fc14   clock tree    -264.1     -39,460     -98.5 SS    n/a       n/a        stopped        C1_clock_tree.rst
   C1b  269fc14   clock tree    +0.3       0           -19.8 FF    n/a       n/a        16,831 design  C1_clock_tree.rst
   R1   269fc14   global route  -1.0       -1.8        +11.4 FF    0         n/a        16,879 design  R1_routing.rst
   R1   269fc14   detail route  not done   not done    not done    0         27,508 *   16,879 design  R1_routing.rst
   V1   d24835a   sign-off      not run    not run     not run     0         not run    16,879 design  V1_signoff_global_route.rst
   F1   b022220   floorplan     n/a        n/a         n/a         n/a       n/a        29,345.5 die   F1_rtl_freeze.rst
   C2   5f99fb4   clock tree    +0.2       0           +11.6 FF    n/a       n/a        94,951 cells   C2_scan_reorder.rst
   R2   fbab0df   global route  -0.5       -0.5        +12.0 FF    0         n/a        n/a            R2_routing.rst
   R2   fbab0df   detail route  +10.3 **   0           +2.8 FF **  0         0          16,360 design  R2_routing.rst
   V2   01b9441   sign-off      +10.3      0           +2.8 FF     0         0          13,982 cells   V2_signoff_routed.rst
   V3   782f474   sign-off      +10.3      0           +2.8 FF     0         18,264 #   13,982 cells   V3_signoff_eco.rst
   E1   04ed92d   rtl check     n/a        n/a         n/a         n/a       n/a        n/a            E1_rtl_check.rst
   P3   d4ed05a   placement     -51.9 ##   -1,056      not run     not run   not run    n/a            P3_ports_return_register.rst
   C3   c98ecdb   clock tree    +0.1       0           +11.8 FF    n/a       n/a        n/a            C3_clock_slew_hold_cells.rst
   R3   58ccee2   global route  -16.2      -99.8       +12.0 FF    0         n/a        n/a            R3_routing_eco.rst
   R3   58ccee2   detail route  +1.4 **    0           +3.3 FF **  0         0          n/a            R3_routing_eco.rst
   V4   58ccee2   sign-off      +1.4       0           +3.3 FF     0         0          13,996 cells   V4_signoff_release_candidate.rst
   V5   5ce0c88   sign-off      +1.4       0           +3.3 FF     0         0          13,997 cells   V5_signoff_release.rst
   C4   d4d9c0f   clock tree    -0.2       -0.2        +11.5 FF    n/a       n/a        n/a            C4_clock_balance.rst
   C4   d4d9c0f   global route  +0.1       0           +9.5 FF     0         n/a        n/a            C4_clock_balance.rst
   C4   c486519   detail route  +3.8 **    0           +4.8 FF **  0         0          n/a            C4_clock_balance.rst
   V6   c486519   sign-off      +3.8       0           +4.8 FF     0         0          14,031 cells   V6_signoff_release.rst
   A1   c486519   measurement   n/a        n/a         n/a         n/a       n/a        93,553 cells   A1_recovery_baseline.rst
   T1   5eb4bde   clock tree    -0.5       -1.0        +11.8 FF    n/a       n/a        n/a            T1_flow_corrections.rst
   T1   5eb4bde   global route  -92.5      -414.9      +5.8 FF     0         n/a        n/a            T1_flow_corrections.rst
   F2   96ea268   synthesis     n/a        n/a         n/a         n/a       n/a        73,498 cells   F2_rtl_freeze_release_1_2.rst
   V7a  05c8c64   clock tree    +0.4       0           +3.3 FF     n/a       n/a        n/a            V7_release_1_2.rst
   V7a  05c8c64   global route  -4.0       -4.0        +4.3 FF     0         n/a        n/a            V7_release_1_2.rst
   V7   02299a3   clock tree    -0.4       -0.7        +11.5 FF    n/a       n/a        n/a            V7_release_1_2.rst
   V7   02299a3   global route  -0.5       -0.7        +11.7 FF    0         n/a        n/a            V7_release_1_2.rst
   V7   02299a3   sign-off      +10.5      0           +6.5 FF     0         0          12,715 cells   V7_release_1_2.rst
   F3   2335cfc   synthesis     n/a        n/a         n/a         n/a       n/a        73,634 cells   F3_rtl_freeze_release_1_3.rst
   V8a  de6606e   placement     stopped    stopped     stopped     n/a       n/a        n/a            V8_release_1_3_attempt.rst
   V8   4993535   clock tree    -1.8       -5.0        +11.8 FF    n/a       n/a        n/a            V8_release_1_3_attempt.rst
   V8   4993535   global route  +0.1       0           +11.4 FF    0         n/a        n/a            V8_release_1_3_attempt.rst
   V8   4993535   sign-off      +12.0      0           +8.8 FF     0         0          12,885 cells   V8_release_1_3_attempt.rst
   Q1   711f4c8   metal change  +12.0      0           +8.8 FF     0         0          12,885 cells   Q1_metal_rev1_trial.rst
   V9   6c957fd   clock tree    -1.7       -2.3        +11.6 FF    n/a       n/a        n/a            V9_release_1_3.rst
   V9   6c957fd   global route  -1.0       -1.7        +12.0 FF    0         n/a        n/a            V9_release_1_3.rst
   V9a  a357d1e   sign-off      -7.0       -22.6       +5.2 FF     0         0          12,868 cells   V9_release_1_3.rst
   V9   dad3d88   sign-off      +9.6       0           +5.2 FF     0         0          12,868 cells   V9_release_1_3.rst
   ===  ========  ============  =========  ==========  ==========  ========  =========  =============  ==========================

Area is standard-cell area after synthesis; the SRAMs add 2,247 um2.
Rows A1, F2 and F3 give cell counts instead: A1 from the hierarchical
synthesis of release 1.1, F2 and F3 from the flow's synthesis of releases
1.2 and 1.3. Run V8a was stopped in placement for the revision ties'
floating supply pins, and run V8 ended in ``SIGNOFF FAIL`` on the port
registers' clock window. Run Q1 tried metal revision 1 on run V8's
database; its sign-off failed on the clock window that it keeps from run
V8, on a configuration fault in ``[frozen]`` and on its missing record
row.
Run V9, the release run of release 1.3 with the repaired RTL, shares its
stages up to detailed routing with V9a, whose sign-off failed on setup
at four endpoints that the routed ECO misread; V9 ran again from the ECO
with that mended and ended in ``SIGNOFF PASS``.
From the clock tree on, area is the design area that the flow reports
(standard cells, taps and SRAMs), and hold is the worst hold slack at the
corner named. The placed database of run P2 gives 15,251 um2 on that
count. The DRC count marked * is the detailed router's own count after
its first pass; the run did not end. Figures marked ** are the flow's
own extracted timing after detailed routing. From run V2 on, area is the
standard-cell area that sign-off reports, SRAMs aside. The DRC count
marked # comes from a database whose ECO dropped the router's patches
(run V3); the same routing without the ECO had none (run V2). The placed
figure marked ## is set by paths from the ``scan_en`` port to the moved
return register, which the flow drops from the tree on (run P3); run R3
gives the flow's extracted timing after its ECO stage.

Run S1 was a trial synthesis with Yosys and ABC at RVT SS before the units
were complete, to count cells. It gave 69,763 cells and 17,162 flip-flops
at ``LANES`` = 8. The flow's synthesis of the complete RTL (P1, P2) gives
85,000 to 87,000. A hierarchical trial synthesis of commit af160ed gives
3,386 cells for each lane out of 71,578 (*Tawny-MC block specification*, section 2),
so six lanes would still leave about 80,000 cells in the flow, and the
block-column processing of this design ties one lane to each column of an
8x8 block: ``LANES`` stays at 8, the value nearest 50,000 that the design
supports.
