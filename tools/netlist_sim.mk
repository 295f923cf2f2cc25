# ==============================================================================
# netlist_sim.mk : scan shift and reset simulation of netlists
# ==============================================================================

NETSIM_DIR     := $(REV_BUILD)/netsim
NETSIM_OPTIONS := -nospecify --threads $(TOOL_THREADS)
PYTHON         ?= python3

# The routed netlist where it exists, else the stitched placed one.
# An ECO revision's chains are those that its ECO stitched.
SLICE_SIM_NETLIST = $(firstword $(wildcard $(REV_BUILD)/spc_slice/final/spc_slice.v) build/spc_slice/place/spc_slice.v)
TOP_SIM_NETLIST   = $(firstword $(wildcard $(REV_BUILD)/spc_top/final/spc_top.v) build/spc_top/place/spc_top.v)
CHAIN_STAGE       = $(if $(filter base,$(REVISION)),clock,eco_scan)
SLICE_SIM_CHAINS  = $(REV_BUILD)/spc_slice/$(CHAIN_STAGE)/scan_chains.txt
TOP_SIM_CHAINS    = $(REV_BUILD)/spc_top/$(CHAIN_STAGE)/scan_chains.txt

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit has models of its RVT cells only. The LVT and SLVT models are renamed
# copies, made at run time. The clock gate is taken from tests/models instead.
NETSIM_KIT_MODELS := $(filter-out %/dff.v %/empty.v,$(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
NETSIM_CELLS      := $(NETSIM_DIR)/cells/cells_L.v $(NETSIM_DIR)/cells/cells_SL.v
NETSIM_MODELS     := tests/models/ICGx1_ASAP7_75t_L.v tests/models/fakeram_256x64.v tests/models/fakeram7_128x64.v

$(NETSIM_DIR)/cells/cells_%.v: $(NETSIM_KIT_MODELS)
	@test -n "$(NETSIM_KIT_MODELS)" || { echo "netlist simulation: no cell models in $(ASAP7_DIR)/verilog/stdcell" >&2; exit 1; }
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(NETSIM_KIT_MODELS) \
	  | awk '/^module ICGx1_ASAP7_75t_L /{skip = 1} !skip{print} skip && /^endmodule/{skip = 0}' > $@.part
	mv $@.part $@

# ------------------------------------------------------------------------------
# Simulation run
# ------------------------------------------------------------------------------

# Writes the file list of a run folder, simulates it and keeps the exit
# status beside the log.
#   $(1) run folder   $(2) bench top   $(3) netlists   $(4) bench file   $(5) defines
define netsim_run
	@printf '%s\n' +incdir+$(abspath $(1)) $(5) $(abspath $(NETSIM_CELLS) $(NETSIM_MODELS) $(3) $(4)) > $(1)/files.f
	@echo "netlist simulation: $(2) in $(1)"
	@start=$$(date +%s); \
	$(SIMULATOR) sim -f $(1)/files.f --top $(2) $(NETSIM_OPTIONS) > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/status; \
	echo "$$(( $$(date +%s) - start )) s" > $(1)/time.txt
	@grep -Ei '^(chain|scan:|reset:)|pass|fail|error|fatal' $(1)/sim.log | head -100
	@echo "netlist simulation: exit $$(cat $(1)/status) after $$(cat $(1)/time.txt)"
endef

# The run passes only when the simulator exits with 0 and the log holds the
# pass line and no failure, because some failures are only printed.
#   $(1) run folder   $(2) pass line
define netsim_expect_pass
	@test "$$(cat $(1)/status)" = 0 && grep -q '^$(2)' $(1)/sim.log && ! grep -q 'FAIL' $(1)/sim.log
endef

# A broken netlist must fail with a nonzero exit and the expected message.
#   $(1) run folder   $(2) message
define netsim_expect_failure
	@if [ "$$(cat $(1)/status)" = 0 ] || grep -q 'PASS' $(1)/sim.log; then \
	  echo "netlist simulation: $(1) did not fail on a broken netlist" >&2; exit 1; fi
	@grep -q '$(2)' $(1)/sim.log || { echo "netlist simulation: $(1) failed without '$(2)'" >&2; exit 1; }
	@echo "netlist simulation: $(1) failed as expected"
endef

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_BENCH := tests/scan/spc_scan_tb.sv
SCAN_TRACE := $(PYTHON) tests/scan/scan_chains.py

.PHONY: scan-sim-slice scan-sim-top scan-sim-broken

scan-sim-slice: $(NETSIM_CELLS)
	@mkdir -p $(NETSIM_DIR)/scan_slice
	cp $(SLICE_SIM_NETLIST) $(NETSIM_DIR)/scan_slice/spc_slice.v
	$(SCAN_TRACE) trace $(NETSIM_DIR)/scan_slice/spc_slice.v --top spc_slice \
	  --report $(SLICE_SIM_CHAINS) --out $(NETSIM_DIR)/scan_slice/scan_chains.svh
	$(call netsim_run,$(NETSIM_DIR)/scan_slice,spc_scan_tb,$(NETSIM_DIR)/scan_slice/spc_slice.v,$(SCAN_BENCH),)
	$(call netsim_expect_pass,$(NETSIM_DIR)/scan_slice,SCAN PASS)

scan-sim-top: $(NETSIM_CELLS)
	@mkdir -p $(NETSIM_DIR)/scan_top
	cp $(SLICE_SIM_NETLIST) $(NETSIM_DIR)/scan_top/spc_slice.v
	cp $(TOP_SIM_NETLIST) $(NETSIM_DIR)/scan_top/spc_top.v
	$(SCAN_TRACE) trace $(NETSIM_DIR)/scan_top/spc_top.v --top spc_top --block $(NETSIM_DIR)/scan_top/spc_slice.v \
	  --report $(TOP_SIM_CHAINS) --out $(NETSIM_DIR)/scan_top/scan_chains.svh
	$(call netsim_run,$(NETSIM_DIR)/scan_top,spc_scan_tb,$(addprefix $(NETSIM_DIR)/scan_top/,spc_slice.v spc_top.v),$(SCAN_BENCH),+define+SCAN_TOP)
	$(call netsim_expect_pass,$(NETSIM_DIR)/scan_top,SCAN PASS)

# Chain 2 of the slice is cut at its 100th flop, whose scan input is tied low.
# The chain lengths are those of the intact netlist.
SCAN_CUT_CHAIN := 2

scan-sim-broken: $(NETSIM_CELLS)
	@mkdir -p $(NETSIM_DIR)/scan_broken
	cp $(SLICE_SIM_NETLIST) $(NETSIM_DIR)/scan_broken/intact.v
	$(SCAN_TRACE) trace $(NETSIM_DIR)/scan_broken/intact.v --top spc_slice \
	  --out $(NETSIM_DIR)/scan_broken/scan_chains.svh
	$(SCAN_TRACE) cut $(NETSIM_DIR)/scan_broken/intact.v --top spc_slice --chain $(SCAN_CUT_CHAIN) --position 100 \
	  --out $(NETSIM_DIR)/scan_broken/spc_slice.v
	$(call netsim_run,$(NETSIM_DIR)/scan_broken,spc_scan_tb,$(NETSIM_DIR)/scan_broken/spc_slice.v,$(SCAN_BENCH),)
	$(call netsim_expect_failure,$(NETSIM_DIR)/scan_broken,scan: chain $(SCAN_CUT_CHAIN) failed)

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

RESET_BENCH := tests/reset/spc_reset_tb.sv

.PHONY: reset-sim-slice reset-sim-top reset-sim-broken

reset-sim-slice: $(NETSIM_CELLS)
	@mkdir -p $(NETSIM_DIR)/reset_slice
	cp $(SLICE_SIM_NETLIST) $(NETSIM_DIR)/reset_slice/spc_slice.v
	$(call netsim_run,$(NETSIM_DIR)/reset_slice,spc_reset_tb,$(NETSIM_DIR)/reset_slice/spc_slice.v,$(RESET_BENCH),)
	$(call netsim_expect_pass,$(NETSIM_DIR)/reset_slice,RESET PASS)

reset-sim-top: $(NETSIM_CELLS)
	@mkdir -p $(NETSIM_DIR)/reset_top
	cp $(SLICE_SIM_NETLIST) $(NETSIM_DIR)/reset_top/spc_slice.v
	cp $(TOP_SIM_NETLIST) $(NETSIM_DIR)/reset_top/spc_top.v
	$(call netsim_run,$(NETSIM_DIR)/reset_top,spc_reset_tb,$(addprefix $(NETSIM_DIR)/reset_top/,spc_slice.v spc_top.v),$(RESET_BENCH),+define+RESET_TOP)
	$(call netsim_expect_pass,$(NETSIM_DIR)/reset_top,RESET PASS)

# The slice's core reset port is cut from every cell it feeds, which are tied
# to the released level instead.
reset-sim-broken: $(NETSIM_CELLS)
	@mkdir -p $(NETSIM_DIR)/reset_broken
	sed "s/(rst_n)/(1'b1)/" $(SLICE_SIM_NETLIST) > $(NETSIM_DIR)/reset_broken/spc_slice.v
	@! cmp -s $(SLICE_SIM_NETLIST) $(NETSIM_DIR)/reset_broken/spc_slice.v || { echo "netlist simulation: no rst_n pin to cut" >&2; exit 1; }
	$(call netsim_run,$(NETSIM_DIR)/reset_broken,spc_reset_tb,$(NETSIM_DIR)/reset_broken/spc_slice.v,$(RESET_BENCH),)
	$(call netsim_expect_failure,$(NETSIM_DIR)/reset_broken,reset: rec_credit unknown)
