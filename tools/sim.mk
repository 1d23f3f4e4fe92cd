# SIMULATION OF NETLISTS
# Poppy runs the kit's cell models in four states. Flops take one unit of delay, so that clock
# trees of zero delay stay free of races. $(1) top, $(2) file list, $(3) log.
SIM_EXE ?= poppy

define run_gate_simulation
$(SIM_EXE) sim --top $(1) -f $(2) -DFUNCTIONAL '-DUNIT_DELAY=#1' -nospecify --seed 1 > $(3) 2>&1
endef
