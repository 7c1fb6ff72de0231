# Tool command lines

# Versions, hashed into each stage's stamp
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# Slow libraries in the order that synthesis reads them
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,L SL R,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)) $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_*.lib))
MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(LIB_DIR)/$(macro).lib)

# RTL as synthesis read it
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/source/,$(RTL))

# Check that a tool is on the path
define need_tool
	@command -v $(1) >/dev/null || { echo "$(1) not found on PATH" >&2; exit 1; }
endef

# Synthesis
# Synthesis reads a copy of the RTL that the equivalence reference also reads, so that both see the
# same text even while the working tree changes.
define run_synth
	$(call need_tool,gatesyn)
	@echo "synth: $(TOP) with BINS=$(or $(BINS),default) on $(THREADS) threads"
	rm -rf $(SYNTH_DIR)/source
	mkdir -p $(SYNTH_DIR)/source
	cp --parents $(RTL) $(SYNTH_DIR)/source/
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) SYNTH_SOURCES="$(SYNTH_RTL)" \
	SYNTH_BINS=$(BINS) SYNTH_THREADS=$(THREADS) SYNTH_UNGATED=$(SYNTH_UNGATED) \
	gatesyn --run-record $(SYNTH_DIR)/run_record.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
endef

# Options of the route stage's hold repair
# By default the repair also pads endpoints that already meet its margin, and this option limits it
# to the endpoints that miss.
ROUTE_HOLD_OPTIONS := -hold_missed_only

# Place and route steps, each a flow script run from the project root
define run_layout
	$(call need_tool,laypnr)
	@echo "$(1): running flow/$(1).tcl on $(THREADS) threads"
	@mkdir -p $(BUILD)/$(1)
	BUILD_DIR=$(BUILD) FUNC_SDC=$(FUNC_SDC) ROUTE_HOLD_OPTIONS="$(ROUTE_HOLD_OPTIONS)" \
	laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/$(1).log flow/$(1).tcl
endef

# Place and route steps in another build folder, with settings of their own
define run_layout_in
	$(call need_tool,laypnr)
	@echo "$(2): running flow/$(2).tcl in $(1) on $(THREADS) threads"
	@mkdir -p $(1)/$(2)
	$(3) BUILD_DIR=$(1) FUNC_SDC=$(FUNC_SDC) ROUTE_HOLD_OPTIONS="$(ROUTE_HOLD_OPTIONS)" \
	laypnr -exit -no_splash -threads $(THREADS) -log $(1)/$(2)/$(2).log flow/$(2).tcl
endef

# One hand-off view session of a finished layout
# run_view LAYOUT, VIEW FOLDER, LOG NAME, SETTINGS: sessions of one layout run side by side, so each
# writes a log of its own
define run_view
	$(call need_tool,laypnr)
	@echo "views: $(3) of $(1) into $(2) on $(THREADS) threads"
	@mkdir -p $(2)/logs
	$(4) BUILD_DIR=$(1) VIEW_DIR=$(2) FUNC_SDC=$(FUNC_SDC) \
	laypnr -exit -no_splash -threads $(THREADS) -log $(2)/logs/$(3).log flow/views.tcl
endef

# Layout scripts that only read a database
define run_layout_check
	$(call need_tool,laypnr)
	BUILD_DIR=$(BUILD) FUNC_SDC=$(FUNC_SDC) \
	laypnr -exit -no_splash -threads $(THREADS) $(1)
endef

# Equivalence of a netlist to the RTL
# run_equiv FOLDER, NETLIST, RTL, STAGES: the RTL as synthesis read it and the stages of that run
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down. The scan outputs are taken off both sides, since the RTL
# ties them low and the layout stitches the chains to them.
define run_equiv
	$(call need_tool,gatesyn)
	$(call need_tool,eqcheck)
	@echo "eqcheck: $(2) against the RTL with BINS=$(or $(BINS),default)"
	rm -rf $(1)/in $(1)/eqcheck.log $(1)/report.json
	mkdir -p $(1)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) $(if $(BINS),-G BINS=$(BINS)) \
		--threads $(THREADS) --remove-port scan_out --findings $(1)/in/ref.findings \
		-o $(1)/in/ref.v $(3)
	python3 tools/drop_ports.py --top $(TOP) --port scan_out $(2) $(1)/in/net.v
	cp -r $(4) $(1)/in/stages
	golden_x=free; \
	if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings; then \
	  golden_x=dont_care; \
	  echo "eqcheck: the reference holds unknown values, so they match any value"; \
	fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(CELL_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, pclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, presetn: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "hints: [in/stages]"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml
endef

# Equivalence of a layout netlist to the synthesized netlist that its edit came from
# run_equiv_paired FOLDER, SYNTHESIZED NETLIST, NETLIST
# Registers are paired by name, which the ECO edit keeps, so a wrong edit ends as a difference at a
# named register within seconds. Against the RTL the registers must stay free, and there a wrong
# netlist can run to the budget without an answer. The clock gates count as enables of their
# flip-flops, because the layout keeps its own gates where the ECO synthesis numbers and groups
# them anew, and no gate could be paired by name. Spare cells that the layout carries unused have no
# partner in the synthesized netlist, so they are left out of the layout's side.
define run_equiv_paired
	$(call need_tool,eqcheck)
	@echo "eqcheck: $(3) against $(2), register by register"
	rm -rf $(1)/in $(1)/eqcheck.log $(1)/report.json
	mkdir -p $(1)/in
	python3 tools/drop_ports.py --top $(TOP) --port scan_out $(2) $(1)/in/synth.v
	python3 tools/drop_ports.py --top $(TOP) --port scan_out --carry spare_ $(3) $(1)/in/net.v
	{ echo "input_paths: [in/synth.v, in/net.v]"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(CELL_LIBS) $(MACRO_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "clock_gates: as_enables"; \
	  echo "clock: [clk, pclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml
endef

# Equivalence of an ECO layout netlist to its patched RTL
# run_equiv_eco FOLDER, NETLIST, SYNTHESIS FOLDER
# The paired proof against the ECO's own synthesis comes first, for its quick verdict on the edit.
# The proof against the RTL then takes the layout netlist itself, with the ECO synthesis as hints.
define run_equiv_eco
	$(call run_equiv_paired,$(1)/netlist,$(3)/kdb.v,$(2))
	$(call run_equiv,$(1)/rtl,$(2),$(addprefix $(3)/source/,$(RTL)),$(3)/stages)
endef

comma := ,
space := $(empty) $(empty)
