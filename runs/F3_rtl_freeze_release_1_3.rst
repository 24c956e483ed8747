.. ===========================================================================
.. F3_rtl_freeze_release_1_3.rst  RTL freeze of release 1.3
.. ===========================================================================

#############################
F3: RTL freeze of release 1.3
#############################

The RTL of release 1.3 is frozen at commit 2335cfc. Against release 1.2
(commit 02299a3) it adds the REVISION register at 0x01C in the APB
register file and the wrapper ``tmc_metal_tie``, which holds one TIEHIx1
and one TIELOx1 for each of the four bits of its metal field
(*Tawny-MC interface specification*, section 9). No other RTL file
changed, as ``git diff --stat 02299a3 2335cfc -- rtl sim design.json``
shows::

   design.json               |  1 +
   rtl/tmc_apb_regs.v        | 33 +++++++++++++++++++++++++++++++--
   rtl/tmc_metal_tie.v       | 32 ++++++++++++++++++++++++++++++++
   sim/TIEHIx1_ASAP7_75t_R.v | 15 +++++++++++++++
   sim/TIELOx1_ASAP7_75t_R.v | 15 +++++++++++++++

The outline, the pins, ``LANES`` = 8 and the clock are those of release
1.2. The spare cells are added by the flow after synthesis and are not
part of the RTL.

1 Cells
=======

The flow's flat synthesis in the release run gives 73,634 cells against
73,170 for release 1.2 (run V7), against the goal of at most 78,300. The
difference of 464 is more than the register adds. ABC's mapping of the
flat design moves with any change of its input, as the hierarchical
counts show: there the register file grows by 43 cells and the ties add
8, while two units with unchanged RTL move by 96 and 71 cells.

The hierarchical counts below come from ``make synth-units`` run on both
commits in this session with the same Yosys (0.69). The script that sums
them (``scripts/unit_cells.py``) took the cells of one parameter set of a
unit for all its copies, which counted the four synchronizers as 48 or
24 cells. It now sums every parameter set, and both columns use the
corrected script.

.. table:: Cells and flip-flops by unit, hierarchical synthesis

   ======================  ======  ===========  ===========  ==========  ==========
   Unit                    Copies  Cells 1.2    Cells 1.3    Flops 1.2   Flops 1.3
   ======================  ======  ===========  ===========  ==========  ==========
   lane                    8       3,355 each   3,355 each   546 each    546 each
   row fetch               1       19,446       19,446       3,854       3,854
   GMC warp                1       8,535        8,535        1,491       1,491
   reference capture       1       5,912        5,816        1,772       1,772
   vector decoder          1       5,163        5,163        1,268       1,268
   fetch generator         1       4,537        4,537        1,066       1,066
   reconstruction          1       2,721        2,792        559         559
   command parser          1       2,010        2,010        536         536
   residual buffer         1       1,060        1,060        340         340
   APB registers           1       760          803          232         232
   metal revision ties     4                    2 each
   clock gates             286     286          286
   synchronizers           6       42           42           14          14
   SRAM wrappers and top           10           10
   Total                           77,322       77,348       15,500      15,500
   ======================  ======  ===========  ===========  ==========  ==========

Run F2's table gives 3,644 cells for a lane of release 1.2 from an
earlier synthesis. The same RTL gives 3,355 here, so the lane rows of the
two records are not comparable with each other.

2 Function
==========

The bench changes only where REVISION is mapped and checked.
``git diff --stat 02299a3 2335cfc -- tb/tawny_mc_tb.sv`` gives 40 lines
added and one changed. The changed line is the first entry of the list of
unmapped addresses, which was 0x01C and is now 0x024. The added lines
declare the register's address and expected value, read REVISION after
the power-on reset, after each APB and asynchronous reset and at the end
of each case, and write all ones and all zeros to it, after which every
other register must keep its value and ``apb_irq`` must stay low. No
earlier check was removed or weakened.

.. code-block:: diff

   +  localparam logic [11:0] A_REVISION     = 12'h01C;
   +  localparam logic [7:0]  EXPECTED_RELEASE = 8'h13;
   +  localparam logic [3:0]  EXPECTED_METAL   = 4'd0;
   +  localparam logic [31:0] REVISION_VALUE   = {16'h0, EXPECTED_RELEASE, 4'h0, EXPECTED_METAL};
   +    check_revision("after reset");
   +    check_revision("apb_reset: after APB reset");
   +    check_revision("async_reset: after APB reset");
   +    check_revision("regs: REVISION reset");
   +    // REVISION is read-only, and writing it touches no other register
   -    unmapped[0] = 12'h01C;
   +    unmapped[0] = 12'h024;

The patches of metal revision 1 (``eco/metal_rev1``) set
``METAL_REVISION`` in the RTL and ``EXPECTED_METAL`` in the bench to 1.
With the bench patch alone the regs case fails on REVISION, and with both
it passes. The mutants that survived run V7 are answered in run M2: none
of the eight reaches the ports, so no test was added for them.
