include = "signoff/crx.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/crx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crx_shift.sdc"]

[files]
synth = "build/synth/crx.v"
def = "build/place/crx.def"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
