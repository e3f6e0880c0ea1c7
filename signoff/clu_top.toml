include = "signoff/clu_top.limits.toml"
design = "design.json"

[files]
synth = "build/clu_top/1_synth.v"
odb = "build/clu_top/6_final.odb"
gds = "build/clu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clu_top_shift.sdc"]

# Ports beside the locked budgets
# Scan ports take the row port's budgets, and shift mode keeps the
# functional budgets at its slower clock.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 5.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "row_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan lockups and unused AXI bits
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain passes from one clock branch to another"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
         "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]",
         "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
         "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
         "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are word-aligned and at most 10 bits wide, so the two low address bits, write data above bit 9 and the upper byte strobes reach no register"

# Macros
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/platform/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["model/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "clu_strip"
lef = "build/clu_strip/clu_strip.lef"
gds = "build/clu_strip/6_final.gds"
lib = { slow = "build/clu_strip/clu_strip_slow.lib", typical = "build/clu_strip/clu_strip_typical.lib", fast = "build/clu_strip/clu_strip_fast.lib" }

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no kit driver meets at the slow corner; the SDC sets the limit that these pins are held to"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n", "rst_rd_n"]
modes = ["func"]
reason = "each raw reset enters two-flop synchronizers in the clocks that it clears, and the buffer sides see both the core and the readout reset through their own"

[[crossing]]
scheme = "synchroniser"
from = ["read_gray", "u_buffer_read.u_write_pointer_sync.d"]
reason = "Gray-coded buffer pointers, one bit changes per step, each through a two-flop synchronizer in the other clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by the layout flow, and the RTL only declares the scan ports"

# Coverage exclusions
[[coverage.exclude]]
module = "clu_join_engine"
text = ["if (ref_differs[k][r] && ref_differs[k][q] && !same[r][q]) begin"]
reason = "a third group at one boundary needs two references on one side that name different entries, but a pixel in the edge column in two adjacent rows belongs to one fragment and the previous-row owner is given as its merge target, so every active reference of a side names the same entry and at most two groups meet"
