# CLOCK TREE
export PRE_CTS_TCL = $(RRS_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(RRS_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE = $(SDC_FILE)
export CTS_TOOL_TCL = $(RRS_ROOT)/tools/cts_options.tcl
export HOLD_SLACK_MARGIN = 0.15
# Leaf clusters up to 200 um across take a level out of the register tree: insertion at placement
# fell from 3.77 to 3.17 ns with skew 0.39 ns. Clusters of 100 and 150 um and of 250 um gave
# 4.19, 3.49 and 4.28 ns, as the builder then chose one level more.
export CTS_CLUSTER_SIZE = 50
export CTS_CLUSTER_DIAMETER = 200
# Delay stages of the request launch branch taken out once the tree stands (flow/cts_post.tcl),
# so that the launch flops come near the mean insertion of the port registers. With the trees
# below, rrs takes out the first stage (the clkdlybuf4s15_2, about 0.4 ns at ss): with
# all three the launch flops came about 0.25 ns after the registers' median and were the latest
# sinks (3.34 ns on rrs, routed), without it 0.01 and 0.14 ns ahead of it. On release 1.6's
# netlist of rrs48, with all three they came at 3.372 ns, 0.18 ns after the latest register.
# With a clkbuf_16 at the tap, the builder puts a root inverter of its own beside it and the tap
# drives that alone, a level that cost rrs 0.46 ns in release 1.5 (and rrs48 0.5 ns in release
# 1.3). With clkinv_16 at the trunk's head and tap, which keep the edge, the tap drives the roots
# of the half trees itself, and both levels take them: on release 1.5's placement of rrs the
# latest register went from 3.600 to 3.246 ns routed.
# rrs48's tree takes clock cells of size 8 and 16 alone, with a share of each cell's load limit
# (below): its upper levels were buf_12 and buf_16, and clkinv_8 on 0.7 mm nets, with edges of 0.4 to
# 0.5 ns at ss. On release 1.6's netlist the smaller clock cells gave a clkinv_4 level of 0.42 ns
# above leaves of 49 registers, and the latest register came at 3.565 ns routed. Without them it
# came at 3.215 ns, and a load share of half gave 3.378 ns.
# On release 1.7's netlist of rrs the builder's own choice put a buf_4 and a bufinv_8 into the
# tree (latest register 3.740 ns, skew 1.401 ns routed), so rrs takes the same clock cells and,
# since its leaves of 48 registers slowed the gates behind them to 0.6 ns, clusters of 30 sinks.
# On release 1.8's netlist a load share of a quarter left clkbuf_8 repeaters of 0.57 ns on the
# long upper nets of rrs (latest register 3.545 ns, skew 1.125 ns routed), and half of the limit
# gave 3.283 ns and 0.524 ns. rrs48 at a quarter read 3.322 ns and 0.615 ns with its launch flops
# earliest, and at half with the launch branch whole 3.423 ns and 0.571 ns, so both levels take
# half, and rrs48 keeps every delay stage of the branch. Leaves weakened by name in the ECO, as
# release 1.7's tree of rrs took, fit only the tree that they were chosen on.
# The trim cells are buf_4, whose falling edge is the slower one,
# and on release 1.5's trees they slowed it by 0.20 ns against 0.05 to 0.13 ns that the trunk,
# tap and head gave the rising edge. That left tx_fclk's high phase 0.070 ns short at ss on rrs,
# and 0.053 ns on rrs48 with one clkbuf_4. The ECO makes the last two trim cells clkbuf_4, whose edges are nearly
# alike (distortion -0.011 and +0.010 ns at ss, +0.027 and +0.030 ns at ff, on the routed
# databases). It does so on the routed database, because any change of cells before routing moved
# the routed tree by up to 0.03 ns. On rrs the clkinv_16 trunk head now gives the rising edge
# 0.065 ns less than the falling one, which left tx_fclk's high phase 0.052 ns long at ss with
# two clkbuf_4, so rrs swaps the last trim cell alone (-0.012, +0.005, +0.010 ns at ss, tt, ff by
# estimate on the routed database).
RRS_LEVEL ?= rrs
ifeq ($(RRS_LEVEL),rrs48)
export TX_BRANCH_REMOVED =
export CORE_CLK_BUF_LIST = sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_8 \
  sky130_fd_sc_hd__clkbuf_16
export CORE_CLK_CAP_DERATE = 0.5
export CORE_CLK_HEAD_CELL = sky130_fd_sc_hd__clkinv_16
export CORE_CLK_TAP_CELL = sky130_fd_sc_hd__clkinv_16
export TX_BRANCH_HEAD_CELL = sky130_fd_sc_hd__clkbuf_16
export TX_BRANCH_TRIM_CELLS = sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_4
export ECO_SWAPS = tx_branch_trim_3:sky130_fd_sc_hd__clkbuf_4 tx_branch_trim_2:sky130_fd_sc_hd__clkbuf_4
LANES_LEAD_CELL := sky130_fd_sc_hd__clkbuf_2
LANES_TREE_CELLS :=
else
export TX_BRANCH_REMOVED = tx_branch_delay_0
export CORE_CLK_BUF_LIST = sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_8 \
  sky130_fd_sc_hd__clkbuf_16
export CORE_CLK_CAP_DERATE = 0.5
export CTS_CLUSTER_SIZE = 30
export CORE_CLK_HEAD_CELL = sky130_fd_sc_hd__clkinv_16
export CORE_CLK_TAP_CELL = sky130_fd_sc_hd__clkinv_16
export TX_BRANCH_HEAD_CELL = sky130_fd_sc_hd__clkbuf_16
export TX_BRANCH_TRIM_CELLS = sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_4
export ECO_SWAPS = tx_branch_trim_3:sky130_fd_sc_hd__clkbuf_4
LANES_LEAD_CELL :=
LANES_TREE_CELLS :=
endif

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(RRS_ROOT)/flow/route_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(RRS_ROOT)/flow/route_post_grt.tcl
export MIN_CLK_ROUTING_LAYER = met3
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FINISH
export USE_FILL = 1
export POST_DENSITY_FILL_TCL = $(RRS_ROOT)/flow/fill_notch.tcl

# STAGES AND CHECKS OF THE BACK END
# The part below serves the project's Makefile, not the flow's.
ifneq ($(abspath $(firstword $(MAKEFILE_LIST))),$(abspath $(FLOW_HOME)/Makefile))

CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
HANDOFF_DIR := $(BUILD)/views
REPORT_DIR := $(BUILD)/reports
SIM_DIR := $(BUILD)/sim
TYPICAL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
KIT_VERILOG := $(KIT)/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(foreach m,$(SRAMS),tb/models/$(m).v)
LYT_COPY := $(BUILD)/backend/platform/sky130hd.lyt
ECO_DIR := $(BUILD)/eco
FINAL_ODB := $(ROUTE_DIR)/$(TOP)_final.odb
FINAL_DEF := $(ROUTE_DIR)/$(TOP)_final.def
FINAL_GDS := $(ROUTE_DIR)/$(TOP)_final.gds
ECO_FINAL_ODB := $(ECO_DIR)/$(TOP)_final.odb
ECO_FINAL_DEF := $(ECO_DIR)/$(TOP)_final.def
ECO_FINAL_GDS := $(ECO_DIR)/$(TOP)_final.gds
BACKEND_SCRIPTS := $(wildcard flow/cts_*.tcl flow/route_*.tcl) flow/eco.tcl flow/fill_notch.tcl flow/views.tcl flow/backend.mk \
  tools/cts_options.tcl tools/sim.mk

include tools/sim.mk
include flow/release_sim.mk

# Corner settings: Liberty with the SRAMs' views, and extraction rules.
LIBS_slow := $(SLOW_LIB) $(SRAM_LIBS)
LIBS_typical := $(TYPICAL_LIB) $(SRAM_LIBS)
LIBS_fast := $(FAST_LIB) $(SRAM_LIBS)
RCX_slow := $(RCX_RULES).max.calibre
RCX_typical := $(RCX_RULES).nom.calibre
RCX_fast := $(RCX_RULES).min.calibre

.PHONY: cts grt route eco lanes final implement start eco-patch eco-lanes eco-final handoff signoff signoff-checks so-between \
  check-clock-tree check-rx-spread check-lanes check-utilization check-clock-slew sim-reset sim-scan report-cells \
  power-table

# CLOCK TREE
$(STAMPS)/cts.sha: $(PLACE_DIR)/$(TOP).def FORCE
	@$(PYTHON) flow/stamp.py $@ $(PLACE_DIR)/$(TOP).odb $(BACKEND_SCRIPTS) $(SDC_FILES)

$(CTS_DIR)/$(TOP).def: $(STAMPS)/cts.sha
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	cp $(PLACE_DIR)/$(TOP).odb $(ORFS_RESULTS)/3_place.odb
	cp $(PLACE_DIR)/$(TOP).sdc $(ORFS_RESULTS)/3_place.sdc
	$(ORFS) do-cts > $(CTS_DIR)/flow.log 2>&1 || { tail -30 $(CTS_DIR)/flow.log; exit 1; }
	cp $(ORFS_RESULTS)/4_cts.odb $(CTS_DIR)/$(TOP).odb
	cp $(ORFS_RESULTS)/4_cts.sdc $(CTS_DIR)/$(TOP).sdc
	STAGE_ODB=$(CTS_DIR)/$(TOP).odb STAGE_DEF=$@ $(call run_layout,flow/write_def.tcl,$(CTS_DIR)/write_def.log)

cts: $(CTS_DIR)/$(TOP).def

# GLOBAL ROUTE
$(ROUTE_DIR)/$(TOP)_grt.def: $(CTS_DIR)/$(TOP).def
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	$(ORFS) do-5_1_grt > $(ROUTE_DIR)/grt.log 2>&1 || { tail -30 $(ROUTE_DIR)/grt.log; exit 1; }
	cp $(ORFS_RESULTS)/5_1_grt.odb $(ROUTE_DIR)/$(TOP)_grt.odb
	STAGE_ODB=$(ROUTE_DIR)/$(TOP)_grt.odb STAGE_DEF=$@ $(call run_layout,flow/write_def.tcl,$(ROUTE_DIR)/write_def_grt.log)

grt: $(ROUTE_DIR)/$(TOP)_grt.def

# DETAILED ROUTE AND ECO
# The ECO rewrites the routed database in place, ahead of the filler cells.
$(ROUTE_DIR)/$(TOP)_eco.odb: $(ROUTE_DIR)/$(TOP)_grt.def
	$(ORFS) do-5_2_route > $(ROUTE_DIR)/route.log 2>&1 || { tail -30 $(ROUTE_DIR)/route.log; exit 1; }
	cp $(ORFS_RESULTS)/5_2_route.odb $(ROUTE_DIR)/$(TOP)_route.odb
	ECO_DB=$(ORFS_RESULTS)/5_2_route.odb ECO_SDC=constraints/rrs_flow.sdc ECO_LIBS="$(LIBS_slow)" \
	  ECO_FAST_LIBS="$(LIBS_fast)" ECO_RCX=$(RCX_typical) ECO_REPORT=$(ROUTE_DIR)/eco.txt \
	  DONT_USE_CELLS="$(ECO_DONT_USE)" $(call run_layout,flow/eco.tcl,$(ROUTE_DIR)/eco.log)
	cp $(ORFS_RESULTS)/5_2_route.odb $@
	@cat $(ROUTE_DIR)/eco.txt

route: $(ROUTE_DIR)/$(TOP)_eco.odb
eco: route

# BUSY-RETURN LANE BALANCE
# A buffer ahead of the rx fence's inverter delays the falling capture flops' rx_fclk, so that
# both capture edges reach their flops at about the same insertion (flow/eco_lanes.tcl). A buf_12
# moved the falling flops 0.19 to 0.21 ns later and the rising ones 0.02 to 0.04 ns earlier at the
# slow corner, as its input of 9.0 fF leaves the fence stage nearly the inverter's 10.3 fF. On
# placement estimates a clkbuf_1 there moved the rising flops 0.19 ns earlier, past the lane
# limit. On rrs48 the register tree of rx_fclk reaches the registers behind the capture flops
# 0.74 ns after them at ss (sign-off port skew limit 0.5 ns). It runs 600 um from the pins to the
# frame FIFO's gates through three cells of the builder, which LANES_TREE_CELLS names and sizes
# up. Once rx_fclk's tree was built apart from core_clk's (flow/cts_pre.tcl), these became a
# clkbuf_8, a clkinv_4 and an inv_2 in place of a buf_8 and two buf_2, with the same arrival at
# the gates (2.105 against 2.123 ns at ss, routed), so they take clkbuf_16, clkinv_16 and clkinv_8
# in place of clkbuf_16, clkbuf_16 and clkbuf_8. The register tree then reaches its sinks at 2.50
# to 2.67 ns at ss, against 2.66 to 2.79 ns on release 1.5's layout. On release 1.7's netlist the
# builder reached the gates through an inv_8 and a clkinv_16 alone, so only the inv_8 was sized,
# to a clkinv_16. On release 1.8's netlist the builder's root is a buf_12 and the lane report
# passes with the tree as built, so no cell is sized. LANES_LEAD_CELL, a clkbuf_2
# (0.17 ns at ss), goes ahead of the fence's delay cell and of each lane's. A clkdlybuf4s25_1 (0.47 ns) as the lead alone met the port skew (0.286 ns) but
# left no clock insertion within 0.3 ns of every lane at ss (late clock +0.316 ns), as its OCV adds
# to both sides. rrs's tree meets the limit with 0.09 ns and takes neither. Threads are pinned, so
# that the stage routes alike on every machine. The stage writes the flow's routed database back for
# the fill and finish steps below.
LANES_DELAY_CELL := sky130_fd_sc_hd__buf_12
LANES_THREADS := 4
ROUTE_LANES_ODB := $(ROUTE_DIR)/$(TOP)_lanes.odb

$(STAMPS)/route_lanes.sha: $(ROUTE_DIR)/$(TOP)_eco.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/eco_lanes.tcl $(SDC_FILES) $(SRAM_LIBS) --cell=$(LANES_DELAY_CELL) \
	  --lead=$(LANES_LEAD_CELL) --tree="$(LANES_TREE_CELLS)" --threads=$(LANES_THREADS)

$(ROUTE_LANES_ODB): $(STAMPS)/route_lanes.sha
	ECO_IN_DB=$(ROUTE_DIR)/$(TOP)_eco.odb ECO_OUT_DB=$@ ECO_SDC=constraints/rrs_flow.sdc ECO_LIBS="$(LIBS_slow)" \
	  ECO_FAST_LIBS="$(LIBS_fast)" ECO_RCX_MAX=$(RCX_slow) ECO_REPORT=$(ROUTE_DIR)/lanes.txt ECO_THREADS=$(LANES_THREADS) \
	  LANES_DELAY_CELL=$(LANES_DELAY_CELL) LANES_LEAD_CELL=$(LANES_LEAD_CELL) LANES_TREE_CELLS="$(LANES_TREE_CELLS)" $(call run_layout,flow/eco_lanes.tcl,$(ROUTE_DIR)/lanes.log)
	cp $@ $(ORFS_RESULTS)/5_2_route.odb
	@cat $(ROUTE_DIR)/lanes.txt

lanes: $(ROUTE_LANES_ODB)

ECO_DONT_USE := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# FILL, FINAL REPORT AND GDS
$(LYT_COPY): $(PLATFORM_DIR)/sky130hd.lyt scripts/klayout_tech.py
	$(PYTHON) scripts/klayout_tech.py $< $@

# The platform's layer map has no fill layers, and its configuration sets the map file after
# the design's, so the copy that adds them is passed on the command line. This is the layout of
# the current RTL built from synthesis on, the release layout; release 1.4's database was the
# functional ECO below, which release 1.5 no longer uses.
$(FINAL_DEF): $(ROUTE_LANES_ODB) $(LYT_COPY)
	$(ORFS) KLAYOUT_TECH_FILE=$(abspath $(LYT_COPY)) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds \
	  > $(ROUTE_DIR)/final.log 2>&1 \
	  || { tail -30 $(ROUTE_DIR)/final.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.odb $(ROUTE_DIR)/$(TOP)_final.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ROUTE_DIR)/$(TOP)_final.sdc
	$(PYTHON_EXE) scripts/gds_pins.py $(ORFS_RESULTS)/6_final.gds $(ROUTE_DIR)/$(TOP)_final.gds
	cp $(ORFS_RESULTS)/6_final.def $@

implement: $(FINAL_DEF)
final: $(FINAL_DEF)

# RELEASED START
# Release 1.3.1's routed database, rebuilt from that release's committed sources, is where the
# functional ECO of release 1.4 starts. Its flow rebuilt every release line for line.
START_COMMIT := f152059
START_DIR := $(BUILD)/start
START_SRC := $(START_DIR)/src
START_ROUTE := $(START_SRC)/build/$(LEVEL)/route
START_ODB := $(START_ROUTE)/$(TOP)_final.odb
START_DEF := $(START_ROUTE)/$(TOP)_final.def
START_RESULTS := $(abspath $(START_SRC))/build/$(LEVEL)/orfs/results/sky130hd/$(TOP)/base

$(START_DEF):
	rm -rf $(START_DIR) && mkdir -p $(START_SRC)
	git archive $(START_COMMIT) | tar -x -C $(START_SRC)
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(START_SRC) LEVEL=$(LEVEL) final \
	  > $(START_DIR)/build.log 2>&1 \
	  || { tail -30 $(START_DIR)/build.log; exit 1; }

start: $(START_DEF)

# FUNCTIONAL ECO
# The resynthesized netlist's changed and new registers take their cones into the released
# database, which keeps every standing cell where it is (flow/eco_patch.py, flow/eco_function.tcl).
ECO_ORFS_WORK := $(abspath $(ECO_DIR))/orfs
ECO_RESULTS := $(ECO_ORFS_WORK)/results/sky130hd/$(TOP)/base
ECO_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ECO_ORFS_WORK) RRS_NETLIST=$(abspath $(SYNTH_NETLIST)) \
  RRS_FLOORPLAN=$(abspath $(START_SRC))/build/$(LEVEL)/floorplan/plan RRS_VIEWS=$(abspath $(VIEWS)) RRS_LEVEL=$(LEVEL) \
  OPENROAD_EXE=$(OPENROAD_EXE)
ECO_SCRIPTS := flow/eco_dump.tcl flow/eco_patch.py flow/eco_function.tcl
ECO_THREADS ?= 6
ECO_EQUIV_JOBS ?= 4
# A leaf 100 um further off counts as 0.02 ns more of slew.
ECO_LEAF_SLEW_PER_UM ?= 0.0002

$(STAMPS)/eco.sha: $(START_DEF) $(SYNTH_NETLIST) FORCE
	@$(PYTHON) flow/stamp.py $@ $(START_ODB) $(SYNTH_NETLIST) $(ECO_SCRIPTS) $(SDC_FILES) $(SRAM_LIBS)

$(ECO_DIR)/$(TOP)_patched.odb: $(STAMPS)/eco.sha
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	ECO_START_DB=$(START_ODB) ECO_DUMP=$(ECO_DIR)/start_netlist.txt \
	  $(call run_layout,flow/eco_dump.tcl,$(ECO_DIR)/dump.log)
	$(PYTHON) flow/eco_patch.py --routed $(ECO_DIR)/start_netlist.txt --netlist $(SYNTH_NETLIST) \
	  --liberty $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--liberty $(lib)) \
	  --tcl $(ECO_DIR)/patch.tcl --report $(ECO_DIR)/patch.txt
	ECO_START_DB=$(START_ODB) ECO_PATCH_TCL=$(ECO_DIR)/patch.tcl ECO_OUT_DB=$@ ECO_SDC=constraints/rrs_flow.sdc \
	  ECO_LIBS="$(LIBS_slow)" ECO_FAST_LIBS="$(LIBS_fast)" ECO_RCX=$(RCX_typical) ECO_RCX_MAX=$(RCX_slow) \
	  ECO_REPORT=$(ECO_DIR)/eco.txt ECO_THREADS=$(ECO_THREADS) ECO_LEAF_SLEW_PER_UM=$(ECO_LEAF_SLEW_PER_UM) DONT_USE_CELLS="$(ECO_DONT_USE)" $(call run_layout,flow/eco_function.tcl,$(ECO_DIR)/eco.log)
	@grep -v "^\(clock\|scan\):" $(ECO_DIR)/eco.txt

eco-patch: $(ECO_DIR)/$(TOP)_patched.odb

# The same lane stage on the functional ECO's database.
LANES_ODB := $(ECO_DIR)/$(TOP)_lanes.odb

$(STAMPS)/lanes.sha: $(ECO_DIR)/$(TOP)_patched.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/eco_lanes.tcl $(SDC_FILES) $(SRAM_LIBS) --cell=$(LANES_DELAY_CELL) \
	  --lead=$(LANES_LEAD_CELL) --tree="$(LANES_TREE_CELLS)" --threads=$(LANES_THREADS)

$(LANES_ODB): $(STAMPS)/lanes.sha
	ECO_IN_DB=$(ECO_DIR)/$(TOP)_patched.odb ECO_OUT_DB=$@ ECO_SDC=constraints/rrs_flow.sdc ECO_LIBS="$(LIBS_slow)" \
	  ECO_FAST_LIBS="$(LIBS_fast)" ECO_RCX_MAX=$(RCX_slow) ECO_REPORT=$(ECO_DIR)/lanes.txt ECO_THREADS=$(LANES_THREADS) \
	  LANES_DELAY_CELL=$(LANES_DELAY_CELL) LANES_LEAD_CELL=$(LANES_LEAD_CELL) LANES_TREE_CELLS="$(LANES_TREE_CELLS)" $(call run_layout,flow/eco_lanes.tcl,$(ECO_DIR)/lanes.log)
	@cat $(ECO_DIR)/lanes.txt

eco-lanes: $(LANES_ODB)

# Filler cells, metal fill, the final database and GDS of the functional ECO, by the flow's own
# steps as above. Release 1.5 laid both levels out again instead (implement): its ECO trials left
# setup at -2.8 to -4.1 ns at placement (run record Release 1.5), and the sign-off's configurations
# no longer hold a [frozen] table for it.
$(ECO_FINAL_DEF): $(LANES_ODB) $(LYT_COPY)
	rm -rf $(ECO_ORFS_WORK) && mkdir -p $(ECO_RESULTS)
	cp $(START_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	cp $< $(ECO_RESULTS)/5_2_route.odb
	$(ECO_ORFS) KLAYOUT_TECH_FILE=$(abspath $(LYT_COPY)) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds \
	  > $(ECO_DIR)/final.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/final.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL_ODB)
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_DIR)/$(TOP)_final.sdc
	$(PYTHON_EXE) scripts/gds_pins.py $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_GDS)
	cp $(ECO_RESULTS)/6_final.def $@

eco-final: $(ECO_FINAL_DEF)

# HAND-OFF VIEWS
# Each view in a session of its own, so that no view takes another corner's delays. The corners'
# parasitics come from OpenROAD's extraction of the final DEF, the extraction that the sign-off
# times; the router's own extraction of the same layout and rules gave 9.5 % more capacitance, and
# the views then showed a failing path that the sign-off meets (run record Hand-off views and
# sign-off extraction). Each mode's constraints are written by OpenROAD once for every corner, with
# that corner's Liberty and wires, because a port budget counts from the register nearest the mean
# clock arrival, and that register differs from corner to corner. The file of a mode without a
# corner is the slow corner's, which the delay annotation reads.
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(m)_$(c).sdc))
HANDOFF_FILES := $(HANDOFF_DIR)/$(TOP).gds \
  $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(c).lib $(HANDOFF_DIR)/$(TOP)_$(c).spef) \
  $(HANDOFF_SDCS) $(foreach m,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(m).sdc)
CUT_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
VIEW_OPEN = openroad -exit -no_splash flow/views.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }

$(HANDOFF_DIR)/$(TOP)_%.spef: $(FINAL_DEF)
	@mkdir -p $(HANDOFF_DIR)
	VIEW_KIND=spef VIEW_NAME=$* VIEW_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_LEFS)" VIEW_DEF=$(FINAL_DEF) \
	  VIEW_LIBS="$(LIBS_$*)" VIEW_RCX=$(RCX_$*) VIEW_CUT_LEF=$(CUT_LEF) VIEW_DIR=$(HANDOFF_DIR) \
	  $(call VIEW_OPEN,,$(HANDOFF_DIR)/$*_spef.log)

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef
	VIEW_KIND=model VIEW_NAME=$* VIEW_DB=$(FINAL_ODB) VIEW_LIBS="$(LIBS_$*)" VIEW_SDC=constraints/rrs_func.sdc \
	  VIEW_SPEF=$< VIEW_DIR=$(HANDOFF_DIR) $(call run_layout,flow/views.tcl,$(HANDOFF_DIR)/$*_model.log)

# The stem is the mode and the corner, as in func_typical.
sdc_mode = $(firstword $(subst _, ,$*))
sdc_corner = $(lastword $(subst _, ,$*))

$(HANDOFF_SDCS): $(HANDOFF_DIR)/$(TOP)_%.sdc: $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(c).spef)
	VIEW_KIND=sdc VIEW_NAME=$* VIEW_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_LEFS)" VIEW_DEF=$(FINAL_DEF) \
	  VIEW_LIBS="$(LIBS_$(sdc_corner))" VIEW_SDC=constraints/rrs_$(sdc_mode).sdc \
	  VIEW_SPEF=$(HANDOFF_DIR)/$(TOP)_$(sdc_corner).spef VIEW_DIR=$(HANDOFF_DIR) \
	  $(call VIEW_OPEN,,$(HANDOFF_DIR)/$*_sdc.log)

$(foreach m,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(m).sdc): $(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_DIR)/$(TOP)_%_slow.sdc
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).lef &: $(FINAL_DEF)
	@mkdir -p $(HANDOFF_DIR)
	VIEW_KIND=netlist VIEW_NAME=netlist VIEW_DB=$(FINAL_ODB) VIEW_LIBS="$(LIBS_slow)" VIEW_DIR=$(HANDOFF_DIR) \
	  $(call run_layout,flow/views.tcl,$(HANDOFF_DIR)/netlist.log)

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_DEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $@

handoff: $(HANDOFF_FILES) $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).lef

# OWN CHECKS
# Each writes a report into build/reports and fails on a miss or when it cannot run.
CHECK_ENV = RRS_DB=$(FINAL_ODB) RRS_RC=$(PLATFORM_DIR)/setRC.tcl

check-clock-tree: $(HANDOFF_DIR)/$(TOP)_slow.spef
	@mkdir -p $(REPORT_DIR)
	$(CHECK_ENV) RRS_CORNER=slow RRS_MODE=func RRS_LIBS="$(LIBS_slow)" RRS_SDC=constraints/rrs_func.sdc \
	  RRS_SPEF=$< RRS_REPORT=$(REPORT_DIR)/clock_tree.rpt $(call run_layout,scripts/clock_tree.tcl,$(REPORT_DIR)/clock_tree.log)
	@cat $(REPORT_DIR)/clock_tree.rpt

check-rx-spread: $(HANDOFF_DIR)/$(TOP)_slow.spef
	@mkdir -p $(REPORT_DIR)
	$(CHECK_ENV) RRS_CORNER=slow RRS_MODE=func RRS_LIBS="$(LIBS_slow)" RRS_SDC=constraints/rrs_func.sdc \
	  RRS_SPEF=$< RRS_REPORT=$(REPORT_DIR)/rx_spread.rpt $(call run_layout,scripts/rx_spread.tcl,$(REPORT_DIR)/rx_spread.log)
	@cat $(REPORT_DIR)/rx_spread.rpt

# LANE REPORT
# Every corner in a session of its own. The busy-return lanes are judged at the slow and fast
# corners, the request lanes at all three against 0.30 ns, which leaves the chip 0.1 ns of the
# 0.4 ns window for the high phase of its core_clk. check-lanes writes the report into build/reports
# and doc-lanes copies it into doc/ once it passes. RUN names the run that built the database.
# RRS_RX_LIMIT, RRS_SPREAD_LIMIT and RRS_TX_LIMIT tighten the limits, to see the check fail.
LANE_CORNERS := slow fast typical
RRS_TX_LIMIT ?= 0.30
COMMIT = $(shell git describe --always --dirty)
RUN ?= routed database $(FINAL_ODB) of $(shell date -u -r $(FINAL_ODB) '+%Y-%m-%d %H:%M UTC' 2>/dev/null)
LANE_REPORT := $(REPORT_DIR)/lane_report.rst
# The documents of rrs keep their names of release 1.2; those of rrs48 carry the level's name.
DOC_LANE_REPORT := doc/$(if $(filter rrs,$(LEVEL)),,$(LEVEL)_)lane_report.rst
DOC_PINS := doc/$(if $(filter rrs,$(LEVEL)),,$(LEVEL)_)pins.rst

.PHONY: doc-lanes port-clocks pin-table doc-pins check-handoff check-patch-paths

check-lanes: $(foreach c,$(LANE_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(c).spef)
	@mkdir -p $(REPORT_DIR)
	@rm -f $(LANE_REPORT) $(REPORT_DIR)/lanes_*.rst
	@status=0; for corner in $(LANE_CORNERS); do \
	  case $$corner in slow) libs="$(LIBS_slow)";; typical) libs="$(LIBS_typical)";; fast) libs="$(LIBS_fast)";; esac; \
	  $(CHECK_ENV) RRS_CORNER=$$corner RRS_MODE=func RRS_LIBS="$$libs" RRS_SDC=constraints/rrs_func.sdc \
	    RRS_TX_LIMIT=$(RRS_TX_LIMIT) RRS_SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef RRS_REPORT=$(REPORT_DIR)/lanes_$$corner.rst \
	    $(LAYOUT_EXE) -exit scripts/lane_report.tcl > $(REPORT_DIR)/lanes_$$corner.log 2>&1 \
	    || { echo "lanes $$corner: exit $$?"; grep "^ERROR" $(REPORT_DIR)/lanes_$$corner.log; status=1; }; \
	  [ -s $(REPORT_DIR)/lanes_$$corner.rst ] || { echo "lanes $$corner: no report"; status=1; }; \
	done; \
	{ echo ".. Generated by make check-lanes (scripts/lane_report.tcl), do not edit."; \
	  echo ".. Checkout $(COMMIT), $(RUN)."; echo; \
	  echo "==========="; echo "Lane report"; echo "==========="; echo; \
	  echo "Checkout $(COMMIT), $(RUN)."; echo; \
	  echo "Each corner is timed in its own session, with the parasitics of its hand-off view and"; \
	  echo "the derates of the functional constraints. Lanes are listed in the transceiver's pin order,"; \
	  echo "with their position on the notch edge."; echo; \
	  cat $(foreach c,$(LANE_CORNERS),$(REPORT_DIR)/lanes_$(c).rst) 2>/dev/null; } > $(LANE_REPORT); \
	echo "lane report: $(LANE_REPORT)"; grep -E "^Verdict|MISS" $(LANE_REPORT); exit $$status

# PATHS THROUGH THE PATCH
# The worst setup and hold paths through the functional ECO's cells and into them, at the slow and
# fast corners in the functional mode.
check-patch-paths: $(HANDOFF_DIR)/$(TOP)_slow.spef $(HANDOFF_DIR)/$(TOP)_fast.spef
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/patch_paths_*.rpt
	@status=0; for corner in slow fast; do \
	  case $$corner in slow) libs="$(LIBS_slow)";; fast) libs="$(LIBS_fast)";; esac; \
	  $(CHECK_ENV) RRS_CORNER=$$corner RRS_MODE=func RRS_LIBS="$$libs" RRS_SDC=constraints/rrs_func.sdc \
	    RRS_SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef RRS_REPORT=$(REPORT_DIR)/patch_paths_$$corner.rpt \
	    RRS_PATCH_PATTERNS="$(PATCH_MARKS)" $(LAYOUT_EXE) -exit scripts/patch_paths.tcl > $(REPORT_DIR)/patch_paths_$$corner.log 2>&1 \
	    || { echo "patch paths $$corner: exit $$?"; grep "^ERROR" $(REPORT_DIR)/patch_paths_$$corner.log; status=1; }; \
	  cat $(REPORT_DIR)/patch_paths_$$corner.rpt 2>/dev/null || { echo "patch paths $$corner: no report"; status=1; }; \
	done; exit $$status

# TX_FCLK DUTY DISTORTION
# The block's own distortion of the high phase of tx_fclk at every corner, cell by cell, as the lane
# report gives it. DUTY_DB and DUTY_VIEWS point it at another routed database and its views.
DUTY_DB ?= $(FINAL_ODB)
DUTY_VIEWS ?= $(HANDOFF_DIR)

.PHONY: tx-duty

tx-duty:
	@mkdir -p $(REPORT_DIR)
	@status=0; for corner in $(LANE_CORNERS); do \
	  case $$corner in slow) libs="$(LIBS_slow)";; typical) libs="$(LIBS_typical)";; fast) libs="$(LIBS_fast)";; esac; \
	  RRS_DB=$(DUTY_DB) RRS_RC=$(PLATFORM_DIR)/setRC.tcl RRS_CORNER=$$corner RRS_MODE=func RRS_LIBS="$$libs" \
	    RRS_SDC=constraints/rrs_func.sdc RRS_SPEF=$(DUTY_VIEWS)/$(TOP)_$$corner.spef RRS_REPORT=$(REPORT_DIR)/duty_$$corner.rst \
	    $(LAYOUT_EXE) -exit scripts/tx_duty.tcl > $(REPORT_DIR)/duty_$$corner.log 2>&1 \
	    || { echo "duty $$corner: exit $$?"; grep "^ERROR" $(REPORT_DIR)/duty_$$corner.log; status=1; }; \
	  grep -s "^Distortion" $(REPORT_DIR)/duty_$$corner.rst | sed "s/^/$$corner: /" || { echo "duty $$corner: no report"; status=1; }; \
	done; exit $$status

doc-lanes: check-lanes
	cp $(LANE_REPORT) $(DOC_LANE_REPORT)

check-clock-slew: $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(c).spef)
	@mkdir -p $(REPORT_DIR)
	status=0; for corner in slow typical fast; do for mode in $(HANDOFF_MODES); do \
	  case $$corner in slow) libs="$(LIBS_slow)";; typical) libs="$(LIBS_typical)";; fast) libs="$(LIBS_fast)";; esac; \
	  $(CHECK_ENV) RRS_CORNER=$$corner RRS_MODE=$$mode RRS_LIBS="$$libs" RRS_SDC=constraints/rrs_$$mode.sdc \
	    RRS_SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef RRS_REPORT=$(REPORT_DIR)/clock_slew_$${corner}_$$mode.rpt \
	    $(LAYOUT_EXE) -exit scripts/clock_slew.tcl > $(REPORT_DIR)/clock_slew_$${corner}_$$mode.log 2>&1 || status=1; \
	  tail -1 $(REPORT_DIR)/clock_slew_$${corner}_$$mode.rpt 2>/dev/null | sed "s/^/$$corner $$mode: /" \
	    || { tail -5 $(REPORT_DIR)/clock_slew_$${corner}_$$mode.log; status=1; }; \
	done; done; exit $$status

check-utilization: $(FINAL_DEF)
	@mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/utilization.rpt
	RRS_STAGE=final RRS_DB=$(FINAL_ODB) RRS_REPORT=$(REPORT_DIR)/utilization.rpt \
	  $(call run_layout,scripts/utilization.tcl,$(REPORT_DIR)/utilization_final.log)
	RRS_STAGE=start RRS_DB=$(FLOORPLAN_DIR)/$(TOP).odb RRS_REPORT=$(REPORT_DIR)/utilization.rpt \
	  $(LAYOUT_EXE) -exit scripts/utilization.tcl > $(REPORT_DIR)/utilization_start.log 2>&1; \
	  status=$$?; cat $(REPORT_DIR)/utilization.rpt; exit $$status

# CLOCKS AT THE PINS
# Insertion of each clock from its pin, and the busy-return slack at the pins, for the chip's tree
# and routing. The figures carry no limit of their own.
port-clocks: $(HANDOFF_DIR)/$(TOP)_slow.spef $(HANDOFF_DIR)/$(TOP)_fast.spef
	@mkdir -p $(REPORT_DIR)
	$(CHECK_ENV) RRS_CORNER=slow RRS_MODE=func RRS_LIBS="$(LIBS_slow)" RRS_SDC=constraints/rrs_func.sdc \
	  RRS_SPEF=$(HANDOFF_DIR)/$(TOP)_slow.spef RRS_REPORT=$(REPORT_DIR)/port_clocks_slow.rpt \
	  $(call run_layout,scripts/port_clocks.tcl,$(REPORT_DIR)/port_clocks_slow.log)
	$(CHECK_ENV) RRS_CORNER=fast RRS_MODE=func RRS_LIBS="$(LIBS_fast)" RRS_SDC=constraints/rrs_func.sdc \
	  RRS_SPEF=$(HANDOFF_DIR)/$(TOP)_fast.spef RRS_REPORT=$(REPORT_DIR)/port_clocks_fast.rpt \
	  $(call run_layout,scripts/port_clocks.tcl,$(REPORT_DIR)/port_clocks_fast.log)
	@cat $(REPORT_DIR)/port_clocks_slow.rpt $(REPORT_DIR)/port_clocks_fast.rpt

# PIN TABLE
# Every pin of the final DEF by edge, with the notch's two edges as edges of their own.
pin-table: $(FINAL_DEF)
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/pin_table.py --def $(FINAL_DEF) --pin-order flow/pin_order.cfg --commit "$(COMMIT)" \
	  --run "$(RUN)" > $(REPORT_DIR)/pins.rst

doc-pins: pin-table
	cp $(REPORT_DIR)/pins.rst $(DOC_PINS)

# HAND-OFF READ-BACK
# Every view is read back with the tools a chip team would use: openroad for the abstract and the
# Liberty views, sta for the netlist with each corner's SPEF and SDCs, KLayout for the GDS.
# Each corner and mode is timed twice on the views' netlist and SPEF, once with the hand-off SDC and
# once with the project's constraints: any negative slack fails, and so does any group whose slack
# differs between the two by more than 1.5 ps, which is what a lost derate, load, wire or port
# reference shows. CHECK_VIEWS_DIR points the check at other views.
CHECK_VIEWS_DIR ?= $(HANDOFF_DIR)
CHECK_VIEWS_ENV = CHECK_VIEWS=$(CHECK_VIEWS_DIR) TECH_LEF=$(TECH_LEF)
HANDOFF_TIMING := $(foreach c,$(HANDOFF_CORNERS),$(foreach m,$(HANDOFF_MODES),$(foreach s,view project,$(c)_$(m)_$(s))))
HANDOFF_JOBS ?= 6

check-handoff: handoff
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/handoff_*.log
	@$(CHECK_VIEWS_ENV) CHECK_STEP=abstract CHECK_DIE="$$(grep -m1 '^DIEAREA' $(FINAL_DEF))" \
	  CHECK_DEF_UNITS="$$(grep -m1 '^UNITS DISTANCE' $(FINAL_DEF))" \
	  openroad -exit -no_splash scripts/check_views.tcl > $(REPORT_DIR)/handoff_abstract.log 2>&1; \
	echo $(HANDOFF_TIMING) | tr ' ' '\n' | xargs -P $(HANDOFF_JOBS) -I{} sh -c '\
	  corner=$$(echo {} | cut -d_ -f1); mode=$$(echo {} | cut -d_ -f2); source=$$(echo {} | cut -d_ -f3); \
	  case $$corner in slow) libs="$(LIBS_slow)";; typical) libs="$(LIBS_typical)";; fast) libs="$(LIBS_fast)";; esac; \
	  $(CHECK_VIEWS_ENV) CHECK_STEP=timing CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_CONSTRAINTS=$$source \
	    CHECK_LIBS="$$libs" sta -no_splash -exit scripts/check_views.tcl > $(REPORT_DIR)/handoff_{}.log 2>&1'; \
	$(PYTHON) scripts/compare_views.py --logs $(REPORT_DIR) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --table $(REPORT_DIR)/handoff_timing.rst > $(REPORT_DIR)/handoff_compare.log 2>&1; \
	$(PYTHON_EXE) scripts/check_gds.py --gds $(CHECK_VIEWS_DIR)/$(TOP).gds --def $(FINAL_DEF) --top $(TOP) \
	  > $(REPORT_DIR)/handoff_gds.log 2>&1; \
	for step in abstract $(HANDOFF_TIMING) compare gds; do \
	  log=$(REPORT_DIR)/handoff_$$step.log; \
	  if [ -f $$log ] && [ "$$(tail -1 $$log)" = PASS ] && ! grep -qiE "^(\[?warning|\[?error)" $$log; then echo "$$step: PASS"; \
	  else echo "$$step: FAIL"; grep -iE "^(\[?warning|\[?error)" $$log | head -5; fi; \
	done | tee $(REPORT_DIR)/handoff.rpt; ! grep -q FAIL $(REPORT_DIR)/handoff.rpt

# CELLS BY UNIT
# The specification's size table: cells of the placed and the routed database by unit.
report-cells: $(FINAL_DEF)
	@mkdir -p $(REPORT_DIR)
	RRS_DB=$(PLACE_DIR)/$(TOP).odb RRS_NETLIST=$(REPORT_DIR)/cells_placed.txt \
	  $(call run_layout,scripts/cell_netlist.tcl,$(REPORT_DIR)/cells_placed.log)
	RRS_DB=$(FINAL_ODB) RRS_NETLIST=$(REPORT_DIR)/cells_routed.txt \
	  $(call run_layout,scripts/cell_netlist.tcl,$(REPORT_DIR)/cells_routed.log)
	$(PYTHON) scripts/cell_count.py placed=$(REPORT_DIR)/cells_placed.txt routed=$(REPORT_DIR)/cells_routed.txt \
	  > $(REPORT_DIR)/cells.rpt; status=$$?; cat $(REPORT_DIR)/cells.rpt; exit $$status

# POWER BY PART, UNIT, SRAM PORT AND REGISTER GROUP
# Read from a sign-off output folder, whose power and activity come from the typical corner.
# POWER_RUN names the run in the table's first paragraph.
POWER_DIR ?= build/signoff/$(LEVEL)
POWER_RUN ?=

power-table:
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/power_table.py $(POWER_DIR) --config $(SIGNOFF_CONFIG) --run "$(POWER_RUN)" \
	  --liberty $(TYPICAL_LIB) $(foreach m,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(m)_TT_1p8V_25C.lib) \
	  > $(REPORT_DIR)/power_table.rst; status=$$?; cat $(REPORT_DIR)/power_table.rst; exit $$status

# SIMULATIONS OF THE FINAL NETLIST
$(SIM_DIR)/reset.f: $(HANDOFF_DIR)/$(TOP).v sim/reset_tb.sv
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODELS) $< sim/reset_tb.sv > $@

sim-reset: $(SIM_DIR)/reset.f
	@mkdir -p $(REPORT_DIR)
	$(call run_gate_simulation,reset_tb,$<,$(SIM_DIR)/reset.log) || status=1; \
	  grep -E "^(reset:|FAIL|PASS)" $(SIM_DIR)/reset.log > $(REPORT_DIR)/reset_sim.rpt; cat $(REPORT_DIR)/reset_sim.rpt; \
	  [ -z "$$status" ] && grep -qx PASS $(REPORT_DIR)/reset_sim.rpt

$(SIM_DIR)/scan_chains.svh: $(HANDOFF_DIR)/$(TOP).v sim/scan_chains.py
	@mkdir -p $(SIM_DIR)
	$(PYTHON) sim/scan_chains.py $< $@ 10 > $(SIM_DIR)/scan_chains.txt
	@cat $(SIM_DIR)/scan_chains.txt

$(SIM_DIR)/scan.f: $(HANDOFF_DIR)/$(TOP).v sim/scan_tb.sv $(SIM_DIR)/scan_chains.svh
	printf '%s\n' +incdir+$(SIM_DIR) $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODELS) $< sim/scan_tb.sv > $@

sim-scan: $(SIM_DIR)/scan.f
	@mkdir -p $(REPORT_DIR)
	$(call run_gate_simulation,scan_tb,$<,$(SIM_DIR)/scan.log) || status=1; \
	  { cat $(SIM_DIR)/scan_chains.txt; grep -E "^(chain [0-9]+:|FAIL|PASS)" $(SIM_DIR)/scan.log; } > $(REPORT_DIR)/scan_sim.rpt; \
	  cat $(REPORT_DIR)/scan_sim.rpt; [ -z "$$status" ] && grep -qx PASS $(REPORT_DIR)/scan_sim.rpt

# SIGN-OFF
SIGNOFF_CHECKS := check-clock-tree check-rx-spread check-lanes check-utilization check-clock-slew sim-reset sim-scan sim-release \
  check-handoff check-seeds

signoff-checks:
	@status=0; for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "MISS $$check"; status=1; }; done; exit $$status

# SIGNOFF_FLAGS passes --record or --release to the whole run.
SIGNOFF_FLAGS ?=

signoff: handoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); status=$$?; $(MAKE) --no-print-directory signoff-checks || status=1; exit $$status

so-between: $(FINAL_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(BUILD)/backend/so

endif
