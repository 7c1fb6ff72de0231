# Lemur-KDB build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
BINS ?=
BUILD := build
TOP := kdb

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/kdb_func.sdc
SHIFT_SDC := constraints/kdb_shift.sdc
SIGNOFF_CONFIG := signoff/kdb.toml
SIGNOFF_FILES := $(SIGNOFF_CONFIG) signoff/kdb.limits.toml design.json

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FIX_DIR := $(BUILD)/fix
FINAL_DIR := $(BUILD)/final
EQUIV_DIR := $(BUILD)/equiv
EARLY_DIR := $(BUILD)/early

NETLIST ?= $(PLACE_DIR)/kdb.v
SYNTH_UNGATED ?=
EQUIV_BUDGET_S ?= 600
CHECK_FLOORPLAN ?= scripts/check_floorplan.tcl

include tools/tools.mk
include tools/sim.mk

.PHONY: all synth floorplan place cts route fix finish eco_a eco_b eco_c mutant-proofs views readback port-arcs equiv early check-floorplan check-targets hold-cells power-split buffer-trace ci-source ci-flow ci own-checks signoff clean FORCE

all: place

# Content stamps
# A stage reruns only when the hash of its inputs and settings changes. The stamp is rewritten only
# then, so its date moves only with its content and make's date checks follow the content. Products
# depend on stamps alone, so a rebuilt input with the same content reruns nothing.
define stamp
	@mkdir -p $(@D)
	@for file in $(1); do [ -f "$$file" ] || { echo "missing input $$file" >&2; exit 1; }; done
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Synthesis
SYNTH_INPUTS := $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_UNGATED)
SYNTH_SETTINGS := BINS=$(BINS) $(SYNTH_VERSION)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_DIR)/kdb.v: $(SYNTH_DIR)/inputs.sha
	$(run_synth)
	python3 tools/count_cells.py $@ --top $(TOP) --output $(SYNTH_DIR)/cells.rpt > /dev/null

# Print the cell counts, and hold SLVT to at most 32% of the cells
synth: $(SYNTH_DIR)/kdb.v
	@cat $(SYNTH_DIR)/cells.rpt
	@python3 tools/count_cells.py $(SYNTH_DIR)/kdb.v --top $(TOP) --max-slvt-pct 32 > /dev/null

# Floorplan, with scan swap, taps and power grid
FLOW_COMMON := flow/setup.tcl flow/scan.tcl $(FUNC_SDC)

$(FLOORPLAN_DIR)/inputs.sha: FORCE $(SYNTH_DIR)/kdb.v
	$(call stamp,$(SYNTH_DIR)/kdb.v $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl doc/kdb_pin_order.txt,$(LAYOUT_VERSION))

$(FLOORPLAN_DIR)/kdb.odb $(FLOORPLAN_DIR)/kdb.def &: $(FLOORPLAN_DIR)/inputs.sha
	$(call run_layout,floorplan)

floorplan: $(FLOORPLAN_DIR)/kdb.odb

# Global placement, scan stitching and legalization
$(PLACE_DIR)/inputs.sha: FORCE $(FLOORPLAN_DIR)/kdb.odb
	$(call stamp,$(FLOORPLAN_DIR)/kdb.odb $(FLOW_COMMON) flow/place.tcl flow/spares.tcl,$(LAYOUT_VERSION))

$(PLACE_DIR)/kdb.odb $(PLACE_DIR)/kdb.def $(PLACE_DIR)/kdb.v $(PLACE_DIR)/scan_chains.txt &: $(PLACE_DIR)/inputs.sha
	$(call run_layout,place)

place: $(PLACE_DIR)/kdb.odb

# Clock tree
$(CTS_DIR)/inputs.sha: FORCE $(PLACE_DIR)/kdb.odb
	$(call stamp,$(PLACE_DIR)/kdb.odb $(FLOW_COMMON) flow/cts.tcl,$(LAYOUT_VERSION))

$(CTS_DIR)/kdb.odb $(CTS_DIR)/scan_chains.txt &: $(CTS_DIR)/inputs.sha
	$(call run_layout,cts)

cts: $(CTS_DIR)/kdb.odb

# Routing
$(ROUTE_DIR)/inputs.sha: FORCE $(CTS_DIR)/kdb.odb
	$(call stamp,$(CTS_DIR)/kdb.odb $(FLOW_COMMON) flow/routed.tcl flow/route.tcl,$(LAYOUT_VERSION) $(ROUTE_HOLD_OPTIONS))

$(ROUTE_DIR)/kdb.odb &: $(ROUTE_DIR)/inputs.sha
	$(call run_layout,route)

route: $(ROUTE_DIR)/kdb.odb

# Repair of what routing left
$(FIX_DIR)/inputs.sha: FORCE $(ROUTE_DIR)/kdb.odb
	$(call stamp,$(ROUTE_DIR)/kdb.odb $(FLOW_COMMON) flow/routed.tcl flow/fix.tcl,$(LAYOUT_VERSION))

$(FIX_DIR)/kdb.odb &: $(FIX_DIR)/inputs.sha
	$(call run_layout,fix)

fix: $(FIX_DIR)/kdb.odb

# Fill, final views and GDS
$(FINAL_DIR)/inputs.sha: FORCE $(FIX_DIR)/kdb.odb
	$(call stamp,$(FIX_DIR)/kdb.odb $(FLOW_COMMON) flow/finish.tcl scripts/picture.py,$(LAYOUT_VERSION))

$(FINAL_DIR)/kdb.def $(FINAL_DIR)/kdb.gds $(FINAL_DIR)/kdb_pin_order.txt &: $(FINAL_DIR)/inputs.sha
	$(call run_layout,finish)

finish: $(FINAL_DIR)/kdb.def

# Equivalence of a netlist (by default the placed one) to the RTL
$(EQUIV_DIR)/inputs.sha: FORCE $(NETLIST) $(SYNTH_DIR)/kdb.v
	$(call stamp,$(NETLIST) $(SYNTH_DIR)/kdb.v $(SYNTH_RTL) tools/drop_ports.py tools/tools.mk,NETLIST=$(NETLIST) BINS=$(BINS) $(SYNTH_VERSION) $(EQUIV_VERSION))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha
	rm -f $@
	$(call run_equiv,$(EQUIV_DIR),$(NETLIST),$(SYNTH_RTL),$(SYNTH_DIR)/stages)
	touch $@

equiv: $(EQUIV_DIR)/pass
	@echo "equiv: $(NETLIST) is equivalent to the RTL"

# Constraint and tap checks on the placed design
$(EARLY_DIR)/inputs.sha: FORCE $(PLACE_DIR)/kdb.def
	$(call stamp,$(PLACE_DIR)/kdb.def $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_FILES),)

$(EARLY_DIR)/pass: $(EARLY_DIR)/inputs.sha
	rm -f $@
	@echo "early: constraints and taps of $(PLACE_DIR)/kdb.def"
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/kdb.def --out $(EARLY_DIR)/signoff -j $(THREADS)
	touch $@

early: $(EARLY_DIR)/pass

# Floorplan and scan targets of the placed design
check-floorplan: $(PLACE_DIR)/kdb.odb
	@[ -f $(CHECK_FLOORPLAN) ] || { echo "check-floorplan: $(CHECK_FLOORPLAN) not found" >&2; exit 1; }
	$(call run_layout_check,$(CHECK_FLOORPLAN))

# Hold cells of a routed database by cause
# The database is read as it stands and never rebuilt, so that the target can read a finished build
# that another run still uses. LAYOUT names another layout folder (an ECO revision's), HOLD_STAGE
# another stage, and HOLD_TIMING=1 compares each cell with its worst hold path at the fast corner.
LAYOUT ?= $(BUILD)
HOLD_STAGE ?= fix
HOLD_TIMING ?= 0

hold-cells: export LAYOUT_DIR := $(LAYOUT)
hold-cells: export HOLD_STAGE := $(HOLD_STAGE)
hold-cells: export HOLD_TIMING := $(HOLD_TIMING)
hold-cells:
	$(call run_layout_check,scripts/hold_cells.tcl)

# Power of a finished sign-off run in parts
# POWER_RUN names the run's folder, and POWER_NETLIST the netlist that it judged, so that the
# inverters on flip-flop outputs count apart from the logic.
POWER_RUN ?= $(BUILD)/signoff/kdb
POWER_NETLIST ?= $(FINAL_DIR)/kdb.v

power-split:
	python3 scripts/power_split.py $(POWER_RUN) --netlist $(POWER_NETLIST) --out $(POWER_RUN)/power_split.tsv

# Setup buffers of a finished layout by driver, fan-out and span
TRACE_DEF ?= $(FINAL_DIR)/kdb.def

buffer-trace:
	TRACE_DEF=$(TRACE_DEF) openroad -no_splash -exit -threads $(THREADS) scripts/buffer_trace.tcl

# Source checks of each landing
ci-source:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci

# Flow of each landing, through global placement
# The three checks of the placed design are independent, so they run side by side.
ci-flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) -j 3 --output-sync=line equiv early check-floorplan

# Source checks beside the flow
# The source checks write to a log of their own, printed when they end, to keep the two outputs apart.
ci:
	@mkdir -p $(BUILD)
	@echo "ci: source checks run beside the flow, log in $(BUILD)/ci-source.log"
	$(MAKE) ci-source > $(BUILD)/ci-source.log 2>&1 & source=$$!; \
	status=0; \
	$(MAKE) ci-flow || status=1; \
	wait $$source || { status=1; echo "ci: source checks failed"; }; \
	cat $(BUILD)/ci-source.log; \
	exit $$status

# ECO revisions
# Each ECO is a patch of the frozen RTL, model, bench and documents, applied in order to a copy of
# the project. The copy is synthesized, its netlist is compared with the one that the revision
# before it was laid out from, and the difference is applied to that revision's routed database.
ECO_TREE := Makefile design.json rtl sim model tb tests doc constraints flow scripts tools signoff
ECO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef \
	fakeram_256x64.lef fakeram7_256x32.lef)
ECO_LIBS := $(foreach vt,R L SL,$(foreach group,AO OA SIMPLE INVBUF,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)))
ECO_SOURCES = $(shell git ls-files $(ECO_TREE) 2>/dev/null || find $(ECO_TREE) -type f)

# eco_source NAME, PATCHES, SYNTHESIS: the ECO, its patches in order, and the synthesized netlist of
# the revision that it changes, whose ungated registers the ECO synthesis leaves ungated. The rules
# build the patched copy and its synthesis, finish the ECO's fixed layout and prove it.
# eco/NAME.ungated lists the ECO's new registers that share a load enable, which synthesis would
# otherwise give a clock gate of their own, so that they keep a feedback mux and join the clock
# leaves of the layout.
define eco_source
$(1)_DIR := $(BUILD)/$(1)

$$($(1)_DIR)/source.sha: FORCE
	$$(call stamp,$(2) $$(ECO_SOURCES),)

$$($(1)_DIR)/design.json: $$($(1)_DIR)/source.sha
	rm -rf $$($(1)_DIR)/source $$($(1)_DIR)/cases
	mkdir -p $$($(1)_DIR)/source
	cp -r $(ECO_TREE) $$($(1)_DIR)/source/
	for patch in $(2); do echo "$(1): applying $$$$patch"; patch -d $$($(1)_DIR)/source -p1 -s --no-backup-if-mismatch < $$$$patch; done
	python3 $$($(1)_DIR)/source/model/gen_cases.py --out $$($(1)_DIR)/cases
	python3 scripts/eco_design.py $$($(1)_DIR)/source $$($(1)_DIR)/cases $$@

$$($(1)_DIR)/ungated.txt: $(3) scripts/ungated_registers.py $$(wildcard eco/$(1).ungated)
	python3 scripts/ungated_registers.py $(3) > $$@
	$$(if $$(wildcard eco/$(1).ungated),cat eco/$(1).ungated >> $$@)

$$($(1)_DIR)/build/synth/kdb.v: $$($(1)_DIR)/design.json $$($(1)_DIR)/ungated.txt
	$(MAKE) -C $$($(1)_DIR)/source synth BUILD=$$(abspath $$($(1)_DIR))/build THREADS=$(THREADS) \
		SYNTH_UNGATED=$$(abspath $$($(1)_DIR)/ungated.txt)

$$($(1)_DIR)/layout/final/kdb.def: $$($(1)_DIR)/layout/fix/kdb.odb flow/finish.tcl
	$$(call run_layout_in,$$($(1)_DIR)/layout,finish,)

# Prove the final netlist equal to the patched RTL that the ECO synthesis read
$(1)_EQUIV_INPUTS = $$($(1)_DIR)/layout/final/kdb.v $$($(1)_DIR)/build/synth/kdb.v \
	$$(addprefix $$($(1)_DIR)/build/synth/source/,$$(RTL)) tools/drop_ports.py tools/tools.mk

$$($(1)_DIR)/equiv/inputs.sha: FORCE $$($(1)_DIR)/layout/final/kdb.def $$($(1)_DIR)/build/synth/kdb.v
	$$(call stamp,$$($(1)_EQUIV_INPUTS),BINS=$$(BINS) $$(SYNTH_VERSION) $$(EQUIV_VERSION))

$$($(1)_DIR)/equiv/pass: $$($(1)_DIR)/equiv/inputs.sha
	rm -f $$@
	$$(call run_equiv_eco,$$($(1)_DIR)/equiv,$$($(1)_DIR)/layout/final/kdb.v,$$($(1)_DIR)/build/synth)
	touch $$@

$(1): $$($(1)_DIR)/equiv/pass
	@echo "$(1): $$($(1)_DIR)/layout/final/kdb.v is equivalent to the patched RTL"
endef

# eco_edit NAME, LAYOUT, CHAINS, OPTIONS: an ECO in all layers, from the build folder and chain list
# of the revision that it changes, with options of the netlist comparison. The spare cells are left
# out of the comparison and stay in the layout as they are.
define eco_edit
$$($(1)_DIR)/edits.tcl: $$($(1)_DIR)/build/synth/kdb.v $(2)/fix/kdb.odb scripts/eco_netlist.py
	python3 scripts/eco_netlist.py --base $(2)/fix/kdb.v --new $$< $$(addprefix --lef ,$$(ECO_LEFS)) \
		$$(addprefix --lib ,$$(ECO_LIBS)) --prefix $(1) --inserted-port 'scan_out*' --carry spare_ $(4) --out $$@

$$($(1)_DIR)/layout/route/kdb.odb $$($(1)_DIR)/layout/cts/scan_chains.txt &: $$($(1)_DIR)/edits.tcl \
		$(2)/fix/kdb.odb $(3) flow/eco.tcl flow/routed.tcl
	rm -rf $$($(1)_DIR)/layout
	mkdir -p $$($(1)_DIR)/layout/start
	cp $(2)/fix/kdb.odb $$($(1)_DIR)/layout/start/kdb.odb
	$$(call run_layout_in,$$($(1)_DIR)/layout,eco,ECO_EDITS=$$($(1)_DIR)/edits.tcl ECO_CHAINS=$(3) ECO_PREFIX=$(1))

$$($(1)_DIR)/layout/fix/kdb.odb: $$($(1)_DIR)/layout/route/kdb.odb flow/eco_fix.tcl
	$$(call run_layout_in,$$($(1)_DIR)/layout,eco_fix,)
endef

# The equivalence proof of ECO b's first layout found two registers whose logic the value match got
# wrong: the write enable of CTRL.LEAF_SIZE, which took another register's decode, and the frontier
# slot count, which read a net driven anew. The first is copied whole and the second built alone.
# On the gated base of release 1.1 the paired proof found the inner-node flag of the sequencer wrong
# the same way, so it is built alone too. With the elected pivot of release 1.3 in ECO a, the proof
# found the leaf flag of one node write entry and the child fields of others wrong: nets of ECO b's
# synthesis had matched layout nets whose values differ only in patterns that the default 8,192 did
# not draw. The comparison therefore simulates 32,768 patterns for ECO b.
ECO_B_OPTIONS := --exact 'u_apb_regs.ctrl_leaf_size*' --rebuild 'u_sequencer.next_slot*' \
	--rebuild 'u_sequencer.any_inner*' --patterns 32768

$(eval $(call eco_source,eco_a,eco/eco_a.patch,$(SYNTH_DIR)/kdb.v))
$(eval $(call eco_edit,eco_a,$(BUILD),$(CTS_DIR)/scan_chains.txt,))
$(eval $(call eco_source,eco_b,eco/eco_a.patch eco/eco_b.patch,$(BUILD)/eco_a/build/synth/kdb.v))
$(eval $(call eco_edit,eco_b,$(BUILD)/eco_a/layout,$(BUILD)/eco_a/layout/cts/scan_chains.txt,$(ECO_B_OPTIONS)))

# ECO c, in the metal and via layers alone
# The edit list wires spare cells on ECO b's finished database, fill included, so the layout starts
# from its final stage and keeps its chains. The finishing step then finds no gap to fill.
ECO_C_PATCHES := eco/eco_a.patch eco/eco_b.patch eco/eco_c.patch
$(eval $(call eco_source,eco_c,$(ECO_C_PATCHES),$(BUILD)/eco_b/build/synth/kdb.v))

$(eco_c_DIR)/layout/fix/kdb.odb $(eco_c_DIR)/layout/cts/scan_chains.txt &: $(eco_b_DIR)/layout/final/kdb.def \
		$(eco_b_DIR)/layout/cts/scan_chains.txt eco/eco_c.tcl flow/eco_metal.tcl flow/routed.tcl
	rm -rf $(eco_c_DIR)/layout
	mkdir -p $(eco_c_DIR)/layout/start $(eco_c_DIR)/layout/cts
	cp $(eco_b_DIR)/layout/final/kdb.odb $(eco_c_DIR)/layout/start/kdb.odb
	cp $(eco_b_DIR)/layout/cts/scan_chains.txt $(eco_c_DIR)/layout/cts/scan_chains.txt
	$(call run_layout_in,$(eco_c_DIR)/layout,eco_metal,ECO_EDITS=eco/eco_c.tcl ECO_PREFIX=eco_c)

# Hand-off views of every revision
# The open extraction writes each revision's parasitics, which every view session then reads. Each
# corner's timing model is written in a session of its own. The base revision also gives the
# abstract, both modes' constraints and the pin order, which the ECOs keep, and each ECO gives its
# database and DEF.
VIEWS_DIR := $(BUILD)/views
VIEW_INPUTS := flow/views.tcl flow/setup.tcl flow/routed.tcl $(FUNC_SDC) $(SHIFT_SDC)
BASE_VIEWS := $(addprefix $(VIEWS_DIR)/kdb/,kdb_SS.lib kdb_TT.lib kdb_FF.lib kdb.spef kdb.v kdb.lef \
	kdb_func.sdc kdb_shift.sdc kdb.gds kdb_pin_order.txt)
ECO_VIEWS = $(addprefix $(VIEWS_DIR)/kdb-$(1)/,kdb_SS.lib kdb_FF.lib kdb.spef kdb.v kdb.odb kdb.def kdb.gds)

# view_spef LAYOUT, VIEW FOLDER: the parasitics of a finished layout
define view_spef
	@echo "views: parasitics of $(1) into $(2)"
	@mkdir -p $(2)/logs
	BUILD_DIR=$(1) VIEW_DIR=$(2) openroad -no_splash -exit -threads $(THREADS) -log $(2)/logs/spef.log \
		flow/views_spef.tcl > /dev/null
endef

$(VIEWS_DIR)/kdb/kdb.spef: $(FINAL_DIR)/kdb.def flow/views_spef.tcl
	$(call view_spef,$(BUILD),$(VIEWS_DIR)/kdb)

$(VIEWS_DIR)/kdb/kdb_%.lib: $(VIEWS_DIR)/kdb/kdb.spef $(VIEW_INPUTS)
	$(call run_view,$(BUILD),$(VIEWS_DIR)/kdb,model_$*,VIEW_CORNER=$* VIEW_OUTPUTS=lib VIEW_SDC=$(FUNC_SDC))

$(VIEWS_DIR)/kdb/kdb.v $(VIEWS_DIR)/kdb/kdb.lef &: $(VIEWS_DIR)/kdb/kdb.spef $(VIEW_INPUTS)
	$(call run_view,$(BUILD),$(VIEWS_DIR)/kdb,handoff,VIEW_CORNER=SS VIEW_OUTPUTS="netlist lef" VIEW_SDC=$(FUNC_SDC))

$(VIEWS_DIR)/kdb/kdb_%.sdc: $(VIEWS_DIR)/kdb/kdb.spef $(VIEW_INPUTS)
	$(call run_view,$(BUILD),$(VIEWS_DIR)/kdb,sdc_$*,VIEW_CORNER=SS VIEW_OUTPUTS=sdc \
		VIEW_SDC=constraints/kdb_$*.sdc VIEW_SDC_NAME=kdb_$*.sdc)

$(VIEWS_DIR)/kdb/kdb.gds $(VIEWS_DIR)/kdb/kdb_pin_order.txt: $(VIEWS_DIR)/kdb/%: $(FINAL_DIR)/kdb.def
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$* $@

# eco_views NAME: the views of an ECO revision from its finished layout
define eco_views
$(VIEWS_DIR)/kdb-$(1)/kdb.spef: $$($(1)_DIR)/layout/final/kdb.def flow/views_spef.tcl
	$$(call view_spef,$$($(1)_DIR)/layout,$(VIEWS_DIR)/kdb-$(1))

$(VIEWS_DIR)/kdb-$(1)/kdb_%.lib: $(VIEWS_DIR)/kdb-$(1)/kdb.spef $$(VIEW_INPUTS)
	$$(call run_view,$$($(1)_DIR)/layout,$(VIEWS_DIR)/kdb-$(1),model_$$*,VIEW_CORNER=$$* VIEW_OUTPUTS=lib VIEW_SDC=$$(FUNC_SDC))

$(VIEWS_DIR)/kdb-$(1)/kdb.v: $(VIEWS_DIR)/kdb-$(1)/kdb.spef $$(VIEW_INPUTS)
	$$(call run_view,$$($(1)_DIR)/layout,$(VIEWS_DIR)/kdb-$(1),handoff,VIEW_CORNER=SS VIEW_OUTPUTS=netlist VIEW_SDC=$$(FUNC_SDC))

$(addprefix $(VIEWS_DIR)/kdb-$(1)/,kdb.odb kdb.def kdb.gds): $(VIEWS_DIR)/kdb-$(1)/%: $$($(1)_DIR)/layout/final/kdb.def
	@mkdir -p $$(@D)
	cp $$($(1)_DIR)/layout/final/$$* $$@
endef

$(eval $(call eco_views,eco_a))
$(eval $(call eco_views,eco_b))
$(eval $(call eco_views,eco_c))

views: $(BASE_VIEWS) $(call ECO_VIEWS,eco_a) $(call ECO_VIEWS,eco_b) $(call ECO_VIEWS,eco_c)
	@echo "views: written to $(VIEWS_DIR)"

# Hand-off constraints read back beside the sign-off run
# Each mode and corner is timed in a fresh session from the views' netlist, parasitics and
# constraints alone, and its worst setup and hold slack must lie within 2 ps of the sign-off run's.
# The views and the run's report are read as they stand, never rebuilt.
SIGNOFF_REPORT ?= $(BUILD)/signoff/kdb/report.json

readback:
	@[ -f $(SIGNOFF_REPORT) ] || { echo "readback: no sign-off report $(SIGNOFF_REPORT)" >&2; exit 1; }
	status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    VIEW_DIR=$(VIEWS_DIR)/kdb READBACK_MODE=$$mode READBACK_CORNER=$$corner SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	      sta -no_splash -exit scripts/sdc_readback.tcl 2>&1 | grep -E '^(readback|ERROR)' || status=1; \
	  done; \
	done; \
	exit $$status

# Port slacks of each timing model beside those of its routed design
# Both sides take the same clocks, loads and zero external delays, at a few ports of each stream and
# of APB, or with ARCS_PORTS=all at every stream and APB port. The views are read as they stand,
# never rebuilt.
ARCS_TOLERANCE_PS ?= 2
ARCS_VIEWS := kdb:SS kdb:TT kdb:FF kdb-eco_a:SS kdb-eco_a:FF kdb-eco_b:SS kdb-eco_b:FF kdb-eco_c:SS kdb-eco_c:FF
ARCS_PORTS ?=
ARCS_DIR := $(VIEWS_DIR)/arcs$(if $(ARCS_PORTS),_$(ARCS_PORTS))

port-arcs:
	@mkdir -p $(ARCS_DIR)
	status=0; \
	for view in $(ARCS_VIEWS); do \
	  revision=$${view%%:*}; corner=$${view##*:}; \
	  out=$(ARCS_DIR)/$${revision}_$$corner; \
	  echo "port-arcs: $$revision at $$corner"; \
	  for source in model routed; do \
	    ARCS_PORTS=$(ARCS_PORTS) VIEW_DIR=$(VIEWS_DIR)/$$revision ARCS_CORNER=$$corner ARCS_SOURCE=$$source ARCS_OUT=$${out}_$$source.txt \
	      ARCS_MODEL=$${out}_model.txt ARCS_TOLERANCE_PS=$(ARCS_TOLERANCE_PS) \
	      sta -no_splash -exit scripts/port_arcs.tcl > $${out}_$$source.log 2>&1 \
	      || { status=1; grep ERROR $${out}_$$source.log; }; \
	  done; \
	  sed -n '/^port  *dir /,$$p' $${out}_routed.log; \
	done; \
	exit $$status

# Proofs that the two surviving control mutants change no output
# Each harness cuts the design to the logic that its claim depends on, and each control task must
# find a known difference. The node table lemma that mutant 98 rests on is proved in groups
# (tests/formal/tables.sby), and the run fails on any task that ends without the expected verdict.
mutant-proofs:
	bash tests/formal/run.sh

# Targets that sign-off does not measure, on the finished build
check-targets: $(FINAL_DIR)/kdb.def
	tclsh scripts/check_targets.tcl $(BUILD)

# Full sign-off from a clean build, the project's own checks of each revision and the hand-off views
# The main process of one sign-off run holds up to 19 GB, so two runs side by side do not fit in
# 47 GB. All four revisions are built first, and the runs then go one at a time with SIGNOFF_JOBS
# jobs each. The project's own checks of every final netlist and the views, two sessions at a time,
# run beside the first, and the checks of the views and the power split of the spares, which read
# the first run's report, beside the second. Every revision is judged even when one before it fails, and the target fails if any did.
# SIGNOFF_FLAGS passes more options to each run, such as --release.
REVISIONS := kdb kdb-eco_a kdb-eco_b kdb-eco_c
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
revision_final = $(if $(filter kdb,$(1)),$(BUILD),$(BUILD)/$(subst kdb-,,$(1))/layout)
revision_synth = $(if $(filter kdb,$(1)),$(SYNTH_DIR)/kdb.v,$(BUILD)/$(subst kdb-,,$(1))/build/synth/kdb.v)
revision_stages = $(if $(filter kdb,$(1)),place route final,final)
revision_source = $(if $(filter kdb,$(1)),.,$(BUILD)/$(subst kdb-,,$(1))/source)
revision_spares = $(if $(filter kdb-eco_c,$(1)),$$(sed -n 's/^spares_used //p' $(eco_c_DIR)/layout/fix/kdb_eco.txt),0)

# Own checks of every revision
own-checks: finish eco_a eco_b eco_c
	status=0; \
	$(foreach revision,$(REVISIONS),\
	  echo "own-checks: $(revision)"; \
	  $(MAKE) scan-shift NETLIST=$(call revision_final,$(revision))/final/kdb.v \
	    SCAN_CHAINS=$(call revision_final,$(revision))/cts/scan_chains.txt || status=1; \
	  $(MAKE) xcheck NETLIST=$(call revision_final,$(revision))/final/kdb.v \
	    XCHECK_SOURCE=$(call revision_source,$(revision)) || status=1; \
	  tclsh scripts/check_targets.tcl $(call revision_final,$(revision)) "$(call revision_stages,$(revision))" \
	    $(call revision_synth,$(revision)) $(call revision_spares,$(revision)) || status=1; \
	  $(MAKE) hold-cells LAYOUT=$(call revision_final,$(revision)) || status=1;) \
	exit $$status

signoff: finish eco_a eco_b eco_c
	@mkdir -p $(BUILD)/signoff
	@echo "signoff: own checks and views run beside the first sign-off run, logs in $(BUILD)/signoff"
	$(MAKE) own-checks > $(BUILD)/signoff/own-checks.log 2>&1 & own=$$!; \
	$(MAKE) -j 2 views $(addprefix -o ,$(FINAL_DIR)/kdb.def $(eco_a_DIR)/layout/final/kdb.def \
	  $(eco_b_DIR)/layout/final/kdb.def $(eco_c_DIR)/layout/final/kdb.def) > $(BUILD)/signoff/views.log 2>&1 & views=$$!; \
	status=0; \
	for revision in $(REVISIONS); do \
	  echo "signoff: $$revision with $(SIGNOFF_JOBS) jobs, from $$(date +%T)"; \
	  signoff run signoff/$$revision.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/$$revision \
	    $(SIGNOFF_FLAGS) || status=1; \
	  if [ -n "$$own" ]; then \
	    wait $$own || { status=1; echo "signoff: own checks failed"; }; \
	    cat $(BUILD)/signoff/own-checks.log; \
	    own=; \
	    wait $$views || { status=1; echo "signoff: views failed"; }; \
	    tail -n 1 $(BUILD)/signoff/views.log; \
	    echo "signoff: views checks run beside the next run, log in $(BUILD)/signoff/views-checks.log"; \
	    $(MAKE) -k readback port-arcs power-split > $(BUILD)/signoff/views-checks.log 2>&1 & checks=$$!; \
	  fi; \
	done; \
	wait $$checks || { status=1; echo "signoff: views checks failed"; }; \
	grep -E '^(readback|port-arcs:|port arcs: the|power split: (spare|error)|ERROR)' $(BUILD)/signoff/views-checks.log || true; \
	echo "signoff: done at $$(date +%T)"; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FIX_DIR) $(FINAL_DIR) $(EQUIV_DIR) $(EARLY_DIR)

FORCE:
