include = "signoff/meq_stream.limits.toml"
design = "designs/meq_stream.json"
patience = 3

[files]
synth = "build/meq_stream/synth/netlist.v"
def = "build/meq_stream/results/sky130hd/meq_stream/base/6_final.def"
gds = "build/meq_stream/abstract/meq_stream.gds"

[[mode]]
name = "func"
sdc = ["constraints/meq_stream.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meq_stream.shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the partition's port budgets, which the top's registers on the other side of each port share
[[timing.port]]
name = "core_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 5

# the SRAM's view limits every input to 0.04 ns of slew, which no cell of the library reaches at
# these loads; the inputs are held to the SDC's limit instead (its read and write timing is
# characterised over the slews that the view's tables span)
[[timing.macro_pin]]
name = ["u_tap_bank.u_macro/addr0*", "u_tap_bank.u_macro/addr1*", "u_tap_bank.u_macro/din0*", "u_tap_bank.u_macro/wmask0*", "u_tap_bank.u_macro/csb0", "u_tap_bank.u_macro/csb1", "u_tap_bank.u_macro/web0"]
reason = "the SRAM view's 0.04 ns input slew limit is below what any sky130_fd_sc_hd driver gives at the pin's load; the pins are held to the SDC's limit"
