# SIMULATION OF NETLISTS
# Poppy runs the kit's cell models in four states. Flops take one unit of delay, so that clock
# trees of zero delay stay free of races. $(1) top, $(2) file list, $(3) log.
SIM_EXE ?= poppy

define run_gate_simulation
$(SIM_EXE) sim --top $(1) -f $(2) -DFUNCTIONAL '-DUNIT_DELAY=#1' -nospecify --seed 1 > $(3) 2>&1
endef

# TIMED SIMULATION
# The kit's cell models keep their specify blocks and take the delays of an SDF file at the
# testbench's instance dut. Negative limits act, as the kit's recovery and hold limits are negative.
# Notifiers rest, so that a flop in a violation takes a known value as a synchronizer resolves,
# and every violation is listed in the table instead. timed_log.py turns the log and the table
# into plain lines for the report. A run cut off at the time limit exits with 124. $(1) top,
# $(2) file list, $(3) SDF, $(4) min or max, $(5) stem of the log, the table, the exit status and
# the digest.
TIMED_SIM_THREADS ?= 2
TIMED_SIM_SECONDS ?= 600

define run_timed_simulation
rm -f $(5).log $(5).tchk $(5).status $(5).timing; \
  timeout $(TIMED_SIM_SECONDS) $(SIM_EXE) sim --top $(1) -f $(2) -sdf $(4):$(1).dut=$(3) -neg_tchk +no_notifier -tchk_report $(5).tchk \
  --threads $(TIMED_SIM_THREADS) --build-threads $(TIMED_SIM_THREADS) --seed 1 > $(5).log 2>&1; echo $$? > $(5).status; \
  $(PYTHON) tools/timed_log.py $(5).log $(5).tchk $(1).dut > $(5).timing || echo "error: log digest exited with $$?" >> $(5).timing
endef
