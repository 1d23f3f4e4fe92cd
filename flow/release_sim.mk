# TIMED RELEASE OF THE CORE RESET
# The final netlist runs with each corner's delays through repeated releases of the core reset,
# and tx_fclk must leave every release with full high phases and end its last pulse whole at every
# assertion (sim/release_tb.sv). sta writes the SDF from the hand-off views, one session per
# corner. The slow corner takes the late and the fast corner the early values, which are equal in
# these files since they carry no derate.
RELEASE_CORNERS := slow fast
RELEASE_DELAYS_slow := max
RELEASE_DELAYS_fast := min
RELEASE_SDF_FILES := $(foreach c,$(RELEASE_CORNERS),$(SIM_DIR)/$(TOP)_$(c).sdf)

.PHONY: sim-release

$(RELEASE_SDF_FILES): $(SIM_DIR)/$(TOP)_%.sdf: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/$(TOP)_func.sdc \
  scripts/write_sdf.tcl
	@mkdir -p $(SIM_DIR)
	rm -f $@ $(REPORT_DIR)/release_sim.rpt
	SDF_VIEWS=$(HANDOFF_DIR) SDF_CORNER=$* SDF_LIBS="$(LIBS_$*)" SDF_OUT=$@ sta -no_splash -exit scripts/write_sdf.tcl \
	  > $(SIM_DIR)/sdf_$*.log 2>&1 || { tail -5 $(SIM_DIR)/sdf_$*.log; rm -f $@; exit 1; }
	@if grep -qiE "^(\[?warning|\[?error)" $(SIM_DIR)/sdf_$*.log || [ ! -s $@ ]; then \
	  grep -iE "^(\[?warning|\[?error)" $(SIM_DIR)/sdf_$*.log | head -5; echo "no clean SDF $@"; rm -f $@; exit 1; fi

# The testbench finds the first flop of the core reset synchronizer under its netlist name.
$(SIM_DIR)/release_probes.svh: $(HANDOFF_DIR)/$(TOP).v
	@mkdir -p $(SIM_DIR)
	stage1=$$(grep -oE 'sky130_fd_sc_hd__dfrtp_[0-9]+ +\\u_core_reset\.stage1[^ ]*' $< | awk '{print $$2}'); \
	  [ $$(echo "$$stage1" | grep -c .) -eq 1 ] || { echo "no single first flop of the core reset synchronizer in $<"; exit 1; }; \
	  printf '`define CORE_STAGE1_CLK dut.%s .CLK\n`define CORE_STAGE1_RESET dut.%s .RESET_B\n' "$$stage1" "$$stage1" > $@

$(SIM_DIR)/release.f: $(HANDOFF_DIR)/$(TOP).v sim/release_tb.sv $(SIM_DIR)/release_probes.svh
	printf '%s\n' +incdir+$(SIM_DIR) $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODELS) $< \
	  sim/release_tb.sv > $@

# TESTS OF THE CHECK
# RELEASE_LATE_ENABLE (ns) is added to the wire into the gate's enable in each corner's SDF, and the
# report goes to release_sim_late.rpt. RELEASE_LATE_RISE (ns) is added to the rising edge alone of
# the wire into the port buffer of tx_fclk, which shortens every high phase by that much, and the
# report goes to release_sim_rise.rpt. The check must fail in both.
RELEASE_LATE_ENABLE ?=
RELEASE_LATE_RISE ?=
ifneq ($(and $(RELEASE_LATE_ENABLE),$(RELEASE_LATE_RISE)),)
$(error RELEASE_LATE_ENABLE and RELEASE_LATE_RISE test the check one at a time)
endif
ifneq ($(RELEASE_LATE_ENABLE),)
release_sdf = $(SIM_DIR)/late_$(1).sdf
RELEASE_REPORT := $(REPORT_DIR)/release_sim_late.rpt
RELEASE_NOTE := --note "Test of the check: $(RELEASE_LATE_ENABLE) ns added to the wire into the gate's enable at every corner."
else ifneq ($(RELEASE_LATE_RISE),)
release_sdf = $(SIM_DIR)/rise_$(1).sdf
RELEASE_REPORT := $(REPORT_DIR)/release_sim_rise.rpt
RELEASE_NOTE := --note "Test of the check: $(RELEASE_LATE_RISE) ns added to the rising edge of the wire into the port buffer of tx_fclk at every corner."
else
release_sdf = $(SIM_DIR)/$(TOP)_$(1).sdf
RELEASE_REPORT := $(REPORT_DIR)/release_sim.rpt
RELEASE_NOTE :=
endif

$(SIM_DIR)/late_%.sdf: $(SIM_DIR)/$(TOP)_%.sdf scripts/delay_sdf.py FORCE
	$(PYTHON) scripts/delay_sdf.py $< $@ 'u_req_tx\.launch\.fclk_gate/GATE' $(RELEASE_LATE_ENABLE)

$(SIM_DIR)/rise_%.sdf: $(SIM_DIR)/$(TOP)_%.sdf scripts/delay_sdf.py FORCE
	$(PYTHON) scripts/delay_sdf.py $< $@ 'u_req_tx\.launch\.fclk_port/A' $(RELEASE_LATE_RISE) rise

# EXCUSED TIMING VIOLATIONS
# The report excuses a violation only by its time (before the first release, within two periods of
# an assertion, or any time at a synchronizer) together with a check and a cell role listed for that
# class, each with its reason, and fails on every other. The roles come from the netlist and the
# functions of the slow Liberty.
sim-release: $(foreach c,$(RELEASE_CORNERS),$(call release_sdf,$(c))) $(SIM_DIR)/release.f
	@mkdir -p $(REPORT_DIR)
	$(foreach c,$(RELEASE_CORNERS),$(call run_timed_simulation,release_tb,$(SIM_DIR)/release.f,$(call release_sdf,$(c)),$(RELEASE_DELAYS_$(c)),$(SIM_DIR)/release_$(c));)
	$(PYTHON) scripts/release_report.py --report $(RELEASE_REPORT) $(RELEASE_NOTE) \
	  --netlist $(HANDOFF_DIR)/$(TOP).v --liberty $(SLOW_LIB) \
	  $(foreach c,$(RELEASE_CORNERS),$(c):$(SIM_DIR)/release_$(c))
