# =============================================================================
# own_checks.mk : own checks beside the sign-off run
# =============================================================================

PYTHON ?= $(or $(PYTHON_EXE),python3)
STA    ?= sta

OWN_DIR := $(REV_BUILD)/own_checks

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Each check takes the final stage where it exists and the placed one before.
latest = $(firstword $(wildcard $(REV_BUILD)/$(1)/final/$(1).$(2)) build/$(1)/place/$(1).$(2))

SLICE_DEF       ?= $(call latest,spc_slice,def)
SLICE_START_DEF ?= build/spc_slice/floorplan/spc_slice.def
SLICE_FINAL_DEF ?= $(REV_BUILD)/spc_slice/final/spc_slice.def
SLICE_LEF       ?= build/spc_slice/views/spc_slice.lef
SLICE_VERILOG   ?= $(call latest,spc_slice,v)
TOP_DEF         ?= $(call latest,spc_top,def)
TOP_VERILOG     ?= $(call latest,spc_top,v)

# Sign-off folders with layout/final.v and parasitics/CORNER.spef. The top's
# is the newest one found, and a missing folder fails the flat run.
SLICE_RUN ?= build/signoff/spc_slice-full
TOP_RUN   ?= $(or $(patsubst %/parasitics/SS.spef,%,$(shell ls -1t build/signoff/spc_top*/parasitics/SS.spef 2>/dev/null | head -1)),build/signoff/spc_top-full)

FLAT_SESSIONS := func.SS shift.SS func.FF shift.FF
FLAT_JOBS     ?= 1

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
.PHONY: check-floorplan check-top check-vt check-ir check-macros-held flat-timing own-checks own-checks-bad

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(SLICE_DEF) --start-def $(SLICE_START_DEF)

check-top:
	$(PYTHON) scripts/check_top.py $(TOP_DEF) --slice-lef $(SLICE_LEF) --slice-def $(SLICE_FINAL_DEF)

check-vt:
	$(PYTHON) scripts/check_vt.py --slice $(SLICE_VERILOG) --top $(TOP_VERILOG)

check-ir:
	$(PYTHON) scripts/check_ir_share.py --slice-report $(SLICE_RUN)/report.json --top-report $(TOP_RUN)/report.json

# An ECO revision's SRAMs and slices stand where release 1.0 has them: the
# base's for the final revision and base11 to base14, the final's for
# final11 to final14.
HELD_PARENT := $(if $(filter final11 final12 final13 final14,$(REVISION)),build/final,build)

check-macros-held:
	$(PYTHON) scripts/check_macros_held.py $(SLICE_DEF) --base-def $(HELD_PARENT)/spc_slice/final/spc_slice.def
	$(PYTHON) scripts/check_macros_held.py $(TOP_DEF) --base-def $(HELD_PARENT)/spc_top/final/spc_top.def

# One session a corner and mode, FLAT_JOBS at a time. Every session runs, and the
# target fails if any of them does.
flat-timing:
	@mkdir -p $(OWN_DIR)/flat
	@echo $(FLAT_SESSIONS) | tr ' ' '\n' | xargs -P $(FLAT_JOBS) -I{} sh -c \
	  'mode=$${1%.*}; corner=$${1#*.}; \
	   env CORNER=$$corner MODE=$$mode SLICE_RUN=$(SLICE_RUN) TOP_RUN=$(TOP_RUN) OUT_DIR=$(OWN_DIR)/flat \
	     $(STA) -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(OWN_DIR)/flat/$$1.log 2>&1; \
	   echo $$? > $(OWN_DIR)/flat/$$1.status' sh {}
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  grep -E '^(PASS|FAIL)  flat' $(OWN_DIR)/flat/$$session.log || echo "FAIL  flat $$session  no verdict, see $(OWN_DIR)/flat/$$session.log"; \
	  test "$$(cat $(OWN_DIR)/flat/$$session.status)" = 0 || failed=1; \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Tile-match paths of an ECO revision
# -----------------------------------------------------------------------------
# The slowest paths out of and into the tile match's registers at the slow
# corner, on the signed-off slice of the revision and on its parent's, from
# the netlists and parasitics that sign-off writes (for the parent, a run of
# its parasitics alone). A report, not a check.
PARENT_VARIANT   = $(or $(PARENT_VARIANT_$(REVISION)),base)
PARENT_VARIANT_final11 := final
PARENT_VARIANT_base12  := base11
PARENT_VARIANT_final12 := final11
PARENT_VARIANT_base13  := base12
PARENT_VARIANT_final13 := final12
PARENT_VARIANT_base14  := base13
PARENT_VARIANT_final14 := final13
PARENT_SLICE_RUN ?= build/signoff/spc_slice-$(PARENT_VARIANT)-parasitics

.PHONY: tile-match-paths
tile-match-paths:
	@mkdir -p $(OWN_DIR)
	@for run in $(PARENT_VARIANT):$(PARENT_SLICE_RUN) $(REVISION):$(SLICE_RUN); do \
	  env SLICE_RUN=$${run#*:} LABEL=$${run%%:*} $(STA) -no_splash -exit scripts/tile_match_paths.tcl \
	    > $(OWN_DIR)/tile_match_$${run%%:*}.rpt 2>&1 || { tail -5 $(OWN_DIR)/tile_match_$${run%%:*}.rpt; exit 1; }; \
	  grep -E '^(tile_match|pick)' $(OWN_DIR)/tile_match_$${run%%:*}.rpt; \
	done

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
OWN_CHECKS := check-floorplan check-top check-vt check-ir flat-timing $(if $(filter-out base,$(REVISION)),check-macros-held)

own-checks:
	@passed=0; failed=0; \
	for target in $(OWN_CHECKS); do \
	  echo "---- $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each check must fail on its case under tests/cases and print the named
# line. A check that passes a bad input fails this target.
#   $(1) label   $(2) line the check must print   $(3) command
define expect_failure
	@echo "---- $(1)"; \
	if output=$$($(3) 2>&1); then \
	  echo "$$output"; echo "---- $(1): PASSED a bad input"; exit 1; \
	fi; \
	echo "$$output"; \
	echo "$$output" | grep -q '^$(2)' || { echo "---- $(1): failed without '$(2)'"; exit 1; }; \
	echo "---- $(1): rejected as expected"

endef

own-checks-bad:
	@mkdir -p $(OWN_DIR)/bad
	$(call expect_failure,port off the south edge,FAIL  pin_edges,\
	  $(PYTHON) scripts/check_floorplan.py tests/cases/bad_port_edge.def --checks pin_edges)
	$(call expect_failure,overfull core,FAIL  utilization,\
	  $(PYTHON) scripts/check_floorplan.py tests/cases/bad_utilization.def --checks utilization)
	$(call expect_failure,lower row not mirrored,FAIL  slice_rows,\
	  $(PYTHON) scripts/check_top.py tests/cases/bad_top_rows.def --slice-lef $(SLICE_LEF))
	$(call expect_failure,SLVT over its share,FAIL  slice,\
	  $(PYTHON) scripts/check_vt.py --slice tests/cases/bad_vt_mix.v --top tests/cases/bad_vt_mix.v)
	$(call expect_failure,IR drop over the slice share,FAIL  slice,\
	  $(PYTHON) scripts/check_ir_share.py --slice-report tests/cases/bad_ir_report.json)
	$(call expect_failure,SRAM moved against the base,FAIL  macros_held,\
	  $(PYTHON) scripts/check_macros_held.py tests/cases/bad_moved_macro.def --base-def tests/cases/macros_base.def)
	$(call expect_failure,flat run without parasitics,FAIL  flat,\
	  env CORNER=SS MODE=func SLICE_RUN=tests/cases/flat_no_parasitics TOP_RUN=tests/cases/flat_no_parasitics \
	    OUT_DIR=$(OWN_DIR)/bad/flat $(STA) -no_splash -exit scripts/flat_timing.tcl)
