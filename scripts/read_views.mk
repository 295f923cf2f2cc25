# =============================================================================
# read_views.mk : read-back of the hand-off views
# =============================================================================

PYTHON ?= $(or $(PYTHON_EXE),python3)

READBACK_DIR     := build/readback
READBACK_BAD_DIR := $(READBACK_DIR)/bad
READBACK_TOOL    ?= $(EXTRACTOR)
READBACK_CORNERS ?= SS,TT,FF

# Sessions run READBACK_JOBS at a time and share READBACK_THREADS.
READBACK_THREADS ?= 3
READBACK_JOBS    ?= 3

# Die of the top (Sevan-SPC integration notes, section 1)
READBACK_OUTLINE ?= 579.960 307.260

# The revisions that have been handed off. The LEFs of every later folder
# are compared with the first's. READBACK_SOURCE gives the views that the
# bad cases are made from.
HANDOFF_DIRS    ?= $(wildcard build/handoff build/final/handoff build/base11/handoff build/final11/handoff)
READBACK_SOURCE ?= $(firstword $(HANDOFF_DIRS))

READBACK = $(PYTHON) scripts/read_views.py --tool $(READBACK_TOOL) --threads $(READBACK_THREADS) \
             --jobs $(READBACK_JOBS) --out $(READBACK_DIR) --outline $(READBACK_OUTLINE)

.PHONY: read-views read-views-test

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------
read-views: SHELL := /bin/bash
read-views:
	@mkdir -p $(READBACK_DIR)
	$(READBACK) --corners $(READBACK_CORNERS) $(HANDOFF_DIRS) 2>&1 | tee $(READBACK_DIR)/read_views.log; \
	exit $${PIPESTATUS[0]}

# -----------------------------------------------------------------------------
# Bad views
# -----------------------------------------------------------------------------
# Each case is a copy of the base views with one view spoilt. The read-back
# must fail on it and print the named line. The rewritten slice LEF is the
# same abstract in another order and number format, and must pass.
#   $(1) case   $(2) line the read-back must print   $(3) options
define readback_bad
	@echo "---- $(1)"; \
	if output=$$($(READBACK) $(3) 2>&1); then \
	  echo "$$output" | tail -20; echo "---- $(1): PASSED a bad view"; exit 1; \
	fi; \
	echo "$$output" | grep -E '^(FAIL|READ-BACK)'; \
	echo "$$output" | grep -qF '$(2)' || { echo "---- $(1): failed without '$(2)'"; exit 1; }; \
	echo "---- $(1): rejected as expected"

endef

# Commas would split the arguments of call, so the check lists are named.
TIMING_CHECKS  := --checks files,timing
COMPARE_CHECKS := --checks files,compare

read-views-test: SHELL := /bin/bash
read-views-test:
	@mkdir -p $(READBACK_BAD_DIR)
	$(PYTHON) scripts/read_views.py --make-bad-views $(READBACK_BAD_DIR) \
	  --tech-lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(READBACK_SOURCE)
	$(call readback_bad,Liberty arc scaled by 1.2,ge0_credit clock_out_max: model,\
	  --corners SS $(TIMING_CHECKS) $(READBACK_BAD_DIR)/lib_arc_scaled)
	$(call readback_bad,top LEF without a pin,pins: qd2_ready is in the Liberty view but not in the LEF,\
	  --corners SS $(TIMING_CHECKS) $(READBACK_BAD_DIR)/top_lef_pin_removed)
	$(call readback_bad,slice LEF pin moved one track,shapes differ,\
	  $(COMPARE_CHECKS) $(READBACK_SOURCE) $(READBACK_BAD_DIR)/slice_lef_pin_moved)
	$(call readback_bad,slice LEF without a pin,missing from,\
	  $(COMPARE_CHECKS) $(READBACK_SOURCE) $(READBACK_BAD_DIR)/slice_lef_pin_removed)
	@echo "---- slice LEF rewritten, same abstract"; \
	set -o pipefail; $(READBACK) $(COMPARE_CHECKS) $(READBACK_SOURCE) $(READBACK_BAD_DIR)/slice_lef_rewritten \
	  | grep -E '^(PASS|FAIL|READ-BACK)' && echo "---- slice LEF rewritten: accepted as expected"
