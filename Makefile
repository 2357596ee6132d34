# ============================================================================
# Makefile : build, test and sign-off targets of Sussexite-AGG
# ============================================================================
SHELL        := /bin/bash
export TMPDIR ?= /tmp

CONFIG        = signoff/sussexite_agg.toml
SIGNOFF_OUT   = build/signoff

.PHONY: ci bench function early signoff

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: function eco1_bench model-reference eco1_model_reference place early check_floorplan check_floorplan_bad_case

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
# Full sign-off: synthesis to GDS, ECOs included, then every check
# ----------------------------------------------------------------------------
# The block's sign-off run, its own checks and their bad cases, then ECO 1's
# sign-off run and own checks all run, and the target fails if any fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv for both.
signoff: final views eco1
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full; status=$$?; \
	$(MAKE) -k own_checks own_checks_bad_cases || status=1; \
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco1 || status=1; \
	$(MAKE) -k eco1_own_checks eco1_check_views eco1_clamp_mutants eco1_frozen_rtl_bench eco1_cones_bad_case || status=1; \
	exit $$status

include flow/flow.mk
include formal/model.mk
include scripts/checks.mk
include scripts/views.mk
include eco/eco1.mk
