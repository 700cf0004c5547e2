include = "signoff/meq_stream.limits.toml"
design = "designs/meq_stream.json"
patience = 3

[files]
synth = "build/meq_stream/synth/netlist.v"
def = "build/meq_stream/results/sky130hd/meq_stream/base/6_final.def"
gds = "build/meq_stream/results/sky130hd/meq_stream/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/meq_stream.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meq_stream.shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
