# ============================================================================
# views.mk  Hand-off views and the checks on them
# ============================================================================

VIEWS          := build/views
VIEWS_OPENROAD := openroad -exit -no_splash -threads 2
VIEWS_STA      := sta -no_splash -exit -threads 2

.PHONY: views views-liberty views-layout check-liberty check-abutment

# Every view comes from one database, the latest routed or clock tree
# database or VIEWS_ODB, and the target fails while one is missing
VIEWS_NEEDED := tawny_mc.gds tawny_mc.lef tawny_mc.v tawny_mc_ss.lib tawny_mc_tt.lib \
                tawny_mc_ff.lib tawny_mc_func.sdc tawny_mc_shift.sdc

views:
	@mkdir -p $(VIEWS)
	rm -f $(VIEWS)/tawny_mc*
	$(MAKE) --no-print-directory views-liberty views-layout
	cp constraints/tawny_mc_func.sdc constraints/tawny_mc_shift.sdc $(VIEWS)/
	@ls -l $(VIEWS)
	@missing=""; \
	for file in $(VIEWS_NEEDED); do \
	    [ -s $(VIEWS)/$$file ] || missing="$$missing $$file"; \
	done; \
	[ -s $(VIEWS)/tawny_mc.spef ] || echo "views: no SPEF, the database has none"; \
	if [ -n "$$missing" ]; then echo "views: FAIL, missing$$missing"; exit 1; fi; \
	echo "views: PASS"

# ----------------------------------------------------------------------------
# Constraints for the models
# ----------------------------------------------------------------------------
# The functional constraints without drivers, loads and port budgets. A
# driving cell would add its own delay to every arc of its port, and the
# chip times its own drivers. An output load is the variable of the output
# tables, and a load in the constraints would also stay in the arrival the
# tables start from. Port delays play no part in a model.
$(VIEWS)/tawny_mc_views.sdc: constraints/tawny_mc_func.sdc scripts/views.mk
	@mkdir -p $(@D)
	@grep -q '^set_driving_cell .*\[all_inputs\]' $< || \
	    { echo "views: no set_driving_cell on all inputs in $<"; exit 1; }
	sed -e 's/^# tawny_mc_func\.sdc .*/# tawny_mc_views.sdc  Functional constraints for the Liberty models/' \
	    -e '/^set_driving_cell /d' \
	    -e '/^set_load /d' \
	    -e '/^set_input_delay /d' \
	    -e '/^set_output_delay /d' \
	    -e '/at_mean_arrival/d' \
	    -e '/^source .*sdc\.tcl/d' $< > $@
	@! grep -n 'driving_cell\|set_load\|_outside\|reference_pin' $@ || \
	    { echo "views: $@ still holds the lines above"; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Liberty, one corner a session
# ----------------------------------------------------------------------------
views-liberty: $(VIEWS)/tawny_mc_views.sdc
	for corner in SS TT FF; do \
	    VIEWS_CORNER=$$corner $(VIEWS_OPENROAD) scripts/write_liberty.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# LEF and netlist
# ----------------------------------------------------------------------------
views-layout:
	@mkdir -p $(VIEWS)
	$(VIEWS_OPENROAD) scripts/write_abstract.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Liberty in build/views, or VIEWS_LIB_DIR, against the latest database, or
# VIEWS_ODB, which must be the one the views came from; SS, TT and FF in turn
check-liberty:
	$(VIEWS_OPENROAD) scripts/check_liberty.tcl

# Two instances from the Liberty in build/views, or VIEWS_LIB_DIR, at SS
# and FF; ABUT_SKEW sets the offset between the clock pins (ps)
check-abutment:
	$(VIEWS_STA) scripts/check_abutment.tcl

# The pin map of the views against another release's LEF, OLD_LEF
.PHONY: compare-pins
compare-pins:
	@[ -n "$(OLD_LEF)" ] || { echo "compare-pins: give OLD_LEF, the LEF of the release to compare with"; exit 1; }
	python3 scripts/compare_lef_pins.py $(OLD_LEF) $(VIEWS)/tawny_mc.lef
