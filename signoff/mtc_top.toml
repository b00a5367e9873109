include = "signoff/mtc_top.limits.toml"
design = "designs/mtc_top.json"
patience = 4

[files]
synth = "build/mtc_top/synth/mtc_top.v"
def = "build/mtc_top/final.def"
gds = "build/mtc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtc_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "mtc_slice"
lef = "build/mtc_slice/views/mtc_slice.lef"
gds = "build/mtc_slice/final.gds"
lib = { slow = "build/mtc_slice/views/mtc_slice_SS.lib", typical = "build/mtc_slice/views/mtc_slice_TT.lib", fast = "build/mtc_slice/views/mtc_slice_FF.lib" }

# register port bits that no register reads
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]",
  "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]",
  "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]",
  "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]",
  "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]",
  "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]",
  "csr_wdata[31]"]
reason = "registers are addressed by word, so csr_addr[1:0] is ignored, and the only writable register, CTRL, uses csr_wdata[2:0]"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

# scan chains in func, half a core period and moved out by their multicycle
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# shift mode: the functional budgets stand, and the chains get 2 ns of the 10 ns shift clock
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.233]
output_ns = [0.0, 0.233]

[[timing.port]]
name = ["miss_*", "fill_*"]
modes = ["shift"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]

[[timing.port]]
name = ["bvh_in_*", "bvh_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["csr_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# register port crossings
# rst_csr_n into clk_core stands ahead of the reset entry, because there it
# is a level behind a synchronizer that holds off requests, not a reset.
[[crossing]]
scheme = "synchroniser"
from = ["rst_csr_n"]
to = ["u_foot.u_reset.u_csr_core_sync.stage1*"]
modes = ["func"]
reason = "register port reset, seen in clk_core as a level that holds off register requests"

[[crossing]]
scheme = "synchroniser"
from = ["u_foot.u_csr_port.request*"]
to = ["u_foot.u_csr_regs.u_request_sync.stage1*"]
reason = "request level of the 4-phase handshake, clk_csr into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_foot.u_csr_regs.acknowledge*"]
to = ["u_foot.u_csr_port.u_acknowledge_sync.stage1*"]
reason = "acknowledge level of the 4-phase handshake, clk_core into clk_csr"

[[crossing]]
scheme = "qualified"
from = ["u_foot.u_csr_port.access_*"]
reason = "access write, word and data, held from before the request rises until the acknowledge falls, and read by clk_core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_foot.u_csr_regs.read_data*"]
reason = "read data, held while the acknowledge is high, and taken into csr_rdata only behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_csr_n"]
modes = ["func"]
reason = "outside reset pins, each taken through two-flop synchronizers; rst_csr_n also into clk_core to hold off register requests"

# supply bumps on M9, printed by flow/mtc_top/bumps.py
[power]
mode = "func"
sources.VDD = [
  ["M9", 6.0, 18.27], ["M9", 6.0, 24.27], ["M9", 6.0, 30.27], ["M9", 6.0, 58.27], ["M9", 6.0, 64.27], ["M9", 6.0, 70.27],
  ["M9", 6.0, 98.27], ["M9", 6.0, 104.27], ["M9", 6.0, 110.27], ["M9", 6.0, 138.27], ["M9", 6.0, 144.27], ["M9", 6.0, 150.27],
  ["M9", 6.0, 178.27], ["M9", 6.0, 184.27], ["M9", 6.0, 190.27], ["M9", 6.0, 218.27], ["M9", 6.0, 224.27], ["M9", 6.0, 230.27],
  ["M9", 6.0, 258.27], ["M9", 6.0, 264.27], ["M9", 6.0, 270.27], ["M9", 6.0, 298.27], ["M9", 6.0, 304.27], ["M9", 6.0, 310.27],
  ["M9", 6.0, 338.27], ["M9", 6.0, 344.27], ["M9", 6.0, 350.27], ["M9", 6.0, 378.27], ["M9", 6.0, 384.27], ["M9", 6.0, 390.27],
  ["M9", 6.0, 418.27], ["M9", 6.0, 424.27], ["M9", 6.0, 430.27], ["M9", 6.0, 458.27], ["M9", 6.0, 464.27], ["M9", 6.0, 470.27],
  ["M9", 6.0, 498.27], ["M9", 6.0, 504.27], ["M9", 6.0, 510.27], ["M9", 6.0, 538.27], ["M9", 6.0, 544.27], ["M9", 6.0, 550.27],
  ["M9", 6.0, 578.27], ["M9", 6.0, 584.27], ["M9", 6.0, 590.27], ["M9", 6.0, 618.27], ["M9", 6.0, 624.27], ["M9", 6.0, 630.27],
  ["M9", 6.0, 658.27], ["M9", 6.0, 664.27], ["M9", 6.0, 670.27], ["M9", 6.0, 698.27], ["M9", 6.0, 704.27], ["M9", 6.0, 710.27],
  ["M9", 6.0, 738.27], ["M9", 6.0, 744.27], ["M9", 6.0, 750.27], ["M9", 6.0, 778.27], ["M9", 6.0, 784.27], ["M9", 6.0, 790.27],
  ["M9", 6.0, 818.27], ["M9", 6.0, 824.27], ["M9", 6.0, 830.27], ["M9", 6.0, 858.27], ["M9", 6.0, 864.27], ["M9", 6.0, 870.27],
  ["M9", 6.0, 898.27], ["M9", 6.0, 904.27], ["M9", 6.0, 910.27], ["M9", 6.0, 938.27], ["M9", 6.0, 944.27], ["M9", 46.0, 18.27],
  ["M9", 46.0, 24.27], ["M9", 46.0, 30.27], ["M9", 46.0, 58.27], ["M9", 46.0, 64.27], ["M9", 46.0, 70.27], ["M9", 46.0, 98.27],
  ["M9", 46.0, 104.27], ["M9", 46.0, 110.27], ["M9", 46.0, 138.27], ["M9", 46.0, 144.27], ["M9", 46.0, 150.27], ["M9", 46.0, 178.27],
  ["M9", 46.0, 184.27], ["M9", 46.0, 190.27], ["M9", 46.0, 218.27], ["M9", 46.0, 224.27], ["M9", 46.0, 230.27], ["M9", 46.0, 258.27],
  ["M9", 46.0, 264.27], ["M9", 46.0, 270.27], ["M9", 46.0, 298.27], ["M9", 46.0, 304.27], ["M9", 46.0, 310.27], ["M9", 46.0, 338.27],
  ["M9", 46.0, 344.27], ["M9", 46.0, 350.27], ["M9", 46.0, 378.27], ["M9", 46.0, 384.27], ["M9", 46.0, 390.27], ["M9", 46.0, 418.27],
  ["M9", 46.0, 424.27], ["M9", 46.0, 430.27], ["M9", 46.0, 458.27], ["M9", 46.0, 464.27], ["M9", 46.0, 470.27], ["M9", 46.0, 498.27],
  ["M9", 46.0, 504.27], ["M9", 46.0, 510.27], ["M9", 46.0, 538.27], ["M9", 46.0, 544.27], ["M9", 46.0, 550.27], ["M9", 46.0, 578.27],
  ["M9", 46.0, 584.27], ["M9", 46.0, 590.27], ["M9", 46.0, 618.27], ["M9", 46.0, 624.27], ["M9", 46.0, 630.27], ["M9", 46.0, 658.27],
  ["M9", 46.0, 664.27], ["M9", 46.0, 670.27], ["M9", 46.0, 698.27], ["M9", 46.0, 704.27], ["M9", 46.0, 710.27], ["M9", 46.0, 738.27],
  ["M9", 46.0, 744.27], ["M9", 46.0, 750.27], ["M9", 46.0, 778.27], ["M9", 46.0, 784.27], ["M9", 46.0, 790.27], ["M9", 46.0, 818.27],
  ["M9", 46.0, 824.27], ["M9", 46.0, 830.27], ["M9", 46.0, 858.27], ["M9", 46.0, 864.27], ["M9", 46.0, 870.27], ["M9", 46.0, 898.27],
  ["M9", 46.0, 904.27], ["M9", 46.0, 910.27], ["M9", 46.0, 938.27], ["M9", 46.0, 944.27], ["M9", 86.0, 18.27], ["M9", 86.0, 24.27],
  ["M9", 86.0, 30.27], ["M9", 86.0, 58.27], ["M9", 86.0, 64.27], ["M9", 86.0, 70.27], ["M9", 86.0, 98.27], ["M9", 86.0, 104.27],
  ["M9", 86.0, 110.27], ["M9", 86.0, 138.27], ["M9", 86.0, 144.27], ["M9", 86.0, 150.27], ["M9", 86.0, 178.27], ["M9", 86.0, 184.27],
  ["M9", 86.0, 190.27], ["M9", 86.0, 218.27], ["M9", 86.0, 224.27], ["M9", 86.0, 230.27], ["M9", 86.0, 258.27], ["M9", 86.0, 264.27],
  ["M9", 86.0, 270.27], ["M9", 86.0, 298.27], ["M9", 86.0, 304.27], ["M9", 86.0, 310.27], ["M9", 86.0, 338.27], ["M9", 86.0, 344.27],
  ["M9", 86.0, 350.27], ["M9", 86.0, 378.27], ["M9", 86.0, 384.27], ["M9", 86.0, 390.27], ["M9", 86.0, 418.27], ["M9", 86.0, 424.27],
  ["M9", 86.0, 430.27], ["M9", 86.0, 458.27], ["M9", 86.0, 464.27], ["M9", 86.0, 470.27], ["M9", 86.0, 498.27], ["M9", 86.0, 504.27],
  ["M9", 86.0, 510.27], ["M9", 86.0, 538.27], ["M9", 86.0, 544.27], ["M9", 86.0, 550.27], ["M9", 86.0, 578.27], ["M9", 86.0, 584.27],
  ["M9", 86.0, 590.27], ["M9", 86.0, 618.27], ["M9", 86.0, 624.27], ["M9", 86.0, 630.27], ["M9", 86.0, 658.27], ["M9", 86.0, 664.27],
  ["M9", 86.0, 670.27], ["M9", 86.0, 698.27], ["M9", 86.0, 704.27], ["M9", 86.0, 710.27], ["M9", 86.0, 738.27], ["M9", 86.0, 744.27],
  ["M9", 86.0, 750.27], ["M9", 86.0, 778.27], ["M9", 86.0, 784.27], ["M9", 86.0, 790.27], ["M9", 86.0, 818.27], ["M9", 86.0, 824.27],
  ["M9", 86.0, 830.27], ["M9", 86.0, 858.27], ["M9", 86.0, 864.27], ["M9", 86.0, 870.27], ["M9", 86.0, 898.27], ["M9", 86.0, 904.27],
  ["M9", 86.0, 910.27], ["M9", 86.0, 938.27], ["M9", 86.0, 944.27], ["M9", 126.0, 18.27], ["M9", 126.0, 24.27], ["M9", 126.0, 30.27],
  ["M9", 126.0, 58.27], ["M9", 126.0, 64.27], ["M9", 126.0, 70.27], ["M9", 126.0, 98.27], ["M9", 126.0, 104.27], ["M9", 126.0, 110.27],
  ["M9", 126.0, 138.27], ["M9", 126.0, 144.27], ["M9", 126.0, 150.27], ["M9", 126.0, 178.27], ["M9", 126.0, 184.27], ["M9", 126.0, 190.27],
  ["M9", 126.0, 218.27], ["M9", 126.0, 224.27], ["M9", 126.0, 230.27], ["M9", 126.0, 258.27], ["M9", 126.0, 264.27], ["M9", 126.0, 270.27],
  ["M9", 126.0, 298.27], ["M9", 126.0, 304.27], ["M9", 126.0, 310.27], ["M9", 126.0, 338.27], ["M9", 126.0, 344.27], ["M9", 126.0, 350.27],
  ["M9", 126.0, 378.27], ["M9", 126.0, 384.27], ["M9", 126.0, 390.27], ["M9", 126.0, 418.27], ["M9", 126.0, 424.27], ["M9", 126.0, 430.27],
  ["M9", 126.0, 458.27], ["M9", 126.0, 464.27], ["M9", 126.0, 470.27], ["M9", 126.0, 498.27], ["M9", 126.0, 504.27], ["M9", 126.0, 510.27],
  ["M9", 126.0, 538.27], ["M9", 126.0, 544.27], ["M9", 126.0, 550.27], ["M9", 126.0, 578.27], ["M9", 126.0, 584.27], ["M9", 126.0, 590.27],
  ["M9", 126.0, 618.27], ["M9", 126.0, 624.27], ["M9", 126.0, 630.27], ["M9", 126.0, 658.27], ["M9", 126.0, 664.27], ["M9", 126.0, 670.27],
  ["M9", 126.0, 698.27], ["M9", 126.0, 704.27], ["M9", 126.0, 710.27], ["M9", 126.0, 738.27], ["M9", 126.0, 744.27], ["M9", 126.0, 750.27],
  ["M9", 126.0, 778.27], ["M9", 126.0, 784.27], ["M9", 126.0, 790.27], ["M9", 126.0, 818.27], ["M9", 126.0, 824.27], ["M9", 126.0, 830.27],
  ["M9", 126.0, 858.27], ["M9", 126.0, 864.27], ["M9", 126.0, 870.27], ["M9", 126.0, 898.27], ["M9", 126.0, 904.27], ["M9", 126.0, 910.27],
  ["M9", 126.0, 938.27], ["M9", 126.0, 944.27], ["M9", 166.0, 18.27], ["M9", 166.0, 24.27], ["M9", 166.0, 30.27], ["M9", 166.0, 58.27],
  ["M9", 166.0, 64.27], ["M9", 166.0, 70.27], ["M9", 166.0, 98.27], ["M9", 166.0, 104.27], ["M9", 166.0, 110.27], ["M9", 166.0, 138.27],
  ["M9", 166.0, 144.27], ["M9", 166.0, 150.27], ["M9", 166.0, 178.27], ["M9", 166.0, 184.27], ["M9", 166.0, 190.27], ["M9", 166.0, 218.27],
  ["M9", 166.0, 224.27], ["M9", 166.0, 230.27], ["M9", 166.0, 258.27], ["M9", 166.0, 264.27], ["M9", 166.0, 270.27], ["M9", 166.0, 298.27],
  ["M9", 166.0, 304.27], ["M9", 166.0, 310.27], ["M9", 166.0, 338.27], ["M9", 166.0, 344.27], ["M9", 166.0, 350.27], ["M9", 166.0, 378.27],
  ["M9", 166.0, 384.27], ["M9", 166.0, 390.27], ["M9", 166.0, 418.27], ["M9", 166.0, 424.27], ["M9", 166.0, 430.27], ["M9", 166.0, 458.27],
  ["M9", 166.0, 464.27], ["M9", 166.0, 470.27], ["M9", 166.0, 498.27], ["M9", 166.0, 504.27], ["M9", 166.0, 510.27], ["M9", 166.0, 538.27],
  ["M9", 166.0, 544.27], ["M9", 166.0, 550.27], ["M9", 166.0, 578.27], ["M9", 166.0, 584.27], ["M9", 166.0, 590.27], ["M9", 166.0, 618.27],
  ["M9", 166.0, 624.27], ["M9", 166.0, 630.27], ["M9", 166.0, 658.27], ["M9", 166.0, 664.27], ["M9", 166.0, 670.27], ["M9", 166.0, 698.27],
  ["M9", 166.0, 704.27], ["M9", 166.0, 710.27], ["M9", 166.0, 738.27], ["M9", 166.0, 744.27], ["M9", 166.0, 750.27], ["M9", 166.0, 778.27],
  ["M9", 166.0, 784.27], ["M9", 166.0, 790.27], ["M9", 166.0, 818.27], ["M9", 166.0, 824.27], ["M9", 166.0, 830.27], ["M9", 166.0, 858.27],
  ["M9", 166.0, 864.27], ["M9", 166.0, 870.27], ["M9", 166.0, 898.27], ["M9", 166.0, 904.27], ["M9", 166.0, 910.27], ["M9", 166.0, 938.27],
  ["M9", 166.0, 944.27], ["M9", 206.0, 18.27], ["M9", 206.0, 24.27], ["M9", 206.0, 30.27], ["M9", 206.0, 58.27], ["M9", 206.0, 64.27],
  ["M9", 206.0, 70.27], ["M9", 206.0, 98.27], ["M9", 206.0, 104.27], ["M9", 206.0, 110.27], ["M9", 206.0, 138.27], ["M9", 206.0, 144.27],
  ["M9", 206.0, 150.27], ["M9", 206.0, 178.27], ["M9", 206.0, 184.27], ["M9", 206.0, 190.27], ["M9", 206.0, 218.27], ["M9", 206.0, 224.27],
  ["M9", 206.0, 230.27], ["M9", 206.0, 258.27], ["M9", 206.0, 264.27], ["M9", 206.0, 270.27], ["M9", 206.0, 298.27], ["M9", 206.0, 304.27],
  ["M9", 206.0, 310.27], ["M9", 206.0, 338.27], ["M9", 206.0, 344.27], ["M9", 206.0, 350.27], ["M9", 206.0, 378.27], ["M9", 206.0, 384.27],
  ["M9", 206.0, 390.27], ["M9", 206.0, 418.27], ["M9", 206.0, 424.27], ["M9", 206.0, 430.27], ["M9", 206.0, 458.27], ["M9", 206.0, 464.27],
  ["M9", 206.0, 470.27], ["M9", 206.0, 498.27], ["M9", 206.0, 504.27], ["M9", 206.0, 510.27], ["M9", 206.0, 538.27], ["M9", 206.0, 544.27],
  ["M9", 206.0, 550.27], ["M9", 206.0, 578.27], ["M9", 206.0, 584.27], ["M9", 206.0, 590.27], ["M9", 206.0, 618.27], ["M9", 206.0, 624.27],
  ["M9", 206.0, 630.27], ["M9", 206.0, 658.27], ["M9", 206.0, 664.27], ["M9", 206.0, 670.27], ["M9", 206.0, 698.27], ["M9", 206.0, 704.27],
  ["M9", 206.0, 710.27], ["M9", 206.0, 738.27], ["M9", 206.0, 744.27], ["M9", 206.0, 750.27], ["M9", 206.0, 778.27], ["M9", 206.0, 784.27],
  ["M9", 206.0, 790.27], ["M9", 206.0, 818.27], ["M9", 206.0, 824.27], ["M9", 206.0, 830.27], ["M9", 206.0, 858.27], ["M9", 206.0, 864.27],
  ["M9", 206.0, 870.27], ["M9", 206.0, 898.27], ["M9", 206.0, 904.27], ["M9", 206.0, 910.27], ["M9", 206.0, 938.27], ["M9", 206.0, 944.27],
  ["M9", 246.0, 18.27], ["M9", 246.0, 24.27], ["M9", 246.0, 30.27], ["M9", 246.0, 58.27], ["M9", 246.0, 64.27], ["M9", 246.0, 70.27],
  ["M9", 246.0, 98.27], ["M9", 246.0, 104.27], ["M9", 246.0, 110.27], ["M9", 246.0, 138.27], ["M9", 246.0, 144.27], ["M9", 246.0, 150.27],
  ["M9", 246.0, 178.27], ["M9", 246.0, 184.27], ["M9", 246.0, 190.27], ["M9", 246.0, 218.27], ["M9", 246.0, 224.27], ["M9", 246.0, 230.27],
  ["M9", 246.0, 258.27], ["M9", 246.0, 264.27], ["M9", 246.0, 270.27], ["M9", 246.0, 298.27], ["M9", 246.0, 304.27], ["M9", 246.0, 310.27],
  ["M9", 246.0, 338.27], ["M9", 246.0, 344.27], ["M9", 246.0, 350.27], ["M9", 246.0, 378.27], ["M9", 246.0, 384.27], ["M9", 246.0, 390.27],
  ["M9", 246.0, 418.27], ["M9", 246.0, 424.27], ["M9", 246.0, 430.27], ["M9", 246.0, 458.27], ["M9", 246.0, 464.27], ["M9", 246.0, 470.27],
  ["M9", 246.0, 498.27], ["M9", 246.0, 504.27], ["M9", 246.0, 510.27], ["M9", 246.0, 538.27], ["M9", 246.0, 544.27], ["M9", 246.0, 550.27],
  ["M9", 246.0, 578.27], ["M9", 246.0, 584.27], ["M9", 246.0, 590.27], ["M9", 246.0, 618.27], ["M9", 246.0, 624.27], ["M9", 246.0, 630.27],
  ["M9", 246.0, 658.27], ["M9", 246.0, 664.27], ["M9", 246.0, 670.27], ["M9", 246.0, 698.27], ["M9", 246.0, 704.27], ["M9", 246.0, 710.27],
  ["M9", 246.0, 738.27], ["M9", 246.0, 744.27], ["M9", 246.0, 750.27], ["M9", 246.0, 778.27], ["M9", 246.0, 784.27], ["M9", 246.0, 790.27],
  ["M9", 246.0, 818.27], ["M9", 246.0, 824.27], ["M9", 246.0, 830.27], ["M9", 246.0, 858.27], ["M9", 246.0, 864.27], ["M9", 246.0, 870.27],
  ["M9", 246.0, 898.27], ["M9", 246.0, 904.27], ["M9", 246.0, 910.27], ["M9", 246.0, 938.27], ["M9", 246.0, 944.27], ["M9", 286.0, 18.27],
  ["M9", 286.0, 24.27], ["M9", 286.0, 30.27], ["M9", 286.0, 58.27], ["M9", 286.0, 64.27], ["M9", 286.0, 70.27], ["M9", 286.0, 98.27],
  ["M9", 286.0, 104.27], ["M9", 286.0, 110.27], ["M9", 286.0, 138.27], ["M9", 286.0, 144.27], ["M9", 286.0, 150.27], ["M9", 286.0, 178.27],
  ["M9", 286.0, 184.27], ["M9", 286.0, 190.27], ["M9", 286.0, 218.27], ["M9", 286.0, 224.27], ["M9", 286.0, 230.27], ["M9", 286.0, 258.27],
  ["M9", 286.0, 264.27], ["M9", 286.0, 270.27], ["M9", 286.0, 298.27], ["M9", 286.0, 304.27], ["M9", 286.0, 310.27], ["M9", 286.0, 338.27],
  ["M9", 286.0, 344.27], ["M9", 286.0, 350.27], ["M9", 286.0, 378.27], ["M9", 286.0, 384.27], ["M9", 286.0, 390.27], ["M9", 286.0, 418.27],
  ["M9", 286.0, 424.27], ["M9", 286.0, 430.27], ["M9", 286.0, 458.27], ["M9", 286.0, 464.27], ["M9", 286.0, 470.27], ["M9", 286.0, 498.27],
  ["M9", 286.0, 504.27], ["M9", 286.0, 510.27], ["M9", 286.0, 538.27], ["M9", 286.0, 544.27], ["M9", 286.0, 550.27], ["M9", 286.0, 578.27],
  ["M9", 286.0, 584.27], ["M9", 286.0, 590.27], ["M9", 286.0, 618.27], ["M9", 286.0, 624.27], ["M9", 286.0, 630.27], ["M9", 286.0, 658.27],
  ["M9", 286.0, 664.27], ["M9", 286.0, 670.27], ["M9", 286.0, 698.27], ["M9", 286.0, 704.27], ["M9", 286.0, 710.27], ["M9", 286.0, 738.27],
  ["M9", 286.0, 744.27], ["M9", 286.0, 750.27], ["M9", 286.0, 778.27], ["M9", 286.0, 784.27], ["M9", 286.0, 790.27], ["M9", 286.0, 818.27],
  ["M9", 286.0, 824.27], ["M9", 286.0, 830.27], ["M9", 286.0, 858.27], ["M9", 286.0, 864.27], ["M9", 286.0, 870.27], ["M9", 286.0, 898.27],
  ["M9", 286.0, 904.27], ["M9", 286.0, 910.27], ["M9", 286.0, 938.27], ["M9", 286.0, 944.27], ["M9", 326.0, 18.27], ["M9", 326.0, 24.27],
  ["M9", 326.0, 30.27], ["M9", 326.0, 58.27], ["M9", 326.0, 64.27], ["M9", 326.0, 70.27], ["M9", 326.0, 98.27], ["M9", 326.0, 104.27],
  ["M9", 326.0, 110.27], ["M9", 326.0, 138.27], ["M9", 326.0, 144.27], ["M9", 326.0, 150.27], ["M9", 326.0, 178.27], ["M9", 326.0, 184.27],
  ["M9", 326.0, 190.27], ["M9", 326.0, 218.27], ["M9", 326.0, 224.27], ["M9", 326.0, 230.27], ["M9", 326.0, 258.27], ["M9", 326.0, 264.27],
  ["M9", 326.0, 270.27], ["M9", 326.0, 298.27], ["M9", 326.0, 304.27], ["M9", 326.0, 310.27], ["M9", 326.0, 338.27], ["M9", 326.0, 344.27],
  ["M9", 326.0, 350.27], ["M9", 326.0, 378.27], ["M9", 326.0, 384.27], ["M9", 326.0, 390.27], ["M9", 326.0, 418.27], ["M9", 326.0, 424.27],
  ["M9", 326.0, 430.27], ["M9", 326.0, 458.27], ["M9", 326.0, 464.27], ["M9", 326.0, 470.27], ["M9", 326.0, 498.27], ["M9", 326.0, 504.27],
  ["M9", 326.0, 510.27], ["M9", 326.0, 538.27], ["M9", 326.0, 544.27], ["M9", 326.0, 550.27], ["M9", 326.0, 578.27], ["M9", 326.0, 584.27],
  ["M9", 326.0, 590.27], ["M9", 326.0, 618.27], ["M9", 326.0, 624.27], ["M9", 326.0, 630.27], ["M9", 326.0, 658.27], ["M9", 326.0, 664.27],
  ["M9", 326.0, 670.27], ["M9", 326.0, 698.27], ["M9", 326.0, 704.27], ["M9", 326.0, 710.27], ["M9", 326.0, 738.27], ["M9", 326.0, 744.27],
  ["M9", 326.0, 750.27], ["M9", 326.0, 778.27], ["M9", 326.0, 784.27], ["M9", 326.0, 790.27], ["M9", 326.0, 818.27], ["M9", 326.0, 824.27],
  ["M9", 326.0, 830.27], ["M9", 326.0, 858.27], ["M9", 326.0, 864.27], ["M9", 326.0, 870.27], ["M9", 326.0, 898.27], ["M9", 326.0, 904.27],
  ["M9", 326.0, 910.27], ["M9", 326.0, 938.27], ["M9", 326.0, 944.27], ["M9", 366.0, 18.27], ["M9", 366.0, 24.27], ["M9", 366.0, 30.27],
  ["M9", 366.0, 58.27], ["M9", 366.0, 64.27], ["M9", 366.0, 70.27], ["M9", 366.0, 98.27], ["M9", 366.0, 104.27], ["M9", 366.0, 110.27],
  ["M9", 366.0, 138.27], ["M9", 366.0, 144.27], ["M9", 366.0, 150.27], ["M9", 366.0, 178.27], ["M9", 366.0, 184.27], ["M9", 366.0, 190.27],
  ["M9", 366.0, 218.27], ["M9", 366.0, 224.27], ["M9", 366.0, 230.27], ["M9", 366.0, 258.27], ["M9", 366.0, 264.27], ["M9", 366.0, 270.27],
  ["M9", 366.0, 298.27], ["M9", 366.0, 304.27], ["M9", 366.0, 310.27], ["M9", 366.0, 338.27], ["M9", 366.0, 344.27], ["M9", 366.0, 350.27],
  ["M9", 366.0, 378.27], ["M9", 366.0, 384.27], ["M9", 366.0, 390.27], ["M9", 366.0, 418.27], ["M9", 366.0, 424.27], ["M9", 366.0, 430.27],
  ["M9", 366.0, 458.27], ["M9", 366.0, 464.27], ["M9", 366.0, 470.27], ["M9", 366.0, 498.27], ["M9", 366.0, 504.27], ["M9", 366.0, 510.27],
  ["M9", 366.0, 538.27], ["M9", 366.0, 544.27], ["M9", 366.0, 550.27], ["M9", 366.0, 578.27], ["M9", 366.0, 584.27], ["M9", 366.0, 590.27],
  ["M9", 366.0, 618.27], ["M9", 366.0, 624.27], ["M9", 366.0, 630.27], ["M9", 366.0, 658.27], ["M9", 366.0, 664.27], ["M9", 366.0, 670.27],
  ["M9", 366.0, 698.27], ["M9", 366.0, 704.27], ["M9", 366.0, 710.27], ["M9", 366.0, 738.27], ["M9", 366.0, 744.27], ["M9", 366.0, 750.27],
  ["M9", 366.0, 778.27], ["M9", 366.0, 784.27], ["M9", 366.0, 790.27], ["M9", 366.0, 818.27], ["M9", 366.0, 824.27], ["M9", 366.0, 830.27],
  ["M9", 366.0, 858.27], ["M9", 366.0, 864.27], ["M9", 366.0, 870.27], ["M9", 366.0, 898.27], ["M9", 366.0, 904.27], ["M9", 366.0, 910.27],
  ["M9", 366.0, 938.27], ["M9", 366.0, 944.27], ["M9", 406.0, 18.27], ["M9", 406.0, 24.27], ["M9", 406.0, 30.27], ["M9", 406.0, 58.27],
  ["M9", 406.0, 64.27], ["M9", 406.0, 70.27], ["M9", 406.0, 98.27], ["M9", 406.0, 104.27], ["M9", 406.0, 110.27], ["M9", 406.0, 138.27],
  ["M9", 406.0, 144.27], ["M9", 406.0, 150.27], ["M9", 406.0, 178.27], ["M9", 406.0, 184.27], ["M9", 406.0, 190.27], ["M9", 406.0, 218.27],
  ["M9", 406.0, 224.27], ["M9", 406.0, 230.27], ["M9", 406.0, 258.27], ["M9", 406.0, 264.27], ["M9", 406.0, 270.27], ["M9", 406.0, 298.27],
  ["M9", 406.0, 304.27], ["M9", 406.0, 310.27], ["M9", 406.0, 338.27], ["M9", 406.0, 344.27], ["M9", 406.0, 350.27], ["M9", 406.0, 378.27],
  ["M9", 406.0, 384.27], ["M9", 406.0, 390.27], ["M9", 406.0, 418.27], ["M9", 406.0, 424.27], ["M9", 406.0, 430.27], ["M9", 406.0, 458.27],
  ["M9", 406.0, 464.27], ["M9", 406.0, 470.27], ["M9", 406.0, 498.27], ["M9", 406.0, 504.27], ["M9", 406.0, 510.27], ["M9", 406.0, 538.27],
  ["M9", 406.0, 544.27], ["M9", 406.0, 550.27], ["M9", 406.0, 578.27], ["M9", 406.0, 584.27], ["M9", 406.0, 590.27], ["M9", 406.0, 618.27],
  ["M9", 406.0, 624.27], ["M9", 406.0, 630.27], ["M9", 406.0, 658.27], ["M9", 406.0, 664.27], ["M9", 406.0, 670.27], ["M9", 406.0, 698.27],
  ["M9", 406.0, 704.27], ["M9", 406.0, 710.27], ["M9", 406.0, 738.27], ["M9", 406.0, 744.27], ["M9", 406.0, 750.27], ["M9", 406.0, 778.27],
  ["M9", 406.0, 784.27], ["M9", 406.0, 790.27], ["M9", 406.0, 818.27], ["M9", 406.0, 824.27], ["M9", 406.0, 830.27], ["M9", 406.0, 858.27],
  ["M9", 406.0, 864.27], ["M9", 406.0, 870.27], ["M9", 406.0, 898.27], ["M9", 406.0, 904.27], ["M9", 406.0, 910.27], ["M9", 406.0, 938.27],
  ["M9", 406.0, 944.27], ["M9", 446.0, 18.27], ["M9", 446.0, 24.27], ["M9", 446.0, 30.27], ["M9", 446.0, 58.27], ["M9", 446.0, 64.27],
  ["M9", 446.0, 70.27], ["M9", 446.0, 98.27], ["M9", 446.0, 104.27], ["M9", 446.0, 110.27], ["M9", 446.0, 138.27], ["M9", 446.0, 144.27],
  ["M9", 446.0, 150.27], ["M9", 446.0, 178.27], ["M9", 446.0, 184.27], ["M9", 446.0, 190.27], ["M9", 446.0, 218.27], ["M9", 446.0, 224.27],
  ["M9", 446.0, 230.27], ["M9", 446.0, 258.27], ["M9", 446.0, 264.27], ["M9", 446.0, 270.27], ["M9", 446.0, 298.27], ["M9", 446.0, 304.27],
  ["M9", 446.0, 310.27], ["M9", 446.0, 338.27], ["M9", 446.0, 344.27], ["M9", 446.0, 350.27], ["M9", 446.0, 378.27], ["M9", 446.0, 384.27],
  ["M9", 446.0, 390.27], ["M9", 446.0, 418.27], ["M9", 446.0, 424.27], ["M9", 446.0, 430.27], ["M9", 446.0, 458.27], ["M9", 446.0, 464.27],
  ["M9", 446.0, 470.27], ["M9", 446.0, 498.27], ["M9", 446.0, 504.27], ["M9", 446.0, 510.27], ["M9", 446.0, 538.27], ["M9", 446.0, 544.27],
  ["M9", 446.0, 550.27], ["M9", 446.0, 578.27], ["M9", 446.0, 584.27], ["M9", 446.0, 590.27], ["M9", 446.0, 618.27], ["M9", 446.0, 624.27],
  ["M9", 446.0, 630.27], ["M9", 446.0, 658.27], ["M9", 446.0, 664.27], ["M9", 446.0, 670.27], ["M9", 446.0, 698.27], ["M9", 446.0, 704.27],
  ["M9", 446.0, 710.27], ["M9", 446.0, 738.27], ["M9", 446.0, 744.27], ["M9", 446.0, 750.27], ["M9", 446.0, 778.27], ["M9", 446.0, 784.27],
  ["M9", 446.0, 790.27], ["M9", 446.0, 818.27], ["M9", 446.0, 824.27], ["M9", 446.0, 830.27], ["M9", 446.0, 858.27], ["M9", 446.0, 864.27],
  ["M9", 446.0, 870.27], ["M9", 446.0, 898.27], ["M9", 446.0, 904.27], ["M9", 446.0, 910.27], ["M9", 446.0, 938.27], ["M9", 446.0, 944.27],
  ["M9", 486.0, 18.27], ["M9", 486.0, 24.27], ["M9", 486.0, 30.27], ["M9", 486.0, 58.27], ["M9", 486.0, 64.27], ["M9", 486.0, 70.27],
  ["M9", 486.0, 98.27], ["M9", 486.0, 104.27], ["M9", 486.0, 110.27], ["M9", 486.0, 138.27], ["M9", 486.0, 144.27], ["M9", 486.0, 150.27],
  ["M9", 486.0, 178.27], ["M9", 486.0, 184.27], ["M9", 486.0, 190.27], ["M9", 486.0, 218.27], ["M9", 486.0, 224.27], ["M9", 486.0, 230.27],
  ["M9", 486.0, 258.27], ["M9", 486.0, 264.27], ["M9", 486.0, 270.27], ["M9", 486.0, 298.27], ["M9", 486.0, 304.27], ["M9", 486.0, 310.27],
  ["M9", 486.0, 338.27], ["M9", 486.0, 344.27], ["M9", 486.0, 350.27], ["M9", 486.0, 378.27], ["M9", 486.0, 384.27], ["M9", 486.0, 390.27],
  ["M9", 486.0, 418.27], ["M9", 486.0, 424.27], ["M9", 486.0, 430.27], ["M9", 486.0, 458.27], ["M9", 486.0, 464.27], ["M9", 486.0, 470.27],
  ["M9", 486.0, 498.27], ["M9", 486.0, 504.27], ["M9", 486.0, 510.27], ["M9", 486.0, 538.27], ["M9", 486.0, 544.27], ["M9", 486.0, 550.27],
  ["M9", 486.0, 578.27], ["M9", 486.0, 584.27], ["M9", 486.0, 590.27], ["M9", 486.0, 618.27], ["M9", 486.0, 624.27], ["M9", 486.0, 630.27],
  ["M9", 486.0, 658.27], ["M9", 486.0, 664.27], ["M9", 486.0, 670.27], ["M9", 486.0, 698.27], ["M9", 486.0, 704.27], ["M9", 486.0, 710.27],
  ["M9", 486.0, 738.27], ["M9", 486.0, 744.27], ["M9", 486.0, 750.27], ["M9", 486.0, 778.27], ["M9", 486.0, 784.27], ["M9", 486.0, 790.27],
  ["M9", 486.0, 818.27], ["M9", 486.0, 824.27], ["M9", 486.0, 830.27], ["M9", 486.0, 858.27], ["M9", 486.0, 864.27], ["M9", 486.0, 870.27],
  ["M9", 486.0, 898.27], ["M9", 486.0, 904.27], ["M9", 486.0, 910.27], ["M9", 486.0, 938.27], ["M9", 486.0, 944.27],
]
sources.VSS = [
  ["M9", 26.0, 28.27], ["M9", 26.0, 34.27], ["M9", 26.0, 40.27], ["M9", 26.0, 68.27], ["M9", 26.0, 74.27], ["M9", 26.0, 80.27],
  ["M9", 26.0, 108.27], ["M9", 26.0, 114.27], ["M9", 26.0, 120.27], ["M9", 26.0, 148.27], ["M9", 26.0, 154.27], ["M9", 26.0, 160.27],
  ["M9", 26.0, 188.27], ["M9", 26.0, 194.27], ["M9", 26.0, 200.27], ["M9", 26.0, 228.27], ["M9", 26.0, 234.27], ["M9", 26.0, 240.27],
  ["M9", 26.0, 268.27], ["M9", 26.0, 274.27], ["M9", 26.0, 280.27], ["M9", 26.0, 308.27], ["M9", 26.0, 314.27], ["M9", 26.0, 320.27],
  ["M9", 26.0, 348.27], ["M9", 26.0, 354.27], ["M9", 26.0, 360.27], ["M9", 26.0, 388.27], ["M9", 26.0, 394.27], ["M9", 26.0, 400.27],
  ["M9", 26.0, 428.27], ["M9", 26.0, 434.27], ["M9", 26.0, 440.27], ["M9", 26.0, 468.27], ["M9", 26.0, 474.27], ["M9", 26.0, 480.27],
  ["M9", 26.0, 508.27], ["M9", 26.0, 514.27], ["M9", 26.0, 520.27], ["M9", 26.0, 548.27], ["M9", 26.0, 554.27], ["M9", 26.0, 560.27],
  ["M9", 26.0, 588.27], ["M9", 26.0, 594.27], ["M9", 26.0, 600.27], ["M9", 26.0, 628.27], ["M9", 26.0, 634.27], ["M9", 26.0, 640.27],
  ["M9", 26.0, 668.27], ["M9", 26.0, 674.27], ["M9", 26.0, 680.27], ["M9", 26.0, 708.27], ["M9", 26.0, 714.27], ["M9", 26.0, 720.27],
  ["M9", 26.0, 748.27], ["M9", 26.0, 754.27], ["M9", 26.0, 760.27], ["M9", 26.0, 788.27], ["M9", 26.0, 794.27], ["M9", 26.0, 800.27],
  ["M9", 26.0, 828.27], ["M9", 26.0, 834.27], ["M9", 26.0, 840.27], ["M9", 26.0, 868.27], ["M9", 26.0, 874.27], ["M9", 26.0, 880.27],
  ["M9", 26.0, 908.27], ["M9", 26.0, 914.27], ["M9", 26.0, 920.27], ["M9", 66.0, 28.27], ["M9", 66.0, 34.27], ["M9", 66.0, 40.27],
  ["M9", 66.0, 68.27], ["M9", 66.0, 74.27], ["M9", 66.0, 80.27], ["M9", 66.0, 108.27], ["M9", 66.0, 114.27], ["M9", 66.0, 120.27],
  ["M9", 66.0, 148.27], ["M9", 66.0, 154.27], ["M9", 66.0, 160.27], ["M9", 66.0, 188.27], ["M9", 66.0, 194.27], ["M9", 66.0, 200.27],
  ["M9", 66.0, 228.27], ["M9", 66.0, 234.27], ["M9", 66.0, 240.27], ["M9", 66.0, 268.27], ["M9", 66.0, 274.27], ["M9", 66.0, 280.27],
  ["M9", 66.0, 308.27], ["M9", 66.0, 314.27], ["M9", 66.0, 320.27], ["M9", 66.0, 348.27], ["M9", 66.0, 354.27], ["M9", 66.0, 360.27],
  ["M9", 66.0, 388.27], ["M9", 66.0, 394.27], ["M9", 66.0, 400.27], ["M9", 66.0, 428.27], ["M9", 66.0, 434.27], ["M9", 66.0, 440.27],
  ["M9", 66.0, 468.27], ["M9", 66.0, 474.27], ["M9", 66.0, 480.27], ["M9", 66.0, 508.27], ["M9", 66.0, 514.27], ["M9", 66.0, 520.27],
  ["M9", 66.0, 548.27], ["M9", 66.0, 554.27], ["M9", 66.0, 560.27], ["M9", 66.0, 588.27], ["M9", 66.0, 594.27], ["M9", 66.0, 600.27],
  ["M9", 66.0, 628.27], ["M9", 66.0, 634.27], ["M9", 66.0, 640.27], ["M9", 66.0, 668.27], ["M9", 66.0, 674.27], ["M9", 66.0, 680.27],
  ["M9", 66.0, 708.27], ["M9", 66.0, 714.27], ["M9", 66.0, 720.27], ["M9", 66.0, 748.27], ["M9", 66.0, 754.27], ["M9", 66.0, 760.27],
  ["M9", 66.0, 788.27], ["M9", 66.0, 794.27], ["M9", 66.0, 800.27], ["M9", 66.0, 828.27], ["M9", 66.0, 834.27], ["M9", 66.0, 840.27],
  ["M9", 66.0, 868.27], ["M9", 66.0, 874.27], ["M9", 66.0, 880.27], ["M9", 66.0, 908.27], ["M9", 66.0, 914.27], ["M9", 66.0, 920.27],
  ["M9", 106.0, 28.27], ["M9", 106.0, 34.27], ["M9", 106.0, 40.27], ["M9", 106.0, 68.27], ["M9", 106.0, 74.27], ["M9", 106.0, 80.27],
  ["M9", 106.0, 108.27], ["M9", 106.0, 114.27], ["M9", 106.0, 120.27], ["M9", 106.0, 148.27], ["M9", 106.0, 154.27], ["M9", 106.0, 160.27],
  ["M9", 106.0, 188.27], ["M9", 106.0, 194.27], ["M9", 106.0, 200.27], ["M9", 106.0, 228.27], ["M9", 106.0, 234.27], ["M9", 106.0, 240.27],
  ["M9", 106.0, 268.27], ["M9", 106.0, 274.27], ["M9", 106.0, 280.27], ["M9", 106.0, 308.27], ["M9", 106.0, 314.27], ["M9", 106.0, 320.27],
  ["M9", 106.0, 348.27], ["M9", 106.0, 354.27], ["M9", 106.0, 360.27], ["M9", 106.0, 388.27], ["M9", 106.0, 394.27], ["M9", 106.0, 400.27],
  ["M9", 106.0, 428.27], ["M9", 106.0, 434.27], ["M9", 106.0, 440.27], ["M9", 106.0, 468.27], ["M9", 106.0, 474.27], ["M9", 106.0, 480.27],
  ["M9", 106.0, 508.27], ["M9", 106.0, 514.27], ["M9", 106.0, 520.27], ["M9", 106.0, 548.27], ["M9", 106.0, 554.27], ["M9", 106.0, 560.27],
  ["M9", 106.0, 588.27], ["M9", 106.0, 594.27], ["M9", 106.0, 600.27], ["M9", 106.0, 628.27], ["M9", 106.0, 634.27], ["M9", 106.0, 640.27],
  ["M9", 106.0, 668.27], ["M9", 106.0, 674.27], ["M9", 106.0, 680.27], ["M9", 106.0, 708.27], ["M9", 106.0, 714.27], ["M9", 106.0, 720.27],
  ["M9", 106.0, 748.27], ["M9", 106.0, 754.27], ["M9", 106.0, 760.27], ["M9", 106.0, 788.27], ["M9", 106.0, 794.27], ["M9", 106.0, 800.27],
  ["M9", 106.0, 828.27], ["M9", 106.0, 834.27], ["M9", 106.0, 840.27], ["M9", 106.0, 868.27], ["M9", 106.0, 874.27], ["M9", 106.0, 880.27],
  ["M9", 106.0, 908.27], ["M9", 106.0, 914.27], ["M9", 106.0, 920.27], ["M9", 146.0, 28.27], ["M9", 146.0, 34.27], ["M9", 146.0, 40.27],
  ["M9", 146.0, 68.27], ["M9", 146.0, 74.27], ["M9", 146.0, 80.27], ["M9", 146.0, 108.27], ["M9", 146.0, 114.27], ["M9", 146.0, 120.27],
  ["M9", 146.0, 148.27], ["M9", 146.0, 154.27], ["M9", 146.0, 160.27], ["M9", 146.0, 188.27], ["M9", 146.0, 194.27], ["M9", 146.0, 200.27],
  ["M9", 146.0, 228.27], ["M9", 146.0, 234.27], ["M9", 146.0, 240.27], ["M9", 146.0, 268.27], ["M9", 146.0, 274.27], ["M9", 146.0, 280.27],
  ["M9", 146.0, 308.27], ["M9", 146.0, 314.27], ["M9", 146.0, 320.27], ["M9", 146.0, 348.27], ["M9", 146.0, 354.27], ["M9", 146.0, 360.27],
  ["M9", 146.0, 388.27], ["M9", 146.0, 394.27], ["M9", 146.0, 400.27], ["M9", 146.0, 428.27], ["M9", 146.0, 434.27], ["M9", 146.0, 440.27],
  ["M9", 146.0, 468.27], ["M9", 146.0, 474.27], ["M9", 146.0, 480.27], ["M9", 146.0, 508.27], ["M9", 146.0, 514.27], ["M9", 146.0, 520.27],
  ["M9", 146.0, 548.27], ["M9", 146.0, 554.27], ["M9", 146.0, 560.27], ["M9", 146.0, 588.27], ["M9", 146.0, 594.27], ["M9", 146.0, 600.27],
  ["M9", 146.0, 628.27], ["M9", 146.0, 634.27], ["M9", 146.0, 640.27], ["M9", 146.0, 668.27], ["M9", 146.0, 674.27], ["M9", 146.0, 680.27],
  ["M9", 146.0, 708.27], ["M9", 146.0, 714.27], ["M9", 146.0, 720.27], ["M9", 146.0, 748.27], ["M9", 146.0, 754.27], ["M9", 146.0, 760.27],
  ["M9", 146.0, 788.27], ["M9", 146.0, 794.27], ["M9", 146.0, 800.27], ["M9", 146.0, 828.27], ["M9", 146.0, 834.27], ["M9", 146.0, 840.27],
  ["M9", 146.0, 868.27], ["M9", 146.0, 874.27], ["M9", 146.0, 880.27], ["M9", 146.0, 908.27], ["M9", 146.0, 914.27], ["M9", 146.0, 920.27],
  ["M9", 186.0, 28.27], ["M9", 186.0, 34.27], ["M9", 186.0, 40.27], ["M9", 186.0, 68.27], ["M9", 186.0, 74.27], ["M9", 186.0, 80.27],
  ["M9", 186.0, 108.27], ["M9", 186.0, 114.27], ["M9", 186.0, 120.27], ["M9", 186.0, 148.27], ["M9", 186.0, 154.27], ["M9", 186.0, 160.27],
  ["M9", 186.0, 188.27], ["M9", 186.0, 194.27], ["M9", 186.0, 200.27], ["M9", 186.0, 228.27], ["M9", 186.0, 234.27], ["M9", 186.0, 240.27],
  ["M9", 186.0, 268.27], ["M9", 186.0, 274.27], ["M9", 186.0, 280.27], ["M9", 186.0, 308.27], ["M9", 186.0, 314.27], ["M9", 186.0, 320.27],
  ["M9", 186.0, 348.27], ["M9", 186.0, 354.27], ["M9", 186.0, 360.27], ["M9", 186.0, 388.27], ["M9", 186.0, 394.27], ["M9", 186.0, 400.27],
  ["M9", 186.0, 428.27], ["M9", 186.0, 434.27], ["M9", 186.0, 440.27], ["M9", 186.0, 468.27], ["M9", 186.0, 474.27], ["M9", 186.0, 480.27],
  ["M9", 186.0, 508.27], ["M9", 186.0, 514.27], ["M9", 186.0, 520.27], ["M9", 186.0, 548.27], ["M9", 186.0, 554.27], ["M9", 186.0, 560.27],
  ["M9", 186.0, 588.27], ["M9", 186.0, 594.27], ["M9", 186.0, 600.27], ["M9", 186.0, 628.27], ["M9", 186.0, 634.27], ["M9", 186.0, 640.27],
  ["M9", 186.0, 668.27], ["M9", 186.0, 674.27], ["M9", 186.0, 680.27], ["M9", 186.0, 708.27], ["M9", 186.0, 714.27], ["M9", 186.0, 720.27],
  ["M9", 186.0, 748.27], ["M9", 186.0, 754.27], ["M9", 186.0, 760.27], ["M9", 186.0, 788.27], ["M9", 186.0, 794.27], ["M9", 186.0, 800.27],
  ["M9", 186.0, 828.27], ["M9", 186.0, 834.27], ["M9", 186.0, 840.27], ["M9", 186.0, 868.27], ["M9", 186.0, 874.27], ["M9", 186.0, 880.27],
  ["M9", 186.0, 908.27], ["M9", 186.0, 914.27], ["M9", 186.0, 920.27], ["M9", 226.0, 28.27], ["M9", 226.0, 34.27], ["M9", 226.0, 40.27],
  ["M9", 226.0, 68.27], ["M9", 226.0, 74.27], ["M9", 226.0, 80.27], ["M9", 226.0, 108.27], ["M9", 226.0, 114.27], ["M9", 226.0, 120.27],
  ["M9", 226.0, 148.27], ["M9", 226.0, 154.27], ["M9", 226.0, 160.27], ["M9", 226.0, 188.27], ["M9", 226.0, 194.27], ["M9", 226.0, 200.27],
  ["M9", 226.0, 228.27], ["M9", 226.0, 234.27], ["M9", 226.0, 240.27], ["M9", 226.0, 268.27], ["M9", 226.0, 274.27], ["M9", 226.0, 280.27],
  ["M9", 226.0, 308.27], ["M9", 226.0, 314.27], ["M9", 226.0, 320.27], ["M9", 226.0, 348.27], ["M9", 226.0, 354.27], ["M9", 226.0, 360.27],
  ["M9", 226.0, 388.27], ["M9", 226.0, 394.27], ["M9", 226.0, 400.27], ["M9", 226.0, 428.27], ["M9", 226.0, 434.27], ["M9", 226.0, 440.27],
  ["M9", 226.0, 468.27], ["M9", 226.0, 474.27], ["M9", 226.0, 480.27], ["M9", 226.0, 508.27], ["M9", 226.0, 514.27], ["M9", 226.0, 520.27],
  ["M9", 226.0, 548.27], ["M9", 226.0, 554.27], ["M9", 226.0, 560.27], ["M9", 226.0, 588.27], ["M9", 226.0, 594.27], ["M9", 226.0, 600.27],
  ["M9", 226.0, 628.27], ["M9", 226.0, 634.27], ["M9", 226.0, 640.27], ["M9", 226.0, 668.27], ["M9", 226.0, 674.27], ["M9", 226.0, 680.27],
  ["M9", 226.0, 708.27], ["M9", 226.0, 714.27], ["M9", 226.0, 720.27], ["M9", 226.0, 748.27], ["M9", 226.0, 754.27], ["M9", 226.0, 760.27],
  ["M9", 226.0, 788.27], ["M9", 226.0, 794.27], ["M9", 226.0, 800.27], ["M9", 226.0, 828.27], ["M9", 226.0, 834.27], ["M9", 226.0, 840.27],
  ["M9", 226.0, 868.27], ["M9", 226.0, 874.27], ["M9", 226.0, 880.27], ["M9", 226.0, 908.27], ["M9", 226.0, 914.27], ["M9", 226.0, 920.27],
  ["M9", 266.0, 28.27], ["M9", 266.0, 34.27], ["M9", 266.0, 40.27], ["M9", 266.0, 68.27], ["M9", 266.0, 74.27], ["M9", 266.0, 80.27],
  ["M9", 266.0, 108.27], ["M9", 266.0, 114.27], ["M9", 266.0, 120.27], ["M9", 266.0, 148.27], ["M9", 266.0, 154.27], ["M9", 266.0, 160.27],
  ["M9", 266.0, 188.27], ["M9", 266.0, 194.27], ["M9", 266.0, 200.27], ["M9", 266.0, 228.27], ["M9", 266.0, 234.27], ["M9", 266.0, 240.27],
  ["M9", 266.0, 268.27], ["M9", 266.0, 274.27], ["M9", 266.0, 280.27], ["M9", 266.0, 308.27], ["M9", 266.0, 314.27], ["M9", 266.0, 320.27],
  ["M9", 266.0, 348.27], ["M9", 266.0, 354.27], ["M9", 266.0, 360.27], ["M9", 266.0, 388.27], ["M9", 266.0, 394.27], ["M9", 266.0, 400.27],
  ["M9", 266.0, 428.27], ["M9", 266.0, 434.27], ["M9", 266.0, 440.27], ["M9", 266.0, 468.27], ["M9", 266.0, 474.27], ["M9", 266.0, 480.27],
  ["M9", 266.0, 508.27], ["M9", 266.0, 514.27], ["M9", 266.0, 520.27], ["M9", 266.0, 548.27], ["M9", 266.0, 554.27], ["M9", 266.0, 560.27],
  ["M9", 266.0, 588.27], ["M9", 266.0, 594.27], ["M9", 266.0, 600.27], ["M9", 266.0, 628.27], ["M9", 266.0, 634.27], ["M9", 266.0, 640.27],
  ["M9", 266.0, 668.27], ["M9", 266.0, 674.27], ["M9", 266.0, 680.27], ["M9", 266.0, 708.27], ["M9", 266.0, 714.27], ["M9", 266.0, 720.27],
  ["M9", 266.0, 748.27], ["M9", 266.0, 754.27], ["M9", 266.0, 760.27], ["M9", 266.0, 788.27], ["M9", 266.0, 794.27], ["M9", 266.0, 800.27],
  ["M9", 266.0, 828.27], ["M9", 266.0, 834.27], ["M9", 266.0, 840.27], ["M9", 266.0, 868.27], ["M9", 266.0, 874.27], ["M9", 266.0, 880.27],
  ["M9", 266.0, 908.27], ["M9", 266.0, 914.27], ["M9", 266.0, 920.27], ["M9", 306.0, 28.27], ["M9", 306.0, 34.27], ["M9", 306.0, 40.27],
  ["M9", 306.0, 68.27], ["M9", 306.0, 74.27], ["M9", 306.0, 80.27], ["M9", 306.0, 108.27], ["M9", 306.0, 114.27], ["M9", 306.0, 120.27],
  ["M9", 306.0, 148.27], ["M9", 306.0, 154.27], ["M9", 306.0, 160.27], ["M9", 306.0, 188.27], ["M9", 306.0, 194.27], ["M9", 306.0, 200.27],
  ["M9", 306.0, 228.27], ["M9", 306.0, 234.27], ["M9", 306.0, 240.27], ["M9", 306.0, 268.27], ["M9", 306.0, 274.27], ["M9", 306.0, 280.27],
  ["M9", 306.0, 308.27], ["M9", 306.0, 314.27], ["M9", 306.0, 320.27], ["M9", 306.0, 348.27], ["M9", 306.0, 354.27], ["M9", 306.0, 360.27],
  ["M9", 306.0, 388.27], ["M9", 306.0, 394.27], ["M9", 306.0, 400.27], ["M9", 306.0, 428.27], ["M9", 306.0, 434.27], ["M9", 306.0, 440.27],
  ["M9", 306.0, 468.27], ["M9", 306.0, 474.27], ["M9", 306.0, 480.27], ["M9", 306.0, 508.27], ["M9", 306.0, 514.27], ["M9", 306.0, 520.27],
  ["M9", 306.0, 548.27], ["M9", 306.0, 554.27], ["M9", 306.0, 560.27], ["M9", 306.0, 588.27], ["M9", 306.0, 594.27], ["M9", 306.0, 600.27],
  ["M9", 306.0, 628.27], ["M9", 306.0, 634.27], ["M9", 306.0, 640.27], ["M9", 306.0, 668.27], ["M9", 306.0, 674.27], ["M9", 306.0, 680.27],
  ["M9", 306.0, 708.27], ["M9", 306.0, 714.27], ["M9", 306.0, 720.27], ["M9", 306.0, 748.27], ["M9", 306.0, 754.27], ["M9", 306.0, 760.27],
  ["M9", 306.0, 788.27], ["M9", 306.0, 794.27], ["M9", 306.0, 800.27], ["M9", 306.0, 828.27], ["M9", 306.0, 834.27], ["M9", 306.0, 840.27],
  ["M9", 306.0, 868.27], ["M9", 306.0, 874.27], ["M9", 306.0, 880.27], ["M9", 306.0, 908.27], ["M9", 306.0, 914.27], ["M9", 306.0, 920.27],
  ["M9", 346.0, 28.27], ["M9", 346.0, 34.27], ["M9", 346.0, 40.27], ["M9", 346.0, 68.27], ["M9", 346.0, 74.27], ["M9", 346.0, 80.27],
  ["M9", 346.0, 108.27], ["M9", 346.0, 114.27], ["M9", 346.0, 120.27], ["M9", 346.0, 148.27], ["M9", 346.0, 154.27], ["M9", 346.0, 160.27],
  ["M9", 346.0, 188.27], ["M9", 346.0, 194.27], ["M9", 346.0, 200.27], ["M9", 346.0, 228.27], ["M9", 346.0, 234.27], ["M9", 346.0, 240.27],
  ["M9", 346.0, 268.27], ["M9", 346.0, 274.27], ["M9", 346.0, 280.27], ["M9", 346.0, 308.27], ["M9", 346.0, 314.27], ["M9", 346.0, 320.27],
  ["M9", 346.0, 348.27], ["M9", 346.0, 354.27], ["M9", 346.0, 360.27], ["M9", 346.0, 388.27], ["M9", 346.0, 394.27], ["M9", 346.0, 400.27],
  ["M9", 346.0, 428.27], ["M9", 346.0, 434.27], ["M9", 346.0, 440.27], ["M9", 346.0, 468.27], ["M9", 346.0, 474.27], ["M9", 346.0, 480.27],
  ["M9", 346.0, 508.27], ["M9", 346.0, 514.27], ["M9", 346.0, 520.27], ["M9", 346.0, 548.27], ["M9", 346.0, 554.27], ["M9", 346.0, 560.27],
  ["M9", 346.0, 588.27], ["M9", 346.0, 594.27], ["M9", 346.0, 600.27], ["M9", 346.0, 628.27], ["M9", 346.0, 634.27], ["M9", 346.0, 640.27],
  ["M9", 346.0, 668.27], ["M9", 346.0, 674.27], ["M9", 346.0, 680.27], ["M9", 346.0, 708.27], ["M9", 346.0, 714.27], ["M9", 346.0, 720.27],
  ["M9", 346.0, 748.27], ["M9", 346.0, 754.27], ["M9", 346.0, 760.27], ["M9", 346.0, 788.27], ["M9", 346.0, 794.27], ["M9", 346.0, 800.27],
  ["M9", 346.0, 828.27], ["M9", 346.0, 834.27], ["M9", 346.0, 840.27], ["M9", 346.0, 868.27], ["M9", 346.0, 874.27], ["M9", 346.0, 880.27],
  ["M9", 346.0, 908.27], ["M9", 346.0, 914.27], ["M9", 346.0, 920.27], ["M9", 386.0, 28.27], ["M9", 386.0, 34.27], ["M9", 386.0, 40.27],
  ["M9", 386.0, 68.27], ["M9", 386.0, 74.27], ["M9", 386.0, 80.27], ["M9", 386.0, 108.27], ["M9", 386.0, 114.27], ["M9", 386.0, 120.27],
  ["M9", 386.0, 148.27], ["M9", 386.0, 154.27], ["M9", 386.0, 160.27], ["M9", 386.0, 188.27], ["M9", 386.0, 194.27], ["M9", 386.0, 200.27],
  ["M9", 386.0, 228.27], ["M9", 386.0, 234.27], ["M9", 386.0, 240.27], ["M9", 386.0, 268.27], ["M9", 386.0, 274.27], ["M9", 386.0, 280.27],
  ["M9", 386.0, 308.27], ["M9", 386.0, 314.27], ["M9", 386.0, 320.27], ["M9", 386.0, 348.27], ["M9", 386.0, 354.27], ["M9", 386.0, 360.27],
  ["M9", 386.0, 388.27], ["M9", 386.0, 394.27], ["M9", 386.0, 400.27], ["M9", 386.0, 428.27], ["M9", 386.0, 434.27], ["M9", 386.0, 440.27],
  ["M9", 386.0, 468.27], ["M9", 386.0, 474.27], ["M9", 386.0, 480.27], ["M9", 386.0, 508.27], ["M9", 386.0, 514.27], ["M9", 386.0, 520.27],
  ["M9", 386.0, 548.27], ["M9", 386.0, 554.27], ["M9", 386.0, 560.27], ["M9", 386.0, 588.27], ["M9", 386.0, 594.27], ["M9", 386.0, 600.27],
  ["M9", 386.0, 628.27], ["M9", 386.0, 634.27], ["M9", 386.0, 640.27], ["M9", 386.0, 668.27], ["M9", 386.0, 674.27], ["M9", 386.0, 680.27],
  ["M9", 386.0, 708.27], ["M9", 386.0, 714.27], ["M9", 386.0, 720.27], ["M9", 386.0, 748.27], ["M9", 386.0, 754.27], ["M9", 386.0, 760.27],
  ["M9", 386.0, 788.27], ["M9", 386.0, 794.27], ["M9", 386.0, 800.27], ["M9", 386.0, 828.27], ["M9", 386.0, 834.27], ["M9", 386.0, 840.27],
  ["M9", 386.0, 868.27], ["M9", 386.0, 874.27], ["M9", 386.0, 880.27], ["M9", 386.0, 908.27], ["M9", 386.0, 914.27], ["M9", 386.0, 920.27],
  ["M9", 426.0, 28.27], ["M9", 426.0, 34.27], ["M9", 426.0, 40.27], ["M9", 426.0, 68.27], ["M9", 426.0, 74.27], ["M9", 426.0, 80.27],
  ["M9", 426.0, 108.27], ["M9", 426.0, 114.27], ["M9", 426.0, 120.27], ["M9", 426.0, 148.27], ["M9", 426.0, 154.27], ["M9", 426.0, 160.27],
  ["M9", 426.0, 188.27], ["M9", 426.0, 194.27], ["M9", 426.0, 200.27], ["M9", 426.0, 228.27], ["M9", 426.0, 234.27], ["M9", 426.0, 240.27],
  ["M9", 426.0, 268.27], ["M9", 426.0, 274.27], ["M9", 426.0, 280.27], ["M9", 426.0, 308.27], ["M9", 426.0, 314.27], ["M9", 426.0, 320.27],
  ["M9", 426.0, 348.27], ["M9", 426.0, 354.27], ["M9", 426.0, 360.27], ["M9", 426.0, 388.27], ["M9", 426.0, 394.27], ["M9", 426.0, 400.27],
  ["M9", 426.0, 428.27], ["M9", 426.0, 434.27], ["M9", 426.0, 440.27], ["M9", 426.0, 468.27], ["M9", 426.0, 474.27], ["M9", 426.0, 480.27],
  ["M9", 426.0, 508.27], ["M9", 426.0, 514.27], ["M9", 426.0, 520.27], ["M9", 426.0, 548.27], ["M9", 426.0, 554.27], ["M9", 426.0, 560.27],
  ["M9", 426.0, 588.27], ["M9", 426.0, 594.27], ["M9", 426.0, 600.27], ["M9", 426.0, 628.27], ["M9", 426.0, 634.27], ["M9", 426.0, 640.27],
  ["M9", 426.0, 668.27], ["M9", 426.0, 674.27], ["M9", 426.0, 680.27], ["M9", 426.0, 708.27], ["M9", 426.0, 714.27], ["M9", 426.0, 720.27],
  ["M9", 426.0, 748.27], ["M9", 426.0, 754.27], ["M9", 426.0, 760.27], ["M9", 426.0, 788.27], ["M9", 426.0, 794.27], ["M9", 426.0, 800.27],
  ["M9", 426.0, 828.27], ["M9", 426.0, 834.27], ["M9", 426.0, 840.27], ["M9", 426.0, 868.27], ["M9", 426.0, 874.27], ["M9", 426.0, 880.27],
  ["M9", 426.0, 908.27], ["M9", 426.0, 914.27], ["M9", 426.0, 920.27], ["M9", 466.0, 28.27], ["M9", 466.0, 34.27], ["M9", 466.0, 40.27],
  ["M9", 466.0, 68.27], ["M9", 466.0, 74.27], ["M9", 466.0, 80.27], ["M9", 466.0, 108.27], ["M9", 466.0, 114.27], ["M9", 466.0, 120.27],
  ["M9", 466.0, 148.27], ["M9", 466.0, 154.27], ["M9", 466.0, 160.27], ["M9", 466.0, 188.27], ["M9", 466.0, 194.27], ["M9", 466.0, 200.27],
  ["M9", 466.0, 228.27], ["M9", 466.0, 234.27], ["M9", 466.0, 240.27], ["M9", 466.0, 268.27], ["M9", 466.0, 274.27], ["M9", 466.0, 280.27],
  ["M9", 466.0, 308.27], ["M9", 466.0, 314.27], ["M9", 466.0, 320.27], ["M9", 466.0, 348.27], ["M9", 466.0, 354.27], ["M9", 466.0, 360.27],
  ["M9", 466.0, 388.27], ["M9", 466.0, 394.27], ["M9", 466.0, 400.27], ["M9", 466.0, 428.27], ["M9", 466.0, 434.27], ["M9", 466.0, 440.27],
  ["M9", 466.0, 468.27], ["M9", 466.0, 474.27], ["M9", 466.0, 480.27], ["M9", 466.0, 508.27], ["M9", 466.0, 514.27], ["M9", 466.0, 520.27],
  ["M9", 466.0, 548.27], ["M9", 466.0, 554.27], ["M9", 466.0, 560.27], ["M9", 466.0, 588.27], ["M9", 466.0, 594.27], ["M9", 466.0, 600.27],
  ["M9", 466.0, 628.27], ["M9", 466.0, 634.27], ["M9", 466.0, 640.27], ["M9", 466.0, 668.27], ["M9", 466.0, 674.27], ["M9", 466.0, 680.27],
  ["M9", 466.0, 708.27], ["M9", 466.0, 714.27], ["M9", 466.0, 720.27], ["M9", 466.0, 748.27], ["M9", 466.0, 754.27], ["M9", 466.0, 760.27],
  ["M9", 466.0, 788.27], ["M9", 466.0, 794.27], ["M9", 466.0, 800.27], ["M9", 466.0, 828.27], ["M9", 466.0, 834.27], ["M9", 466.0, 840.27],
  ["M9", 466.0, 868.27], ["M9", 466.0, 874.27], ["M9", 466.0, 880.27], ["M9", 466.0, 908.27], ["M9", 466.0, 914.27], ["M9", 466.0, 920.27],
]
