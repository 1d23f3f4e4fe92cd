# DESIGN
export DESIGN_NAME = rrs
export DESIGN_NICKNAME = rrs
export PLATFORM = sky130hd

RRS_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
RRS_NETLIST ?= $(RRS_ROOT)/build/rrs/synth/rrs.v
RRS_FLOORPLAN ?= $(RRS_ROOT)/build/rrs/floorplan/plan
RRS_VIEWS ?= $(RRS_ROOT)/build/rrs/flow/views
RRS_SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
RRS_KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export SYNTH_NETLIST_FILES = $(RRS_NETLIST)
export VERILOG_FILES = $(RRS_NETLIST)
export SDC_FILE = $(RRS_ROOT)/constraints/rrs_flow.sdc

# LIBRARIES
# Both corners carry the SRAMs' only (typical) view, a run-time copy without the 0.04 ns pin limit.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(RRS_KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach m,$(RRS_SRAMS),$(RRS_VIEWS)/$(m).lib)
export FAST_LIB_FILES = $(RRS_KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(foreach m,$(RRS_SRAMS),$(RRS_VIEWS)/$(m).lib)
export ADDITIONAL_LIBS = $(foreach m,$(RRS_SRAMS),$(RRS_VIEWS)/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(RRS_SRAMS),$(RRS_VIEWS)/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(RRS_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)

# FLOORPLAN
include $(RRS_FLOORPLAN)/floorplan.mk
export FOOTPRINT_TCL = $(RRS_FLOORPLAN)/footprint.tcl
export MACRO_PLACEMENT_TCL = $(RRS_FLOORPLAN)/macros.tcl
export POST_FLOORPLAN_TCL = $(RRS_ROOT)/flow/scan_replace.tcl
export TAPCELL_TCL = $(RRS_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(RRS_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MACRO_PLACE_HALO = 10 10

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(RRS_ROOT)/flow/scan_stitch.tcl

# RUN
export NUM_CORES = 8

include $(RRS_ROOT)/flow/backend.mk
