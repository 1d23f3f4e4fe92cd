# LEVELS
# rrs is the 40-link block and rrs48 the 48-link one: the same top module and RTL, each with its
# design description, sign-off configuration and build folder. LEVEL chooses one.
LEVEL ?= rrs
LEVELS := rrs rrs48
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is one of $(LEVELS), not $(LEVEL))
endif
TOP := rrs
BUILD := build/$(LEVEL)
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
DESIGN_FILE_rrs := design.json
DESIGN_FILE_rrs48 := designs/rrs48.json
DESIGN_FILE := $(DESIGN_FILE_$(LEVEL))
export LEVEL
RRS_LEVEL := $(LEVEL)

include tools/flow.mk

# DESIGN
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
RTL_DEFINES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_FILE)")).get("defines") or {}; \
  print(" ".join(f"{k}={v}" for k, v in d.items()))')
export RTL_DEFINES
CLOCK_PORTS := core_clk rx_fclk ring_clk
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# KIT
KIT := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

VIEWS := $(BUILD)/flow/views
SRAM_LIBS := $(foreach m,$(SRAMS),$(VIEWS)/$(m).lib)
SRAM_LEFS := $(foreach m,$(SRAMS),$(VIEWS)/$(m).lef)
export PLATFORM_DIR SLOW_LIB FAST_LIB TECH_LEF SC_LEF SRAM_LIBS SRAM_LEFS

# STAGES
STAMPS := $(BUILD)/flow/stamps
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/rrs_func.sdc
SYNTH_THREADS ?= 4
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
ORFS_WORK := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/$(TOP)/base
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_NETLIST := $(PLACE_DIR)/$(TOP).v
EQUIV_WALL_S ?= 1800
export SYNTH_THREADS

SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_SCRIPTS := flow/config.mk flow/notch.tcl flow/launch_keep.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_replace.tcl flow/scan_stitch.tcl
# The flow's steps on one command line run in their order, also under make -j.
ORFS := $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) RRS_NETLIST=$(abspath $(SYNTH_NETLIST)) RRS_FLOORPLAN=$(abspath $(FLOORPLAN_DIR)/plan) \
  RRS_VIEWS=$(abspath $(VIEWS)) RRS_LEVEL=$(LEVEL) OPENROAD_EXE=$(OPENROAD_EXE)

.PHONY: all views synth floorplan place ci-flow equiv early check-floorplan picture clean FORCE \
  ci ci-level ci-function model-test unit doc-picture doc-patch-picture
all: place

# SRAM VIEWS
$(STAMPS)/views.sha: FORCE
	@$(PYTHON) flow/stamp.py $@ flow/sram_views.py $(foreach m,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(m)_TT_1p8V_25C.lib $(KIT)/sky130_sram_macros/lef/$(m).lef)

$(SRAM_LIBS) $(SRAM_LEFS) &: $(STAMPS)/views.sha
	$(PYTHON) flow/sram_views.py $(KIT)/sky130_sram_macros $(VIEWS) $(SRAMS)

views: $(SRAM_LIBS) $(SRAM_LEFS)

# SYNTHESIS
$(STAMPS)/synth.sha: $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	@$(PYTHON) flow/stamp.py $@ tools/synth.tcl tools/flow.mk $(DESIGN_FILE) $(RTL_FILES) $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS) \
	  --top=$(TOP) --threads=$(SYNTH_THREADS) --defines="$(RTL_DEFINES)"

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(run_synthesis)
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/results.txt

synth: $(SYNTH_NETLIST)

# FLOORPLAN
$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	@$(PYTHON) flow/stamp.py $@ $(SYNTH_NETLIST) flow/floorplan.py flow/pin_order.cfg flow/write_def.tcl tools/flow.mk \
	  $(FLOW_SCRIPTS) $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS)

$(FLOORPLAN_DIR)/$(TOP).def: $(STAMPS)/floorplan.sha
	rm -rf $(FLOORPLAN_DIR) $(ORFS_WORK) && mkdir -p $(FLOORPLAN_DIR)
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --liberty $(SLOW_LIB) --bank-lef $(word 1,$(SRAM_LEFS)) \
	  --history-lef $(word 2,$(SRAM_LEFS)) --pin-order flow/pin_order.cfg --out $(FLOORPLAN_DIR)/plan
	$(ORFS) do-yosys do-1_synth do-floorplan > $(FLOORPLAN_DIR)/flow.log 2>&1 || { tail -30 $(FLOORPLAN_DIR)/flow.log; exit 1; }
	cp $(ORFS_RESULTS)/2_floorplan.odb $(FLOORPLAN_DIR)/$(TOP).odb
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(FLOORPLAN_DIR)/$(TOP).sdc
	STAGE_ODB=$(FLOORPLAN_DIR)/$(TOP).odb STAGE_DEF=$@ $(call run_layout,flow/write_def.tcl,$(FLOORPLAN_DIR)/write_def.log)

floorplan: $(FLOORPLAN_DIR)/$(TOP).def

# PLACEMENT
$(STAMPS)/place.sha: $(FLOORPLAN_DIR)/$(TOP).def FORCE
	@$(PYTHON) flow/stamp.py $@ $(FLOORPLAN_DIR)/$(TOP).def flow/report_place.tcl $(FLOW_SCRIPTS) $(SDC_FILES)

$(PLACE_DIR)/$(TOP).def: $(STAMPS)/place.sha
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR) $(ORFS_RESULTS)
	cp $(FLOORPLAN_DIR)/$(TOP).odb $(ORFS_RESULTS)/2_floorplan.odb
	cp $(FLOORPLAN_DIR)/$(TOP).sdc $(ORFS_RESULTS)/2_floorplan.sdc
	$(ORFS) do-place > $(PLACE_DIR)/flow.log 2>&1 || { tail -30 $(PLACE_DIR)/flow.log; exit 1; }
	cp $(ORFS_RESULTS)/3_place.odb $(PLACE_DIR)/$(TOP).odb
	cp $(ORFS_RESULTS)/3_place.sdc $(PLACE_DIR)/$(TOP).sdc
	PLACE_DIR=$(PLACE_DIR) $(call run_layout,flow/report_place.tcl,$(PLACE_DIR)/report.log)
	@sed -n '/== static drop/,/== end static drop/p' $(PLACE_DIR)/report.log | grep -E "^(Net|Total power|Worstcase IR|Percentage)" \
	  > $(PLACE_DIR)/ir.txt
	@cat $(PLACE_DIR)/checks.txt $(PLACE_DIR)/ir.txt
	@sed -n '1,/^$$/p' $(PLACE_DIR)/timing.txt

place: $(PLACE_DIR)/$(TOP).def

# CHECKS
ci-flow: place check-floorplan
	$(PYTHON) flow/flow_checks.py $(SYNTH_NETLIST) $(PLACE_DIR)/checks.txt $(PLACE_DIR)/report.log $(FLOORPLAN_DIR)/flow.log $(PLACE_DIR)/flow.log

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/$(TOP).def --netlist $(SYNTH_NETLIST) --config flow/config.mk \
	  --pin-order flow/pin_order.cfg --lef $(SC_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef))

equiv: place
	$(run_equivalence)

early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(TOP).def --out $(BUILD)/signoff-early

picture: $(PLACE_DIR)/$(TOP).png

$(PLACE_DIR)/$(TOP).png: $(PLACE_DIR)/$(TOP).def
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl \
	  > $(PLACE_DIR)/picture.log 2>&1 || { tail -5 $(PLACE_DIR)/picture.log; exit 1; }

# LANDING CHECKS
# The README's test command: the model's self-test and the unit testbenches once, then for each
# level the sign-off's function checks with coverage and mutants, the flow through global placement
# with its checks, equivalence of the placed netlist and the early sign-off. The two levels run side
# by side, each in its own build folder.
CI_SIGNOFF_JOBS ?= 7

ci: model-test unit
	$(MAKE) --no-print-directory -j 2 $(foreach level,$(LEVELS),ci-level-$(level))
	@echo "ci: $(words model-test unit $(foreach level,$(LEVELS),function-$(level) flow-$(level) equiv-$(level) early-$(level))) passed, 0 failed"

ci-level-%:
	$(MAKE) --no-print-directory LEVEL=$* ci-level

ci-level: ci-function ci-flow equiv early

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff-function

# UNIT TESTBENCHES
KIT_MODELS := -DFUNCTIONAL -DUNIT_DELAY= $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
UNIT_bank := rtl/rrs_clock_gate.sv rtl/rrs_ring_node.sv rtl/rrs_sram_256x32.sv \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v rtl/rrs_bank.sv tests/unit/bank_tb.sv
UNIT_rx := rtl/rrs_clock_gate.sv rtl/rrs_sync.sv rtl/rrs_reset_sync.sv rtl/rrs_ring_node.sv rtl/rrs_busy_rx.sv \
  rtl/rrs_frame_fifo.sv rtl/rrs_reconcile.sv tests/unit/rx_tb.sv
UNIT_ring := rtl/rrs_sync.sv rtl/rrs_reset_sync.sv rtl/rrs_clock_gate.sv rtl/rrs_ring_node.sv rtl/rrs_ring_if.sv tests/unit/ring_tb.sv
UNIT_dp := rtl/rrs_reset_sync.sv rtl/rrs_clock_gate.sv rtl/rrs_ring_node.sv rtl/rrs_sram_512x32.sv \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v rtl/rrs_tx_launch.sv rtl/rrs_req_tx.sv rtl/rrs_accept_queue.sv \
  rtl/rrs_admit.sv rtl/rrs_history.sv tests/unit/dp_tb.sv
UNITS := bank rx ring dp

unit: $(foreach u,$(UNITS),unit-$(u))

unit-%:
	rm -rf $(BUILD)/unit/$* && mkdir -p $(BUILD)/unit/$*
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top $*_tb \
	  -Mdir $(BUILD)/unit/$* $(KIT_MODELS) $(UNIT_$*) > $(BUILD)/unit/$*/build.log 2>&1 \
	  || { tail -20 $(BUILD)/unit/$*/build.log; exit 1; }
	$(BUILD)/unit/$*/V$*_tb > $(BUILD)/unit/$*/run.log 2>&1 || { tail -20 $(BUILD)/unit/$*/run.log; exit 1; }
	@grep -qxE "BENCH PASS|[0-9]+ passed, 0 failed" $(BUILD)/unit/$*/run.log && ! grep -q "BENCH FAIL" $(BUILD)/unit/$*/run.log \
	  || { tail -20 $(BUILD)/unit/$*/run.log; exit 1; }
	@echo "unit-$*: pass"

# SEED SWEEP
# Every run of the level's bench at bench seeds 1 to 20, which move the phases of rx_fclk and
# ring_clk against core_clk. The bench is built once with the kit's cell models.
SEEDS ?= 1-20
SEED_JOBS ?= 8

.PHONY: check-seeds
check-seeds:
	$(PYTHON) scripts/seed_sweep.py --design $(DESIGN_FILE) --build $(BUILD)/seeds --report $(BUILD)/reports/seed_sweep.rpt \
	  --seeds $(SEEDS) --jobs $(SEED_JOBS) -- $(KIT_MODELS) $(foreach m,$(SRAMS),tb/models/$(m).v)

model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(ORFS_WORK) $(BUILD)/flow $(BUILD)/equiv
include flow/backend.mk

# The README's picture of the routed layout, regenerated by make doc-picture, and the picture with
# the functional ECO's cells marked in red, by make doc-patch-picture.
PATCH_MARKS := eco_* *quiet_cycles* *dispatch_lost* *capture_lost*

doc-picture: $(FINAL_DEF)
	mkdir -p $(ECO_DIR)
	PICTURE_DEF=$< PICTURE_PNG=$(abspath doc/$(LEVEL)_layout.png) PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(ECO_DIR)/picture.log 2>&1 || { tail -5 $(ECO_DIR)/picture.log; exit 1; }

doc-patch-picture: $(FINAL_DEF)
	mkdir -p $(ECO_DIR)
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $(ECO_DIR)/patch_picture.png) PICTURE_WIDTH=800 \
	  PICTURE_MARKS=$(abspath $(ECO_DIR)/patch_marks.txt) PICTURE_MARK_PATTERNS="$(PATCH_MARKS)" QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(ECO_DIR)/patch_picture.log 2>&1 || { tail -5 $(ECO_DIR)/patch_picture.log; exit 1; }
	$(PYTHON) scripts/mark_picture.py $(ECO_DIR)/patch_picture.png $(ECO_DIR)/patch_marks.txt doc/$(LEVEL)_patch.png

# GATE ENABLES
# The worst enable slack of the register, SRAM port and tx_fclk gates at every corner and mode,
# by the gates' own setup and hold arcs on the hand-off parasitics.
.PHONY: check-gates
check-gates: $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(c).spef)
	@mkdir -p $(REPORT_DIR)
	@status=0; for corner in slow typical fast; do for mode in $(HANDOFF_MODES); do \
	  case $$corner in slow) libs="$(LIBS_slow)";; typical) libs="$(LIBS_typical)";; fast) libs="$(LIBS_fast)";; esac; \
	  $(CHECK_ENV) RRS_CORNER=$$corner RRS_MODE=$$mode RRS_LIBS="$$libs" RRS_SDC=constraints/rrs_$$mode.sdc \
	    RRS_SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef RRS_REPORT=$(REPORT_DIR)/gates_$${corner}_$$mode.rpt \
	    $(LAYOUT_EXE) -exit scripts/gate_slack.tcl > $(REPORT_DIR)/gates_$${corner}_$$mode.log 2>&1 || status=1; \
	  cat $(REPORT_DIR)/gates_$${corner}_$$mode.rpt 2>/dev/null || { echo "$$corner $$mode: no report"; status=1; }; \
	done; done; exit $$status
