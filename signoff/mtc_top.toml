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
  ["M9", 6.0, 24.0], ["M9", 6.0, 30.0], ["M9", 6.0, 36.0], ["M9", 6.0, 64.0], ["M9", 6.0, 70.0], ["M9", 6.0, 76.0],
  ["M9", 6.0, 104.0], ["M9", 6.0, 110.0], ["M9", 6.0, 116.0], ["M9", 6.0, 144.0], ["M9", 6.0, 150.0], ["M9", 6.0, 156.0],
  ["M9", 6.0, 184.0], ["M9", 6.0, 190.0], ["M9", 6.0, 196.0], ["M9", 6.0, 224.0], ["M9", 6.0, 230.0], ["M9", 6.0, 236.0],
  ["M9", 6.0, 264.0], ["M9", 6.0, 270.0], ["M9", 6.0, 276.0], ["M9", 6.0, 304.0], ["M9", 6.0, 310.0], ["M9", 6.0, 316.0],
  ["M9", 6.0, 344.0], ["M9", 6.0, 350.0], ["M9", 6.0, 356.0], ["M9", 6.0, 384.0], ["M9", 6.0, 390.0], ["M9", 6.0, 396.0],
  ["M9", 6.0, 424.0], ["M9", 6.0, 430.0], ["M9", 6.0, 436.0], ["M9", 6.0, 464.0], ["M9", 6.0, 470.0], ["M9", 6.0, 476.0],
  ["M9", 6.0, 504.0], ["M9", 6.0, 510.0], ["M9", 6.0, 516.0], ["M9", 6.0, 544.0], ["M9", 6.0, 550.0], ["M9", 6.0, 556.0],
  ["M9", 6.0, 584.0], ["M9", 6.0, 590.0], ["M9", 6.0, 596.0], ["M9", 6.0, 624.0], ["M9", 6.0, 630.0], ["M9", 6.0, 636.0],
  ["M9", 6.0, 664.0], ["M9", 6.0, 670.0], ["M9", 6.0, 676.0], ["M9", 6.0, 704.0], ["M9", 6.0, 710.0], ["M9", 6.0, 716.0],
  ["M9", 6.0, 744.0], ["M9", 6.0, 750.0], ["M9", 6.0, 756.0], ["M9", 6.0, 784.0], ["M9", 6.0, 790.0], ["M9", 6.0, 796.0],
  ["M9", 6.0, 824.0], ["M9", 6.0, 830.0], ["M9", 6.0, 836.0], ["M9", 6.0, 864.0], ["M9", 6.0, 870.0], ["M9", 6.0, 876.0],
  ["M9", 6.0, 904.0], ["M9", 6.0, 910.0], ["M9", 6.0, 916.0], ["M9", 46.0, 24.0], ["M9", 46.0, 30.0], ["M9", 46.0, 36.0],
  ["M9", 46.0, 64.0], ["M9", 46.0, 70.0], ["M9", 46.0, 76.0], ["M9", 46.0, 104.0], ["M9", 46.0, 110.0], ["M9", 46.0, 116.0],
  ["M9", 46.0, 144.0], ["M9", 46.0, 150.0], ["M9", 46.0, 156.0], ["M9", 46.0, 184.0], ["M9", 46.0, 190.0], ["M9", 46.0, 196.0],
  ["M9", 46.0, 224.0], ["M9", 46.0, 230.0], ["M9", 46.0, 236.0], ["M9", 46.0, 264.0], ["M9", 46.0, 270.0], ["M9", 46.0, 276.0],
  ["M9", 46.0, 304.0], ["M9", 46.0, 310.0], ["M9", 46.0, 316.0], ["M9", 46.0, 344.0], ["M9", 46.0, 350.0], ["M9", 46.0, 356.0],
  ["M9", 46.0, 384.0], ["M9", 46.0, 390.0], ["M9", 46.0, 396.0], ["M9", 46.0, 424.0], ["M9", 46.0, 430.0], ["M9", 46.0, 436.0],
  ["M9", 46.0, 464.0], ["M9", 46.0, 470.0], ["M9", 46.0, 476.0], ["M9", 46.0, 504.0], ["M9", 46.0, 510.0], ["M9", 46.0, 516.0],
  ["M9", 46.0, 544.0], ["M9", 46.0, 550.0], ["M9", 46.0, 556.0], ["M9", 46.0, 584.0], ["M9", 46.0, 590.0], ["M9", 46.0, 596.0],
  ["M9", 46.0, 624.0], ["M9", 46.0, 630.0], ["M9", 46.0, 636.0], ["M9", 46.0, 664.0], ["M9", 46.0, 670.0], ["M9", 46.0, 676.0],
  ["M9", 46.0, 704.0], ["M9", 46.0, 710.0], ["M9", 46.0, 716.0], ["M9", 46.0, 744.0], ["M9", 46.0, 750.0], ["M9", 46.0, 756.0],
  ["M9", 46.0, 784.0], ["M9", 46.0, 790.0], ["M9", 46.0, 796.0], ["M9", 46.0, 824.0], ["M9", 46.0, 830.0], ["M9", 46.0, 836.0],
  ["M9", 46.0, 864.0], ["M9", 46.0, 870.0], ["M9", 46.0, 876.0], ["M9", 46.0, 904.0], ["M9", 46.0, 910.0], ["M9", 46.0, 916.0],
  ["M9", 86.0, 24.0], ["M9", 86.0, 30.0], ["M9", 86.0, 36.0], ["M9", 86.0, 64.0], ["M9", 86.0, 70.0], ["M9", 86.0, 76.0],
  ["M9", 86.0, 104.0], ["M9", 86.0, 110.0], ["M9", 86.0, 116.0], ["M9", 86.0, 144.0], ["M9", 86.0, 150.0], ["M9", 86.0, 156.0],
  ["M9", 86.0, 184.0], ["M9", 86.0, 190.0], ["M9", 86.0, 196.0], ["M9", 86.0, 224.0], ["M9", 86.0, 230.0], ["M9", 86.0, 236.0],
  ["M9", 86.0, 264.0], ["M9", 86.0, 270.0], ["M9", 86.0, 276.0], ["M9", 86.0, 304.0], ["M9", 86.0, 310.0], ["M9", 86.0, 316.0],
  ["M9", 86.0, 344.0], ["M9", 86.0, 350.0], ["M9", 86.0, 356.0], ["M9", 86.0, 384.0], ["M9", 86.0, 390.0], ["M9", 86.0, 396.0],
  ["M9", 86.0, 424.0], ["M9", 86.0, 430.0], ["M9", 86.0, 436.0], ["M9", 86.0, 464.0], ["M9", 86.0, 470.0], ["M9", 86.0, 476.0],
  ["M9", 86.0, 504.0], ["M9", 86.0, 510.0], ["M9", 86.0, 516.0], ["M9", 86.0, 544.0], ["M9", 86.0, 550.0], ["M9", 86.0, 556.0],
  ["M9", 86.0, 584.0], ["M9", 86.0, 590.0], ["M9", 86.0, 596.0], ["M9", 86.0, 624.0], ["M9", 86.0, 630.0], ["M9", 86.0, 636.0],
  ["M9", 86.0, 664.0], ["M9", 86.0, 670.0], ["M9", 86.0, 676.0], ["M9", 86.0, 704.0], ["M9", 86.0, 710.0], ["M9", 86.0, 716.0],
  ["M9", 86.0, 744.0], ["M9", 86.0, 750.0], ["M9", 86.0, 756.0], ["M9", 86.0, 784.0], ["M9", 86.0, 790.0], ["M9", 86.0, 796.0],
  ["M9", 86.0, 824.0], ["M9", 86.0, 830.0], ["M9", 86.0, 836.0], ["M9", 86.0, 864.0], ["M9", 86.0, 870.0], ["M9", 86.0, 876.0],
  ["M9", 86.0, 904.0], ["M9", 86.0, 910.0], ["M9", 86.0, 916.0], ["M9", 126.0, 24.0], ["M9", 126.0, 30.0], ["M9", 126.0, 36.0],
  ["M9", 126.0, 64.0], ["M9", 126.0, 70.0], ["M9", 126.0, 76.0], ["M9", 126.0, 104.0], ["M9", 126.0, 110.0], ["M9", 126.0, 116.0],
  ["M9", 126.0, 144.0], ["M9", 126.0, 150.0], ["M9", 126.0, 156.0], ["M9", 126.0, 184.0], ["M9", 126.0, 190.0], ["M9", 126.0, 196.0],
  ["M9", 126.0, 224.0], ["M9", 126.0, 230.0], ["M9", 126.0, 236.0], ["M9", 126.0, 264.0], ["M9", 126.0, 270.0], ["M9", 126.0, 276.0],
  ["M9", 126.0, 304.0], ["M9", 126.0, 310.0], ["M9", 126.0, 316.0], ["M9", 126.0, 344.0], ["M9", 126.0, 350.0], ["M9", 126.0, 356.0],
  ["M9", 126.0, 384.0], ["M9", 126.0, 390.0], ["M9", 126.0, 396.0], ["M9", 126.0, 424.0], ["M9", 126.0, 430.0], ["M9", 126.0, 436.0],
  ["M9", 126.0, 464.0], ["M9", 126.0, 470.0], ["M9", 126.0, 476.0], ["M9", 126.0, 504.0], ["M9", 126.0, 510.0], ["M9", 126.0, 516.0],
  ["M9", 126.0, 544.0], ["M9", 126.0, 550.0], ["M9", 126.0, 556.0], ["M9", 126.0, 584.0], ["M9", 126.0, 590.0], ["M9", 126.0, 596.0],
  ["M9", 126.0, 624.0], ["M9", 126.0, 630.0], ["M9", 126.0, 636.0], ["M9", 126.0, 664.0], ["M9", 126.0, 670.0], ["M9", 126.0, 676.0],
  ["M9", 126.0, 704.0], ["M9", 126.0, 710.0], ["M9", 126.0, 716.0], ["M9", 126.0, 744.0], ["M9", 126.0, 750.0], ["M9", 126.0, 756.0],
  ["M9", 126.0, 784.0], ["M9", 126.0, 790.0], ["M9", 126.0, 796.0], ["M9", 126.0, 824.0], ["M9", 126.0, 830.0], ["M9", 126.0, 836.0],
  ["M9", 126.0, 864.0], ["M9", 126.0, 870.0], ["M9", 126.0, 876.0], ["M9", 126.0, 904.0], ["M9", 126.0, 910.0], ["M9", 126.0, 916.0],
  ["M9", 166.0, 24.0], ["M9", 166.0, 30.0], ["M9", 166.0, 36.0], ["M9", 166.0, 64.0], ["M9", 166.0, 70.0], ["M9", 166.0, 76.0],
  ["M9", 166.0, 104.0], ["M9", 166.0, 110.0], ["M9", 166.0, 116.0], ["M9", 166.0, 144.0], ["M9", 166.0, 150.0], ["M9", 166.0, 156.0],
  ["M9", 166.0, 184.0], ["M9", 166.0, 190.0], ["M9", 166.0, 196.0], ["M9", 166.0, 224.0], ["M9", 166.0, 230.0], ["M9", 166.0, 236.0],
  ["M9", 166.0, 264.0], ["M9", 166.0, 270.0], ["M9", 166.0, 276.0], ["M9", 166.0, 304.0], ["M9", 166.0, 310.0], ["M9", 166.0, 316.0],
  ["M9", 166.0, 344.0], ["M9", 166.0, 350.0], ["M9", 166.0, 356.0], ["M9", 166.0, 384.0], ["M9", 166.0, 390.0], ["M9", 166.0, 396.0],
  ["M9", 166.0, 424.0], ["M9", 166.0, 430.0], ["M9", 166.0, 436.0], ["M9", 166.0, 464.0], ["M9", 166.0, 470.0], ["M9", 166.0, 476.0],
  ["M9", 166.0, 504.0], ["M9", 166.0, 510.0], ["M9", 166.0, 516.0], ["M9", 166.0, 544.0], ["M9", 166.0, 550.0], ["M9", 166.0, 556.0],
  ["M9", 166.0, 584.0], ["M9", 166.0, 590.0], ["M9", 166.0, 596.0], ["M9", 166.0, 624.0], ["M9", 166.0, 630.0], ["M9", 166.0, 636.0],
  ["M9", 166.0, 664.0], ["M9", 166.0, 670.0], ["M9", 166.0, 676.0], ["M9", 166.0, 704.0], ["M9", 166.0, 710.0], ["M9", 166.0, 716.0],
  ["M9", 166.0, 744.0], ["M9", 166.0, 750.0], ["M9", 166.0, 756.0], ["M9", 166.0, 784.0], ["M9", 166.0, 790.0], ["M9", 166.0, 796.0],
  ["M9", 166.0, 824.0], ["M9", 166.0, 830.0], ["M9", 166.0, 836.0], ["M9", 166.0, 864.0], ["M9", 166.0, 870.0], ["M9", 166.0, 876.0],
  ["M9", 166.0, 904.0], ["M9", 166.0, 910.0], ["M9", 166.0, 916.0], ["M9", 206.0, 24.0], ["M9", 206.0, 30.0], ["M9", 206.0, 36.0],
  ["M9", 206.0, 64.0], ["M9", 206.0, 70.0], ["M9", 206.0, 76.0], ["M9", 206.0, 104.0], ["M9", 206.0, 110.0], ["M9", 206.0, 116.0],
  ["M9", 206.0, 144.0], ["M9", 206.0, 150.0], ["M9", 206.0, 156.0], ["M9", 206.0, 184.0], ["M9", 206.0, 190.0], ["M9", 206.0, 196.0],
  ["M9", 206.0, 224.0], ["M9", 206.0, 230.0], ["M9", 206.0, 236.0], ["M9", 206.0, 264.0], ["M9", 206.0, 270.0], ["M9", 206.0, 276.0],
  ["M9", 206.0, 304.0], ["M9", 206.0, 310.0], ["M9", 206.0, 316.0], ["M9", 206.0, 344.0], ["M9", 206.0, 350.0], ["M9", 206.0, 356.0],
  ["M9", 206.0, 384.0], ["M9", 206.0, 390.0], ["M9", 206.0, 396.0], ["M9", 206.0, 424.0], ["M9", 206.0, 430.0], ["M9", 206.0, 436.0],
  ["M9", 206.0, 464.0], ["M9", 206.0, 470.0], ["M9", 206.0, 476.0], ["M9", 206.0, 504.0], ["M9", 206.0, 510.0], ["M9", 206.0, 516.0],
  ["M9", 206.0, 544.0], ["M9", 206.0, 550.0], ["M9", 206.0, 556.0], ["M9", 206.0, 584.0], ["M9", 206.0, 590.0], ["M9", 206.0, 596.0],
  ["M9", 206.0, 624.0], ["M9", 206.0, 630.0], ["M9", 206.0, 636.0], ["M9", 206.0, 664.0], ["M9", 206.0, 670.0], ["M9", 206.0, 676.0],
  ["M9", 206.0, 704.0], ["M9", 206.0, 710.0], ["M9", 206.0, 716.0], ["M9", 206.0, 744.0], ["M9", 206.0, 750.0], ["M9", 206.0, 756.0],
  ["M9", 206.0, 784.0], ["M9", 206.0, 790.0], ["M9", 206.0, 796.0], ["M9", 206.0, 824.0], ["M9", 206.0, 830.0], ["M9", 206.0, 836.0],
  ["M9", 206.0, 864.0], ["M9", 206.0, 870.0], ["M9", 206.0, 876.0], ["M9", 206.0, 904.0], ["M9", 206.0, 910.0], ["M9", 206.0, 916.0],
  ["M9", 246.0, 24.0], ["M9", 246.0, 30.0], ["M9", 246.0, 36.0], ["M9", 246.0, 64.0], ["M9", 246.0, 70.0], ["M9", 246.0, 76.0],
  ["M9", 246.0, 104.0], ["M9", 246.0, 110.0], ["M9", 246.0, 116.0], ["M9", 246.0, 144.0], ["M9", 246.0, 150.0], ["M9", 246.0, 156.0],
  ["M9", 246.0, 184.0], ["M9", 246.0, 190.0], ["M9", 246.0, 196.0], ["M9", 246.0, 224.0], ["M9", 246.0, 230.0], ["M9", 246.0, 236.0],
  ["M9", 246.0, 264.0], ["M9", 246.0, 270.0], ["M9", 246.0, 276.0], ["M9", 246.0, 304.0], ["M9", 246.0, 310.0], ["M9", 246.0, 316.0],
  ["M9", 246.0, 344.0], ["M9", 246.0, 350.0], ["M9", 246.0, 356.0], ["M9", 246.0, 384.0], ["M9", 246.0, 390.0], ["M9", 246.0, 396.0],
  ["M9", 246.0, 424.0], ["M9", 246.0, 430.0], ["M9", 246.0, 436.0], ["M9", 246.0, 464.0], ["M9", 246.0, 470.0], ["M9", 246.0, 476.0],
  ["M9", 246.0, 504.0], ["M9", 246.0, 510.0], ["M9", 246.0, 516.0], ["M9", 246.0, 544.0], ["M9", 246.0, 550.0], ["M9", 246.0, 556.0],
  ["M9", 246.0, 584.0], ["M9", 246.0, 590.0], ["M9", 246.0, 596.0], ["M9", 246.0, 624.0], ["M9", 246.0, 630.0], ["M9", 246.0, 636.0],
  ["M9", 246.0, 664.0], ["M9", 246.0, 670.0], ["M9", 246.0, 676.0], ["M9", 246.0, 704.0], ["M9", 246.0, 710.0], ["M9", 246.0, 716.0],
  ["M9", 246.0, 744.0], ["M9", 246.0, 750.0], ["M9", 246.0, 756.0], ["M9", 246.0, 784.0], ["M9", 246.0, 790.0], ["M9", 246.0, 796.0],
  ["M9", 246.0, 824.0], ["M9", 246.0, 830.0], ["M9", 246.0, 836.0], ["M9", 246.0, 864.0], ["M9", 246.0, 870.0], ["M9", 246.0, 876.0],
  ["M9", 246.0, 904.0], ["M9", 246.0, 910.0], ["M9", 246.0, 916.0], ["M9", 286.0, 24.0], ["M9", 286.0, 30.0], ["M9", 286.0, 36.0],
  ["M9", 286.0, 64.0], ["M9", 286.0, 70.0], ["M9", 286.0, 76.0], ["M9", 286.0, 104.0], ["M9", 286.0, 110.0], ["M9", 286.0, 116.0],
  ["M9", 286.0, 144.0], ["M9", 286.0, 150.0], ["M9", 286.0, 156.0], ["M9", 286.0, 184.0], ["M9", 286.0, 190.0], ["M9", 286.0, 196.0],
  ["M9", 286.0, 224.0], ["M9", 286.0, 230.0], ["M9", 286.0, 236.0], ["M9", 286.0, 264.0], ["M9", 286.0, 270.0], ["M9", 286.0, 276.0],
  ["M9", 286.0, 304.0], ["M9", 286.0, 310.0], ["M9", 286.0, 316.0], ["M9", 286.0, 344.0], ["M9", 286.0, 350.0], ["M9", 286.0, 356.0],
  ["M9", 286.0, 384.0], ["M9", 286.0, 390.0], ["M9", 286.0, 396.0], ["M9", 286.0, 424.0], ["M9", 286.0, 430.0], ["M9", 286.0, 436.0],
  ["M9", 286.0, 464.0], ["M9", 286.0, 470.0], ["M9", 286.0, 476.0], ["M9", 286.0, 504.0], ["M9", 286.0, 510.0], ["M9", 286.0, 516.0],
  ["M9", 286.0, 544.0], ["M9", 286.0, 550.0], ["M9", 286.0, 556.0], ["M9", 286.0, 584.0], ["M9", 286.0, 590.0], ["M9", 286.0, 596.0],
  ["M9", 286.0, 624.0], ["M9", 286.0, 630.0], ["M9", 286.0, 636.0], ["M9", 286.0, 664.0], ["M9", 286.0, 670.0], ["M9", 286.0, 676.0],
  ["M9", 286.0, 704.0], ["M9", 286.0, 710.0], ["M9", 286.0, 716.0], ["M9", 286.0, 744.0], ["M9", 286.0, 750.0], ["M9", 286.0, 756.0],
  ["M9", 286.0, 784.0], ["M9", 286.0, 790.0], ["M9", 286.0, 796.0], ["M9", 286.0, 824.0], ["M9", 286.0, 830.0], ["M9", 286.0, 836.0],
  ["M9", 286.0, 864.0], ["M9", 286.0, 870.0], ["M9", 286.0, 876.0], ["M9", 286.0, 904.0], ["M9", 286.0, 910.0], ["M9", 286.0, 916.0],
  ["M9", 326.0, 24.0], ["M9", 326.0, 30.0], ["M9", 326.0, 36.0], ["M9", 326.0, 64.0], ["M9", 326.0, 70.0], ["M9", 326.0, 76.0],
  ["M9", 326.0, 104.0], ["M9", 326.0, 110.0], ["M9", 326.0, 116.0], ["M9", 326.0, 144.0], ["M9", 326.0, 150.0], ["M9", 326.0, 156.0],
  ["M9", 326.0, 184.0], ["M9", 326.0, 190.0], ["M9", 326.0, 196.0], ["M9", 326.0, 224.0], ["M9", 326.0, 230.0], ["M9", 326.0, 236.0],
  ["M9", 326.0, 264.0], ["M9", 326.0, 270.0], ["M9", 326.0, 276.0], ["M9", 326.0, 304.0], ["M9", 326.0, 310.0], ["M9", 326.0, 316.0],
  ["M9", 326.0, 344.0], ["M9", 326.0, 350.0], ["M9", 326.0, 356.0], ["M9", 326.0, 384.0], ["M9", 326.0, 390.0], ["M9", 326.0, 396.0],
  ["M9", 326.0, 424.0], ["M9", 326.0, 430.0], ["M9", 326.0, 436.0], ["M9", 326.0, 464.0], ["M9", 326.0, 470.0], ["M9", 326.0, 476.0],
  ["M9", 326.0, 504.0], ["M9", 326.0, 510.0], ["M9", 326.0, 516.0], ["M9", 326.0, 544.0], ["M9", 326.0, 550.0], ["M9", 326.0, 556.0],
  ["M9", 326.0, 584.0], ["M9", 326.0, 590.0], ["M9", 326.0, 596.0], ["M9", 326.0, 624.0], ["M9", 326.0, 630.0], ["M9", 326.0, 636.0],
  ["M9", 326.0, 664.0], ["M9", 326.0, 670.0], ["M9", 326.0, 676.0], ["M9", 326.0, 704.0], ["M9", 326.0, 710.0], ["M9", 326.0, 716.0],
  ["M9", 326.0, 744.0], ["M9", 326.0, 750.0], ["M9", 326.0, 756.0], ["M9", 326.0, 784.0], ["M9", 326.0, 790.0], ["M9", 326.0, 796.0],
  ["M9", 326.0, 824.0], ["M9", 326.0, 830.0], ["M9", 326.0, 836.0], ["M9", 326.0, 864.0], ["M9", 326.0, 870.0], ["M9", 326.0, 876.0],
  ["M9", 326.0, 904.0], ["M9", 326.0, 910.0], ["M9", 326.0, 916.0], ["M9", 366.0, 24.0], ["M9", 366.0, 30.0], ["M9", 366.0, 36.0],
  ["M9", 366.0, 64.0], ["M9", 366.0, 70.0], ["M9", 366.0, 76.0], ["M9", 366.0, 104.0], ["M9", 366.0, 110.0], ["M9", 366.0, 116.0],
  ["M9", 366.0, 144.0], ["M9", 366.0, 150.0], ["M9", 366.0, 156.0], ["M9", 366.0, 184.0], ["M9", 366.0, 190.0], ["M9", 366.0, 196.0],
  ["M9", 366.0, 224.0], ["M9", 366.0, 230.0], ["M9", 366.0, 236.0], ["M9", 366.0, 264.0], ["M9", 366.0, 270.0], ["M9", 366.0, 276.0],
  ["M9", 366.0, 304.0], ["M9", 366.0, 310.0], ["M9", 366.0, 316.0], ["M9", 366.0, 344.0], ["M9", 366.0, 350.0], ["M9", 366.0, 356.0],
  ["M9", 366.0, 384.0], ["M9", 366.0, 390.0], ["M9", 366.0, 396.0], ["M9", 366.0, 424.0], ["M9", 366.0, 430.0], ["M9", 366.0, 436.0],
  ["M9", 366.0, 464.0], ["M9", 366.0, 470.0], ["M9", 366.0, 476.0], ["M9", 366.0, 504.0], ["M9", 366.0, 510.0], ["M9", 366.0, 516.0],
  ["M9", 366.0, 544.0], ["M9", 366.0, 550.0], ["M9", 366.0, 556.0], ["M9", 366.0, 584.0], ["M9", 366.0, 590.0], ["M9", 366.0, 596.0],
  ["M9", 366.0, 624.0], ["M9", 366.0, 630.0], ["M9", 366.0, 636.0], ["M9", 366.0, 664.0], ["M9", 366.0, 670.0], ["M9", 366.0, 676.0],
  ["M9", 366.0, 704.0], ["M9", 366.0, 710.0], ["M9", 366.0, 716.0], ["M9", 366.0, 744.0], ["M9", 366.0, 750.0], ["M9", 366.0, 756.0],
  ["M9", 366.0, 784.0], ["M9", 366.0, 790.0], ["M9", 366.0, 796.0], ["M9", 366.0, 824.0], ["M9", 366.0, 830.0], ["M9", 366.0, 836.0],
  ["M9", 366.0, 864.0], ["M9", 366.0, 870.0], ["M9", 366.0, 876.0], ["M9", 366.0, 904.0], ["M9", 366.0, 910.0], ["M9", 366.0, 916.0],
  ["M9", 406.0, 24.0], ["M9", 406.0, 30.0], ["M9", 406.0, 36.0], ["M9", 406.0, 64.0], ["M9", 406.0, 70.0], ["M9", 406.0, 76.0],
  ["M9", 406.0, 104.0], ["M9", 406.0, 110.0], ["M9", 406.0, 116.0], ["M9", 406.0, 144.0], ["M9", 406.0, 150.0], ["M9", 406.0, 156.0],
  ["M9", 406.0, 184.0], ["M9", 406.0, 190.0], ["M9", 406.0, 196.0], ["M9", 406.0, 224.0], ["M9", 406.0, 230.0], ["M9", 406.0, 236.0],
  ["M9", 406.0, 264.0], ["M9", 406.0, 270.0], ["M9", 406.0, 276.0], ["M9", 406.0, 304.0], ["M9", 406.0, 310.0], ["M9", 406.0, 316.0],
  ["M9", 406.0, 344.0], ["M9", 406.0, 350.0], ["M9", 406.0, 356.0], ["M9", 406.0, 384.0], ["M9", 406.0, 390.0], ["M9", 406.0, 396.0],
  ["M9", 406.0, 424.0], ["M9", 406.0, 430.0], ["M9", 406.0, 436.0], ["M9", 406.0, 464.0], ["M9", 406.0, 470.0], ["M9", 406.0, 476.0],
  ["M9", 406.0, 504.0], ["M9", 406.0, 510.0], ["M9", 406.0, 516.0], ["M9", 406.0, 544.0], ["M9", 406.0, 550.0], ["M9", 406.0, 556.0],
  ["M9", 406.0, 584.0], ["M9", 406.0, 590.0], ["M9", 406.0, 596.0], ["M9", 406.0, 624.0], ["M9", 406.0, 630.0], ["M9", 406.0, 636.0],
  ["M9", 406.0, 664.0], ["M9", 406.0, 670.0], ["M9", 406.0, 676.0], ["M9", 406.0, 704.0], ["M9", 406.0, 710.0], ["M9", 406.0, 716.0],
  ["M9", 406.0, 744.0], ["M9", 406.0, 750.0], ["M9", 406.0, 756.0], ["M9", 406.0, 784.0], ["M9", 406.0, 790.0], ["M9", 406.0, 796.0],
  ["M9", 406.0, 824.0], ["M9", 406.0, 830.0], ["M9", 406.0, 836.0], ["M9", 406.0, 864.0], ["M9", 406.0, 870.0], ["M9", 406.0, 876.0],
  ["M9", 406.0, 904.0], ["M9", 406.0, 910.0], ["M9", 406.0, 916.0], ["M9", 446.0, 24.0], ["M9", 446.0, 30.0], ["M9", 446.0, 36.0],
  ["M9", 446.0, 64.0], ["M9", 446.0, 70.0], ["M9", 446.0, 76.0], ["M9", 446.0, 104.0], ["M9", 446.0, 110.0], ["M9", 446.0, 116.0],
  ["M9", 446.0, 144.0], ["M9", 446.0, 150.0], ["M9", 446.0, 156.0], ["M9", 446.0, 184.0], ["M9", 446.0, 190.0], ["M9", 446.0, 196.0],
  ["M9", 446.0, 224.0], ["M9", 446.0, 230.0], ["M9", 446.0, 236.0], ["M9", 446.0, 264.0], ["M9", 446.0, 270.0], ["M9", 446.0, 276.0],
  ["M9", 446.0, 304.0], ["M9", 446.0, 310.0], ["M9", 446.0, 316.0], ["M9", 446.0, 344.0], ["M9", 446.0, 350.0], ["M9", 446.0, 356.0],
  ["M9", 446.0, 384.0], ["M9", 446.0, 390.0], ["M9", 446.0, 396.0], ["M9", 446.0, 424.0], ["M9", 446.0, 430.0], ["M9", 446.0, 436.0],
  ["M9", 446.0, 464.0], ["M9", 446.0, 470.0], ["M9", 446.0, 476.0], ["M9", 446.0, 504.0], ["M9", 446.0, 510.0], ["M9", 446.0, 516.0],
  ["M9", 446.0, 544.0], ["M9", 446.0, 550.0], ["M9", 446.0, 556.0], ["M9", 446.0, 584.0], ["M9", 446.0, 590.0], ["M9", 446.0, 596.0],
  ["M9", 446.0, 624.0], ["M9", 446.0, 630.0], ["M9", 446.0, 636.0], ["M9", 446.0, 664.0], ["M9", 446.0, 670.0], ["M9", 446.0, 676.0],
  ["M9", 446.0, 704.0], ["M9", 446.0, 710.0], ["M9", 446.0, 716.0], ["M9", 446.0, 744.0], ["M9", 446.0, 750.0], ["M9", 446.0, 756.0],
  ["M9", 446.0, 784.0], ["M9", 446.0, 790.0], ["M9", 446.0, 796.0], ["M9", 446.0, 824.0], ["M9", 446.0, 830.0], ["M9", 446.0, 836.0],
  ["M9", 446.0, 864.0], ["M9", 446.0, 870.0], ["M9", 446.0, 876.0], ["M9", 446.0, 904.0], ["M9", 446.0, 910.0], ["M9", 446.0, 916.0],
  ["M9", 486.0, 24.0], ["M9", 486.0, 30.0], ["M9", 486.0, 36.0], ["M9", 486.0, 64.0], ["M9", 486.0, 70.0], ["M9", 486.0, 76.0],
  ["M9", 486.0, 104.0], ["M9", 486.0, 110.0], ["M9", 486.0, 116.0], ["M9", 486.0, 144.0], ["M9", 486.0, 150.0], ["M9", 486.0, 156.0],
  ["M9", 486.0, 184.0], ["M9", 486.0, 190.0], ["M9", 486.0, 196.0], ["M9", 486.0, 224.0], ["M9", 486.0, 230.0], ["M9", 486.0, 236.0],
  ["M9", 486.0, 264.0], ["M9", 486.0, 270.0], ["M9", 486.0, 276.0], ["M9", 486.0, 304.0], ["M9", 486.0, 310.0], ["M9", 486.0, 316.0],
  ["M9", 486.0, 344.0], ["M9", 486.0, 350.0], ["M9", 486.0, 356.0], ["M9", 486.0, 384.0], ["M9", 486.0, 390.0], ["M9", 486.0, 396.0],
  ["M9", 486.0, 424.0], ["M9", 486.0, 430.0], ["M9", 486.0, 436.0], ["M9", 486.0, 464.0], ["M9", 486.0, 470.0], ["M9", 486.0, 476.0],
  ["M9", 486.0, 504.0], ["M9", 486.0, 510.0], ["M9", 486.0, 516.0], ["M9", 486.0, 544.0], ["M9", 486.0, 550.0], ["M9", 486.0, 556.0],
  ["M9", 486.0, 584.0], ["M9", 486.0, 590.0], ["M9", 486.0, 596.0], ["M9", 486.0, 624.0], ["M9", 486.0, 630.0], ["M9", 486.0, 636.0],
  ["M9", 486.0, 664.0], ["M9", 486.0, 670.0], ["M9", 486.0, 676.0], ["M9", 486.0, 704.0], ["M9", 486.0, 710.0], ["M9", 486.0, 716.0],
  ["M9", 486.0, 744.0], ["M9", 486.0, 750.0], ["M9", 486.0, 756.0], ["M9", 486.0, 784.0], ["M9", 486.0, 790.0], ["M9", 486.0, 796.0],
  ["M9", 486.0, 824.0], ["M9", 486.0, 830.0], ["M9", 486.0, 836.0], ["M9", 486.0, 864.0], ["M9", 486.0, 870.0], ["M9", 486.0, 876.0],
  ["M9", 486.0, 904.0], ["M9", 486.0, 910.0], ["M9", 486.0, 916.0],
]
sources.VSS = [
  ["M9", 26.0, 4.0], ["M9", 26.0, 10.0], ["M9", 26.0, 16.0], ["M9", 26.0, 44.0], ["M9", 26.0, 50.0], ["M9", 26.0, 56.0],
  ["M9", 26.0, 84.0], ["M9", 26.0, 90.0], ["M9", 26.0, 96.0], ["M9", 26.0, 124.0], ["M9", 26.0, 130.0], ["M9", 26.0, 136.0],
  ["M9", 26.0, 164.0], ["M9", 26.0, 170.0], ["M9", 26.0, 176.0], ["M9", 26.0, 204.0], ["M9", 26.0, 210.0], ["M9", 26.0, 216.0],
  ["M9", 26.0, 244.0], ["M9", 26.0, 250.0], ["M9", 26.0, 256.0], ["M9", 26.0, 284.0], ["M9", 26.0, 290.0], ["M9", 26.0, 296.0],
  ["M9", 26.0, 324.0], ["M9", 26.0, 330.0], ["M9", 26.0, 336.0], ["M9", 26.0, 364.0], ["M9", 26.0, 370.0], ["M9", 26.0, 376.0],
  ["M9", 26.0, 404.0], ["M9", 26.0, 410.0], ["M9", 26.0, 416.0], ["M9", 26.0, 444.0], ["M9", 26.0, 450.0], ["M9", 26.0, 456.0],
  ["M9", 26.0, 484.0], ["M9", 26.0, 490.0], ["M9", 26.0, 496.0], ["M9", 26.0, 524.0], ["M9", 26.0, 530.0], ["M9", 26.0, 536.0],
  ["M9", 26.0, 564.0], ["M9", 26.0, 570.0], ["M9", 26.0, 576.0], ["M9", 26.0, 604.0], ["M9", 26.0, 610.0], ["M9", 26.0, 616.0],
  ["M9", 26.0, 644.0], ["M9", 26.0, 650.0], ["M9", 26.0, 656.0], ["M9", 26.0, 684.0], ["M9", 26.0, 690.0], ["M9", 26.0, 696.0],
  ["M9", 26.0, 724.0], ["M9", 26.0, 730.0], ["M9", 26.0, 736.0], ["M9", 26.0, 764.0], ["M9", 26.0, 770.0], ["M9", 26.0, 776.0],
  ["M9", 26.0, 804.0], ["M9", 26.0, 810.0], ["M9", 26.0, 816.0], ["M9", 26.0, 844.0], ["M9", 26.0, 850.0], ["M9", 26.0, 856.0],
  ["M9", 26.0, 884.0], ["M9", 26.0, 890.0], ["M9", 26.0, 896.0], ["M9", 26.0, 924.0], ["M9", 26.0, 930.0], ["M9", 26.0, 936.0],
  ["M9", 66.0, 4.0], ["M9", 66.0, 10.0], ["M9", 66.0, 16.0], ["M9", 66.0, 44.0], ["M9", 66.0, 50.0], ["M9", 66.0, 56.0],
  ["M9", 66.0, 84.0], ["M9", 66.0, 90.0], ["M9", 66.0, 96.0], ["M9", 66.0, 124.0], ["M9", 66.0, 130.0], ["M9", 66.0, 136.0],
  ["M9", 66.0, 164.0], ["M9", 66.0, 170.0], ["M9", 66.0, 176.0], ["M9", 66.0, 204.0], ["M9", 66.0, 210.0], ["M9", 66.0, 216.0],
  ["M9", 66.0, 244.0], ["M9", 66.0, 250.0], ["M9", 66.0, 256.0], ["M9", 66.0, 284.0], ["M9", 66.0, 290.0], ["M9", 66.0, 296.0],
  ["M9", 66.0, 324.0], ["M9", 66.0, 330.0], ["M9", 66.0, 336.0], ["M9", 66.0, 364.0], ["M9", 66.0, 370.0], ["M9", 66.0, 376.0],
  ["M9", 66.0, 404.0], ["M9", 66.0, 410.0], ["M9", 66.0, 416.0], ["M9", 66.0, 444.0], ["M9", 66.0, 450.0], ["M9", 66.0, 456.0],
  ["M9", 66.0, 484.0], ["M9", 66.0, 490.0], ["M9", 66.0, 496.0], ["M9", 66.0, 524.0], ["M9", 66.0, 530.0], ["M9", 66.0, 536.0],
  ["M9", 66.0, 564.0], ["M9", 66.0, 570.0], ["M9", 66.0, 576.0], ["M9", 66.0, 604.0], ["M9", 66.0, 610.0], ["M9", 66.0, 616.0],
  ["M9", 66.0, 644.0], ["M9", 66.0, 650.0], ["M9", 66.0, 656.0], ["M9", 66.0, 684.0], ["M9", 66.0, 690.0], ["M9", 66.0, 696.0],
  ["M9", 66.0, 724.0], ["M9", 66.0, 730.0], ["M9", 66.0, 736.0], ["M9", 66.0, 764.0], ["M9", 66.0, 770.0], ["M9", 66.0, 776.0],
  ["M9", 66.0, 804.0], ["M9", 66.0, 810.0], ["M9", 66.0, 816.0], ["M9", 66.0, 844.0], ["M9", 66.0, 850.0], ["M9", 66.0, 856.0],
  ["M9", 66.0, 884.0], ["M9", 66.0, 890.0], ["M9", 66.0, 896.0], ["M9", 66.0, 924.0], ["M9", 66.0, 930.0], ["M9", 66.0, 936.0],
  ["M9", 106.0, 4.0], ["M9", 106.0, 10.0], ["M9", 106.0, 16.0], ["M9", 106.0, 44.0], ["M9", 106.0, 50.0], ["M9", 106.0, 56.0],
  ["M9", 106.0, 84.0], ["M9", 106.0, 90.0], ["M9", 106.0, 96.0], ["M9", 106.0, 124.0], ["M9", 106.0, 130.0], ["M9", 106.0, 136.0],
  ["M9", 106.0, 164.0], ["M9", 106.0, 170.0], ["M9", 106.0, 176.0], ["M9", 106.0, 204.0], ["M9", 106.0, 210.0], ["M9", 106.0, 216.0],
  ["M9", 106.0, 244.0], ["M9", 106.0, 250.0], ["M9", 106.0, 256.0], ["M9", 106.0, 284.0], ["M9", 106.0, 290.0], ["M9", 106.0, 296.0],
  ["M9", 106.0, 324.0], ["M9", 106.0, 330.0], ["M9", 106.0, 336.0], ["M9", 106.0, 364.0], ["M9", 106.0, 370.0], ["M9", 106.0, 376.0],
  ["M9", 106.0, 404.0], ["M9", 106.0, 410.0], ["M9", 106.0, 416.0], ["M9", 106.0, 444.0], ["M9", 106.0, 450.0], ["M9", 106.0, 456.0],
  ["M9", 106.0, 484.0], ["M9", 106.0, 490.0], ["M9", 106.0, 496.0], ["M9", 106.0, 524.0], ["M9", 106.0, 530.0], ["M9", 106.0, 536.0],
  ["M9", 106.0, 564.0], ["M9", 106.0, 570.0], ["M9", 106.0, 576.0], ["M9", 106.0, 604.0], ["M9", 106.0, 610.0], ["M9", 106.0, 616.0],
  ["M9", 106.0, 644.0], ["M9", 106.0, 650.0], ["M9", 106.0, 656.0], ["M9", 106.0, 684.0], ["M9", 106.0, 690.0], ["M9", 106.0, 696.0],
  ["M9", 106.0, 724.0], ["M9", 106.0, 730.0], ["M9", 106.0, 736.0], ["M9", 106.0, 764.0], ["M9", 106.0, 770.0], ["M9", 106.0, 776.0],
  ["M9", 106.0, 804.0], ["M9", 106.0, 810.0], ["M9", 106.0, 816.0], ["M9", 106.0, 844.0], ["M9", 106.0, 850.0], ["M9", 106.0, 856.0],
  ["M9", 106.0, 884.0], ["M9", 106.0, 890.0], ["M9", 106.0, 896.0], ["M9", 106.0, 924.0], ["M9", 106.0, 930.0], ["M9", 106.0, 936.0],
  ["M9", 146.0, 4.0], ["M9", 146.0, 10.0], ["M9", 146.0, 16.0], ["M9", 146.0, 44.0], ["M9", 146.0, 50.0], ["M9", 146.0, 56.0],
  ["M9", 146.0, 84.0], ["M9", 146.0, 90.0], ["M9", 146.0, 96.0], ["M9", 146.0, 124.0], ["M9", 146.0, 130.0], ["M9", 146.0, 136.0],
  ["M9", 146.0, 164.0], ["M9", 146.0, 170.0], ["M9", 146.0, 176.0], ["M9", 146.0, 204.0], ["M9", 146.0, 210.0], ["M9", 146.0, 216.0],
  ["M9", 146.0, 244.0], ["M9", 146.0, 250.0], ["M9", 146.0, 256.0], ["M9", 146.0, 284.0], ["M9", 146.0, 290.0], ["M9", 146.0, 296.0],
  ["M9", 146.0, 324.0], ["M9", 146.0, 330.0], ["M9", 146.0, 336.0], ["M9", 146.0, 364.0], ["M9", 146.0, 370.0], ["M9", 146.0, 376.0],
  ["M9", 146.0, 404.0], ["M9", 146.0, 410.0], ["M9", 146.0, 416.0], ["M9", 146.0, 444.0], ["M9", 146.0, 450.0], ["M9", 146.0, 456.0],
  ["M9", 146.0, 484.0], ["M9", 146.0, 490.0], ["M9", 146.0, 496.0], ["M9", 146.0, 524.0], ["M9", 146.0, 530.0], ["M9", 146.0, 536.0],
  ["M9", 146.0, 564.0], ["M9", 146.0, 570.0], ["M9", 146.0, 576.0], ["M9", 146.0, 604.0], ["M9", 146.0, 610.0], ["M9", 146.0, 616.0],
  ["M9", 146.0, 644.0], ["M9", 146.0, 650.0], ["M9", 146.0, 656.0], ["M9", 146.0, 684.0], ["M9", 146.0, 690.0], ["M9", 146.0, 696.0],
  ["M9", 146.0, 724.0], ["M9", 146.0, 730.0], ["M9", 146.0, 736.0], ["M9", 146.0, 764.0], ["M9", 146.0, 770.0], ["M9", 146.0, 776.0],
  ["M9", 146.0, 804.0], ["M9", 146.0, 810.0], ["M9", 146.0, 816.0], ["M9", 146.0, 844.0], ["M9", 146.0, 850.0], ["M9", 146.0, 856.0],
  ["M9", 146.0, 884.0], ["M9", 146.0, 890.0], ["M9", 146.0, 896.0], ["M9", 146.0, 924.0], ["M9", 146.0, 930.0], ["M9", 146.0, 936.0],
  ["M9", 186.0, 4.0], ["M9", 186.0, 10.0], ["M9", 186.0, 16.0], ["M9", 186.0, 44.0], ["M9", 186.0, 50.0], ["M9", 186.0, 56.0],
  ["M9", 186.0, 84.0], ["M9", 186.0, 90.0], ["M9", 186.0, 96.0], ["M9", 186.0, 124.0], ["M9", 186.0, 130.0], ["M9", 186.0, 136.0],
  ["M9", 186.0, 164.0], ["M9", 186.0, 170.0], ["M9", 186.0, 176.0], ["M9", 186.0, 204.0], ["M9", 186.0, 210.0], ["M9", 186.0, 216.0],
  ["M9", 186.0, 244.0], ["M9", 186.0, 250.0], ["M9", 186.0, 256.0], ["M9", 186.0, 284.0], ["M9", 186.0, 290.0], ["M9", 186.0, 296.0],
  ["M9", 186.0, 324.0], ["M9", 186.0, 330.0], ["M9", 186.0, 336.0], ["M9", 186.0, 364.0], ["M9", 186.0, 370.0], ["M9", 186.0, 376.0],
  ["M9", 186.0, 404.0], ["M9", 186.0, 410.0], ["M9", 186.0, 416.0], ["M9", 186.0, 444.0], ["M9", 186.0, 450.0], ["M9", 186.0, 456.0],
  ["M9", 186.0, 484.0], ["M9", 186.0, 490.0], ["M9", 186.0, 496.0], ["M9", 186.0, 524.0], ["M9", 186.0, 530.0], ["M9", 186.0, 536.0],
  ["M9", 186.0, 564.0], ["M9", 186.0, 570.0], ["M9", 186.0, 576.0], ["M9", 186.0, 604.0], ["M9", 186.0, 610.0], ["M9", 186.0, 616.0],
  ["M9", 186.0, 644.0], ["M9", 186.0, 650.0], ["M9", 186.0, 656.0], ["M9", 186.0, 684.0], ["M9", 186.0, 690.0], ["M9", 186.0, 696.0],
  ["M9", 186.0, 724.0], ["M9", 186.0, 730.0], ["M9", 186.0, 736.0], ["M9", 186.0, 764.0], ["M9", 186.0, 770.0], ["M9", 186.0, 776.0],
  ["M9", 186.0, 804.0], ["M9", 186.0, 810.0], ["M9", 186.0, 816.0], ["M9", 186.0, 844.0], ["M9", 186.0, 850.0], ["M9", 186.0, 856.0],
  ["M9", 186.0, 884.0], ["M9", 186.0, 890.0], ["M9", 186.0, 896.0], ["M9", 186.0, 924.0], ["M9", 186.0, 930.0], ["M9", 186.0, 936.0],
  ["M9", 226.0, 4.0], ["M9", 226.0, 10.0], ["M9", 226.0, 16.0], ["M9", 226.0, 44.0], ["M9", 226.0, 50.0], ["M9", 226.0, 56.0],
  ["M9", 226.0, 84.0], ["M9", 226.0, 90.0], ["M9", 226.0, 96.0], ["M9", 226.0, 124.0], ["M9", 226.0, 130.0], ["M9", 226.0, 136.0],
  ["M9", 226.0, 164.0], ["M9", 226.0, 170.0], ["M9", 226.0, 176.0], ["M9", 226.0, 204.0], ["M9", 226.0, 210.0], ["M9", 226.0, 216.0],
  ["M9", 226.0, 244.0], ["M9", 226.0, 250.0], ["M9", 226.0, 256.0], ["M9", 226.0, 284.0], ["M9", 226.0, 290.0], ["M9", 226.0, 296.0],
  ["M9", 226.0, 324.0], ["M9", 226.0, 330.0], ["M9", 226.0, 336.0], ["M9", 226.0, 364.0], ["M9", 226.0, 370.0], ["M9", 226.0, 376.0],
  ["M9", 226.0, 404.0], ["M9", 226.0, 410.0], ["M9", 226.0, 416.0], ["M9", 226.0, 444.0], ["M9", 226.0, 450.0], ["M9", 226.0, 456.0],
  ["M9", 226.0, 484.0], ["M9", 226.0, 490.0], ["M9", 226.0, 496.0], ["M9", 226.0, 524.0], ["M9", 226.0, 530.0], ["M9", 226.0, 536.0],
  ["M9", 226.0, 564.0], ["M9", 226.0, 570.0], ["M9", 226.0, 576.0], ["M9", 226.0, 604.0], ["M9", 226.0, 610.0], ["M9", 226.0, 616.0],
  ["M9", 226.0, 644.0], ["M9", 226.0, 650.0], ["M9", 226.0, 656.0], ["M9", 226.0, 684.0], ["M9", 226.0, 690.0], ["M9", 226.0, 696.0],
  ["M9", 226.0, 724.0], ["M9", 226.0, 730.0], ["M9", 226.0, 736.0], ["M9", 226.0, 764.0], ["M9", 226.0, 770.0], ["M9", 226.0, 776.0],
  ["M9", 226.0, 804.0], ["M9", 226.0, 810.0], ["M9", 226.0, 816.0], ["M9", 226.0, 844.0], ["M9", 226.0, 850.0], ["M9", 226.0, 856.0],
  ["M9", 226.0, 884.0], ["M9", 226.0, 890.0], ["M9", 226.0, 896.0], ["M9", 226.0, 924.0], ["M9", 226.0, 930.0], ["M9", 226.0, 936.0],
  ["M9", 266.0, 4.0], ["M9", 266.0, 10.0], ["M9", 266.0, 16.0], ["M9", 266.0, 44.0], ["M9", 266.0, 50.0], ["M9", 266.0, 56.0],
  ["M9", 266.0, 84.0], ["M9", 266.0, 90.0], ["M9", 266.0, 96.0], ["M9", 266.0, 124.0], ["M9", 266.0, 130.0], ["M9", 266.0, 136.0],
  ["M9", 266.0, 164.0], ["M9", 266.0, 170.0], ["M9", 266.0, 176.0], ["M9", 266.0, 204.0], ["M9", 266.0, 210.0], ["M9", 266.0, 216.0],
  ["M9", 266.0, 244.0], ["M9", 266.0, 250.0], ["M9", 266.0, 256.0], ["M9", 266.0, 284.0], ["M9", 266.0, 290.0], ["M9", 266.0, 296.0],
  ["M9", 266.0, 324.0], ["M9", 266.0, 330.0], ["M9", 266.0, 336.0], ["M9", 266.0, 364.0], ["M9", 266.0, 370.0], ["M9", 266.0, 376.0],
  ["M9", 266.0, 404.0], ["M9", 266.0, 410.0], ["M9", 266.0, 416.0], ["M9", 266.0, 444.0], ["M9", 266.0, 450.0], ["M9", 266.0, 456.0],
  ["M9", 266.0, 484.0], ["M9", 266.0, 490.0], ["M9", 266.0, 496.0], ["M9", 266.0, 524.0], ["M9", 266.0, 530.0], ["M9", 266.0, 536.0],
  ["M9", 266.0, 564.0], ["M9", 266.0, 570.0], ["M9", 266.0, 576.0], ["M9", 266.0, 604.0], ["M9", 266.0, 610.0], ["M9", 266.0, 616.0],
  ["M9", 266.0, 644.0], ["M9", 266.0, 650.0], ["M9", 266.0, 656.0], ["M9", 266.0, 684.0], ["M9", 266.0, 690.0], ["M9", 266.0, 696.0],
  ["M9", 266.0, 724.0], ["M9", 266.0, 730.0], ["M9", 266.0, 736.0], ["M9", 266.0, 764.0], ["M9", 266.0, 770.0], ["M9", 266.0, 776.0],
  ["M9", 266.0, 804.0], ["M9", 266.0, 810.0], ["M9", 266.0, 816.0], ["M9", 266.0, 844.0], ["M9", 266.0, 850.0], ["M9", 266.0, 856.0],
  ["M9", 266.0, 884.0], ["M9", 266.0, 890.0], ["M9", 266.0, 896.0], ["M9", 266.0, 924.0], ["M9", 266.0, 930.0], ["M9", 266.0, 936.0],
  ["M9", 306.0, 4.0], ["M9", 306.0, 10.0], ["M9", 306.0, 16.0], ["M9", 306.0, 44.0], ["M9", 306.0, 50.0], ["M9", 306.0, 56.0],
  ["M9", 306.0, 84.0], ["M9", 306.0, 90.0], ["M9", 306.0, 96.0], ["M9", 306.0, 124.0], ["M9", 306.0, 130.0], ["M9", 306.0, 136.0],
  ["M9", 306.0, 164.0], ["M9", 306.0, 170.0], ["M9", 306.0, 176.0], ["M9", 306.0, 204.0], ["M9", 306.0, 210.0], ["M9", 306.0, 216.0],
  ["M9", 306.0, 244.0], ["M9", 306.0, 250.0], ["M9", 306.0, 256.0], ["M9", 306.0, 284.0], ["M9", 306.0, 290.0], ["M9", 306.0, 296.0],
  ["M9", 306.0, 324.0], ["M9", 306.0, 330.0], ["M9", 306.0, 336.0], ["M9", 306.0, 364.0], ["M9", 306.0, 370.0], ["M9", 306.0, 376.0],
  ["M9", 306.0, 404.0], ["M9", 306.0, 410.0], ["M9", 306.0, 416.0], ["M9", 306.0, 444.0], ["M9", 306.0, 450.0], ["M9", 306.0, 456.0],
  ["M9", 306.0, 484.0], ["M9", 306.0, 490.0], ["M9", 306.0, 496.0], ["M9", 306.0, 524.0], ["M9", 306.0, 530.0], ["M9", 306.0, 536.0],
  ["M9", 306.0, 564.0], ["M9", 306.0, 570.0], ["M9", 306.0, 576.0], ["M9", 306.0, 604.0], ["M9", 306.0, 610.0], ["M9", 306.0, 616.0],
  ["M9", 306.0, 644.0], ["M9", 306.0, 650.0], ["M9", 306.0, 656.0], ["M9", 306.0, 684.0], ["M9", 306.0, 690.0], ["M9", 306.0, 696.0],
  ["M9", 306.0, 724.0], ["M9", 306.0, 730.0], ["M9", 306.0, 736.0], ["M9", 306.0, 764.0], ["M9", 306.0, 770.0], ["M9", 306.0, 776.0],
  ["M9", 306.0, 804.0], ["M9", 306.0, 810.0], ["M9", 306.0, 816.0], ["M9", 306.0, 844.0], ["M9", 306.0, 850.0], ["M9", 306.0, 856.0],
  ["M9", 306.0, 884.0], ["M9", 306.0, 890.0], ["M9", 306.0, 896.0], ["M9", 306.0, 924.0], ["M9", 306.0, 930.0], ["M9", 306.0, 936.0],
  ["M9", 346.0, 4.0], ["M9", 346.0, 10.0], ["M9", 346.0, 16.0], ["M9", 346.0, 44.0], ["M9", 346.0, 50.0], ["M9", 346.0, 56.0],
  ["M9", 346.0, 84.0], ["M9", 346.0, 90.0], ["M9", 346.0, 96.0], ["M9", 346.0, 124.0], ["M9", 346.0, 130.0], ["M9", 346.0, 136.0],
  ["M9", 346.0, 164.0], ["M9", 346.0, 170.0], ["M9", 346.0, 176.0], ["M9", 346.0, 204.0], ["M9", 346.0, 210.0], ["M9", 346.0, 216.0],
  ["M9", 346.0, 244.0], ["M9", 346.0, 250.0], ["M9", 346.0, 256.0], ["M9", 346.0, 284.0], ["M9", 346.0, 290.0], ["M9", 346.0, 296.0],
  ["M9", 346.0, 324.0], ["M9", 346.0, 330.0], ["M9", 346.0, 336.0], ["M9", 346.0, 364.0], ["M9", 346.0, 370.0], ["M9", 346.0, 376.0],
  ["M9", 346.0, 404.0], ["M9", 346.0, 410.0], ["M9", 346.0, 416.0], ["M9", 346.0, 444.0], ["M9", 346.0, 450.0], ["M9", 346.0, 456.0],
  ["M9", 346.0, 484.0], ["M9", 346.0, 490.0], ["M9", 346.0, 496.0], ["M9", 346.0, 524.0], ["M9", 346.0, 530.0], ["M9", 346.0, 536.0],
  ["M9", 346.0, 564.0], ["M9", 346.0, 570.0], ["M9", 346.0, 576.0], ["M9", 346.0, 604.0], ["M9", 346.0, 610.0], ["M9", 346.0, 616.0],
  ["M9", 346.0, 644.0], ["M9", 346.0, 650.0], ["M9", 346.0, 656.0], ["M9", 346.0, 684.0], ["M9", 346.0, 690.0], ["M9", 346.0, 696.0],
  ["M9", 346.0, 724.0], ["M9", 346.0, 730.0], ["M9", 346.0, 736.0], ["M9", 346.0, 764.0], ["M9", 346.0, 770.0], ["M9", 346.0, 776.0],
  ["M9", 346.0, 804.0], ["M9", 346.0, 810.0], ["M9", 346.0, 816.0], ["M9", 346.0, 844.0], ["M9", 346.0, 850.0], ["M9", 346.0, 856.0],
  ["M9", 346.0, 884.0], ["M9", 346.0, 890.0], ["M9", 346.0, 896.0], ["M9", 346.0, 924.0], ["M9", 346.0, 930.0], ["M9", 346.0, 936.0],
  ["M9", 386.0, 4.0], ["M9", 386.0, 10.0], ["M9", 386.0, 16.0], ["M9", 386.0, 44.0], ["M9", 386.0, 50.0], ["M9", 386.0, 56.0],
  ["M9", 386.0, 84.0], ["M9", 386.0, 90.0], ["M9", 386.0, 96.0], ["M9", 386.0, 124.0], ["M9", 386.0, 130.0], ["M9", 386.0, 136.0],
  ["M9", 386.0, 164.0], ["M9", 386.0, 170.0], ["M9", 386.0, 176.0], ["M9", 386.0, 204.0], ["M9", 386.0, 210.0], ["M9", 386.0, 216.0],
  ["M9", 386.0, 244.0], ["M9", 386.0, 250.0], ["M9", 386.0, 256.0], ["M9", 386.0, 284.0], ["M9", 386.0, 290.0], ["M9", 386.0, 296.0],
  ["M9", 386.0, 324.0], ["M9", 386.0, 330.0], ["M9", 386.0, 336.0], ["M9", 386.0, 364.0], ["M9", 386.0, 370.0], ["M9", 386.0, 376.0],
  ["M9", 386.0, 404.0], ["M9", 386.0, 410.0], ["M9", 386.0, 416.0], ["M9", 386.0, 444.0], ["M9", 386.0, 450.0], ["M9", 386.0, 456.0],
  ["M9", 386.0, 484.0], ["M9", 386.0, 490.0], ["M9", 386.0, 496.0], ["M9", 386.0, 524.0], ["M9", 386.0, 530.0], ["M9", 386.0, 536.0],
  ["M9", 386.0, 564.0], ["M9", 386.0, 570.0], ["M9", 386.0, 576.0], ["M9", 386.0, 604.0], ["M9", 386.0, 610.0], ["M9", 386.0, 616.0],
  ["M9", 386.0, 644.0], ["M9", 386.0, 650.0], ["M9", 386.0, 656.0], ["M9", 386.0, 684.0], ["M9", 386.0, 690.0], ["M9", 386.0, 696.0],
  ["M9", 386.0, 724.0], ["M9", 386.0, 730.0], ["M9", 386.0, 736.0], ["M9", 386.0, 764.0], ["M9", 386.0, 770.0], ["M9", 386.0, 776.0],
  ["M9", 386.0, 804.0], ["M9", 386.0, 810.0], ["M9", 386.0, 816.0], ["M9", 386.0, 844.0], ["M9", 386.0, 850.0], ["M9", 386.0, 856.0],
  ["M9", 386.0, 884.0], ["M9", 386.0, 890.0], ["M9", 386.0, 896.0], ["M9", 386.0, 924.0], ["M9", 386.0, 930.0], ["M9", 386.0, 936.0],
  ["M9", 426.0, 4.0], ["M9", 426.0, 10.0], ["M9", 426.0, 16.0], ["M9", 426.0, 44.0], ["M9", 426.0, 50.0], ["M9", 426.0, 56.0],
  ["M9", 426.0, 84.0], ["M9", 426.0, 90.0], ["M9", 426.0, 96.0], ["M9", 426.0, 124.0], ["M9", 426.0, 130.0], ["M9", 426.0, 136.0],
  ["M9", 426.0, 164.0], ["M9", 426.0, 170.0], ["M9", 426.0, 176.0], ["M9", 426.0, 204.0], ["M9", 426.0, 210.0], ["M9", 426.0, 216.0],
  ["M9", 426.0, 244.0], ["M9", 426.0, 250.0], ["M9", 426.0, 256.0], ["M9", 426.0, 284.0], ["M9", 426.0, 290.0], ["M9", 426.0, 296.0],
  ["M9", 426.0, 324.0], ["M9", 426.0, 330.0], ["M9", 426.0, 336.0], ["M9", 426.0, 364.0], ["M9", 426.0, 370.0], ["M9", 426.0, 376.0],
  ["M9", 426.0, 404.0], ["M9", 426.0, 410.0], ["M9", 426.0, 416.0], ["M9", 426.0, 444.0], ["M9", 426.0, 450.0], ["M9", 426.0, 456.0],
  ["M9", 426.0, 484.0], ["M9", 426.0, 490.0], ["M9", 426.0, 496.0], ["M9", 426.0, 524.0], ["M9", 426.0, 530.0], ["M9", 426.0, 536.0],
  ["M9", 426.0, 564.0], ["M9", 426.0, 570.0], ["M9", 426.0, 576.0], ["M9", 426.0, 604.0], ["M9", 426.0, 610.0], ["M9", 426.0, 616.0],
  ["M9", 426.0, 644.0], ["M9", 426.0, 650.0], ["M9", 426.0, 656.0], ["M9", 426.0, 684.0], ["M9", 426.0, 690.0], ["M9", 426.0, 696.0],
  ["M9", 426.0, 724.0], ["M9", 426.0, 730.0], ["M9", 426.0, 736.0], ["M9", 426.0, 764.0], ["M9", 426.0, 770.0], ["M9", 426.0, 776.0],
  ["M9", 426.0, 804.0], ["M9", 426.0, 810.0], ["M9", 426.0, 816.0], ["M9", 426.0, 844.0], ["M9", 426.0, 850.0], ["M9", 426.0, 856.0],
  ["M9", 426.0, 884.0], ["M9", 426.0, 890.0], ["M9", 426.0, 896.0], ["M9", 426.0, 924.0], ["M9", 426.0, 930.0], ["M9", 426.0, 936.0],
  ["M9", 466.0, 4.0], ["M9", 466.0, 10.0], ["M9", 466.0, 16.0], ["M9", 466.0, 44.0], ["M9", 466.0, 50.0], ["M9", 466.0, 56.0],
  ["M9", 466.0, 84.0], ["M9", 466.0, 90.0], ["M9", 466.0, 96.0], ["M9", 466.0, 124.0], ["M9", 466.0, 130.0], ["M9", 466.0, 136.0],
  ["M9", 466.0, 164.0], ["M9", 466.0, 170.0], ["M9", 466.0, 176.0], ["M9", 466.0, 204.0], ["M9", 466.0, 210.0], ["M9", 466.0, 216.0],
  ["M9", 466.0, 244.0], ["M9", 466.0, 250.0], ["M9", 466.0, 256.0], ["M9", 466.0, 284.0], ["M9", 466.0, 290.0], ["M9", 466.0, 296.0],
  ["M9", 466.0, 324.0], ["M9", 466.0, 330.0], ["M9", 466.0, 336.0], ["M9", 466.0, 364.0], ["M9", 466.0, 370.0], ["M9", 466.0, 376.0],
  ["M9", 466.0, 404.0], ["M9", 466.0, 410.0], ["M9", 466.0, 416.0], ["M9", 466.0, 444.0], ["M9", 466.0, 450.0], ["M9", 466.0, 456.0],
  ["M9", 466.0, 484.0], ["M9", 466.0, 490.0], ["M9", 466.0, 496.0], ["M9", 466.0, 524.0], ["M9", 466.0, 530.0], ["M9", 466.0, 536.0],
  ["M9", 466.0, 564.0], ["M9", 466.0, 570.0], ["M9", 466.0, 576.0], ["M9", 466.0, 604.0], ["M9", 466.0, 610.0], ["M9", 466.0, 616.0],
  ["M9", 466.0, 644.0], ["M9", 466.0, 650.0], ["M9", 466.0, 656.0], ["M9", 466.0, 684.0], ["M9", 466.0, 690.0], ["M9", 466.0, 696.0],
  ["M9", 466.0, 724.0], ["M9", 466.0, 730.0], ["M9", 466.0, 736.0], ["M9", 466.0, 764.0], ["M9", 466.0, 770.0], ["M9", 466.0, 776.0],
  ["M9", 466.0, 804.0], ["M9", 466.0, 810.0], ["M9", 466.0, 816.0], ["M9", 466.0, 844.0], ["M9", 466.0, 850.0], ["M9", 466.0, 856.0],
  ["M9", 466.0, 884.0], ["M9", 466.0, 890.0], ["M9", 466.0, 896.0], ["M9", 466.0, 924.0], ["M9", 466.0, 930.0], ["M9", 466.0, 936.0],
]
