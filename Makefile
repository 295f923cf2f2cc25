# =============================================================================
# Makefile : Sevan-SPC synthesis, layout stages and checks
# =============================================================================

include tools/tools.mk

THREADS      ?= $(TOOL_THREADS)
FORCE_STAMP  := .force

.PHONY: $(FORCE_STAMP)

# -----------------------------------------------------------------------------
# Design inputs
# -----------------------------------------------------------------------------
# Synthesis writes both netlists, each under its own content stamp.
SLICE_NETLIST := $(SLICE_SYNTH_DIR)/synth.v
TOP_NETLIST   := $(TOP_SYNTH_DIR)/synth.v
FLOW_COMMON   := $(filter-out flow/common/picture.tcl flow/common/views.tcl,$(sort $(wildcard flow/common/*.tcl)))
CORNERS       := SS TT FF

# -----------------------------------------------------------------------------
# Stage rule
# -----------------------------------------------------------------------------
# A stage reruns only when the content of one of its inputs changes, because
# its stamp file is rewritten only when the hash of the inputs differs.
#   $(1) level   $(2) stage   $(3) inputs   $(4) previous database or empty
define layout_stage
build/$(1)/$(2)/inputs.sha: $(FORCE_STAMP) $(3) $(4)
	@mkdir -p $$(@D)
	@cat $(3) $(4) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/$(2)/$(1).odb: build/$(1)/$(2)/inputs.sha
	@echo "layout: $(1) $(2)"
	@start=$$$$(date +%s); \
	env NETLIST=$$(NETLIST_$(1)) SDC=constraints/$(1).func.sdc STAGE_DIR=$$(@D) INPUT_DB=$(4) \
	  SLICE_TIMING=$$(SLICE_TIMING_$(2)) \
	  $$(PNR) -exit -no_splash -threads $$(THREADS) flow/$(1)/$(2).tcl > $$(@D)/log 2>&1 \
	  || { tail -20 $$(@D)/log; rm -f $$@; exit 1; }; \
	echo "$(1) $(2) $$$$(( $$$$(date +%s) - start )) s" | tee $$(@D)/time.txt
	@cat $$(@D)/wns.rpt $$(@D)/tns.rpt
endef

NETLIST_spc_slice := $(SLICE_NETLIST)
NETLIST_spc_top   := $(TOP_NETLIST)

SLICE_FLOW = flow/spc_slice/setup.tcl $(FLOW_COMMON) constraints/spc_slice.func.sdc
TOP_FLOW   = flow/spc_top/setup.tcl $(FLOW_COMMON) constraints/spc_top.func.sdc $(SLICE_VIEWS)

# -----------------------------------------------------------------------------
# Slice stages
# -----------------------------------------------------------------------------
$(eval $(call layout_stage,spc_slice,floorplan,$(SLICE_FLOW) flow/spc_slice/floorplan.tcl $(SLICE_NETLIST),))
$(eval $(call layout_stage,spc_slice,pdn,$(SLICE_FLOW) flow/spc_slice/pdn.tcl,build/spc_slice/floorplan/spc_slice.odb))
$(eval $(call layout_stage,spc_slice,place,$(SLICE_FLOW) flow/spc_slice/place.tcl,build/spc_slice/pdn/spc_slice.odb))
$(eval $(call layout_stage,spc_slice,clock,$(SLICE_FLOW) flow/spc_slice/clock.tcl,build/spc_slice/place/spc_slice.odb))
$(eval $(call layout_stage,spc_slice,eco,$(SLICE_FLOW) flow/spc_slice/eco.tcl,build/spc_slice/clock/spc_slice.odb))

# -----------------------------------------------------------------------------
# Slice views for the top
# -----------------------------------------------------------------------------
# The views are written one corner a session, from an SDC without the port
# driving cells (which would be counted into every arc). The top places
# against the views of the placed slice, whose clock pin still carries every
# register. Its clock tree and later stages take the views written behind the
# slice's own tree.
#   $(1) view folder   $(2) slice stage
define slice_views
$(1)/inputs.sha: $(FORCE_STAMP) build/spc_slice/$(2)/spc_slice.odb $(1)/spc_slice.views.sdc flow/common/views.tcl flow/common/kit.tcl
	@mkdir -p $$(@D)
	@cat $$(filter-out $(FORCE_STAMP),$$^) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/spc_slice.views.sdc: constraints/spc_slice.func.sdc
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(1)/spc_slice.lef: $(1)/inputs.sha
	env SDC=$(1)/spc_slice.views.sdc INPUT_DB=build/spc_slice/$(2)/spc_slice.odb VIEW_DIR=$(1) CORNER=SS VIEW=lef \
	  CLOCK_TREE_BUILT=$(if $(filter place,$(2)),0,1) \
	  $$(PNR) -exit -no_splash -threads $$(THREADS) flow/common/views.tcl > $(1)/lef.log 2>&1 \
	  || { tail -20 $(1)/lef.log; exit 1; }

$(1)/spc_slice_%.lib: $(1)/inputs.sha
	env SDC=$(1)/spc_slice.views.sdc INPUT_DB=build/spc_slice/$(2)/spc_slice.odb VIEW_DIR=$(1) CORNER=$$* VIEW=lib \
	  CLOCK_TREE_BUILT=$(if $(filter place,$(2)),0,1) \
	  $$(PNR) -exit -no_splash -threads $$(THREADS) flow/common/views.tcl > $(1)/lib_$$*.log 2>&1 \
	  || { tail -20 $(1)/lib_$$*.log; exit 1; }
endef

VIEW_DIR         := build/spc_slice/views
CLOCK_VIEW_DIR   := build/spc_slice/views_clock
SLICE_VIEWS      := $(VIEW_DIR)/spc_slice.lef $(foreach corner,$(CORNERS),$(VIEW_DIR)/spc_slice_$(corner).lib)
SLICE_CLOCK_LIBS := $(foreach corner,$(CORNERS),$(CLOCK_VIEW_DIR)/spc_slice_$(corner).lib)

$(eval $(call slice_views,$(VIEW_DIR),place))
$(eval $(call slice_views,$(CLOCK_VIEW_DIR),clock))

# -----------------------------------------------------------------------------
# Top stages
# -----------------------------------------------------------------------------
$(eval $(call layout_stage,spc_top,floorplan,$(TOP_FLOW) flow/spc_top/floorplan.tcl $(TOP_NETLIST),))
$(eval $(call layout_stage,spc_top,pdn,$(TOP_FLOW) flow/spc_top/pdn.tcl,build/spc_top/floorplan/spc_top.odb))
$(eval $(call layout_stage,spc_top,place,$(TOP_FLOW) flow/spc_top/place.tcl,build/spc_top/pdn/spc_top.odb))
$(eval $(call layout_stage,spc_top,clock,$(TOP_FLOW) $(SLICE_CLOCK_LIBS) flow/spc_top/clock.tcl,build/spc_top/place/spc_top.odb))
$(eval $(call layout_stage,spc_top,eco,$(TOP_FLOW) $(SLICE_CLOCK_LIBS) flow/spc_top/eco.tcl,build/spc_top/clock/spc_top.odb))

SLICE_TIMING_floorplan := $(VIEW_DIR)
SLICE_TIMING_pdn       := $(VIEW_DIR)
SLICE_TIMING_place     := $(VIEW_DIR)
SLICE_TIMING_clock     := $(CLOCK_VIEW_DIR)
SLICE_TIMING_eco       := $(CLOCK_VIEW_DIR)

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
PICTURE_RUN = env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(<:.odb=.def) PICTURE_FILE=$(CURDIR)/$@ \
              $(OPENROAD_GUI) -no_splash -gui flow/common/picture.tcl > $@.log 2>&1 \
              && test -s $@ || { tail -20 $@.log; exit 1; }

build/spc_slice/place/spc_slice.png: build/spc_slice/place/spc_slice.odb flow/common/picture.tcl
	PICTURE_MACROS="fakeram_256x64 fakeram7_128x64" PICTURE_LEFS="" $(PICTURE_RUN)

build/spc_top/place/spc_top.png: build/spc_top/place/spc_top.odb flow/common/picture.tcl
	PICTURE_MACROS="fakeram_256x64 fakeram7_128x64" PICTURE_LEFS="$(VIEW_DIR)/spc_slice.lef" $(PICTURE_RUN)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: slice-floorplan slice-pdn slice-place slice-views slice-clock slice-eco \
        top-floorplan top-pdn top-place top-clock top-eco layout ci-flow

slice-floorplan: build/spc_slice/floorplan/spc_slice.odb
slice-pdn:       build/spc_slice/pdn/spc_slice.odb
slice-place:     build/spc_slice/place/spc_slice.odb build/spc_slice/place/spc_slice.png
slice-views:     $(SLICE_VIEWS)
slice-clock:     build/spc_slice/clock/spc_slice.odb
slice-eco:       build/spc_slice/eco/spc_slice.odb
top-floorplan:   build/spc_top/floorplan/spc_top.odb
top-pdn:         build/spc_top/pdn/spc_top.odb
top-place:       build/spc_top/place/spc_top.odb build/spc_top/place/spc_top.png
top-clock:       build/spc_top/clock/spc_top.odb
top-eco:         build/spc_top/eco/spc_top.odb

layout: slice-place slice-views top-place

# The slice from synthesis through placement. Each stage stops with an error
# on a constraint that matches nothing, an unconstrained endpoint, an illegal
# macro or an unconnected supply.
ci-flow: slice-place

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
.PHONY: ci model

# The test command of the project: sources, bench, slice flow, equivalence,
# early sign-off and the floorplan check.
ci:
	bash scripts/ci.sh

# Protocol models, outside CI
model:
	$(MAKE) -C model
