# TOOLS
# gatesyn synthesizes, laypnr runs every layout stage of the flow, eqcheck proves equivalence.
SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck

export OPENROAD_EXE := $(LAYOUT_EXE)

# SYNTHESIS
# SYNTH_NETLIST_FILES of the flow is gatesyn's netlist.
SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)

define run_synthesis
$(SYNTH_EXE) tools/synth.tcl $(SYNTH_DIR) $(TOP) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
endef

# LAYOUT SCRIPTS
# $(1) script, $(2) log
define run_layout
$(LAYOUT_EXE) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# EQUIVALENCE
comma := ,
space := $(subst ,, )

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so the job runs
# in the real build folder with its inputs one folder below.
define run_equivalence
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
$(SYNTH_EXE) ref --top $(TOP) $(foreach define,$(RTL_DEFINES),-D $(define)) --lib $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(abspath $(lib))) \
  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
$(PYTHON) flow/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
cp $(SLOW_LIB) $(EQUIV_DIR)/in/cells.lib
$(foreach lib,$(SRAM_LIBS),cp $(lib) $(EQUIV_DIR)/in/;)
printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,cells.lib $(notdir $(SRAM_LIBS)),'in/$(lib)'))]" \
  "mode: replace" "golden_x: free" "coarse_cells: true" \
  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(CLOCK_PORTS),'$(clock)'))]" \
  "constants: {scan_en: 0}" "control_rule: off" "hints: ['in/stages']" "budget_wall_s: $(EQUIV_WALL_S)" \
  > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; status=$$?; \
  tail -5 equiv.log; [ $$status -eq 0 ] || { echo "equivalence: exit $$status, not proved"; exit 1; }
endef
