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
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
