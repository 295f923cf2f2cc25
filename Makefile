# =============================================================================
# Makefile : Sevan-SPC synthesis, layout stages and checks
# =============================================================================

# -----------------------------------------------------------------------------
# Revision
# -----------------------------------------------------------------------------
# Release 1.0:
#   REVISION=base    the frozen RTL, under build
#   REVISION=final   the base RTL with the coarse-pixel drop of eco/coarse,
#                    under build/final, laid out as an ECO on the base
# Release 1.1, the livelock fix of eco/livelock (design review T13):
#   REVISION=base11  the base RTL with the fix, under build/base11, laid out as
#                    an ECO on the base's routed databases
#   REVISION=final11 the final RTL with the fix applied after the drop, under
#                    build/final11, laid out as an ECO on the final's routed
#                    databases
# Release 1.2, the id-distance fix of eco/idwrap (design review V1 and X1 to
# X5), applied after eco/livelock:
#   REVISION=base12  under build/base12, laid out as an ECO on base11's routed
#                    databases
#   REVISION=final12 under build/final12, laid out as an ECO on final11's
#                    routed databases
# Release 1.3, the ring node's reset-safe crossings of eco/ringreset,
# applied after eco/idwrap:
#   REVISION=base13  under build/base13, laid out as an ECO on base12's routed
#                    databases
#   REVISION=final13 under build/final13, laid out as an ECO on final12's
#                    routed databases
# Release 1.4, the ring node's snapshot handshake out of the core reset, of
# eco/snapshot, applied after eco/ringreset:
#   REVISION=base14  under build/base14, laid out as an ECO on base13's routed
#                    databases
#   REVISION=final14 under build/final14, laid out as an ECO on final13's
#                    routed databases
# Every revision but the base takes a patched copy of the RTL in its own
# folder, and PARENT_BUILD names the build whose layout its ECO starts from.
REVISION ?= base

REV_SOURCES_final    := $(wildcard eco/coarse/*.sv)
REV_PATCHES_final    := eco/coarse/rtl.patch
REV_PARENT_final     := build
REV_SOURCES_base11   :=
REV_PATCHES_base11   := eco/livelock/rtl.patch
REV_PARENT_base11    := build
REV_SOURCES_final11  := $(wildcard eco/coarse/*.sv)
REV_PATCHES_final11  := eco/coarse/rtl.patch eco/livelock/rtl.patch
REV_PARENT_final11   := build/final
REV_SOURCES_base12   :=
REV_PATCHES_base12   := eco/livelock/rtl.patch eco/idwrap/rtl.patch
REV_PARENT_base12    := build/base11
REV_SOURCES_final12  := $(wildcard eco/coarse/*.sv)
REV_PATCHES_final12  := eco/coarse/rtl.patch eco/livelock/rtl.patch eco/idwrap/rtl.patch
REV_PARENT_final12   := build/final11
REV_SOURCES_base13   :=
REV_PATCHES_base13   := eco/livelock/rtl.patch eco/idwrap/rtl.patch eco/ringreset/rtl.patch
REV_PARENT_base13    := build/base12
REV_SOURCES_final13  := $(wildcard eco/coarse/*.sv)
REV_PATCHES_final13  := eco/coarse/rtl.patch eco/livelock/rtl.patch eco/idwrap/rtl.patch eco/ringreset/rtl.patch
REV_PARENT_final13   := build/final12
REV_SOURCES_base14   :=
REV_PATCHES_base14   := eco/livelock/rtl.patch eco/idwrap/rtl.patch eco/ringreset/rtl.patch eco/snapshot/rtl.patch
REV_PARENT_base14    := build/base13
REV_SOURCES_final14  := $(wildcard eco/coarse/*.sv)
REV_PATCHES_final14  := eco/coarse/rtl.patch eco/livelock/rtl.patch eco/idwrap/rtl.patch eco/ringreset/rtl.patch eco/snapshot/rtl.patch
REV_PARENT_final14   := build/final13

ifeq ($(REVISION),base)
REV_BUILD       := build
DESIGN_JSON     := design.json
else ifneq ($(filter $(REVISION),final base11 final11 base12 final12 base13 final13 base14 final14),)
REV_BUILD       := build/$(REVISION)
PARENT_BUILD    := $(REV_PARENT_$(REVISION))
REV_RTL_DIR     := $(REV_BUILD)/rtl
REV_RTL_NAMES   := $(sort $(notdir $(wildcard rtl/*.sv) $(REV_SOURCES_$(REVISION))))
SYNTH_RTL       := $(REV_RTL_DIR)/spc_pkg.sv $(addprefix $(REV_RTL_DIR)/,$(filter-out spc_pkg.sv,$(REV_RTL_NAMES)))
SYNTH_RTL_STAMP := $(REV_RTL_DIR)/rtl.sha
DESIGN_JSON     := designs/$(REVISION)/spc_top.json
else
$(error REVISION must be base, final, base11, final11, base12, final12, base13, final13, base14 or final14)
endif

include tools/tools.mk

THREADS      ?= $(TOOL_THREADS)
FORCE_STAMP  := .force

.PHONY: $(FORCE_STAMP)

# -----------------------------------------------------------------------------
# Design inputs
# -----------------------------------------------------------------------------
# Synthesis writes both netlists, each under its own content stamp.
# The base's stages always read the base's netlists, whichever revision is
# built.
SLICE_NETLIST      := $(SLICE_SYNTH_DIR)/synth.v
TOP_NETLIST        := $(TOP_SYNTH_DIR)/synth.v
BASE_SLICE_NETLIST := build/spc_slice/synth/synth.v
BASE_TOP_NETLIST   := build/spc_top/synth/synth.v
ROUTE_COMMON  := flow/common/finish.tcl
ECO_COMMON    := flow/common/extract.tcl flow/common/eco_common.tcl flow/common/route_eco.tcl
NETLIST_ECO   := flow/common/eco_scan.tcl flow/common/netlist_eco.tcl
FLOW_COMMON   := $(filter-out flow/common/picture.tcl flow/common/views.tcl $(ECO_COMMON) $(NETLIST_ECO) $(ROUTE_COMMON),$(sort $(wildcard flow/common/*.tcl)))
CORNERS       := SS TT FF

# -----------------------------------------------------------------------------
# Patched RTL of a revision
# -----------------------------------------------------------------------------
# The frozen RTL is copied with the revision's new modules, and its patches
# are applied in order. rtl.sha changes only when the result does.
ifneq ($(REVISION),base)
$(SYNTH_RTL_STAMP): $(FORCE_STAMP)
	@mkdir -p $(REV_BUILD)
	@exec 9> $(REV_BUILD)/.rtl.lock; flock 9; \
	 rm -rf $(REV_RTL_DIR).new && mkdir -p $(REV_RTL_DIR).new && \
	 cp rtl/*.sv $(REV_SOURCES_$(REVISION)) $(REV_RTL_DIR).new/ && \
	 for patch in $(REV_PATCHES_$(REVISION)); do \
	   patch -s -p2 --no-backup-if-mismatch -d $(REV_RTL_DIR).new < $$patch || exit 1; \
	 done && \
	 cat $(REV_RTL_DIR).new/*.sv | sha256sum > $(REV_RTL_DIR).new/rtl.sha && \
	 if cmp -s $(REV_RTL_DIR).new/rtl.sha $@; then rm -rf $(REV_RTL_DIR).new; \
	 else rm -rf $(REV_RTL_DIR) && mv $(REV_RTL_DIR).new $(REV_RTL_DIR) && echo "rtl: $(REV_RTL_DIR) from $(REV_PATCHES_$(REVISION))"; fi

$(filter-out $(SYNTH_RTL_STAMP),$(SYNTH_RTL)): $(SYNTH_RTL_STAMP)
endif

.PHONY: rtl-final rtl-rev
rtl-final:
	$(MAKE) REVISION=final build/final/rtl/rtl.sha

rtl-rev:
	$(if $(filter base,$(REVISION)),@echo "rtl: the base revision reads rtl/",$(MAKE) REVISION=$(REVISION) $(SYNTH_RTL_STAMP))

# -----------------------------------------------------------------------------
# Stage rule
# -----------------------------------------------------------------------------
# A stage reruns only when the content of one of its inputs changes, because
# its stamp file is rewritten only when the hash of the inputs differs. The
# hash goes through a file of its own, since runs of two revisions side by
# side check the same stamps of the base.
#   $(1) level   $(2) stage   $(3) inputs   $(4) previous database or empty
#   $(5) build folder (build, or build/final for the final revision)
#   $(6) script of flow/LEVEL, the stage's name if empty
layout_stage = $(call layout_stage_in,$(1),$(2),$(3),$(4),build)

define layout_stage_in
$(5)/$(1)/$(2)/inputs.sha: $(FORCE_STAMP) $(3) $(4)
	@mkdir -p $$(@D)
	@tmp=$$$$(mktemp $$@.XXXXXX); cat $(3) $(4) | sha256sum > $$$$tmp; \
	 if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi

$(5)/$(1)/$(2)/$(1).odb: $(5)/$(1)/$(2)/inputs.sha
	@echo "layout: $(5) $(1) $(2)"
	@start=$$$$(date +%s); \
	env NETLIST=$$(NETLIST_$(subst /,_,$(5))_$(1)) SDC=constraints/$(1).func.sdc SHIFT_SDC=constraints/$(1).shift.sdc \
	  STAGE_DIR=$$(@D) INPUT_DB=$(4) \
	  SLICE_TIMING=$$(SLICE_TIMING_$(subst /,_,$(5))_$(2)) EXTRACTOR=$$(EXTRACTOR) \
	  $$(PNR) -exit -no_splash -threads $$(THREADS) flow/$(1)/$(or $(6),$(2)).tcl > $$(@D)/log 2>&1 \
	  || { tail -20 $$(@D)/log; rm -f $$@; exit 1; }; \
	echo "$(1) $(2) $$$$(( $$$$(date +%s) - start )) s" | tee $$(@D)/time.txt
	@cat $$(@D)/wns.rpt $$(@D)/tns.rpt
endef

NETLIST_build_spc_slice := $(BASE_SLICE_NETLIST)
NETLIST_build_spc_top   := $(BASE_TOP_NETLIST)

SLICE_FLOW = flow/spc_slice/setup.tcl $(FLOW_COMMON) constraints/spc_slice.func.sdc constraints/spc_slice.shift.sdc
TOP_FLOW   = flow/spc_top/setup.tcl $(FLOW_COMMON) constraints/spc_top.func.sdc constraints/spc_top.shift.sdc $(SLICE_VIEWS)

# -----------------------------------------------------------------------------
# Slice stages
# -----------------------------------------------------------------------------
$(eval $(call layout_stage,spc_slice,floorplan,$(SLICE_FLOW) flow/spc_slice/floorplan.tcl $(BASE_SLICE_NETLIST),))
$(eval $(call layout_stage,spc_slice,pdn,$(SLICE_FLOW) flow/spc_slice/pdn.tcl,build/spc_slice/floorplan/spc_slice.odb))
$(eval $(call layout_stage,spc_slice,place,$(SLICE_FLOW) flow/spc_slice/place.tcl,build/spc_slice/pdn/spc_slice.odb))
$(eval $(call layout_stage,spc_slice,clock,$(SLICE_FLOW) flow/spc_slice/clock.tcl,build/spc_slice/place/spc_slice.odb))
$(eval $(call layout_stage,spc_slice,groute,$(SLICE_FLOW) flow/spc_slice/groute.tcl,build/spc_slice/clock/spc_slice.odb))
$(eval $(call layout_stage,spc_slice,route,$(SLICE_FLOW) $(ROUTE_COMMON) flow/spc_slice/route.tcl,build/spc_slice/groute/spc_slice.odb))
$(eval $(call layout_stage,spc_slice,route_eco,$(SLICE_FLOW) $(ROUTE_COMMON) $(ECO_COMMON) flow/spc_slice/route_eco.tcl,build/spc_slice/route/spc_slice.odb))
$(eval $(call layout_stage,spc_slice,final,$(SLICE_FLOW) $(ROUTE_COMMON) flow/spc_slice/final.tcl,build/spc_slice/route_eco/spc_slice.odb))

# -----------------------------------------------------------------------------
# Slice views for the top
# -----------------------------------------------------------------------------
# The views are written one corner a session, from an SDC without the port
# driving cells (which would be counted into every arc). The top places
# against the views of the placed slice, whose clock pin still carries every
# register. Its clock tree and later stages take the views written behind the
# slice's own tree.
#   $(1) view folder   $(2) slice stage folder   $(3) view script, views.tcl if empty
define slice_views
$(1)/inputs.sha: $(FORCE_STAMP) $(2)/spc_slice.odb $(1)/spc_slice.views.sdc $(or $(3),flow/common/views.tcl) flow/common/kit.tcl
	@mkdir -p $$(@D)
	@tmp=$$$$(mktemp $$@.XXXXXX); cat $$(filter-out $(FORCE_STAMP),$$^) | sha256sum > $$$$tmp; \
	 if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi

$(1)/spc_slice.views.sdc: constraints/spc_slice.func.sdc
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(1)/spc_slice.lef: $(1)/inputs.sha
	env SDC=$(1)/spc_slice.views.sdc INPUT_DB=$(2)/spc_slice.odb VIEW_DIR=$(1) CORNER=SS VIEW=lef \
	  CLOCK_TREE_BUILT=$(if $(filter %/place,$(2)),0,1) \
	  $$(PNR) -exit -no_splash -threads $$(THREADS) $(or $(3),flow/common/views.tcl) > $(1)/lef.log 2>&1 \
	  || { tail -20 $(1)/lef.log; exit 1; }

$(1)/spc_slice_%.lib: $(1)/inputs.sha
	env SDC=$(1)/spc_slice.views.sdc INPUT_DB=$(2)/spc_slice.odb VIEW_DIR=$(1) CORNER=$$* VIEW=lib \
	  CLOCK_TREE_BUILT=$(if $(filter %/place,$(2)),0,1) \
	  $$(PNR) -exit -no_splash -threads $$(THREADS) $(or $(3),flow/common/views.tcl) > $(1)/lib_$$*.log 2>&1 \
	  || { tail -20 $(1)/lib_$$*.log; exit 1; }
endef

VIEW_DIR         := build/spc_slice/views
CLOCK_VIEW_DIR   := build/spc_slice/views_clock
SLICE_VIEWS      := $(VIEW_DIR)/spc_slice.lef $(foreach corner,$(CORNERS),$(VIEW_DIR)/spc_slice_$(corner).lib)
SLICE_CLOCK_LIBS := $(foreach corner,$(CORNERS),$(CLOCK_VIEW_DIR)/spc_slice_$(corner).lib)

$(eval $(call slice_views,$(VIEW_DIR),build/spc_slice/place))
$(eval $(call slice_views,$(CLOCK_VIEW_DIR),build/spc_slice/clock))

# The top's routing and final stages time the slices by the views of the
# routed slice, with extracted wires. Placement and the CI path keep the
# placed views above.
ROUTED_VIEW_DIR  := build/spc_slice/views_routed
SLICE_ROUTED     := $(ROUTED_VIEW_DIR)/spc_slice.lef $(foreach corner,$(CORNERS),$(ROUTED_VIEW_DIR)/spc_slice_$(corner).lib)

$(eval $(call slice_views,$(ROUTED_VIEW_DIR),build/spc_slice/final,flow/common/routed_views.tcl))

# -----------------------------------------------------------------------------
# Top stages
# -----------------------------------------------------------------------------
$(eval $(call layout_stage,spc_top,floorplan,$(TOP_FLOW) flow/spc_top/floorplan.tcl $(BASE_TOP_NETLIST),))
$(eval $(call layout_stage,spc_top,pdn,$(TOP_FLOW) flow/spc_top/pdn.tcl,build/spc_top/floorplan/spc_top.odb))
$(eval $(call layout_stage,spc_top,place,$(TOP_FLOW) $(PNR_SETTINGS) flow/spc_top/place.tcl,build/spc_top/pdn/spc_top.odb))
$(eval $(call layout_stage,spc_top,clock,$(TOP_FLOW) $(SLICE_CLOCK_LIBS) flow/spc_top/clock.tcl,build/spc_top/place/spc_top.odb))
$(eval $(call layout_stage,spc_top,groute,$(TOP_FLOW) $(SLICE_CLOCK_LIBS) flow/spc_top/groute.tcl,build/spc_top/clock/spc_top.odb))
$(eval $(call layout_stage,spc_top,route,$(TOP_FLOW) $(SLICE_ROUTED) $(ROUTE_COMMON) flow/spc_top/route.tcl,build/spc_top/groute/spc_top.odb))
$(eval $(call layout_stage,spc_top,route_eco,$(TOP_FLOW) $(SLICE_ROUTED) $(ROUTE_COMMON) $(ECO_COMMON) flow/spc_top/route_eco.tcl,build/spc_top/route/spc_top.odb))
$(eval $(call layout_stage,spc_top,final,$(TOP_FLOW) $(SLICE_ROUTED) $(ROUTE_COMMON) flow/spc_top/final.tcl,build/spc_top/route_eco/spc_top.odb))

SLICE_TIMING_build_floorplan := $(VIEW_DIR)
SLICE_TIMING_build_pdn       := $(VIEW_DIR)
SLICE_TIMING_build_place     := $(VIEW_DIR)
SLICE_TIMING_build_clock     := $(CLOCK_VIEW_DIR)
SLICE_TIMING_build_groute    := $(CLOCK_VIEW_DIR)
SLICE_TIMING_build_route     := $(ROUTED_VIEW_DIR)
SLICE_TIMING_build_route_eco := $(ROUTED_VIEW_DIR)
SLICE_TIMING_build_final     := $(ROUTED_VIEW_DIR)

# -----------------------------------------------------------------------------
# Revisions as ECOs on a routed layout
# -----------------------------------------------------------------------------
# A revision's netlist takes its parent's scan chains (eco_scan), and then
# replaces the parent's netlist on its routed database (eco), so that
# outline, macros, pins, grid and the cells that still serve stay as they
# are. The timing ECO and the final checks follow as in the base. The final
# revision of release 1.0 is an ECO on the base; base11 and final11 of
# release 1.1 are ECOs on the base and on the final, base12 and final12
# of release 1.2 on base11 and final11, base13 and final13 of release 1.3
# on base12 and final12, and base14 and final14 of release 1.4 on base13 and
# final13.
#   $(1) revision build folder   $(2) parent build folder
#   $(3) stage of the parent's scan chains (clock for the base, eco_scan else)
#   $(4) routed slice views of the parent
#   $(5) set for release 1.2 on: the netlist ECO takes back the sizes that
#        the parent's timing ECO changed, and the timing ECO repairs only
#        failing paths, with no cell made smaller
define eco_revision
NETLIST_$(subst /,_,$(1))_spc_slice := $(1)/spc_slice/synth/synth.v
NETLIST_$(subst /,_,$(1))_spc_top   := $(1)/spc_top/synth/synth.v

$(call layout_stage_in,spc_slice,eco_scan,$$(SLICE_FLOW) $$(NETLIST_ECO) flow/spc_slice/eco.tcl $(1)/spc_slice/synth/synth.v $(2)/spc_slice/$(3)/scan_chains.txt,,$(1),eco)
$(call layout_stage_in,spc_slice,eco,$$(SLICE_FLOW) $$(NETLIST_ECO) $$(ECO_COMMON) $$(ROUTE_COMMON) $$(ECO_HOOK) flow/spc_slice/eco.tcl $(1)/spc_slice/eco_scan/spc_slice.v $(if $(5),flow/spc_slice/eco_settings.tcl $(2)/spc_slice/eco/spc_slice.v $(2)/spc_slice/route_eco/spc_slice.v),$(2)/spc_slice/final/spc_slice.odb,$(1))
$(call layout_stage_in,spc_slice,route_eco,$$(SLICE_FLOW) $$(ROUTE_COMMON) $$(ECO_COMMON) $(if $(5),$$(ROUTE_ECO_HOOK) flow/spc_slice/eco_settings.tcl) flow/spc_slice/route_eco.tcl,$(1)/spc_slice/eco/spc_slice.odb,$(1))
$(call layout_stage_in,spc_slice,final,$$(SLICE_FLOW) $$(ROUTE_COMMON) flow/spc_slice/final.tcl,$(1)/spc_slice/route_eco/spc_slice.odb,$(1))

$(1)/spc_slice/eco_scan/spc_slice.odb: export ECO_STEP    := scan
$(1)/spc_slice/eco_scan/spc_slice.odb: export BASE_CHAINS := $(2)/spc_slice/$(3)/scan_chains.txt
$(1)/spc_slice/eco/spc_slice.odb:      export ECO_STEP    := layout
$(1)/spc_slice/eco/spc_slice.odb:      export TARGET_NETLIST := $(1)/spc_slice/eco_scan/spc_slice.v
$(1)/spc_slice/eco/spc_slice.odb:      private export RESTORE_SIZES  := $(if $(5),$(2)/spc_slice/eco/spc_slice.v $(2)/spc_slice/route_eco/spc_slice.v)
$(1)/spc_slice/eco/spc_slice.odb:      private export ECO_SETTINGS   := $(if $(5),flow/spc_slice/eco_settings.tcl)
$(1)/spc_slice/route_eco/spc_slice.odb: private export ROUTE_ECO_HOOK := $(if $(5),$$(ROUTE_ECO_HOOK))
$(1)/spc_slice/route_eco/spc_slice.odb: private export ECO_SETTINGS   := $(if $(5),flow/spc_slice/eco_settings.tcl)
$(1)/spc_slice/eco_scan/spc_slice.v: $(1)/spc_slice/eco_scan/spc_slice.odb

$(call slice_views,$(1)/spc_slice/views_routed,$(1)/spc_slice/final,flow/common/routed_views.tcl)

# The top keeps the base's slice LEF, whose pins and outline every revision
# shares, and times the slices by its own revision's routed slice views.
$(call layout_stage_in,spc_top,eco_scan,$$(TOP_FLOW) $$(NETLIST_ECO) flow/spc_top/eco.tcl $(1)/spc_top/synth/synth.v $(2)/spc_top/$(3)/scan_chains.txt,,$(1),eco)
$(call layout_stage_in,spc_top,eco,$$(TOP_FLOW) $$(ROUTED_$(subst /,_,$(1))) $$(NETLIST_ECO) $$(ECO_COMMON) $$(ROUTE_COMMON) $$(ECO_HOOK) flow/spc_top/eco.tcl $(1)/spc_top/eco_scan/spc_top.v $(if $(5),flow/spc_top/eco_settings.tcl $(2)/spc_top/eco/spc_top.v $(2)/spc_top/route_eco/spc_top.v),$(2)/spc_top/final/spc_top.odb,$(1))
$(call layout_stage_in,spc_top,route_eco,$$(TOP_FLOW) $$(ROUTED_$(subst /,_,$(1))) $$(ROUTE_COMMON) $$(ECO_COMMON) $(if $(5),$$(ROUTE_ECO_HOOK) flow/spc_top/eco_settings.tcl) flow/spc_top/route_eco.tcl,$(1)/spc_top/eco/spc_top.odb,$(1))
$(call layout_stage_in,spc_top,final,$$(TOP_FLOW) $$(ROUTED_$(subst /,_,$(1))) $$(ROUTE_COMMON) flow/spc_top/final.tcl,$(1)/spc_top/route_eco/spc_top.odb,$(1))

$(1)/spc_top/eco_scan/spc_top.odb: export ECO_STEP    := scan
$(1)/spc_top/eco_scan/spc_top.odb: export BASE_CHAINS := $(2)/spc_top/$(3)/scan_chains.txt
$(1)/spc_top/eco/spc_top.odb:      export ECO_STEP    := layout
$(1)/spc_top/eco/spc_top.odb:      export TARGET_NETLIST := $(1)/spc_top/eco_scan/spc_top.v
$(1)/spc_top/eco/spc_top.odb:      private export RESTORE_SIZES  := $(if $(5),$(2)/spc_top/eco/spc_top.v $(2)/spc_top/route_eco/spc_top.v)
$(1)/spc_top/eco/spc_top.odb:      private export ECO_SETTINGS   := $(if $(5),flow/spc_top/eco_settings.tcl)
$(1)/spc_top/route_eco/spc_top.odb: private export ROUTE_ECO_HOOK := $(if $(5),$$(ROUTE_ECO_HOOK))
$(1)/spc_top/route_eco/spc_top.odb: private export ECO_SETTINGS   := $(if $(5),flow/spc_top/eco_settings.tcl)
$(1)/spc_top/eco_scan/spc_top.v: $(1)/spc_top/eco_scan/spc_top.odb

SLICE_TIMING_$(subst /,_,$(1))_eco_scan  := $(4)
SLICE_TIMING_$(subst /,_,$(1))_eco       := $(1)/spc_slice/views_routed
SLICE_TIMING_$(subst /,_,$(1))_route_eco := $(1)/spc_slice/views_routed
SLICE_TIMING_$(subst /,_,$(1))_final     := $(1)/spc_slice/views_routed

# GDS: the top takes its revision's slice GDS with the base's slice LEF.
$(1)/spc_slice/final/spc_slice.gds: GDS_BLOCK_LEFS =
$(1)/spc_slice/final/spc_slice.gds: GDS_BLOCKS     =
$(1)/spc_slice/final/spc_slice.gds: $(1)/spc_slice/final/spc_slice.odb flow/common/gds.py
	$$(GDS_RUN)

$(1)/spc_top/final/spc_top.gds: GDS_BLOCK_LEFS = $$(VIEW_DIR)/spc_slice.lef
$(1)/spc_top/final/spc_top.gds: GDS_BLOCKS     = $(1)/spc_slice/final/spc_slice.gds
$(1)/spc_top/final/spc_top.gds: $(1)/spc_top/final/spc_top.odb $(1)/spc_slice/final/spc_slice.gds flow/common/gds.py
	$$(GDS_RUN)
endef

routed_views = $(1)/spc_slice/views_routed/spc_slice.lef $(foreach corner,$(CORNERS),$(1)/spc_slice/views_routed/spc_slice_$(corner).lib)

FINAL          := build/final
FINAL_VIEW_DIR := $(FINAL)/spc_slice/views_routed
FINAL_ROUTED   := $(call routed_views,$(FINAL))
ROUTED_build_final   := $(FINAL_ROUTED)
ROUTED_build_base11  := $(call routed_views,build/base11)
ROUTED_build_final11 := $(call routed_views,build/final11)
ROUTED_build_base12  := $(call routed_views,build/base12)
ROUTED_build_final12 := $(call routed_views,build/final12)
ROUTED_build_base13  := $(call routed_views,build/base13)
ROUTED_build_final13 := $(call routed_views,build/final13)
ROUTED_build_base14  := $(call routed_views,build/base14)
ROUTED_build_final14 := $(call routed_views,build/final14)

$(eval $(call eco_revision,build/final,build,clock,$(ROUTED_VIEW_DIR)))
$(eval $(call eco_revision,build/base11,build,clock,$(ROUTED_VIEW_DIR)))
$(eval $(call eco_revision,build/final11,build/final,eco_scan,$(FINAL_VIEW_DIR)))
$(eval $(call eco_revision,build/base12,build/base11,eco_scan,build/base11/spc_slice/views_routed,1))
$(eval $(call eco_revision,build/final12,build/final11,eco_scan,build/final11/spc_slice/views_routed,1))
$(eval $(call eco_revision,build/base13,build/base12,eco_scan,build/base12/spc_slice/views_routed,1))
$(eval $(call eco_revision,build/final13,build/final12,eco_scan,build/final12/spc_slice/views_routed,1))
$(eval $(call eco_revision,build/base14,build/base13,eco_scan,build/base13/spc_slice/views_routed,1))
$(eval $(call eco_revision,build/final14,build/final13,eco_scan,build/final13/spc_slice/views_routed,1))

.PHONY: final-slice final-top rev-slice rev-top
final-slice: $(FINAL)/spc_slice/final/spc_slice.odb $(FINAL)/spc_slice/final/spc_slice.gds
final-top:   $(FINAL)/spc_top/final/spc_top.odb $(FINAL)/spc_top/final/spc_top.gds

# The layouts of the revision that REVISION names, base11 or final11 say
rev-slice: $(REV_BUILD)/spc_slice/final/spc_slice.odb $(REV_BUILD)/spc_slice/final/spc_slice.gds
rev-top:   $(REV_BUILD)/spc_top/final/spc_top.odb $(REV_BUILD)/spc_top/final/spc_top.gds

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The final DEF is streamed with the platform's layer map, and every cell is
# then drawn from the kit's GDS. The SRAM banks have no layout in the kit and
# stay empty, as black boxes. A block's own GDS goes first in GDS_BLOCKS.
KLAYOUT    ?= klayout
GDS_LEFS    = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
              $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(ASAP7_DIR)/lef/fakeram_256x64.lef \
              $(ASAP7_DIR)/lef/fakeram7_128x64.lef
GDS_CELLS   = $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
              $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_EMPTY   = fakeram_256x64 fakeram7_128x64

GDS_RUN = $(KLAYOUT) -zz -r flow/common/gds.py \
            -rd design=$(basename $(@F)) -rd def_file=$(<:.odb=.def) -rd gds_file=$@.part \
            -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
            -rd lef_files="$(abspath $(GDS_LEFS) $(GDS_BLOCK_LEFS))" \
            -rd gds_files="$(abspath $(GDS_BLOCKS) $(GDS_CELLS))" \
            -rd empty_cells="$(GDS_EMPTY)" \
            > $(@D)/gds.log 2>&1 \
            && mv $@.part $@ || { tail -20 $(@D)/gds.log; exit 1; }

build/spc_slice/final/spc_slice.gds: GDS_BLOCK_LEFS =
build/spc_slice/final/spc_slice.gds: GDS_BLOCKS     =
build/spc_slice/final/spc_slice.gds: build/spc_slice/final/spc_slice.odb flow/common/gds.py
	$(GDS_RUN)

# The top takes the slice's own GDS, with the LEF that the top was laid out
# with.
build/spc_top/final/spc_top.gds: GDS_BLOCK_LEFS = $(VIEW_DIR)/spc_slice.lef
build/spc_top/final/spc_top.gds: GDS_BLOCKS     = build/spc_slice/final/spc_slice.gds
build/spc_top/final/spc_top.gds: build/spc_top/final/spc_top.odb build/spc_slice/final/spc_slice.gds flow/common/gds.py
	$(GDS_RUN)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# The views of one revision's signed-off layouts: GDS, LEF, Liberty of each
# corner, netlist, SPEF and SDC of the top, and the same but SDC of the
# slice, under build/handoff or build/final/handoff. Each
# SPEF comes from the open extractor that sign-off uses. The top's timing
# models are written one corner a session, from an SDC without the port
# driving cells.
HANDOFF_DIR      := $(REV_BUILD)/handoff
HANDOFF_SLICE    := $(HANDOFF_DIR)/spc_slice
HANDOFF_VIEW_DIR := $(if $(filter base,$(REVISION)),$(ROUTED_VIEW_DIR),$(REV_BUILD)/spc_slice/views_routed)
HANDOFF_ROUTED   := $(if $(filter base,$(REVISION)),$(SLICE_ROUTED),$(call routed_views,$(REV_BUILD)))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,spc_top.gds spc_top.lef spc_top.v spc_top.spef \
                   spc_top.func.sdc spc_top.shift.sdc $(foreach corner,$(CORNERS),spc_top_$(corner).lib)) \
                 $(addprefix $(HANDOFF_SLICE)/,spc_slice.gds spc_slice.lef spc_slice.v spc_slice.spef \
                   $(foreach corner,$(CORNERS),spc_slice_$(corner).lib))

$(HANDOFF_DIR)/spc_top.spef: $(REV_BUILD)/spc_top/final/spc_top.odb flow/common/extract.tcl
	@mkdir -p $(@D)
	env DEF_FILE=$(REV_BUILD)/spc_top/final/spc_top.def BLOCK_LEFS=$(VIEW_DIR)/spc_slice.lef SPEF_FILE=$@.part \
	  $(EXTRACTOR) -exit -no_splash -threads $(THREADS) flow/common/extract.tcl > $@.log 2>&1 \
	  && mv $@.part $@ || { tail -20 $@.log; exit 1; }

$(HANDOFF_SLICE)/spc_slice.spef: $(REV_BUILD)/spc_slice/final/spc_slice.odb flow/common/extract.tcl
	@mkdir -p $(@D)
	env DEF_FILE=$(REV_BUILD)/spc_slice/final/spc_slice.def BLOCK_LEFS= SPEF_FILE=$@.part \
	  $(EXTRACTOR) -exit -no_splash -threads $(THREADS) flow/common/extract.tcl > $@.log 2>&1 \
	  && mv $@.part $@ || { tail -20 $@.log; exit 1; }

$(HANDOFF_DIR)/spc_top.views.sdc: constraints/spc_top.func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

TOP_VIEW_RUN = env SDC=$(HANDOFF_DIR)/spc_top.views.sdc INPUT_DB=$(REV_BUILD)/spc_top/final/spc_top.odb \
                 SPEF_FILE=$(HANDOFF_DIR)/spc_top.spef SLICE_VIEW_DIR=$(HANDOFF_VIEW_DIR) VIEW_DIR=$(HANDOFF_DIR)

TOP_VIEW_INPUTS = $(REV_BUILD)/spc_top/final/spc_top.odb $(HANDOFF_DIR)/spc_top.spef $(HANDOFF_DIR)/spc_top.views.sdc \
                  $(HANDOFF_ROUTED) flow/spc_top/views.tcl

$(HANDOFF_DIR)/spc_top.lef: $(TOP_VIEW_INPUTS)
	$(TOP_VIEW_RUN) CORNER=SS VIEW=lef $(PNR) -exit -no_splash -threads $(THREADS) flow/spc_top/views.tcl \
	  > $(HANDOFF_DIR)/lef.log 2>&1 || { tail -20 $(HANDOFF_DIR)/lef.log; exit 1; }

$(HANDOFF_DIR)/spc_top_%.lib: $(TOP_VIEW_INPUTS)
	$(TOP_VIEW_RUN) CORNER=$* VIEW=lib $(PNR) -exit -no_splash -threads $(THREADS) flow/spc_top/views.tcl \
	  > $(HANDOFF_DIR)/lib_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/lib_$*.log; exit 1; }

$(HANDOFF_DIR)/spc_top.gds: $(REV_BUILD)/spc_top/final/spc_top.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/spc_top.v: $(REV_BUILD)/spc_top/final/spc_top.odb
	@mkdir -p $(@D)
	cp $(REV_BUILD)/spc_top/final/spc_top.v $@

$(HANDOFF_DIR)/spc_top.%.sdc: constraints/spc_top.%.sdc $(TOP_VIEW_INPUTS)
	$(TOP_VIEW_RUN) SDC=$< MODE=$* CORNER=SS VIEW=sdc $(PNR) -exit -no_splash -threads $(THREADS) flow/spc_top/views.tcl \
	  > $(HANDOFF_DIR)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }

$(HANDOFF_SLICE)/spc_slice.gds: $(REV_BUILD)/spc_slice/final/spc_slice.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SLICE)/spc_slice.v: $(REV_BUILD)/spc_slice/final/spc_slice.odb
	@mkdir -p $(@D)
	cp $(REV_BUILD)/spc_slice/final/spc_slice.v $@

$(HANDOFF_SLICE)/spc_slice.lef: $(HANDOFF_ROUTED)
	@mkdir -p $(@D)
	cp $(HANDOFF_VIEW_DIR)/$(@F) $@

$(HANDOFF_SLICE)/spc_slice_%.lib: $(HANDOFF_ROUTED)
	@mkdir -p $(@D)
	cp $(HANDOFF_VIEW_DIR)/$(@F) $@

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && find . -type f ! -name '*.log' ! -name '*.views.sdc' ! -name MANIFEST ! -name '*.part' | sort | xargs sha256sum > MANIFEST
	@echo "hand-off views in $(HANDOFF_DIR)"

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
.PHONY: slice-floorplan slice-pdn slice-place slice-views slice-clock slice-groute slice-route-eco \
        slice-route slice-final slice-routed-views \
        top-floorplan top-pdn top-place top-clock top-groute top-route top-route-eco top-final layout ci-flow

slice-floorplan: build/spc_slice/floorplan/spc_slice.odb
slice-pdn:       build/spc_slice/pdn/spc_slice.odb
slice-place:     build/spc_slice/place/spc_slice.odb build/spc_slice/place/spc_slice.png
slice-views:     $(SLICE_VIEWS)
slice-routed-views: $(SLICE_ROUTED)
slice-clock:     build/spc_slice/clock/spc_slice.odb
slice-groute:    build/spc_slice/groute/spc_slice.odb
slice-route:     build/spc_slice/route/spc_slice.odb
slice-route-eco: build/spc_slice/route_eco/spc_slice.odb
slice-final:     build/spc_slice/final/spc_slice.odb build/spc_slice/final/spc_slice.gds
top-floorplan:   build/spc_top/floorplan/spc_top.odb
top-pdn:         build/spc_top/pdn/spc_top.odb
top-place:       build/spc_top/place/spc_top.odb build/spc_top/place/spc_top.png
top-clock:       build/spc_top/clock/spc_top.odb
top-groute:      build/spc_top/groute/spc_top.odb
top-route:       build/spc_top/route/spc_top.odb
top-route-eco:   build/spc_top/route_eco/spc_top.odb
top-final:       build/spc_top/final/spc_top.odb build/spc_top/final/spc_top.gds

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

# Netlist simulations and own sign-off scripts
-include tools/netlist_sim.mk
-include scripts/own_checks.mk
-include scripts/read_views.mk

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every level from its sources to GDS, then the sign-off command at each level
# and the project's own checks. Every step runs; the target fails if any did.
# RELEASE=1 gives the sign-off command its release bars. RELEASE_REVISIONS
# names the revisions signed off: "base14 final14" (release 1.4, the
# default), "base13 final13" (release 1.3), "base12 final12" (release 1.2),
# "base11 final11" (release 1.1) or "base final" (release 1.0). RECORD=1 records the sign-off figures into
# runs/signoff.csv, to be committed after a change that moves them.
.PHONY: signoff
RELEASE ?= 0
RECORD ?= 0
RELEASE_REVISIONS ?= base14 final14

signoff:
	RELEASE=$(RELEASE) RECORD=$(RECORD) RELEASE_REVISIONS="$(RELEASE_REVISIONS)" bash scripts/signoff.sh

# -----------------------------------------------------------------------------
# Pictures for the documents
# -----------------------------------------------------------------------------
# doc/images/spc_top.png, spc_slice.png, spc_slice_final.png and
# spc_slice_final11.png are generated by this target from the routed
# layouts and committed, scaled.
.PHONY: doc-pictures

build/spc_top/final/spc_top.png: build/spc_top/final/spc_top.odb flow/common/picture.tcl
	PICTURE_MACROS="fakeram_256x64 fakeram7_128x64" PICTURE_LEFS="$(VIEW_DIR)/spc_slice.lef" $(PICTURE_RUN)

build/spc_slice/final/spc_slice.png: build/spc_slice/final/spc_slice.odb flow/common/picture.tcl
	PICTURE_MACROS="fakeram_256x64 fakeram7_128x64" PICTURE_LEFS="" $(PICTURE_RUN)

$(FINAL)/spc_top/final/spc_top.png: $(FINAL)/spc_top/final/spc_top.odb flow/common/picture.tcl
	PICTURE_MACROS="fakeram_256x64 fakeram7_128x64" PICTURE_LEFS="$(VIEW_DIR)/spc_slice.lef" $(PICTURE_RUN)

$(FINAL)/spc_slice/final/spc_slice.png: $(FINAL)/spc_slice/final/spc_slice.odb flow/common/picture.tcl
	PICTURE_MACROS="fakeram_256x64 fakeram7_128x64" PICTURE_LEFS="" $(PICTURE_RUN)

build/final11/spc_slice/final/spc_slice.png: build/final11/spc_slice/final/spc_slice.odb flow/common/picture.tcl
	PICTURE_MACROS="fakeram_256x64 fakeram7_128x64" PICTURE_LEFS="" $(PICTURE_RUN)

doc-pictures: build/spc_top/final/spc_top.png build/spc_slice/final/spc_slice.png \
              $(FINAL)/spc_slice/final/spc_slice.png build/final11/spc_slice/final/spc_slice.png
	@mkdir -p doc/images
	convert build/spc_top/final/spc_top.png -resize 800x doc/images/spc_top.png
	convert build/spc_slice/final/spc_slice.png -resize 640x doc/images/spc_slice.png
	convert $(FINAL)/spc_slice/final/spc_slice.png -resize 640x doc/images/spc_slice_final.png
	convert build/final11/spc_slice/final/spc_slice.png -resize 640x doc/images/spc_slice_final11.png
