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
reason = "read data, written only when an access starts, which needs the previous access's request and acknowledge to have fallen, and kept through a core reset, so it holds from before the acknowledge rises until the register port has taken it into csr_rdata behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_csr_n"]
modes = ["func"]
reason = "outside reset pins, each taken through two-flop synchronizers; rst_csr_n also into clk_core to hold off register requests"

# supply bumps on M9, printed by flow/mtc_top/bumps.py
[power]
mode = "func"
sources.VDD = [
  ["M9", 46.0, 18.27], ["M9", 46.0, 24.27], ["M9", 46.0, 30.27], ["M9", 46.0, 58.27], ["M9", 46.0, 64.27], ["M9", 46.0, 70.27],
  ["M9", 46.0, 98.27], ["M9", 46.0, 104.27], ["M9", 46.0, 110.27], ["M9", 46.0, 138.27], ["M9", 46.0, 144.27], ["M9", 46.0, 150.27],
  ["M9", 46.0, 178.27], ["M9", 46.0, 184.27], ["M9", 46.0, 190.27], ["M9", 46.0, 218.27], ["M9", 46.0, 224.27], ["M9", 46.0, 230.27],
  ["M9", 46.0, 258.27], ["M9", 46.0, 264.27], ["M9", 46.0, 270.27], ["M9", 46.0, 298.27], ["M9", 46.0, 304.27], ["M9", 46.0, 310.27],
  ["M9", 46.0, 338.27], ["M9", 46.0, 344.27], ["M9", 46.0, 350.27], ["M9", 46.0, 378.27], ["M9", 46.0, 384.27], ["M9", 46.0, 390.27],
  ["M9", 46.0, 418.27], ["M9", 46.0, 424.27], ["M9", 46.0, 430.27], ["M9", 46.0, 458.27], ["M9", 46.0, 464.27], ["M9", 46.0, 470.27],
  ["M9", 46.0, 498.27], ["M9", 46.0, 504.27], ["M9", 46.0, 510.27], ["M9", 46.0, 538.27], ["M9", 46.0, 544.27], ["M9", 46.0, 550.27],
  ["M9", 46.0, 578.27], ["M9", 46.0, 584.27], ["M9", 46.0, 590.27], ["M9", 46.0, 618.27], ["M9", 46.0, 624.27], ["M9", 46.0, 630.27],
  ["M9", 46.0, 658.27], ["M9", 46.0, 664.27], ["M9", 46.0, 670.27], ["M9", 46.0, 698.27], ["M9", 46.0, 704.27], ["M9", 46.0, 710.27],
  ["M9", 46.0, 738.27], ["M9", 46.0, 744.27], ["M9", 46.0, 750.27], ["M9", 46.0, 778.27], ["M9", 46.0, 784.27], ["M9", 46.0, 790.27],
  ["M9", 46.0, 818.27], ["M9", 46.0, 824.27], ["M9", 46.0, 830.27], ["M9", 46.0, 858.27], ["M9", 46.0, 864.27], ["M9", 46.0, 870.27],
  ["M9", 46.0, 898.27], ["M9", 46.0, 904.27], ["M9", 46.0, 910.27], ["M9", 46.0, 938.27], ["M9", 46.0, 944.27], ["M9", 86.0, 18.27],
  ["M9", 86.0, 24.27], ["M9", 86.0, 30.27], ["M9", 86.0, 58.27], ["M9", 86.0, 64.27], ["M9", 86.0, 70.27], ["M9", 86.0, 98.27],
  ["M9", 86.0, 104.27], ["M9", 86.0, 110.27], ["M9", 86.0, 138.27], ["M9", 86.0, 144.27], ["M9", 86.0, 150.27], ["M9", 86.0, 178.27],
  ["M9", 86.0, 184.27], ["M9", 86.0, 190.27], ["M9", 86.0, 218.27], ["M9", 86.0, 224.27], ["M9", 86.0, 230.27], ["M9", 86.0, 258.27],
  ["M9", 86.0, 264.27], ["M9", 86.0, 270.27], ["M9", 86.0, 298.27], ["M9", 86.0, 304.27], ["M9", 86.0, 310.27], ["M9", 86.0, 338.27],
  ["M9", 86.0, 344.27], ["M9", 86.0, 350.27], ["M9", 86.0, 378.27], ["M9", 86.0, 384.27], ["M9", 86.0, 390.27], ["M9", 86.0, 418.27],
  ["M9", 86.0, 424.27], ["M9", 86.0, 430.27], ["M9", 86.0, 458.27], ["M9", 86.0, 464.27], ["M9", 86.0, 470.27], ["M9", 86.0, 498.27],
  ["M9", 86.0, 504.27], ["M9", 86.0, 510.27], ["M9", 86.0, 538.27], ["M9", 86.0, 544.27], ["M9", 86.0, 550.27], ["M9", 86.0, 578.27],
  ["M9", 86.0, 584.27], ["M9", 86.0, 590.27], ["M9", 86.0, 618.27], ["M9", 86.0, 624.27], ["M9", 86.0, 630.27], ["M9", 86.0, 658.27],
  ["M9", 86.0, 664.27], ["M9", 86.0, 670.27], ["M9", 86.0, 698.27], ["M9", 86.0, 704.27], ["M9", 86.0, 710.27], ["M9", 86.0, 738.27],
  ["M9", 86.0, 744.27], ["M9", 86.0, 750.27], ["M9", 86.0, 778.27], ["M9", 86.0, 784.27], ["M9", 86.0, 790.27], ["M9", 86.0, 818.27],
  ["M9", 86.0, 824.27], ["M9", 86.0, 830.27], ["M9", 86.0, 858.27], ["M9", 86.0, 864.27], ["M9", 86.0, 870.27], ["M9", 86.0, 898.27],
  ["M9", 86.0, 904.27], ["M9", 86.0, 910.27], ["M9", 86.0, 938.27], ["M9", 86.0, 944.27], ["M9", 126.0, 18.27], ["M9", 126.0, 24.27],
  ["M9", 126.0, 30.27], ["M9", 126.0, 58.27], ["M9", 126.0, 64.27], ["M9", 126.0, 70.27], ["M9", 126.0, 98.27], ["M9", 126.0, 104.27],
  ["M9", 126.0, 110.27], ["M9", 126.0, 138.27], ["M9", 126.0, 144.27], ["M9", 126.0, 150.27], ["M9", 126.0, 178.27], ["M9", 126.0, 184.27],
  ["M9", 126.0, 190.27], ["M9", 126.0, 218.27], ["M9", 126.0, 224.27], ["M9", 126.0, 230.27], ["M9", 126.0, 258.27], ["M9", 126.0, 264.27],
  ["M9", 126.0, 270.27], ["M9", 126.0, 298.27], ["M9", 126.0, 304.27], ["M9", 126.0, 310.27], ["M9", 126.0, 338.27], ["M9", 126.0, 344.27],
  ["M9", 126.0, 350.27], ["M9", 126.0, 378.27], ["M9", 126.0, 384.27], ["M9", 126.0, 390.27], ["M9", 126.0, 418.27], ["M9", 126.0, 424.27],
  ["M9", 126.0, 430.27], ["M9", 126.0, 458.27], ["M9", 126.0, 464.27], ["M9", 126.0, 470.27], ["M9", 126.0, 498.27], ["M9", 126.0, 504.27],
  ["M9", 126.0, 510.27], ["M9", 126.0, 538.27], ["M9", 126.0, 544.27], ["M9", 126.0, 550.27], ["M9", 126.0, 578.27], ["M9", 126.0, 584.27],
  ["M9", 126.0, 590.27], ["M9", 126.0, 618.27], ["M9", 126.0, 624.27], ["M9", 126.0, 630.27], ["M9", 126.0, 658.27], ["M9", 126.0, 664.27],
  ["M9", 126.0, 670.27], ["M9", 126.0, 698.27], ["M9", 126.0, 704.27], ["M9", 126.0, 710.27], ["M9", 126.0, 738.27], ["M9", 126.0, 744.27],
  ["M9", 126.0, 750.27], ["M9", 126.0, 778.27], ["M9", 126.0, 784.27], ["M9", 126.0, 790.27], ["M9", 126.0, 818.27], ["M9", 126.0, 824.27],
  ["M9", 126.0, 830.27], ["M9", 126.0, 858.27], ["M9", 126.0, 864.27], ["M9", 126.0, 870.27], ["M9", 126.0, 898.27], ["M9", 126.0, 904.27],
  ["M9", 126.0, 910.27], ["M9", 126.0, 938.27], ["M9", 126.0, 944.27], ["M9", 166.0, 18.27], ["M9", 166.0, 24.27], ["M9", 166.0, 30.27],
  ["M9", 166.0, 58.27], ["M9", 166.0, 64.27], ["M9", 166.0, 70.27], ["M9", 166.0, 98.27], ["M9", 166.0, 104.27], ["M9", 166.0, 110.27],
  ["M9", 166.0, 138.27], ["M9", 166.0, 144.27], ["M9", 166.0, 150.27], ["M9", 166.0, 178.27], ["M9", 166.0, 184.27], ["M9", 166.0, 190.27],
  ["M9", 166.0, 218.27], ["M9", 166.0, 224.27], ["M9", 166.0, 230.27], ["M9", 166.0, 258.27], ["M9", 166.0, 264.27], ["M9", 166.0, 270.27],
  ["M9", 166.0, 298.27], ["M9", 166.0, 304.27], ["M9", 166.0, 310.27], ["M9", 166.0, 338.27], ["M9", 166.0, 344.27], ["M9", 166.0, 350.27],
  ["M9", 166.0, 378.27], ["M9", 166.0, 384.27], ["M9", 166.0, 390.27], ["M9", 166.0, 418.27], ["M9", 166.0, 424.27], ["M9", 166.0, 430.27],
  ["M9", 166.0, 458.27], ["M9", 166.0, 464.27], ["M9", 166.0, 470.27], ["M9", 166.0, 498.27], ["M9", 166.0, 504.27], ["M9", 166.0, 510.27],
  ["M9", 166.0, 538.27], ["M9", 166.0, 544.27], ["M9", 166.0, 550.27], ["M9", 166.0, 578.27], ["M9", 166.0, 584.27], ["M9", 166.0, 590.27],
  ["M9", 166.0, 618.27], ["M9", 166.0, 624.27], ["M9", 166.0, 630.27], ["M9", 166.0, 658.27], ["M9", 166.0, 664.27], ["M9", 166.0, 670.27],
  ["M9", 166.0, 698.27], ["M9", 166.0, 704.27], ["M9", 166.0, 710.27], ["M9", 166.0, 738.27], ["M9", 166.0, 744.27], ["M9", 166.0, 750.27],
  ["M9", 166.0, 778.27], ["M9", 166.0, 784.27], ["M9", 166.0, 790.27], ["M9", 166.0, 818.27], ["M9", 166.0, 824.27], ["M9", 166.0, 830.27],
  ["M9", 166.0, 858.27], ["M9", 166.0, 864.27], ["M9", 166.0, 870.27], ["M9", 166.0, 898.27], ["M9", 166.0, 904.27], ["M9", 166.0, 910.27],
  ["M9", 166.0, 938.27], ["M9", 166.0, 944.27], ["M9", 206.0, 18.27], ["M9", 206.0, 24.27], ["M9", 206.0, 30.27], ["M9", 206.0, 58.27],
  ["M9", 206.0, 64.27], ["M9", 206.0, 70.27], ["M9", 206.0, 98.27], ["M9", 206.0, 104.27], ["M9", 206.0, 110.27], ["M9", 206.0, 138.27],
  ["M9", 206.0, 144.27], ["M9", 206.0, 150.27], ["M9", 206.0, 178.27], ["M9", 206.0, 184.27], ["M9", 206.0, 190.27], ["M9", 206.0, 218.27],
  ["M9", 206.0, 224.27], ["M9", 206.0, 230.27], ["M9", 206.0, 258.27], ["M9", 206.0, 264.27], ["M9", 206.0, 270.27], ["M9", 206.0, 298.27],
  ["M9", 206.0, 304.27], ["M9", 206.0, 310.27], ["M9", 206.0, 338.27], ["M9", 206.0, 344.27], ["M9", 206.0, 350.27], ["M9", 206.0, 378.27],
  ["M9", 206.0, 384.27], ["M9", 206.0, 390.27], ["M9", 206.0, 418.27], ["M9", 206.0, 424.27], ["M9", 206.0, 430.27], ["M9", 206.0, 458.27],
  ["M9", 206.0, 464.27], ["M9", 206.0, 470.27], ["M9", 206.0, 498.27], ["M9", 206.0, 504.27], ["M9", 206.0, 510.27], ["M9", 206.0, 538.27],
  ["M9", 206.0, 544.27], ["M9", 206.0, 550.27], ["M9", 206.0, 578.27], ["M9", 206.0, 584.27], ["M9", 206.0, 590.27], ["M9", 206.0, 618.27],
  ["M9", 206.0, 624.27], ["M9", 206.0, 630.27], ["M9", 206.0, 658.27], ["M9", 206.0, 664.27], ["M9", 206.0, 670.27], ["M9", 206.0, 698.27],
  ["M9", 206.0, 704.27], ["M9", 206.0, 710.27], ["M9", 206.0, 738.27], ["M9", 206.0, 744.27], ["M9", 206.0, 750.27], ["M9", 206.0, 778.27],
  ["M9", 206.0, 784.27], ["M9", 206.0, 790.27], ["M9", 206.0, 818.27], ["M9", 206.0, 824.27], ["M9", 206.0, 830.27], ["M9", 206.0, 858.27],
  ["M9", 206.0, 864.27], ["M9", 206.0, 870.27], ["M9", 206.0, 898.27], ["M9", 206.0, 904.27], ["M9", 206.0, 910.27], ["M9", 206.0, 938.27],
  ["M9", 206.0, 944.27], ["M9", 246.0, 18.27], ["M9", 246.0, 24.27], ["M9", 246.0, 30.27], ["M9", 246.0, 58.27], ["M9", 246.0, 64.27],
  ["M9", 246.0, 70.27], ["M9", 246.0, 98.27], ["M9", 246.0, 104.27], ["M9", 246.0, 110.27], ["M9", 246.0, 138.27], ["M9", 246.0, 144.27],
  ["M9", 246.0, 150.27], ["M9", 246.0, 178.27], ["M9", 246.0, 184.27], ["M9", 246.0, 190.27], ["M9", 246.0, 218.27], ["M9", 246.0, 224.27],
  ["M9", 246.0, 230.27], ["M9", 246.0, 258.27], ["M9", 246.0, 264.27], ["M9", 246.0, 270.27], ["M9", 246.0, 298.27], ["M9", 246.0, 304.27],
  ["M9", 246.0, 310.27], ["M9", 246.0, 338.27], ["M9", 246.0, 344.27], ["M9", 246.0, 350.27], ["M9", 246.0, 378.27], ["M9", 246.0, 384.27],
  ["M9", 246.0, 390.27], ["M9", 246.0, 418.27], ["M9", 246.0, 424.27], ["M9", 246.0, 430.27], ["M9", 246.0, 458.27], ["M9", 246.0, 464.27],
  ["M9", 246.0, 470.27], ["M9", 246.0, 498.27], ["M9", 246.0, 504.27], ["M9", 246.0, 510.27], ["M9", 246.0, 538.27], ["M9", 246.0, 544.27],
  ["M9", 246.0, 550.27], ["M9", 246.0, 578.27], ["M9", 246.0, 584.27], ["M9", 246.0, 590.27], ["M9", 246.0, 618.27], ["M9", 246.0, 624.27],
  ["M9", 246.0, 630.27], ["M9", 246.0, 658.27], ["M9", 246.0, 664.27], ["M9", 246.0, 670.27], ["M9", 246.0, 698.27], ["M9", 246.0, 704.27],
  ["M9", 246.0, 710.27], ["M9", 246.0, 738.27], ["M9", 246.0, 744.27], ["M9", 246.0, 750.27], ["M9", 246.0, 778.27], ["M9", 246.0, 784.27],
  ["M9", 246.0, 790.27], ["M9", 246.0, 818.27], ["M9", 246.0, 824.27], ["M9", 246.0, 830.27], ["M9", 246.0, 858.27], ["M9", 246.0, 864.27],
  ["M9", 246.0, 870.27], ["M9", 246.0, 898.27], ["M9", 246.0, 904.27], ["M9", 246.0, 910.27], ["M9", 246.0, 938.27], ["M9", 246.0, 944.27],
  ["M9", 286.0, 18.27], ["M9", 286.0, 24.27], ["M9", 286.0, 30.27], ["M9", 286.0, 58.27], ["M9", 286.0, 64.27], ["M9", 286.0, 70.27],
  ["M9", 286.0, 98.27], ["M9", 286.0, 104.27], ["M9", 286.0, 110.27], ["M9", 286.0, 138.27], ["M9", 286.0, 144.27], ["M9", 286.0, 150.27],
  ["M9", 286.0, 178.27], ["M9", 286.0, 184.27], ["M9", 286.0, 190.27], ["M9", 286.0, 218.27], ["M9", 286.0, 224.27], ["M9", 286.0, 230.27],
  ["M9", 286.0, 258.27], ["M9", 286.0, 264.27], ["M9", 286.0, 270.27], ["M9", 286.0, 298.27], ["M9", 286.0, 304.27], ["M9", 286.0, 310.27],
  ["M9", 286.0, 338.27], ["M9", 286.0, 344.27], ["M9", 286.0, 350.27], ["M9", 286.0, 378.27], ["M9", 286.0, 384.27], ["M9", 286.0, 390.27],
  ["M9", 286.0, 418.27], ["M9", 286.0, 424.27], ["M9", 286.0, 430.27], ["M9", 286.0, 458.27], ["M9", 286.0, 464.27], ["M9", 286.0, 470.27],
  ["M9", 286.0, 498.27], ["M9", 286.0, 504.27], ["M9", 286.0, 510.27], ["M9", 286.0, 538.27], ["M9", 286.0, 544.27], ["M9", 286.0, 550.27],
  ["M9", 286.0, 578.27], ["M9", 286.0, 584.27], ["M9", 286.0, 590.27], ["M9", 286.0, 618.27], ["M9", 286.0, 624.27], ["M9", 286.0, 630.27],
  ["M9", 286.0, 658.27], ["M9", 286.0, 664.27], ["M9", 286.0, 670.27], ["M9", 286.0, 698.27], ["M9", 286.0, 704.27], ["M9", 286.0, 710.27],
  ["M9", 286.0, 738.27], ["M9", 286.0, 744.27], ["M9", 286.0, 750.27], ["M9", 286.0, 778.27], ["M9", 286.0, 784.27], ["M9", 286.0, 790.27],
  ["M9", 286.0, 818.27], ["M9", 286.0, 824.27], ["M9", 286.0, 830.27], ["M9", 286.0, 858.27], ["M9", 286.0, 864.27], ["M9", 286.0, 870.27],
  ["M9", 286.0, 898.27], ["M9", 286.0, 904.27], ["M9", 286.0, 910.27], ["M9", 286.0, 938.27], ["M9", 286.0, 944.27], ["M9", 326.0, 18.27],
  ["M9", 326.0, 24.27], ["M9", 326.0, 30.27], ["M9", 326.0, 58.27], ["M9", 326.0, 64.27], ["M9", 326.0, 70.27], ["M9", 326.0, 98.27],
  ["M9", 326.0, 104.27], ["M9", 326.0, 110.27], ["M9", 326.0, 138.27], ["M9", 326.0, 144.27], ["M9", 326.0, 150.27], ["M9", 326.0, 178.27],
  ["M9", 326.0, 184.27], ["M9", 326.0, 190.27], ["M9", 326.0, 218.27], ["M9", 326.0, 224.27], ["M9", 326.0, 230.27], ["M9", 326.0, 258.27],
  ["M9", 326.0, 264.27], ["M9", 326.0, 270.27], ["M9", 326.0, 298.27], ["M9", 326.0, 304.27], ["M9", 326.0, 310.27], ["M9", 326.0, 338.27],
  ["M9", 326.0, 344.27], ["M9", 326.0, 350.27], ["M9", 326.0, 378.27], ["M9", 326.0, 384.27], ["M9", 326.0, 390.27], ["M9", 326.0, 418.27],
  ["M9", 326.0, 424.27], ["M9", 326.0, 430.27], ["M9", 326.0, 458.27], ["M9", 326.0, 464.27], ["M9", 326.0, 470.27], ["M9", 326.0, 498.27],
  ["M9", 326.0, 504.27], ["M9", 326.0, 510.27], ["M9", 326.0, 538.27], ["M9", 326.0, 544.27], ["M9", 326.0, 550.27], ["M9", 326.0, 578.27],
  ["M9", 326.0, 584.27], ["M9", 326.0, 590.27], ["M9", 326.0, 618.27], ["M9", 326.0, 624.27], ["M9", 326.0, 630.27], ["M9", 326.0, 658.27],
  ["M9", 326.0, 664.27], ["M9", 326.0, 670.27], ["M9", 326.0, 698.27], ["M9", 326.0, 704.27], ["M9", 326.0, 710.27], ["M9", 326.0, 738.27],
  ["M9", 326.0, 744.27], ["M9", 326.0, 750.27], ["M9", 326.0, 778.27], ["M9", 326.0, 784.27], ["M9", 326.0, 790.27], ["M9", 326.0, 818.27],
  ["M9", 326.0, 824.27], ["M9", 326.0, 830.27], ["M9", 326.0, 858.27], ["M9", 326.0, 864.27], ["M9", 326.0, 870.27], ["M9", 326.0, 898.27],
  ["M9", 326.0, 904.27], ["M9", 326.0, 910.27], ["M9", 326.0, 938.27], ["M9", 326.0, 944.27], ["M9", 366.0, 18.27], ["M9", 366.0, 24.27],
  ["M9", 366.0, 30.27], ["M9", 366.0, 58.27], ["M9", 366.0, 64.27], ["M9", 366.0, 70.27], ["M9", 366.0, 98.27], ["M9", 366.0, 104.27],
  ["M9", 366.0, 110.27], ["M9", 366.0, 138.27], ["M9", 366.0, 144.27], ["M9", 366.0, 150.27], ["M9", 366.0, 178.27], ["M9", 366.0, 184.27],
  ["M9", 366.0, 190.27], ["M9", 366.0, 218.27], ["M9", 366.0, 224.27], ["M9", 366.0, 230.27], ["M9", 366.0, 258.27], ["M9", 366.0, 264.27],
  ["M9", 366.0, 270.27], ["M9", 366.0, 298.27], ["M9", 366.0, 304.27], ["M9", 366.0, 310.27], ["M9", 366.0, 338.27], ["M9", 366.0, 344.27],
  ["M9", 366.0, 350.27], ["M9", 366.0, 378.27], ["M9", 366.0, 384.27], ["M9", 366.0, 390.27], ["M9", 366.0, 418.27], ["M9", 366.0, 424.27],
  ["M9", 366.0, 430.27], ["M9", 366.0, 458.27], ["M9", 366.0, 464.27], ["M9", 366.0, 470.27], ["M9", 366.0, 498.27], ["M9", 366.0, 504.27],
  ["M9", 366.0, 510.27], ["M9", 366.0, 538.27], ["M9", 366.0, 544.27], ["M9", 366.0, 550.27], ["M9", 366.0, 578.27], ["M9", 366.0, 584.27],
  ["M9", 366.0, 590.27], ["M9", 366.0, 618.27], ["M9", 366.0, 624.27], ["M9", 366.0, 630.27], ["M9", 366.0, 658.27], ["M9", 366.0, 664.27],
  ["M9", 366.0, 670.27], ["M9", 366.0, 698.27], ["M9", 366.0, 704.27], ["M9", 366.0, 710.27], ["M9", 366.0, 738.27], ["M9", 366.0, 744.27],
  ["M9", 366.0, 750.27], ["M9", 366.0, 778.27], ["M9", 366.0, 784.27], ["M9", 366.0, 790.27], ["M9", 366.0, 818.27], ["M9", 366.0, 824.27],
  ["M9", 366.0, 830.27], ["M9", 366.0, 858.27], ["M9", 366.0, 864.27], ["M9", 366.0, 870.27], ["M9", 366.0, 898.27], ["M9", 366.0, 904.27],
  ["M9", 366.0, 910.27], ["M9", 366.0, 938.27], ["M9", 366.0, 944.27], ["M9", 406.0, 18.27], ["M9", 406.0, 24.27], ["M9", 406.0, 30.27],
  ["M9", 406.0, 58.27], ["M9", 406.0, 64.27], ["M9", 406.0, 70.27], ["M9", 406.0, 98.27], ["M9", 406.0, 104.27], ["M9", 406.0, 110.27],
  ["M9", 406.0, 138.27], ["M9", 406.0, 144.27], ["M9", 406.0, 150.27], ["M9", 406.0, 178.27], ["M9", 406.0, 184.27], ["M9", 406.0, 190.27],
  ["M9", 406.0, 218.27], ["M9", 406.0, 224.27], ["M9", 406.0, 230.27], ["M9", 406.0, 258.27], ["M9", 406.0, 264.27], ["M9", 406.0, 270.27],
  ["M9", 406.0, 298.27], ["M9", 406.0, 304.27], ["M9", 406.0, 310.27], ["M9", 406.0, 338.27], ["M9", 406.0, 344.27], ["M9", 406.0, 350.27],
  ["M9", 406.0, 378.27], ["M9", 406.0, 384.27], ["M9", 406.0, 390.27], ["M9", 406.0, 418.27], ["M9", 406.0, 424.27], ["M9", 406.0, 430.27],
  ["M9", 406.0, 458.27], ["M9", 406.0, 464.27], ["M9", 406.0, 470.27], ["M9", 406.0, 498.27], ["M9", 406.0, 504.27], ["M9", 406.0, 510.27],
  ["M9", 406.0, 538.27], ["M9", 406.0, 544.27], ["M9", 406.0, 550.27], ["M9", 406.0, 578.27], ["M9", 406.0, 584.27], ["M9", 406.0, 590.27],
  ["M9", 406.0, 618.27], ["M9", 406.0, 624.27], ["M9", 406.0, 630.27], ["M9", 406.0, 658.27], ["M9", 406.0, 664.27], ["M9", 406.0, 670.27],
  ["M9", 406.0, 698.27], ["M9", 406.0, 704.27], ["M9", 406.0, 710.27], ["M9", 406.0, 738.27], ["M9", 406.0, 744.27], ["M9", 406.0, 750.27],
  ["M9", 406.0, 778.27], ["M9", 406.0, 784.27], ["M9", 406.0, 790.27], ["M9", 406.0, 818.27], ["M9", 406.0, 824.27], ["M9", 406.0, 830.27],
  ["M9", 406.0, 858.27], ["M9", 406.0, 864.27], ["M9", 406.0, 870.27], ["M9", 406.0, 898.27], ["M9", 406.0, 904.27], ["M9", 406.0, 910.27],
  ["M9", 406.0, 938.27], ["M9", 406.0, 944.27], ["M9", 446.0, 18.27], ["M9", 446.0, 24.27], ["M9", 446.0, 30.27], ["M9", 446.0, 58.27],
  ["M9", 446.0, 64.27], ["M9", 446.0, 70.27], ["M9", 446.0, 98.27], ["M9", 446.0, 104.27], ["M9", 446.0, 110.27], ["M9", 446.0, 138.27],
  ["M9", 446.0, 144.27], ["M9", 446.0, 150.27], ["M9", 446.0, 178.27], ["M9", 446.0, 184.27], ["M9", 446.0, 190.27], ["M9", 446.0, 218.27],
  ["M9", 446.0, 224.27], ["M9", 446.0, 230.27], ["M9", 446.0, 258.27], ["M9", 446.0, 264.27], ["M9", 446.0, 270.27], ["M9", 446.0, 298.27],
  ["M9", 446.0, 304.27], ["M9", 446.0, 310.27], ["M9", 446.0, 338.27], ["M9", 446.0, 344.27], ["M9", 446.0, 350.27], ["M9", 446.0, 378.27],
  ["M9", 446.0, 384.27], ["M9", 446.0, 390.27], ["M9", 446.0, 418.27], ["M9", 446.0, 424.27], ["M9", 446.0, 430.27], ["M9", 446.0, 458.27],
  ["M9", 446.0, 464.27], ["M9", 446.0, 470.27], ["M9", 446.0, 498.27], ["M9", 446.0, 504.27], ["M9", 446.0, 510.27], ["M9", 446.0, 538.27],
  ["M9", 446.0, 544.27], ["M9", 446.0, 550.27], ["M9", 446.0, 578.27], ["M9", 446.0, 584.27], ["M9", 446.0, 590.27], ["M9", 446.0, 618.27],
  ["M9", 446.0, 624.27], ["M9", 446.0, 630.27], ["M9", 446.0, 658.27], ["M9", 446.0, 664.27], ["M9", 446.0, 670.27], ["M9", 446.0, 698.27],
  ["M9", 446.0, 704.27], ["M9", 446.0, 710.27], ["M9", 446.0, 738.27], ["M9", 446.0, 744.27], ["M9", 446.0, 750.27], ["M9", 446.0, 778.27],
  ["M9", 446.0, 784.27], ["M9", 446.0, 790.27], ["M9", 446.0, 818.27], ["M9", 446.0, 824.27], ["M9", 446.0, 830.27], ["M9", 446.0, 858.27],
  ["M9", 446.0, 864.27], ["M9", 446.0, 870.27], ["M9", 446.0, 898.27], ["M9", 446.0, 904.27], ["M9", 446.0, 910.27], ["M9", 446.0, 938.27],
  ["M9", 446.0, 944.27],
]
sources.VSS = [
  ["M9", 26.0, 14.27], ["M9", 26.0, 20.27], ["M9", 26.0, 48.27], ["M9", 26.0, 54.27], ["M9", 26.0, 60.27], ["M9", 26.0, 88.27],
  ["M9", 26.0, 94.27], ["M9", 26.0, 100.27], ["M9", 26.0, 128.27], ["M9", 26.0, 134.27], ["M9", 26.0, 140.27], ["M9", 26.0, 168.27],
  ["M9", 26.0, 174.27], ["M9", 26.0, 180.27], ["M9", 26.0, 208.27], ["M9", 26.0, 214.27], ["M9", 26.0, 220.27], ["M9", 26.0, 248.27],
  ["M9", 26.0, 254.27], ["M9", 26.0, 260.27], ["M9", 26.0, 288.27], ["M9", 26.0, 294.27], ["M9", 26.0, 300.27], ["M9", 26.0, 328.27],
  ["M9", 26.0, 334.27], ["M9", 26.0, 340.27], ["M9", 26.0, 368.27], ["M9", 26.0, 374.27], ["M9", 26.0, 380.27], ["M9", 26.0, 408.27],
  ["M9", 26.0, 414.27], ["M9", 26.0, 420.27], ["M9", 26.0, 448.27], ["M9", 26.0, 454.27], ["M9", 26.0, 460.27], ["M9", 26.0, 488.27],
  ["M9", 26.0, 494.27], ["M9", 26.0, 500.27], ["M9", 26.0, 528.27], ["M9", 26.0, 534.27], ["M9", 26.0, 540.27], ["M9", 26.0, 568.27],
  ["M9", 26.0, 574.27], ["M9", 26.0, 580.27], ["M9", 26.0, 608.27], ["M9", 26.0, 614.27], ["M9", 26.0, 620.27], ["M9", 26.0, 648.27],
  ["M9", 26.0, 654.27], ["M9", 26.0, 660.27], ["M9", 26.0, 688.27], ["M9", 26.0, 694.27], ["M9", 26.0, 700.27], ["M9", 26.0, 728.27],
  ["M9", 26.0, 734.27], ["M9", 26.0, 740.27], ["M9", 26.0, 768.27], ["M9", 26.0, 774.27], ["M9", 26.0, 780.27], ["M9", 26.0, 808.27],
  ["M9", 26.0, 814.27], ["M9", 26.0, 820.27], ["M9", 26.0, 848.27], ["M9", 26.0, 854.27], ["M9", 26.0, 860.27], ["M9", 26.0, 888.27],
  ["M9", 26.0, 894.27], ["M9", 26.0, 900.27], ["M9", 26.0, 928.27], ["M9", 26.0, 934.27], ["M9", 26.0, 940.27], ["M9", 66.0, 14.27],
  ["M9", 66.0, 20.27], ["M9", 66.0, 48.27], ["M9", 66.0, 54.27], ["M9", 66.0, 60.27], ["M9", 66.0, 88.27], ["M9", 66.0, 94.27],
  ["M9", 66.0, 100.27], ["M9", 66.0, 128.27], ["M9", 66.0, 134.27], ["M9", 66.0, 140.27], ["M9", 66.0, 168.27], ["M9", 66.0, 174.27],
  ["M9", 66.0, 180.27], ["M9", 66.0, 208.27], ["M9", 66.0, 214.27], ["M9", 66.0, 220.27], ["M9", 66.0, 248.27], ["M9", 66.0, 254.27],
  ["M9", 66.0, 260.27], ["M9", 66.0, 288.27], ["M9", 66.0, 294.27], ["M9", 66.0, 300.27], ["M9", 66.0, 328.27], ["M9", 66.0, 334.27],
  ["M9", 66.0, 340.27], ["M9", 66.0, 368.27], ["M9", 66.0, 374.27], ["M9", 66.0, 380.27], ["M9", 66.0, 408.27], ["M9", 66.0, 414.27],
  ["M9", 66.0, 420.27], ["M9", 66.0, 448.27], ["M9", 66.0, 454.27], ["M9", 66.0, 460.27], ["M9", 66.0, 488.27], ["M9", 66.0, 494.27],
  ["M9", 66.0, 500.27], ["M9", 66.0, 528.27], ["M9", 66.0, 534.27], ["M9", 66.0, 540.27], ["M9", 66.0, 568.27], ["M9", 66.0, 574.27],
  ["M9", 66.0, 580.27], ["M9", 66.0, 608.27], ["M9", 66.0, 614.27], ["M9", 66.0, 620.27], ["M9", 66.0, 648.27], ["M9", 66.0, 654.27],
  ["M9", 66.0, 660.27], ["M9", 66.0, 688.27], ["M9", 66.0, 694.27], ["M9", 66.0, 700.27], ["M9", 66.0, 728.27], ["M9", 66.0, 734.27],
  ["M9", 66.0, 740.27], ["M9", 66.0, 768.27], ["M9", 66.0, 774.27], ["M9", 66.0, 780.27], ["M9", 66.0, 808.27], ["M9", 66.0, 814.27],
  ["M9", 66.0, 820.27], ["M9", 66.0, 848.27], ["M9", 66.0, 854.27], ["M9", 66.0, 860.27], ["M9", 66.0, 888.27], ["M9", 66.0, 894.27],
  ["M9", 66.0, 900.27], ["M9", 66.0, 928.27], ["M9", 66.0, 934.27], ["M9", 66.0, 940.27], ["M9", 106.0, 14.27], ["M9", 106.0, 20.27],
  ["M9", 106.0, 48.27], ["M9", 106.0, 54.27], ["M9", 106.0, 60.27], ["M9", 106.0, 88.27], ["M9", 106.0, 94.27], ["M9", 106.0, 100.27],
  ["M9", 106.0, 128.27], ["M9", 106.0, 134.27], ["M9", 106.0, 140.27], ["M9", 106.0, 168.27], ["M9", 106.0, 174.27], ["M9", 106.0, 180.27],
  ["M9", 106.0, 208.27], ["M9", 106.0, 214.27], ["M9", 106.0, 220.27], ["M9", 106.0, 248.27], ["M9", 106.0, 254.27], ["M9", 106.0, 260.27],
  ["M9", 106.0, 288.27], ["M9", 106.0, 294.27], ["M9", 106.0, 300.27], ["M9", 106.0, 328.27], ["M9", 106.0, 334.27], ["M9", 106.0, 340.27],
  ["M9", 106.0, 368.27], ["M9", 106.0, 374.27], ["M9", 106.0, 380.27], ["M9", 106.0, 408.27], ["M9", 106.0, 414.27], ["M9", 106.0, 420.27],
  ["M9", 106.0, 448.27], ["M9", 106.0, 454.27], ["M9", 106.0, 460.27], ["M9", 106.0, 488.27], ["M9", 106.0, 494.27], ["M9", 106.0, 500.27],
  ["M9", 106.0, 528.27], ["M9", 106.0, 534.27], ["M9", 106.0, 540.27], ["M9", 106.0, 568.27], ["M9", 106.0, 574.27], ["M9", 106.0, 580.27],
  ["M9", 106.0, 608.27], ["M9", 106.0, 614.27], ["M9", 106.0, 620.27], ["M9", 106.0, 648.27], ["M9", 106.0, 654.27], ["M9", 106.0, 660.27],
  ["M9", 106.0, 688.27], ["M9", 106.0, 694.27], ["M9", 106.0, 700.27], ["M9", 106.0, 728.27], ["M9", 106.0, 734.27], ["M9", 106.0, 740.27],
  ["M9", 106.0, 768.27], ["M9", 106.0, 774.27], ["M9", 106.0, 780.27], ["M9", 106.0, 808.27], ["M9", 106.0, 814.27], ["M9", 106.0, 820.27],
  ["M9", 106.0, 848.27], ["M9", 106.0, 854.27], ["M9", 106.0, 860.27], ["M9", 106.0, 888.27], ["M9", 106.0, 894.27], ["M9", 106.0, 900.27],
  ["M9", 106.0, 928.27], ["M9", 106.0, 934.27], ["M9", 106.0, 940.27], ["M9", 146.0, 14.27], ["M9", 146.0, 20.27], ["M9", 146.0, 48.27],
  ["M9", 146.0, 54.27], ["M9", 146.0, 60.27], ["M9", 146.0, 88.27], ["M9", 146.0, 94.27], ["M9", 146.0, 100.27], ["M9", 146.0, 128.27],
  ["M9", 146.0, 134.27], ["M9", 146.0, 140.27], ["M9", 146.0, 168.27], ["M9", 146.0, 174.27], ["M9", 146.0, 180.27], ["M9", 146.0, 208.27],
  ["M9", 146.0, 214.27], ["M9", 146.0, 220.27], ["M9", 146.0, 248.27], ["M9", 146.0, 254.27], ["M9", 146.0, 260.27], ["M9", 146.0, 288.27],
  ["M9", 146.0, 294.27], ["M9", 146.0, 300.27], ["M9", 146.0, 328.27], ["M9", 146.0, 334.27], ["M9", 146.0, 340.27], ["M9", 146.0, 368.27],
  ["M9", 146.0, 374.27], ["M9", 146.0, 380.27], ["M9", 146.0, 408.27], ["M9", 146.0, 414.27], ["M9", 146.0, 420.27], ["M9", 146.0, 448.27],
  ["M9", 146.0, 454.27], ["M9", 146.0, 460.27], ["M9", 146.0, 488.27], ["M9", 146.0, 494.27], ["M9", 146.0, 500.27], ["M9", 146.0, 528.27],
  ["M9", 146.0, 534.27], ["M9", 146.0, 540.27], ["M9", 146.0, 568.27], ["M9", 146.0, 574.27], ["M9", 146.0, 580.27], ["M9", 146.0, 608.27],
  ["M9", 146.0, 614.27], ["M9", 146.0, 620.27], ["M9", 146.0, 648.27], ["M9", 146.0, 654.27], ["M9", 146.0, 660.27], ["M9", 146.0, 688.27],
  ["M9", 146.0, 694.27], ["M9", 146.0, 700.27], ["M9", 146.0, 728.27], ["M9", 146.0, 734.27], ["M9", 146.0, 740.27], ["M9", 146.0, 768.27],
  ["M9", 146.0, 774.27], ["M9", 146.0, 780.27], ["M9", 146.0, 808.27], ["M9", 146.0, 814.27], ["M9", 146.0, 820.27], ["M9", 146.0, 848.27],
  ["M9", 146.0, 854.27], ["M9", 146.0, 860.27], ["M9", 146.0, 888.27], ["M9", 146.0, 894.27], ["M9", 146.0, 900.27], ["M9", 146.0, 928.27],
  ["M9", 146.0, 934.27], ["M9", 146.0, 940.27], ["M9", 186.0, 14.27], ["M9", 186.0, 20.27], ["M9", 186.0, 48.27], ["M9", 186.0, 54.27],
  ["M9", 186.0, 60.27], ["M9", 186.0, 88.27], ["M9", 186.0, 94.27], ["M9", 186.0, 100.27], ["M9", 186.0, 128.27], ["M9", 186.0, 134.27],
  ["M9", 186.0, 140.27], ["M9", 186.0, 168.27], ["M9", 186.0, 174.27], ["M9", 186.0, 180.27], ["M9", 186.0, 208.27], ["M9", 186.0, 214.27],
  ["M9", 186.0, 220.27], ["M9", 186.0, 248.27], ["M9", 186.0, 254.27], ["M9", 186.0, 260.27], ["M9", 186.0, 288.27], ["M9", 186.0, 294.27],
  ["M9", 186.0, 300.27], ["M9", 186.0, 328.27], ["M9", 186.0, 334.27], ["M9", 186.0, 340.27], ["M9", 186.0, 368.27], ["M9", 186.0, 374.27],
  ["M9", 186.0, 380.27], ["M9", 186.0, 408.27], ["M9", 186.0, 414.27], ["M9", 186.0, 420.27], ["M9", 186.0, 448.27], ["M9", 186.0, 454.27],
  ["M9", 186.0, 460.27], ["M9", 186.0, 488.27], ["M9", 186.0, 494.27], ["M9", 186.0, 500.27], ["M9", 186.0, 528.27], ["M9", 186.0, 534.27],
  ["M9", 186.0, 540.27], ["M9", 186.0, 568.27], ["M9", 186.0, 574.27], ["M9", 186.0, 580.27], ["M9", 186.0, 608.27], ["M9", 186.0, 614.27],
  ["M9", 186.0, 620.27], ["M9", 186.0, 648.27], ["M9", 186.0, 654.27], ["M9", 186.0, 660.27], ["M9", 186.0, 688.27], ["M9", 186.0, 694.27],
  ["M9", 186.0, 700.27], ["M9", 186.0, 728.27], ["M9", 186.0, 734.27], ["M9", 186.0, 740.27], ["M9", 186.0, 768.27], ["M9", 186.0, 774.27],
  ["M9", 186.0, 780.27], ["M9", 186.0, 808.27], ["M9", 186.0, 814.27], ["M9", 186.0, 820.27], ["M9", 186.0, 848.27], ["M9", 186.0, 854.27],
  ["M9", 186.0, 860.27], ["M9", 186.0, 888.27], ["M9", 186.0, 894.27], ["M9", 186.0, 900.27], ["M9", 186.0, 928.27], ["M9", 186.0, 934.27],
  ["M9", 186.0, 940.27], ["M9", 226.0, 14.27], ["M9", 226.0, 20.27], ["M9", 226.0, 48.27], ["M9", 226.0, 54.27], ["M9", 226.0, 60.27],
  ["M9", 226.0, 88.27], ["M9", 226.0, 94.27], ["M9", 226.0, 100.27], ["M9", 226.0, 128.27], ["M9", 226.0, 134.27], ["M9", 226.0, 140.27],
  ["M9", 226.0, 168.27], ["M9", 226.0, 174.27], ["M9", 226.0, 180.27], ["M9", 226.0, 208.27], ["M9", 226.0, 214.27], ["M9", 226.0, 220.27],
  ["M9", 226.0, 248.27], ["M9", 226.0, 254.27], ["M9", 226.0, 260.27], ["M9", 226.0, 288.27], ["M9", 226.0, 294.27], ["M9", 226.0, 300.27],
  ["M9", 226.0, 328.27], ["M9", 226.0, 334.27], ["M9", 226.0, 340.27], ["M9", 226.0, 368.27], ["M9", 226.0, 374.27], ["M9", 226.0, 380.27],
  ["M9", 226.0, 408.27], ["M9", 226.0, 414.27], ["M9", 226.0, 420.27], ["M9", 226.0, 448.27], ["M9", 226.0, 454.27], ["M9", 226.0, 460.27],
  ["M9", 226.0, 488.27], ["M9", 226.0, 494.27], ["M9", 226.0, 500.27], ["M9", 226.0, 528.27], ["M9", 226.0, 534.27], ["M9", 226.0, 540.27],
  ["M9", 226.0, 568.27], ["M9", 226.0, 574.27], ["M9", 226.0, 580.27], ["M9", 226.0, 608.27], ["M9", 226.0, 614.27], ["M9", 226.0, 620.27],
  ["M9", 226.0, 648.27], ["M9", 226.0, 654.27], ["M9", 226.0, 660.27], ["M9", 226.0, 688.27], ["M9", 226.0, 694.27], ["M9", 226.0, 700.27],
  ["M9", 226.0, 728.27], ["M9", 226.0, 734.27], ["M9", 226.0, 740.27], ["M9", 226.0, 768.27], ["M9", 226.0, 774.27], ["M9", 226.0, 780.27],
  ["M9", 226.0, 808.27], ["M9", 226.0, 814.27], ["M9", 226.0, 820.27], ["M9", 226.0, 848.27], ["M9", 226.0, 854.27], ["M9", 226.0, 860.27],
  ["M9", 226.0, 888.27], ["M9", 226.0, 894.27], ["M9", 226.0, 900.27], ["M9", 226.0, 928.27], ["M9", 226.0, 934.27], ["M9", 226.0, 940.27],
  ["M9", 266.0, 14.27], ["M9", 266.0, 20.27], ["M9", 266.0, 48.27], ["M9", 266.0, 54.27], ["M9", 266.0, 60.27], ["M9", 266.0, 88.27],
  ["M9", 266.0, 94.27], ["M9", 266.0, 100.27], ["M9", 266.0, 128.27], ["M9", 266.0, 134.27], ["M9", 266.0, 140.27], ["M9", 266.0, 168.27],
  ["M9", 266.0, 174.27], ["M9", 266.0, 180.27], ["M9", 266.0, 208.27], ["M9", 266.0, 214.27], ["M9", 266.0, 220.27], ["M9", 266.0, 248.27],
  ["M9", 266.0, 254.27], ["M9", 266.0, 260.27], ["M9", 266.0, 288.27], ["M9", 266.0, 294.27], ["M9", 266.0, 300.27], ["M9", 266.0, 328.27],
  ["M9", 266.0, 334.27], ["M9", 266.0, 340.27], ["M9", 266.0, 368.27], ["M9", 266.0, 374.27], ["M9", 266.0, 380.27], ["M9", 266.0, 408.27],
  ["M9", 266.0, 414.27], ["M9", 266.0, 420.27], ["M9", 266.0, 448.27], ["M9", 266.0, 454.27], ["M9", 266.0, 460.27], ["M9", 266.0, 488.27],
  ["M9", 266.0, 494.27], ["M9", 266.0, 500.27], ["M9", 266.0, 528.27], ["M9", 266.0, 534.27], ["M9", 266.0, 540.27], ["M9", 266.0, 568.27],
  ["M9", 266.0, 574.27], ["M9", 266.0, 580.27], ["M9", 266.0, 608.27], ["M9", 266.0, 614.27], ["M9", 266.0, 620.27], ["M9", 266.0, 648.27],
  ["M9", 266.0, 654.27], ["M9", 266.0, 660.27], ["M9", 266.0, 688.27], ["M9", 266.0, 694.27], ["M9", 266.0, 700.27], ["M9", 266.0, 728.27],
  ["M9", 266.0, 734.27], ["M9", 266.0, 740.27], ["M9", 266.0, 768.27], ["M9", 266.0, 774.27], ["M9", 266.0, 780.27], ["M9", 266.0, 808.27],
  ["M9", 266.0, 814.27], ["M9", 266.0, 820.27], ["M9", 266.0, 848.27], ["M9", 266.0, 854.27], ["M9", 266.0, 860.27], ["M9", 266.0, 888.27],
  ["M9", 266.0, 894.27], ["M9", 266.0, 900.27], ["M9", 266.0, 928.27], ["M9", 266.0, 934.27], ["M9", 266.0, 940.27], ["M9", 306.0, 14.27],
  ["M9", 306.0, 20.27], ["M9", 306.0, 48.27], ["M9", 306.0, 54.27], ["M9", 306.0, 60.27], ["M9", 306.0, 88.27], ["M9", 306.0, 94.27],
  ["M9", 306.0, 100.27], ["M9", 306.0, 128.27], ["M9", 306.0, 134.27], ["M9", 306.0, 140.27], ["M9", 306.0, 168.27], ["M9", 306.0, 174.27],
  ["M9", 306.0, 180.27], ["M9", 306.0, 208.27], ["M9", 306.0, 214.27], ["M9", 306.0, 220.27], ["M9", 306.0, 248.27], ["M9", 306.0, 254.27],
  ["M9", 306.0, 260.27], ["M9", 306.0, 288.27], ["M9", 306.0, 294.27], ["M9", 306.0, 300.27], ["M9", 306.0, 328.27], ["M9", 306.0, 334.27],
  ["M9", 306.0, 340.27], ["M9", 306.0, 368.27], ["M9", 306.0, 374.27], ["M9", 306.0, 380.27], ["M9", 306.0, 408.27], ["M9", 306.0, 414.27],
  ["M9", 306.0, 420.27], ["M9", 306.0, 448.27], ["M9", 306.0, 454.27], ["M9", 306.0, 460.27], ["M9", 306.0, 488.27], ["M9", 306.0, 494.27],
  ["M9", 306.0, 500.27], ["M9", 306.0, 528.27], ["M9", 306.0, 534.27], ["M9", 306.0, 540.27], ["M9", 306.0, 568.27], ["M9", 306.0, 574.27],
  ["M9", 306.0, 580.27], ["M9", 306.0, 608.27], ["M9", 306.0, 614.27], ["M9", 306.0, 620.27], ["M9", 306.0, 648.27], ["M9", 306.0, 654.27],
  ["M9", 306.0, 660.27], ["M9", 306.0, 688.27], ["M9", 306.0, 694.27], ["M9", 306.0, 700.27], ["M9", 306.0, 728.27], ["M9", 306.0, 734.27],
  ["M9", 306.0, 740.27], ["M9", 306.0, 768.27], ["M9", 306.0, 774.27], ["M9", 306.0, 780.27], ["M9", 306.0, 808.27], ["M9", 306.0, 814.27],
  ["M9", 306.0, 820.27], ["M9", 306.0, 848.27], ["M9", 306.0, 854.27], ["M9", 306.0, 860.27], ["M9", 306.0, 888.27], ["M9", 306.0, 894.27],
  ["M9", 306.0, 900.27], ["M9", 306.0, 928.27], ["M9", 306.0, 934.27], ["M9", 306.0, 940.27], ["M9", 346.0, 14.27], ["M9", 346.0, 20.27],
  ["M9", 346.0, 48.27], ["M9", 346.0, 54.27], ["M9", 346.0, 60.27], ["M9", 346.0, 88.27], ["M9", 346.0, 94.27], ["M9", 346.0, 100.27],
  ["M9", 346.0, 128.27], ["M9", 346.0, 134.27], ["M9", 346.0, 140.27], ["M9", 346.0, 168.27], ["M9", 346.0, 174.27], ["M9", 346.0, 180.27],
  ["M9", 346.0, 208.27], ["M9", 346.0, 214.27], ["M9", 346.0, 220.27], ["M9", 346.0, 248.27], ["M9", 346.0, 254.27], ["M9", 346.0, 260.27],
  ["M9", 346.0, 288.27], ["M9", 346.0, 294.27], ["M9", 346.0, 300.27], ["M9", 346.0, 328.27], ["M9", 346.0, 334.27], ["M9", 346.0, 340.27],
  ["M9", 346.0, 368.27], ["M9", 346.0, 374.27], ["M9", 346.0, 380.27], ["M9", 346.0, 408.27], ["M9", 346.0, 414.27], ["M9", 346.0, 420.27],
  ["M9", 346.0, 448.27], ["M9", 346.0, 454.27], ["M9", 346.0, 460.27], ["M9", 346.0, 488.27], ["M9", 346.0, 494.27], ["M9", 346.0, 500.27],
  ["M9", 346.0, 528.27], ["M9", 346.0, 534.27], ["M9", 346.0, 540.27], ["M9", 346.0, 568.27], ["M9", 346.0, 574.27], ["M9", 346.0, 580.27],
  ["M9", 346.0, 608.27], ["M9", 346.0, 614.27], ["M9", 346.0, 620.27], ["M9", 346.0, 648.27], ["M9", 346.0, 654.27], ["M9", 346.0, 660.27],
  ["M9", 346.0, 688.27], ["M9", 346.0, 694.27], ["M9", 346.0, 700.27], ["M9", 346.0, 728.27], ["M9", 346.0, 734.27], ["M9", 346.0, 740.27],
  ["M9", 346.0, 768.27], ["M9", 346.0, 774.27], ["M9", 346.0, 780.27], ["M9", 346.0, 808.27], ["M9", 346.0, 814.27], ["M9", 346.0, 820.27],
  ["M9", 346.0, 848.27], ["M9", 346.0, 854.27], ["M9", 346.0, 860.27], ["M9", 346.0, 888.27], ["M9", 346.0, 894.27], ["M9", 346.0, 900.27],
  ["M9", 346.0, 928.27], ["M9", 346.0, 934.27], ["M9", 346.0, 940.27], ["M9", 386.0, 14.27], ["M9", 386.0, 20.27], ["M9", 386.0, 48.27],
  ["M9", 386.0, 54.27], ["M9", 386.0, 60.27], ["M9", 386.0, 88.27], ["M9", 386.0, 94.27], ["M9", 386.0, 100.27], ["M9", 386.0, 128.27],
  ["M9", 386.0, 134.27], ["M9", 386.0, 140.27], ["M9", 386.0, 168.27], ["M9", 386.0, 174.27], ["M9", 386.0, 180.27], ["M9", 386.0, 208.27],
  ["M9", 386.0, 214.27], ["M9", 386.0, 220.27], ["M9", 386.0, 248.27], ["M9", 386.0, 254.27], ["M9", 386.0, 260.27], ["M9", 386.0, 288.27],
  ["M9", 386.0, 294.27], ["M9", 386.0, 300.27], ["M9", 386.0, 328.27], ["M9", 386.0, 334.27], ["M9", 386.0, 340.27], ["M9", 386.0, 368.27],
  ["M9", 386.0, 374.27], ["M9", 386.0, 380.27], ["M9", 386.0, 408.27], ["M9", 386.0, 414.27], ["M9", 386.0, 420.27], ["M9", 386.0, 448.27],
  ["M9", 386.0, 454.27], ["M9", 386.0, 460.27], ["M9", 386.0, 488.27], ["M9", 386.0, 494.27], ["M9", 386.0, 500.27], ["M9", 386.0, 528.27],
  ["M9", 386.0, 534.27], ["M9", 386.0, 540.27], ["M9", 386.0, 568.27], ["M9", 386.0, 574.27], ["M9", 386.0, 580.27], ["M9", 386.0, 608.27],
  ["M9", 386.0, 614.27], ["M9", 386.0, 620.27], ["M9", 386.0, 648.27], ["M9", 386.0, 654.27], ["M9", 386.0, 660.27], ["M9", 386.0, 688.27],
  ["M9", 386.0, 694.27], ["M9", 386.0, 700.27], ["M9", 386.0, 728.27], ["M9", 386.0, 734.27], ["M9", 386.0, 740.27], ["M9", 386.0, 768.27],
  ["M9", 386.0, 774.27], ["M9", 386.0, 780.27], ["M9", 386.0, 808.27], ["M9", 386.0, 814.27], ["M9", 386.0, 820.27], ["M9", 386.0, 848.27],
  ["M9", 386.0, 854.27], ["M9", 386.0, 860.27], ["M9", 386.0, 888.27], ["M9", 386.0, 894.27], ["M9", 386.0, 900.27], ["M9", 386.0, 928.27],
  ["M9", 386.0, 934.27], ["M9", 386.0, 940.27], ["M9", 426.0, 14.27], ["M9", 426.0, 20.27], ["M9", 426.0, 48.27], ["M9", 426.0, 54.27],
  ["M9", 426.0, 60.27], ["M9", 426.0, 88.27], ["M9", 426.0, 94.27], ["M9", 426.0, 100.27], ["M9", 426.0, 128.27], ["M9", 426.0, 134.27],
  ["M9", 426.0, 140.27], ["M9", 426.0, 168.27], ["M9", 426.0, 174.27], ["M9", 426.0, 180.27], ["M9", 426.0, 208.27], ["M9", 426.0, 214.27],
  ["M9", 426.0, 220.27], ["M9", 426.0, 248.27], ["M9", 426.0, 254.27], ["M9", 426.0, 260.27], ["M9", 426.0, 288.27], ["M9", 426.0, 294.27],
  ["M9", 426.0, 300.27], ["M9", 426.0, 328.27], ["M9", 426.0, 334.27], ["M9", 426.0, 340.27], ["M9", 426.0, 368.27], ["M9", 426.0, 374.27],
  ["M9", 426.0, 380.27], ["M9", 426.0, 408.27], ["M9", 426.0, 414.27], ["M9", 426.0, 420.27], ["M9", 426.0, 448.27], ["M9", 426.0, 454.27],
  ["M9", 426.0, 460.27], ["M9", 426.0, 488.27], ["M9", 426.0, 494.27], ["M9", 426.0, 500.27], ["M9", 426.0, 528.27], ["M9", 426.0, 534.27],
  ["M9", 426.0, 540.27], ["M9", 426.0, 568.27], ["M9", 426.0, 574.27], ["M9", 426.0, 580.27], ["M9", 426.0, 608.27], ["M9", 426.0, 614.27],
  ["M9", 426.0, 620.27], ["M9", 426.0, 648.27], ["M9", 426.0, 654.27], ["M9", 426.0, 660.27], ["M9", 426.0, 688.27], ["M9", 426.0, 694.27],
  ["M9", 426.0, 700.27], ["M9", 426.0, 728.27], ["M9", 426.0, 734.27], ["M9", 426.0, 740.27], ["M9", 426.0, 768.27], ["M9", 426.0, 774.27],
  ["M9", 426.0, 780.27], ["M9", 426.0, 808.27], ["M9", 426.0, 814.27], ["M9", 426.0, 820.27], ["M9", 426.0, 848.27], ["M9", 426.0, 854.27],
  ["M9", 426.0, 860.27], ["M9", 426.0, 888.27], ["M9", 426.0, 894.27], ["M9", 426.0, 900.27], ["M9", 426.0, 928.27], ["M9", 426.0, 934.27],
  ["M9", 426.0, 940.27], ["M9", 466.0, 14.27], ["M9", 466.0, 20.27], ["M9", 466.0, 48.27], ["M9", 466.0, 54.27], ["M9", 466.0, 60.27],
  ["M9", 466.0, 88.27], ["M9", 466.0, 94.27], ["M9", 466.0, 100.27], ["M9", 466.0, 128.27], ["M9", 466.0, 134.27], ["M9", 466.0, 140.27],
  ["M9", 466.0, 168.27], ["M9", 466.0, 174.27], ["M9", 466.0, 180.27], ["M9", 466.0, 208.27], ["M9", 466.0, 214.27], ["M9", 466.0, 220.27],
  ["M9", 466.0, 248.27], ["M9", 466.0, 254.27], ["M9", 466.0, 260.27], ["M9", 466.0, 288.27], ["M9", 466.0, 294.27], ["M9", 466.0, 300.27],
  ["M9", 466.0, 328.27], ["M9", 466.0, 334.27], ["M9", 466.0, 340.27], ["M9", 466.0, 368.27], ["M9", 466.0, 374.27], ["M9", 466.0, 380.27],
  ["M9", 466.0, 408.27], ["M9", 466.0, 414.27], ["M9", 466.0, 420.27], ["M9", 466.0, 448.27], ["M9", 466.0, 454.27], ["M9", 466.0, 460.27],
  ["M9", 466.0, 488.27], ["M9", 466.0, 494.27], ["M9", 466.0, 500.27], ["M9", 466.0, 528.27], ["M9", 466.0, 534.27], ["M9", 466.0, 540.27],
  ["M9", 466.0, 568.27], ["M9", 466.0, 574.27], ["M9", 466.0, 580.27], ["M9", 466.0, 608.27], ["M9", 466.0, 614.27], ["M9", 466.0, 620.27],
  ["M9", 466.0, 648.27], ["M9", 466.0, 654.27], ["M9", 466.0, 660.27], ["M9", 466.0, 688.27], ["M9", 466.0, 694.27], ["M9", 466.0, 700.27],
  ["M9", 466.0, 728.27], ["M9", 466.0, 734.27], ["M9", 466.0, 740.27], ["M9", 466.0, 768.27], ["M9", 466.0, 774.27], ["M9", 466.0, 780.27],
  ["M9", 466.0, 808.27], ["M9", 466.0, 814.27], ["M9", 466.0, 820.27], ["M9", 466.0, 848.27], ["M9", 466.0, 854.27], ["M9", 466.0, 860.27],
  ["M9", 466.0, 888.27], ["M9", 466.0, 894.27], ["M9", 466.0, 900.27], ["M9", 466.0, 928.27], ["M9", 466.0, 934.27], ["M9", 466.0, 940.27],
]
