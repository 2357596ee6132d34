# ============================================================================
# Makefile : build, test and sign-off targets of Sussexite-AGG
# ============================================================================
SHELL        := /bin/bash
export TMPDIR ?= /tmp

CONFIG        = signoff/sussexite_agg.toml
SIGNOFF_OUT   = build/signoff

.PHONY: ci bench function early signoff clamp_mutants correction_mutants hand_mutants_bad_case

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: function model-reference place early check_floorplan check_floorplan_bad_case

# ----------------------------------------------------------------------------
# Function: design description, bench and mutants on the RTL
# ----------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# ----------------------------------------------------------------------------
# Constraints and taps on the placed database
# ----------------------------------------------------------------------------
early: place
	signoff run $(CONFIG) --early build/flow/3_place.odb --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------------
# Full sign-off: synthesis to GDS, then every check
# ----------------------------------------------------------------------------
# The block's sign-off run, its own checks and view checks with their bad
# cases, and the clamp and correction mutants all run, and the target fails
# if any fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: final views
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full; status=$$?; \
	$(MAKE) -k own_checks own_checks_bad_cases check_views views_bad_cases clamp_mutants correction_mutants || status=1; \
	exit $$status

# The bench's config_range run against hand mutants of the TIMEOUT and
# GRACE clamp, and its deadline run against hand mutants of the correction
# slots, which the sign-off draw may not hold
clamp_mutants:
	scripts/hand_mutants.sh clamp_mutants config_range build/checks/clamp_mutants

correction_mutants:
	scripts/hand_mutants.sh correction_mutants deadline build/checks/correction_mutants

# Bad case of the mutant script: the clamp mutants against the deadline run,
# which misses some of them, must fail it
hand_mutants_bad_case:
	@if scripts/hand_mutants.sh clamp_mutants deadline build/checks/hand_mutants_bad_case; then \
	  echo "FAIL hand_mutants_bad_case: the script passed on a run that misses clamp mutants"; exit 1; \
	else echo "PASS hand_mutants_bad_case: the script failed as it must"; fi

include flow/flow.mk
include formal/model.mk
include scripts/checks.mk
include scripts/views.mk
