# Simulation command lines

# Four-state simulation with the cells' specify blocks off
SIM_COMMAND = poppy sim -nospecify --timescale 1ns/1ps --threads $(THREADS)
SIM_DIR = $(BUILD)/sim
SIM_CELLS = $(SIM_DIR)/cells/cells.f
STDCELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CHAINS ?= $(CTS_DIR)/scan_chains.txt
XCHECK_SOURCE ?= .

.PHONY: scan-shift xcheck

# Cell models of all three flavors
# The kit models only the RVT cells, so the LVT and SLVT ones are renamed copies. Each flip-flop and
# latch output gets a 10 ps delay, because without it a register behind a zero-delay clock buffer
# can take its neighbour's new value in the same edge.
$(SIM_CELLS): tools/sim.mk
	@[ -d $(STDCELL_MODELS) ] || { echo "cell models: $(STDCELL_MODELS) not found" >&2; exit 1; }
	@mkdir -p $(@D)
	@rm -f $@ $@.new
	@for flavor in R L SL; do \
	  for model in $(STDCELL_MODELS)/asap7sc7p5t_*.v $(STDCELL_MODELS)/empty.v; do \
	    copy=$(@D)/$${flavor}_$$(basename $$model); \
	    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" \
	      -e 's/^(\s*)buf \((Q|QN), /\1buf #0.01 (\2, /' $$model > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@delayed=$$(cat $(@D)/R_asap7sc7p5t_SEQ_*.v | grep -c 'buf #0.01 ' || true); \
	  [ "$$delayed" -gt 0 ] || { echo "cell models: no flip-flop output found to delay" >&2; exit 1; }; \
	  echo "cell models: $$(wc -l < $@.new) files in $(@D), $$delayed sequential outputs delayed"
	@mv $@.new $@

# Shift every scan chain of a netlist
scan-shift: $(SIM_CELLS) $(NETLIST)
	@command -v poppy >/dev/null || { echo "poppy not found on PATH" >&2; exit 1; }
	SIM_COMMAND="$(SIM_COMMAND)" SIM_CELLS=$(SIM_CELLS) \
	  scripts/scan_shift.sh $(NETLIST) $(SCAN_CHAINS) $(BUILD)/scan

# Check the control outputs after reset, in the RTL of XCHECK_SOURCE and in a netlist
xcheck: $(SIM_CELLS) $(NETLIST)
	@command -v poppy >/dev/null || { echo "poppy not found on PATH" >&2; exit 1; }
	SIM_COMMAND="$(SIM_COMMAND)" SIM_CELLS=$(SIM_CELLS) XCHECK_SOURCE=$(XCHECK_SOURCE) \
	  scripts/xcheck.sh $(BUILD)/xcheck rtl $(NETLIST)
