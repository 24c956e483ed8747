# ============================================================================
# droute.mk  Detailed routing settings
# ============================================================================

# The router stops after this many passes, so that a run that does not
# converge still ends with a database and a violation report; what is left
# goes to the ECO stage
DETAILED_ROUTE_END_ITERATION = 20

TMC_DROUTE_VARS = DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION)
