include = "signoff/meq_top.limits.toml"
design = "designs/meq_top.json"
patience = 4

# ctl_clk comes from the same PLL as core_clk at half its rate, edge-aligned, and the two are timed together
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/meq_top/synth/netlist.v"
def = "build/meq_top/results/sky130hd/meq_top/base/6_final.def"
gds = "build/meq_top/results/sky130hd/meq_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/meq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meq_top.shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "meq_stream"
lef = "build/meq_stream/abstract/meq_stream.lef"
gds = "build/meq_stream/abstract/meq_stream.gds"
lib = { slow = "build/meq_stream/abstract/meq_stream_slow.lib", typical = "build/meq_stream/abstract/meq_stream_typical.lib", fast = "build/meq_stream/abstract/meq_stream_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and lockup latches are added after the floorplan and stitched by location after global placement"

# port budgets beside those of the limits: clock drivers, scan ports, and every port in the shift mode
[[timing.port]]
name = ["core_clk", "ctl_clk", "rx_clk0", "rx_clk1", "rx_clk2"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["scan_in*", "scan_en", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["rx_data*", "rx_mark*", "rx_skip*"]
modes = ["shift"]
input_ns = [2.0, 12.0]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# the SRAMs' views limit every input to 0.04 ns of slew, which no cell of the library reaches at
# these loads; the inputs are held to the SDC's limit instead
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/din0*", "*u_macro/wmask0*", "*u_macro/csb0", "*u_macro/csb1", "*u_macro/web0"]
reason = "the SRAM views' 0.04 ns input slew limit is below what any sky130_fd_sc_hd driver gives at the pins' load; the pins are held to the SDC's limit"

# clock-domain crossings of the receive lanes and the asynchronous reset pins
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_fifo.read_gray", "g_lane[*].u_lane.u_fifo.write_gray"]
reason = "elastic-buffer pointers, Gray-coded, each bit into a two-stage synchronizer of the other side"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.u_fifo.entry"]
to = ["g_lane[*].u_lane.u_fifo.word_data", "g_lane[*].u_lane.u_fifo.word_mark"]
reason = "buffer words, taken only behind the synchronized write pointer, two core cycles after they were written"

[[crossing]]
scheme = "reset"
from = ["g_lane[*].u_lane.core_run"]
to = ["g_lane[*].u_lane.u_rx_reset.stage1", "g_lane[*].u_lane.u_rx_reset.stage2"]
reason = "the lane's core-side run state resets the rx side through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted at once and released through a two-stage reset synchronizer of the domain it resets"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches where a top scan chain changes clock domain; transparent only in shift"
