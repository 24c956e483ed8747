# ============================================================================
# Makefile  Tawny-MC flow from RTL to GDS and sign-off
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 12

BUILD   := build/flow
RESULTS := $(BUILD)/results
STAMPS  := $(BUILD)/stamps
CONFIG  := flow/config.mk
BACKEND := flow/backend.mk
SIGNOFF := signoff/tawny_mc.toml

# The platform sets its own list, so the flow takes this one from here.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RTL := $(if $(strip $(TMC_VERILOG_FILES)),$(TMC_VERILOG_FILES),\
        $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))

# Stages from the clock tree on read backend.mk, which adds the corners
# and the stage settings to config.mk
ORFS      = $(call orfs,$(CONFIG))
ORFS_BACK = $(call orfs,$(BACKEND))
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
        DESIGN_CONFIG=$(CURDIR)/$(1) \
        WORK_HOME=$(CURDIR)/$(BUILD) \
        RESULTS_DIR=$(CURDIR)/$(RESULTS) \
        LOG_DIR=$(CURDIR)/$(BUILD)/logs \
        REPORTS_DIR=$(CURDIR)/$(BUILD)/reports \
        OBJECTS_DIR=$(CURDIR)/$(BUILD)/objects \
        NUM_CORES=$(NUM_CORES) \
        DONT_USE_CELLS='$(DONT_USE)'

export TMPDIR ?= /tmp

.PHONY: all synth synth-units floorplan place cts grt route eco final signoff gp early check-floorplan picture ci clean report-return-wires report-port-hold FORCE
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again only when the content of one of its inputs changes:
# each stamp is rewritten, and so gets a new time, only when the checksums
# of its inputs differ from the last run.
define stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha1sum $(2) $(3); echo '$(DONT_USE)'; } > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

# ----------------------------------------------------------------------------
# Synthesis and scan
# ----------------------------------------------------------------------------
$(eval $(call stamp,1_2_yosys,$(RTL) design.json flow/synth.tcl $(CONFIG) flow/synth.mk,$(wildcard rtl/*.vh)))
$(RESULTS)/1_2_yosys.v: $(STAMPS)/1_2_yosys.sum
	$(ORFS) do-yosys-canonicalize do-yosys
	cp $@ $(RESULTS)/1_synth.v

$(eval $(call stamp,1_synth,$(RESULTS)/1_2_yosys.v flow/scan_insert.tcl flow/synth.mk constraints/tawny_mc_func.sdc))
$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth.sum
	$(ORFS) do-1_synth

synth: $(RESULTS)/1_synth.odb

# Cells of each unit: the same synthesis with the hierarchy kept, in a
# build folder of its own (flow/synth_units.tcl)
UNITS ?= build/units
synth-units:
	@mkdir -p $(UNITS)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(CONFIG) \
	    WORK_HOME=$(CURDIR)/$(UNITS) RESULTS_DIR=$(CURDIR)/$(UNITS)/results \
	    LOG_DIR=$(CURDIR)/$(UNITS)/logs REPORTS_DIR=$(CURDIR)/$(UNITS)/reports \
	    OBJECTS_DIR=$(CURDIR)/$(UNITS)/objects NUM_CORES=$(NUM_CORES) \
	    DONT_USE_CELLS='$(DONT_USE)' SYNTH_SCRIPT=$(CURDIR)/flow/synth_units.tcl \
	    do-yosys-canonicalize do-yosys
	python3 scripts/unit_cells.py $(UNITS)/reports/synth_units_stat.txt

# ----------------------------------------------------------------------------
# Floorplan, SRAMs, taps and power grid
# ----------------------------------------------------------------------------
$(eval $(call stamp,2_1_floorplan,$(RESULTS)/1_synth.odb constraints/tawny_mc_func.sdc flow/floorplan.tcl flow/pins.tcl flow/floorplan.mk))
$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.sum
	$(ORFS) do-2_1_floorplan

$(eval $(call stamp,2_2_floorplan_macro,$(RESULTS)/2_1_floorplan.odb flow/macros.tcl flow/floorplan.mk))
$(RESULTS)/2_2_floorplan_macro.odb: $(STAMPS)/2_2_floorplan_macro.sum
	$(ORFS) do-2_2_floorplan_macro

$(eval $(call stamp,2_3_floorplan_tapcell,$(RESULTS)/2_2_floorplan_macro.odb flow/floorplan.mk))
$(RESULTS)/2_3_floorplan_tapcell.odb: $(STAMPS)/2_3_floorplan_tapcell.sum
	$(ORFS) do-2_3_floorplan_tapcell

$(eval $(call stamp,2_4_floorplan_pdn,$(RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl))
$(RESULTS)/2_4_floorplan_pdn.odb: $(STAMPS)/2_4_floorplan_pdn.sum
	$(ORFS) do-2_4_floorplan_pdn

# Spare cells and the metal revision ties, placed on the power grid's
# floorplan ahead of placement (flow/spares.tcl). ORFS would copy the
# grid's database to 2_floorplan.odb, which placement reads, so the spare
# stage's database takes its place.
$(eval $(call stamp,2_5_floorplan_spares,$(RESULTS)/2_4_floorplan_pdn.odb flow/spares.tcl flow/floorplan.mk))
$(RESULTS)/2_floorplan.odb: $(STAMPS)/2_5_floorplan_spares.sum
	rm -f $(RESULTS)/2_5_floorplan_spares.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spares.tcl RUN_LOG_NAME_STEM=2_5_floorplan_spares
	test -f $(RESULTS)/2_5_floorplan_spares.odb
	cp $(RESULTS)/2_5_floorplan_spares.odb $@
	$(ORFS) do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(eval $(call stamp,3_2_place_iop,$(RESULTS)/2_floorplan.odb flow/place.mk))
$(RESULTS)/3_2_place_iop.odb: $(STAMPS)/3_2_place_iop.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop

$(eval $(call stamp,3_3_place_gp,$(RESULTS)/3_2_place_iop.odb flow/scan_stitch.tcl flow/place.mk))
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/3_3_place_gp.sum
	$(ORFS) do-3_3_place_gp

$(eval $(call stamp,3_4_place_resized,$(RESULTS)/3_3_place_gp.odb flow/place.mk flow/place_resize.tcl))
$(RESULTS)/3_4_place_resized.odb: $(STAMPS)/3_4_place_resized.sum
	$(ORFS) do-3_4_place_resized

$(eval $(call stamp,3_5_place_dp,$(RESULTS)/3_4_place_resized.odb flow/place_post.tcl flow/place.mk))
$(RESULTS)/3_place.odb: $(STAMPS)/3_5_place_dp.sum
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

place: $(RESULTS)/3_place.odb

gp: $(RESULTS)/3_3_place_gp.odb

# ----------------------------------------------------------------------------
# Clock tree and repair at SS and FF
# ----------------------------------------------------------------------------
BACKEND_FILES := $(CONFIG) $(BACKEND) flow/timing_report.tcl constraints/tawny_mc_func.sdc

$(eval $(call stamp,4_cts,$(RESULTS)/3_place.odb $(BACKEND_FILES) flow/cts.mk flow/cts.tcl flow/cts_post.tcl flow/clock_balance.tcl flow/vt_swaps.tcl flow/scan_reorder.tcl))
$(RESULTS)/4_cts.odb: $(STAMPS)/4_cts.sum
	$(ORFS_BACK) do-cts

cts: $(RESULTS)/4_cts.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
$(eval $(call stamp,5_1_grt,$(RESULTS)/4_cts.odb $(BACKEND_FILES) flow/route.mk flow/route.tcl flow/route_post.tcl))
$(RESULTS)/5_1_grt.odb: $(STAMPS)/5_1_grt.sum
	$(ORFS_BACK) do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

include flow/droute.mk

$(eval $(call stamp,5_route,$(RESULTS)/5_1_grt.odb $(BACKEND_FILES) flow/route.mk flow/droute.mk))
$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/5_route.sum
	$(ORFS_BACK) $(TMC_DROUTE_VARS) do-5_2_route do-5_3_fillcell

# ECO on the routed database: Vt swaps for the slew limit and for hold
# at FF (flow/eco.tcl), chosen on extracted parasitics in one session and
# applied to a fresh copy of the routed database in another, since
# extraction drops the router's patches (run V3).
$(eval $(call stamp,5_4_eco,$(RESULTS)/5_3_fillcell.odb $(BACKEND_FILES) flow/eco.tcl flow/clock_balance.tcl flow/vt_swaps.tcl))
$(RESULTS)/5_4_eco.odb: $(STAMPS)/5_4_eco.sum
	rm -f $@
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc
	TMC_ECO_STEP=choose $(ORFS_BACK) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_choose
	TMC_ECO_STEP=apply $(ORFS_BACK) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
	test -f $@

# Nets that the swaps leave over the slew limit are split, and only the
# touched nets are routed again (flow/eco_route.tcl, run R3)
$(eval $(call stamp,5_5_eco_route,$(RESULTS)/5_4_eco.odb $(BACKEND_FILES) flow/route.mk flow/eco_route.tcl))
$(RESULTS)/5_5_eco_route.odb: $(STAMPS)/5_5_eco_route.sum
	rm -f $@ $(BUILD)/objects/5_5_eco_reroute.txt
	for attempt in 1 2 3 4; do \
	    $(ORFS_BACK) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route_$$attempt; \
	    [ -f $@ ] && break; \
	    grep -q 'pins without an access point' $(BUILD)/logs/5_5_eco_route_$$attempt.log || exit 1; \
	done
	test -f $@

eco: $(RESULTS)/5_5_eco_route.odb

$(eval $(call stamp,5_route_copy,$(RESULTS)/5_5_eco_route.odb))
$(RESULTS)/5_route.odb: $(STAMPS)/5_route_copy.sum
	cp $(RESULTS)/5_5_eco_route.odb $@
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc

route: $(RESULTS)/5_route.odb

# ----------------------------------------------------------------------------
# Fill, final report and GDS
# ----------------------------------------------------------------------------
$(eval $(call stamp,6_final,$(RESULTS)/5_route.odb $(BACKEND_FILES) flow/final.mk flow/final.tcl))
$(RESULTS)/6_final.gds: $(STAMPS)/6_final.sum
	$(ORFS_BACK) do-finish
	$(ORFS_BACK) do-gds

final: $(RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The project's own checks run even when the sign-off command fails, and
# the target then fails with it.
# The own checks are called through SUBMAKE, not $(MAKE), so that make -n
# prints this recipe instead of running it.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that
# moves the main figures.
SUBMAKE = $(MAKE)
SIGNOFF_FLAGS ?=
# The own checks read the flow's database and its extraction, not the
# command's reports, so they run beside it; their log follows its verdict.
OWN_LOG := $(BUILD)/own_checks.log

signoff: final
	$(SUBMAKE) --no-print-directory own-checks > $(OWN_LOG) 2>&1 & own=$$!; \
	signoff run $(SIGNOFF) -j $(NUM_CORES) $(SIGNOFF_FLAGS); status=$$?; \
	wait $$own || status=1; \
	echo "== own checks"; cat $(OWN_LOG); \
	exit $$status

# Return wires: routed length over the shortest tree and the slack of every
# return path, at global route and at sign-off, against the aim of routes of
# known length. Fails only when a net or path cannot be measured.
report-return-wires:
	@status=0; for stage in grt final; do \
	    RETURN_STAGE=$$stage $(ORFS_BACK) run RUN_SCRIPT=$(CURDIR)/scripts/report_return_wires.tcl \
	        RUN_LOG_NAME_STEM=return_wires_$$stage > /dev/null; \
	    log=$(BUILD)/logs/return_wires_$$stage.log; \
	    sed -n '/^report_return_wires: stage/,$$p' $$log; \
	    grep -q '^report_return_wires: PASS' $$log || status=1; \
	done; exit $$status

# Hold at FF of every input port on the tree stage's database and on the
# final one, against the aim of +10 ps. Fails only when a stage cannot be
# measured.
report-port-hold:
	@for stage in cts final; do \
	    PORT_HOLD_STAGE=$$stage $(ORFS_BACK) run RUN_SCRIPT=$(CURDIR)/scripts/report_port_hold.tcl \
	        RUN_LOG_NAME_STEM=port_hold_$$stage > /dev/null; \
	    log=$(BUILD)/logs/port_hold_$$stage.log; \
	    sed -n '/^report_port_hold: stage/,$$p' $$log; \
	    grep -q '^report_port_hold: PASS' $$log || exit 1; \
	done; \
	python3 scripts/compare_port_hold.py $(BUILD)/reports/port_hold_cts.txt $(BUILD)/reports/port_hold_final.txt 10

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The placed database to check
CHECK_ODB ?= $(RESULTS)/3_place.odb

early: $(CHECK_ODB)
	signoff run $(SIGNOFF) --early $(CHECK_ODB)

check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) CHECK_CONFIG=$(CONFIG) \
	    openroad -exit -no_splash scripts/check_floorplan.tcl

# CI checks the legalized placement: keep-outs and the supplies of the
# buffers that placement adds are only final after detailed placement.
# The entry checks run beside the flow in a folder of their own, and their
# log is printed once both have ended.
CI_CHECK_CORES ?= 9
CI_ENTRY       := build/signoff/entry

ci:
	@mkdir -p $(CI_ENTRY)
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(CI_CHECK_CORES) \
	    --out $(CI_ENTRY) > $(CI_ENTRY).log 2>&1 & entry=$$!; \
	status=0; \
	{ $(MAKE) place && $(MAKE) early && $(MAKE) check-floorplan; } || status=1; \
	wait $$entry || status=1; \
	echo "== entry checks"; cat $(CI_ENTRY).log; \
	exit $$status

# The project's own sign-off scripts
-include scripts/own_checks.mk

# Hand-off views and the checks on them
-include scripts/views.mk

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(BUILD)/%.png: $(RESULTS)/%.odb scripts/layout_dump.tcl scripts/layout_picture.py
	PICTURE_ODB=$< PICTURE_TXT=$(BUILD)/$*.boxes \
	    openroad -exit -no_splash scripts/layout_dump.tcl
	python3 scripts/layout_picture.py $(BUILD)/$*.boxes $@

picture: $(BUILD)/3_place.png

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)

# Metal-only changes on the routed database
include flow/metal.mk
