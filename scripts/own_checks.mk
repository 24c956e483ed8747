# ============================================================================
# own_checks.mk  Project checks beside the sign-off command
# ============================================================================

OWN_CHECKS := scan-shift-sim xstate-sim status-crossing-sim rtl-miter check-utilization check-clock \
              check-slvt check-spares views check-liberty check-abutment
OPENROAD   := openroad -exit -no_splash -threads 3

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, and the target fails if any of them failed. The RTL
# miter, the longest, runs beside the others and its log follows theirs.
MITER_LOG := build/rtl_miter.log

own-checks:
	@mkdir -p build; failed=""; \
	$(MAKE) --no-print-directory rtl-miter > $(MITER_LOG) 2>&1 & miter=$$!; \
	for check in $(filter-out rtl-miter,$(OWN_CHECKS)); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait $$miter || failed="$$failed rtl-miter"; \
	echo "== rtl-miter"; cat $(MITER_LOG); \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Latest database of the flow, or SCAN_ODB
scan-shift-sim:
	scripts/scan_shift_sim.sh

xstate-sim:
	scripts/xstate_sim.sh

# Status handshake of the register file under core and APB resets, at
# clk_apb 5.0 and 13.1 ns; STATUS_RTL names another rtl folder
status-crossing-sim:
	scripts/status_crossing_sim.sh

# Latest database of the flow, MITER_ODB, or the netlist in MITER_NETLIST
rtl-miter:
	scripts/rtl_miter.sh

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# 2_floorplan.odb, or UTIL_ODB
check-utilization:
	$(OPENROAD) scripts/check_utilization.tcl

# Latest database with a clock tree, or CLOCK_ODB; SS and FF in turn
check-clock:
	$(OPENROAD) scripts/check_clock.tcl

# Latest database, or SLVT_ODB
check-slvt:
	$(OPENROAD) scripts/check_slvt.tcl

# Latest database, or SPARES_ODB, against the spare stage's list
check-spares:
	$(OPENROAD) scripts/check_spares.tcl
