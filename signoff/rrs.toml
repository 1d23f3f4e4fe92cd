include = "signoff/rrs.limits.toml"
design = "design.json"

[files]
synth = "build/rrs/synth/rrs.v"
def = "build/rrs/route/rrs_final.def"
gds = "build/rrs/route/rrs_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrs_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/rrs/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/rrs/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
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

# COVERAGE
# The branch that holds the ring interface's reply registers is never taken with scan_en low, as
# their clock gate opens only when a reply arrives or the handshake clears. It is counted as
# uncovered: an exclusion matches the stripped line text within a module, and the busy flag's
# branch of the same module reads the same line.

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_frame_fifo.read_gray", "u_frame_fifo.write_gray", "u_ring_if.acknowledge_toggle", "u_ring_if.request_toggle", "u_ring_if.ring_clear", "u_ring_if.core_clear", "u_ring_if.ring_clear_answer", "u_ring_if.core_clear_answer"]
reason = "Gray pointers of the frame FIFO, the toggles of the ring handshake, and the clear and answer flags of its reset handshake, each a single flop through two flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_rx_reset.stage1", "u_rx_reset.stage2", "u_ring_reset.stage1", "u_ring_reset.stage2", "u_frame_fifo.read_reset_sync_write.stage1", "u_frame_fifo.write_reset_sync_read.stage1"]
reason = "each reset pin is released through its own domain's synchronizer, and reaches the other side of the frame FIFO only through a two-flop synchronizer. The ring handshake crosses the clears of its two sides, not the pins"

[[crossing]]
scheme = "qualified"
from = ["u_frame_fifo.g_entry[*].word"]
to = ["u_reconcile.alignment_error_count", "u_reconcile.capture_busy", "u_reconcile.capture_done", "u_reconcile.capture_valid", "u_reconcile.capture_lost", "u_reconcile.frame_error_count", "u_reconcile.unmodeled"]
reason = "FIFO words are read only once the synchronized write pointer shows them, the frame-loss flop of release 1.4 as the frame flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.request_fields", "u_ring_if.request_write"]
to = ["u_ring_if.ring_launch"]
reason = "request bytes are held until the synchronized request toggle launches them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.reply_data", "u_ring_if.reply_unowned"]
to = ["u_ring_if.reply_shift"]
reason = "the reply is held until the synchronized acknowledge toggle loads it into the ring-side shift register"
