# ============================================================================
# metal.mk  Metal-only change on the routed database of the base
# ============================================================================

METAL_ECO     ?= metal_rev1
METAL_BUILD   ?= build/metal
METAL_BASE    ?= $(RESULTS)/6_final.odb
METAL_SIGNOFF ?= signoff/tawny_mc_$(METAL_ECO).toml
METAL_DIR     ?= eco/$(METAL_ECO)

METAL_SYNTH   := $(METAL_BUILD)/synth
METAL_RESULTS := $(METAL_BUILD)/results
METAL_PATCHES := $(sort $(wildcard $(METAL_DIR)/*.patch))

metal_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
        DESIGN_CONFIG=$(CURDIR)/$(1) \
        WORK_HOME=$(CURDIR)/$(2) \
        RESULTS_DIR=$(CURDIR)/$(3) \
        LOG_DIR=$(CURDIR)/$(2)/logs \
        REPORTS_DIR=$(CURDIR)/$(2)/reports \
        OBJECTS_DIR=$(CURDIR)/$(2)/objects \
        NUM_CORES=$(NUM_CORES) \
        DONT_USE_CELLS='$(DONT_USE)'

.PHONY: metal metal-sources metal-synth metal-eco metal-final metal-views metal-own-checks metal-signoff

metal: metal-synth metal-final metal-views

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# RTL and bench changes of the ECO are patches, applied to copies of rtl/,
# sim/, tb/ and design.json. The copy of design.json names the copies.
$(METAL_BUILD)/design.json: design.json $(wildcard rtl/* sim/* tb/*) $(METAL_PATCHES)
	@[ -f $(METAL_DIR)/changes.tcl ] || { echo "metal: no change list $(METAL_DIR)/changes.tcl"; exit 1; }
	rm -rf $(METAL_BUILD)/rtl $(METAL_BUILD)/sim $(METAL_BUILD)/tb $@
	mkdir -p $(METAL_BUILD)
	cp -a rtl sim tb $(METAL_BUILD)/
	cp design.json $@.base
	for patch in $(abspath $(METAL_PATCHES)); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(METAL_BUILD) -i $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	    prefix = sys.argv[1]; \
	    move = lambda item: {key: move(value) for key, value in item.items()} if isinstance(item, dict) \
	        else [move(value) for value in item] if isinstance(item, list) \
	        else prefix + "/" + item if isinstance(item, str) and item.split("/")[0] in ("rtl", "sim", "tb") \
	        else item; \
	    json.dump(move(json.load(open(sys.argv[2]))), open(sys.argv[3], "w"), indent=2)' \
	    $(METAL_BUILD) $@.base $@
	rm -f $@.base
	@echo "metal: $(words $(METAL_PATCHES)) patches applied in $(METAL_BUILD)"

metal-sources: $(METAL_BUILD)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The netlist that equiv compares the changed layout with
$(METAL_SYNTH)/1_synth.v: $(METAL_BUILD)/design.json flow/synth.tcl $(CONFIG) flow/synth.mk
	rm -f $@ $(METAL_SYNTH)/1_2_yosys.v
	files=$$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
	    $< $(CURDIR)) || exit 1; \
	$(call metal_orfs,$(CONFIG),$(METAL_SYNTH),$(METAL_SYNTH)) \
	    TMC_VERILOG_FILES="$$files" VERILOG_INCLUDE_DIRS=$(CURDIR)/$(METAL_BUILD)/rtl \
	    do-yosys-canonicalize do-yosys
	cp $(METAL_SYNTH)/1_2_yosys.v $@

metal-synth: $(METAL_SYNTH)/1_synth.v

# ----------------------------------------------------------------------------
# Change on a copy of the base, final report and GDS
# ----------------------------------------------------------------------------
# The script writes its database only once every change and check has
# passed
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_BASE) $(METAL_DIR)/changes.tcl flow/metal_eco.tcl $(BACKEND_FILES)
	rm -f $@
	mkdir -p $(METAL_RESULTS)
	cp $(METAL_BASE) $(METAL_RESULTS)/6_0_base.odb
	cp $(basename $(METAL_BASE)).sdc $(METAL_RESULTS)/6_0_base.sdc
	rm -f $(METAL_BUILD)/objects/6_0_metal_reroute.txt
	for attempt in 1 2 3 4; do \
	    METAL_CHANGES=$(abspath $(METAL_DIR))/changes.tcl \
	        $(call metal_orfs,$(BACKEND),$(METAL_BUILD),$(METAL_RESULTS)) \
	        run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_$$attempt; \
	    [ -f $@ ] && break; \
	    grep -q 'pins without an access point' $(METAL_BUILD)/logs/6_0_metal_$$attempt.log || exit 1; \
	done
	test -f $@

metal-eco: $(METAL_RESULTS)/6_1_fill.odb

# The flow's final report and GDS, without its fill step: the base's fill
# is kept as it is
$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb flow/final.tcl flow/final.mk
	rm -f $(METAL_RESULTS)/6_final.* $(METAL_RESULTS)/6_1_merged.gds
	cp $(METAL_RESULTS)/6_0_base.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_RESULTS)/6_0_base.sdc $(METAL_RESULTS)/6_final.sdc
	$(call metal_orfs,$(BACKEND),$(METAL_BUILD),$(METAL_RESULTS)) do-6_report
	for file in odb def v spef; do test -f $(METAL_RESULTS)/6_final.$$file || exit 1; done
	$(call metal_orfs,$(BACKEND),$(METAL_BUILD),$(METAL_RESULTS)) do-gds
	test -f $@

metal-final: $(METAL_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The view scripts write to build/views under the working directory, so
# they run from a folder of links whose build/views is the metal build's.
METAL_ROOT := $(METAL_BUILD)/root

metal-views: $(METAL_RESULTS)/6_final.gds
	rm -rf $(METAL_ROOT)
	mkdir -p $(METAL_ROOT)/build $(METAL_BUILD)/views
	for item in Makefile constraints flow scripts; do ln -s $(CURDIR)/$$item $(METAL_ROOT)/$$item; done
	ln -s $(CURDIR)/$(METAL_BUILD)/views $(METAL_ROOT)/build/views
	$(MAKE) --no-print-directory -C $(METAL_ROOT) views check-liberty \
	    VIEWS_ODB=$(CURDIR)/$(METAL_RESULTS)/6_final.odb

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The project's own checks that read a database or a source list run on
# the metal build beside the sign-off command, as in the main sign-off.
# The scan chains are the base's, since no cell moves.
METAL_ODB  := $(METAL_RESULTS)/6_final.odb
METAL_OWN  := $(METAL_BUILD)/own
METAL_LOG  := $(METAL_BUILD)/own_checks.log

metal-own-checks:
	@mkdir -p $(METAL_OWN); failed=""; \
	SCAN_ODB=$(METAL_ODB) SCAN_CHAINS=$(dir $(METAL_BASE))scan_chains.txt SCAN_WORK=$(METAL_OWN)/scan_shift \
	    scripts/scan_shift_sim.sh || failed="$$failed scan-shift-sim"; \
	XSTATE_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(METAL_BUILD)/design.json"))["files"]))')" \
	    XSTATE_WORK=$(METAL_OWN)/xstate scripts/xstate_sim.sh || failed="$$failed xstate-sim"; \
	CLOCK_ODB=$(METAL_ODB) $(OPENROAD) scripts/check_clock.tcl || failed="$$failed check-clock"; \
	SLVT_ODB=$(METAL_ODB) $(OPENROAD) scripts/check_slvt.tcl || failed="$$failed check-slvt"; \
	VIEWS_LIB_DIR=$(METAL_BUILD)/views VIEWS_LEF=$(METAL_BUILD)/views/tawny_mc.lef \
	    $(VIEWS_STA) scripts/check_abutment.tcl || failed="$$failed check-abutment"; \
	if [ -n "$$failed" ]; then echo "metal own checks: FAIL:$$failed"; exit 1; fi; \
	echo "metal own checks: PASS"

metal-signoff: metal
	$(SUBMAKE) --no-print-directory metal-own-checks > $(METAL_LOG) 2>&1 & own=$$!; \
	signoff run $(METAL_SIGNOFF) -j $(NUM_CORES) $(SIGNOFF_FLAGS); status=$$?; \
	wait $$own || status=1; \
	echo "== metal own checks"; cat $(METAL_LOG); \
	exit $$status
