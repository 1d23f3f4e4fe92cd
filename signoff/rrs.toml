include = "signoff/rrs.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rrs.v"
def = "build/route/rrs_final.def"
gds = "build/route/rrs_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrs_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# SCAN PORTS
# Chains are shifted at the mode's clock, with a fifth of the period outside the block.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.495]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.495]

# FUNCTIONAL PORTS IN SHIFT
# The shift mode keeps the accept port's budgets and holds both lane groups to plain budgets from
# the mean clock arrival, since their flops shift with the chains.
[[timing.port]]
name = "acc_valid"
modes = ["shift"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "acc_data*"
modes = ["shift"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "acc_ready"
modes = ["shift"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "throttle"
modes = ["shift"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [1.6, 4.6375]

[[timing.port]]
name = "rx_frame"
modes = ["shift"]
input_ns = [1.6, 4.6375]

[[timing.port]]
name = "tx_data*"
modes = ["shift"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "tx_frame"
modes = ["shift"]
output_ns = [0.0, 6.2]

# SRAM PINS
[[timing.macro_pin]]
name = ["*sram.memory/addr0", "*sram.memory/addr1", "*sram.memory/wmask0"]
reason = "the SRAM views ask 0.04 ns of input slew, which no kit cell drives; the SDC holds these pins to 0.75 ns"

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
