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
  ["M9", 26.0, 24.0], ["M9", 26.0, 30.0], ["M9", 26.0, 36.0], ["M9", 26.0, 64.0], ["M9", 26.0, 70.0], ["M9", 26.0, 76.0],
  ["M9", 26.0, 104.0], ["M9", 26.0, 110.0], ["M9", 26.0, 116.0], ["M9", 26.0, 144.0], ["M9", 26.0, 150.0], ["M9", 26.0, 156.0],
  ["M9", 26.0, 184.0], ["M9", 26.0, 190.0], ["M9", 26.0, 196.0], ["M9", 26.0, 224.0], ["M9", 26.0, 230.0], ["M9", 26.0, 236.0],
  ["M9", 26.0, 264.0], ["M9", 26.0, 270.0], ["M9", 26.0, 276.0], ["M9", 26.0, 304.0], ["M9", 26.0, 310.0], ["M9", 26.0, 316.0],
  ["M9", 26.0, 344.0], ["M9", 26.0, 350.0], ["M9", 26.0, 356.0], ["M9", 26.0, 384.0], ["M9", 26.0, 390.0], ["M9", 26.0, 396.0],
  ["M9", 26.0, 424.0], ["M9", 26.0, 430.0], ["M9", 26.0, 436.0], ["M9", 26.0, 464.0], ["M9", 26.0, 470.0], ["M9", 26.0, 476.0],
  ["M9", 26.0, 504.0], ["M9", 26.0, 510.0], ["M9", 26.0, 516.0], ["M9", 26.0, 544.0], ["M9", 26.0, 550.0], ["M9", 26.0, 556.0],
  ["M9", 26.0, 584.0], ["M9", 26.0, 590.0], ["M9", 26.0, 596.0], ["M9", 26.0, 624.0], ["M9", 26.0, 630.0], ["M9", 26.0, 636.0],
  ["M9", 26.0, 664.0], ["M9", 26.0, 670.0], ["M9", 26.0, 676.0], ["M9", 26.0, 704.0], ["M9", 26.0, 710.0], ["M9", 26.0, 716.0],
  ["M9", 26.0, 744.0], ["M9", 26.0, 750.0], ["M9", 26.0, 756.0], ["M9", 26.0, 784.0], ["M9", 26.0, 790.0], ["M9", 26.0, 796.0],
  ["M9", 26.0, 824.0], ["M9", 26.0, 830.0], ["M9", 26.0, 836.0], ["M9", 26.0, 864.0], ["M9", 26.0, 870.0], ["M9", 26.0, 876.0],
  ["M9", 26.0, 904.0], ["M9", 26.0, 910.0], ["M9", 26.0, 916.0], ["M9", 66.0, 24.0], ["M9", 66.0, 30.0], ["M9", 66.0, 36.0],
  ["M9", 66.0, 64.0], ["M9", 66.0, 70.0], ["M9", 66.0, 76.0], ["M9", 66.0, 104.0], ["M9", 66.0, 110.0], ["M9", 66.0, 116.0],
  ["M9", 66.0, 144.0], ["M9", 66.0, 150.0], ["M9", 66.0, 156.0], ["M9", 66.0, 184.0], ["M9", 66.0, 190.0], ["M9", 66.0, 196.0],
  ["M9", 66.0, 224.0], ["M9", 66.0, 230.0], ["M9", 66.0, 236.0], ["M9", 66.0, 264.0], ["M9", 66.0, 270.0], ["M9", 66.0, 276.0],
  ["M9", 66.0, 304.0], ["M9", 66.0, 310.0], ["M9", 66.0, 316.0], ["M9", 66.0, 344.0], ["M9", 66.0, 350.0], ["M9", 66.0, 356.0],
  ["M9", 66.0, 384.0], ["M9", 66.0, 390.0], ["M9", 66.0, 396.0], ["M9", 66.0, 424.0], ["M9", 66.0, 430.0], ["M9", 66.0, 436.0],
  ["M9", 66.0, 464.0], ["M9", 66.0, 470.0], ["M9", 66.0, 476.0], ["M9", 66.0, 504.0], ["M9", 66.0, 510.0], ["M9", 66.0, 516.0],
  ["M9", 66.0, 544.0], ["M9", 66.0, 550.0], ["M9", 66.0, 556.0], ["M9", 66.0, 584.0], ["M9", 66.0, 590.0], ["M9", 66.0, 596.0],
  ["M9", 66.0, 624.0], ["M9", 66.0, 630.0], ["M9", 66.0, 636.0], ["M9", 66.0, 664.0], ["M9", 66.0, 670.0], ["M9", 66.0, 676.0],
  ["M9", 66.0, 704.0], ["M9", 66.0, 710.0], ["M9", 66.0, 716.0], ["M9", 66.0, 744.0], ["M9", 66.0, 750.0], ["M9", 66.0, 756.0],
  ["M9", 66.0, 784.0], ["M9", 66.0, 790.0], ["M9", 66.0, 796.0], ["M9", 66.0, 824.0], ["M9", 66.0, 830.0], ["M9", 66.0, 836.0],
  ["M9", 66.0, 864.0], ["M9", 66.0, 870.0], ["M9", 66.0, 876.0], ["M9", 66.0, 904.0], ["M9", 66.0, 910.0], ["M9", 66.0, 916.0],
  ["M9", 106.0, 24.0], ["M9", 106.0, 30.0], ["M9", 106.0, 36.0], ["M9", 106.0, 64.0], ["M9", 106.0, 70.0], ["M9", 106.0, 76.0],
  ["M9", 106.0, 104.0], ["M9", 106.0, 110.0], ["M9", 106.0, 116.0], ["M9", 106.0, 144.0], ["M9", 106.0, 150.0], ["M9", 106.0, 156.0],
  ["M9", 106.0, 184.0], ["M9", 106.0, 190.0], ["M9", 106.0, 196.0], ["M9", 106.0, 224.0], ["M9", 106.0, 230.0], ["M9", 106.0, 236.0],
  ["M9", 106.0, 264.0], ["M9", 106.0, 270.0], ["M9", 106.0, 276.0], ["M9", 106.0, 304.0], ["M9", 106.0, 310.0], ["M9", 106.0, 316.0],
  ["M9", 106.0, 344.0], ["M9", 106.0, 350.0], ["M9", 106.0, 356.0], ["M9", 106.0, 384.0], ["M9", 106.0, 390.0], ["M9", 106.0, 396.0],
  ["M9", 106.0, 424.0], ["M9", 106.0, 430.0], ["M9", 106.0, 436.0], ["M9", 106.0, 464.0], ["M9", 106.0, 470.0], ["M9", 106.0, 476.0],
  ["M9", 106.0, 504.0], ["M9", 106.0, 510.0], ["M9", 106.0, 516.0], ["M9", 106.0, 544.0], ["M9", 106.0, 550.0], ["M9", 106.0, 556.0],
  ["M9", 106.0, 584.0], ["M9", 106.0, 590.0], ["M9", 106.0, 596.0], ["M9", 106.0, 624.0], ["M9", 106.0, 630.0], ["M9", 106.0, 636.0],
  ["M9", 106.0, 664.0], ["M9", 106.0, 670.0], ["M9", 106.0, 676.0], ["M9", 106.0, 704.0], ["M9", 106.0, 710.0], ["M9", 106.0, 716.0],
  ["M9", 106.0, 744.0], ["M9", 106.0, 750.0], ["M9", 106.0, 756.0], ["M9", 106.0, 784.0], ["M9", 106.0, 790.0], ["M9", 106.0, 796.0],
  ["M9", 106.0, 824.0], ["M9", 106.0, 830.0], ["M9", 106.0, 836.0], ["M9", 106.0, 864.0], ["M9", 106.0, 870.0], ["M9", 106.0, 876.0],
  ["M9", 106.0, 904.0], ["M9", 106.0, 910.0], ["M9", 106.0, 916.0], ["M9", 146.0, 24.0], ["M9", 146.0, 30.0], ["M9", 146.0, 36.0],
  ["M9", 146.0, 64.0], ["M9", 146.0, 70.0], ["M9", 146.0, 76.0], ["M9", 146.0, 104.0], ["M9", 146.0, 110.0], ["M9", 146.0, 116.0],
  ["M9", 146.0, 144.0], ["M9", 146.0, 150.0], ["M9", 146.0, 156.0], ["M9", 146.0, 184.0], ["M9", 146.0, 190.0], ["M9", 146.0, 196.0],
  ["M9", 146.0, 224.0], ["M9", 146.0, 230.0], ["M9", 146.0, 236.0], ["M9", 146.0, 264.0], ["M9", 146.0, 270.0], ["M9", 146.0, 276.0],
  ["M9", 146.0, 304.0], ["M9", 146.0, 310.0], ["M9", 146.0, 316.0], ["M9", 146.0, 344.0], ["M9", 146.0, 350.0], ["M9", 146.0, 356.0],
  ["M9", 146.0, 384.0], ["M9", 146.0, 390.0], ["M9", 146.0, 396.0], ["M9", 146.0, 424.0], ["M9", 146.0, 430.0], ["M9", 146.0, 436.0],
  ["M9", 146.0, 464.0], ["M9", 146.0, 470.0], ["M9", 146.0, 476.0], ["M9", 146.0, 504.0], ["M9", 146.0, 510.0], ["M9", 146.0, 516.0],
  ["M9", 146.0, 544.0], ["M9", 146.0, 550.0], ["M9", 146.0, 556.0], ["M9", 146.0, 584.0], ["M9", 146.0, 590.0], ["M9", 146.0, 596.0],
  ["M9", 146.0, 624.0], ["M9", 146.0, 630.0], ["M9", 146.0, 636.0], ["M9", 146.0, 664.0], ["M9", 146.0, 670.0], ["M9", 146.0, 676.0],
  ["M9", 146.0, 704.0], ["M9", 146.0, 710.0], ["M9", 146.0, 716.0], ["M9", 146.0, 744.0], ["M9", 146.0, 750.0], ["M9", 146.0, 756.0],
  ["M9", 146.0, 784.0], ["M9", 146.0, 790.0], ["M9", 146.0, 796.0], ["M9", 146.0, 824.0], ["M9", 146.0, 830.0], ["M9", 146.0, 836.0],
  ["M9", 146.0, 864.0], ["M9", 146.0, 870.0], ["M9", 146.0, 876.0], ["M9", 146.0, 904.0], ["M9", 146.0, 910.0], ["M9", 146.0, 916.0],
  ["M9", 186.0, 24.0], ["M9", 186.0, 30.0], ["M9", 186.0, 36.0], ["M9", 186.0, 64.0], ["M9", 186.0, 70.0], ["M9", 186.0, 76.0],
  ["M9", 186.0, 104.0], ["M9", 186.0, 110.0], ["M9", 186.0, 116.0], ["M9", 186.0, 144.0], ["M9", 186.0, 150.0], ["M9", 186.0, 156.0],
  ["M9", 186.0, 184.0], ["M9", 186.0, 190.0], ["M9", 186.0, 196.0], ["M9", 186.0, 224.0], ["M9", 186.0, 230.0], ["M9", 186.0, 236.0],
  ["M9", 186.0, 264.0], ["M9", 186.0, 270.0], ["M9", 186.0, 276.0], ["M9", 186.0, 304.0], ["M9", 186.0, 310.0], ["M9", 186.0, 316.0],
  ["M9", 186.0, 344.0], ["M9", 186.0, 350.0], ["M9", 186.0, 356.0], ["M9", 186.0, 384.0], ["M9", 186.0, 390.0], ["M9", 186.0, 396.0],
  ["M9", 186.0, 424.0], ["M9", 186.0, 430.0], ["M9", 186.0, 436.0], ["M9", 186.0, 464.0], ["M9", 186.0, 470.0], ["M9", 186.0, 476.0],
  ["M9", 186.0, 504.0], ["M9", 186.0, 510.0], ["M9", 186.0, 516.0], ["M9", 186.0, 544.0], ["M9", 186.0, 550.0], ["M9", 186.0, 556.0],
  ["M9", 186.0, 584.0], ["M9", 186.0, 590.0], ["M9", 186.0, 596.0], ["M9", 186.0, 624.0], ["M9", 186.0, 630.0], ["M9", 186.0, 636.0],
  ["M9", 186.0, 664.0], ["M9", 186.0, 670.0], ["M9", 186.0, 676.0], ["M9", 186.0, 704.0], ["M9", 186.0, 710.0], ["M9", 186.0, 716.0],
  ["M9", 186.0, 744.0], ["M9", 186.0, 750.0], ["M9", 186.0, 756.0], ["M9", 186.0, 784.0], ["M9", 186.0, 790.0], ["M9", 186.0, 796.0],
  ["M9", 186.0, 824.0], ["M9", 186.0, 830.0], ["M9", 186.0, 836.0], ["M9", 186.0, 864.0], ["M9", 186.0, 870.0], ["M9", 186.0, 876.0],
  ["M9", 186.0, 904.0], ["M9", 186.0, 910.0], ["M9", 186.0, 916.0], ["M9", 226.0, 24.0], ["M9", 226.0, 30.0], ["M9", 226.0, 36.0],
  ["M9", 226.0, 64.0], ["M9", 226.0, 70.0], ["M9", 226.0, 76.0], ["M9", 226.0, 104.0], ["M9", 226.0, 110.0], ["M9", 226.0, 116.0],
  ["M9", 226.0, 144.0], ["M9", 226.0, 150.0], ["M9", 226.0, 156.0], ["M9", 226.0, 184.0], ["M9", 226.0, 190.0], ["M9", 226.0, 196.0],
  ["M9", 226.0, 224.0], ["M9", 226.0, 230.0], ["M9", 226.0, 236.0], ["M9", 226.0, 264.0], ["M9", 226.0, 270.0], ["M9", 226.0, 276.0],
  ["M9", 226.0, 304.0], ["M9", 226.0, 310.0], ["M9", 226.0, 316.0], ["M9", 226.0, 344.0], ["M9", 226.0, 350.0], ["M9", 226.0, 356.0],
  ["M9", 226.0, 384.0], ["M9", 226.0, 390.0], ["M9", 226.0, 396.0], ["M9", 226.0, 424.0], ["M9", 226.0, 430.0], ["M9", 226.0, 436.0],
  ["M9", 226.0, 464.0], ["M9", 226.0, 470.0], ["M9", 226.0, 476.0], ["M9", 226.0, 504.0], ["M9", 226.0, 510.0], ["M9", 226.0, 516.0],
  ["M9", 226.0, 544.0], ["M9", 226.0, 550.0], ["M9", 226.0, 556.0], ["M9", 226.0, 584.0], ["M9", 226.0, 590.0], ["M9", 226.0, 596.0],
  ["M9", 226.0, 624.0], ["M9", 226.0, 630.0], ["M9", 226.0, 636.0], ["M9", 226.0, 664.0], ["M9", 226.0, 670.0], ["M9", 226.0, 676.0],
  ["M9", 226.0, 704.0], ["M9", 226.0, 710.0], ["M9", 226.0, 716.0], ["M9", 226.0, 744.0], ["M9", 226.0, 750.0], ["M9", 226.0, 756.0],
  ["M9", 226.0, 784.0], ["M9", 226.0, 790.0], ["M9", 226.0, 796.0], ["M9", 226.0, 824.0], ["M9", 226.0, 830.0], ["M9", 226.0, 836.0],
  ["M9", 226.0, 864.0], ["M9", 226.0, 870.0], ["M9", 226.0, 876.0], ["M9", 226.0, 904.0], ["M9", 226.0, 910.0], ["M9", 226.0, 916.0],
  ["M9", 266.0, 24.0], ["M9", 266.0, 30.0], ["M9", 266.0, 36.0], ["M9", 266.0, 64.0], ["M9", 266.0, 70.0], ["M9", 266.0, 76.0],
  ["M9", 266.0, 104.0], ["M9", 266.0, 110.0], ["M9", 266.0, 116.0], ["M9", 266.0, 144.0], ["M9", 266.0, 150.0], ["M9", 266.0, 156.0],
  ["M9", 266.0, 184.0], ["M9", 266.0, 190.0], ["M9", 266.0, 196.0], ["M9", 266.0, 224.0], ["M9", 266.0, 230.0], ["M9", 266.0, 236.0],
  ["M9", 266.0, 264.0], ["M9", 266.0, 270.0], ["M9", 266.0, 276.0], ["M9", 266.0, 304.0], ["M9", 266.0, 310.0], ["M9", 266.0, 316.0],
  ["M9", 266.0, 344.0], ["M9", 266.0, 350.0], ["M9", 266.0, 356.0], ["M9", 266.0, 384.0], ["M9", 266.0, 390.0], ["M9", 266.0, 396.0],
  ["M9", 266.0, 424.0], ["M9", 266.0, 430.0], ["M9", 266.0, 436.0], ["M9", 266.0, 464.0], ["M9", 266.0, 470.0], ["M9", 266.0, 476.0],
  ["M9", 266.0, 504.0], ["M9", 266.0, 510.0], ["M9", 266.0, 516.0], ["M9", 266.0, 544.0], ["M9", 266.0, 550.0], ["M9", 266.0, 556.0],
  ["M9", 266.0, 584.0], ["M9", 266.0, 590.0], ["M9", 266.0, 596.0], ["M9", 266.0, 624.0], ["M9", 266.0, 630.0], ["M9", 266.0, 636.0],
  ["M9", 266.0, 664.0], ["M9", 266.0, 670.0], ["M9", 266.0, 676.0], ["M9", 266.0, 704.0], ["M9", 266.0, 710.0], ["M9", 266.0, 716.0],
  ["M9", 266.0, 744.0], ["M9", 266.0, 750.0], ["M9", 266.0, 756.0], ["M9", 266.0, 784.0], ["M9", 266.0, 790.0], ["M9", 266.0, 796.0],
  ["M9", 266.0, 824.0], ["M9", 266.0, 830.0], ["M9", 266.0, 836.0], ["M9", 266.0, 864.0], ["M9", 266.0, 870.0], ["M9", 266.0, 876.0],
  ["M9", 266.0, 904.0], ["M9", 266.0, 910.0], ["M9", 266.0, 916.0], ["M9", 306.0, 24.0], ["M9", 306.0, 30.0], ["M9", 306.0, 36.0],
  ["M9", 306.0, 64.0], ["M9", 306.0, 70.0], ["M9", 306.0, 76.0], ["M9", 306.0, 104.0], ["M9", 306.0, 110.0], ["M9", 306.0, 116.0],
  ["M9", 306.0, 144.0], ["M9", 306.0, 150.0], ["M9", 306.0, 156.0], ["M9", 306.0, 184.0], ["M9", 306.0, 190.0], ["M9", 306.0, 196.0],
  ["M9", 306.0, 224.0], ["M9", 306.0, 230.0], ["M9", 306.0, 236.0], ["M9", 306.0, 264.0], ["M9", 306.0, 270.0], ["M9", 306.0, 276.0],
  ["M9", 306.0, 304.0], ["M9", 306.0, 310.0], ["M9", 306.0, 316.0], ["M9", 306.0, 344.0], ["M9", 306.0, 350.0], ["M9", 306.0, 356.0],
  ["M9", 306.0, 384.0], ["M9", 306.0, 390.0], ["M9", 306.0, 396.0], ["M9", 306.0, 424.0], ["M9", 306.0, 430.0], ["M9", 306.0, 436.0],
  ["M9", 306.0, 464.0], ["M9", 306.0, 470.0], ["M9", 306.0, 476.0], ["M9", 306.0, 504.0], ["M9", 306.0, 510.0], ["M9", 306.0, 516.0],
  ["M9", 306.0, 544.0], ["M9", 306.0, 550.0], ["M9", 306.0, 556.0], ["M9", 306.0, 584.0], ["M9", 306.0, 590.0], ["M9", 306.0, 596.0],
  ["M9", 306.0, 624.0], ["M9", 306.0, 630.0], ["M9", 306.0, 636.0], ["M9", 306.0, 664.0], ["M9", 306.0, 670.0], ["M9", 306.0, 676.0],
  ["M9", 306.0, 704.0], ["M9", 306.0, 710.0], ["M9", 306.0, 716.0], ["M9", 306.0, 744.0], ["M9", 306.0, 750.0], ["M9", 306.0, 756.0],
  ["M9", 306.0, 784.0], ["M9", 306.0, 790.0], ["M9", 306.0, 796.0], ["M9", 306.0, 824.0], ["M9", 306.0, 830.0], ["M9", 306.0, 836.0],
  ["M9", 306.0, 864.0], ["M9", 306.0, 870.0], ["M9", 306.0, 876.0], ["M9", 306.0, 904.0], ["M9", 306.0, 910.0], ["M9", 306.0, 916.0],
  ["M9", 346.0, 24.0], ["M9", 346.0, 30.0], ["M9", 346.0, 36.0], ["M9", 346.0, 64.0], ["M9", 346.0, 70.0], ["M9", 346.0, 76.0],
  ["M9", 346.0, 104.0], ["M9", 346.0, 110.0], ["M9", 346.0, 116.0], ["M9", 346.0, 144.0], ["M9", 346.0, 150.0], ["M9", 346.0, 156.0],
  ["M9", 346.0, 184.0], ["M9", 346.0, 190.0], ["M9", 346.0, 196.0], ["M9", 346.0, 224.0], ["M9", 346.0, 230.0], ["M9", 346.0, 236.0],
  ["M9", 346.0, 264.0], ["M9", 346.0, 270.0], ["M9", 346.0, 276.0], ["M9", 346.0, 304.0], ["M9", 346.0, 310.0], ["M9", 346.0, 316.0],
  ["M9", 346.0, 344.0], ["M9", 346.0, 350.0], ["M9", 346.0, 356.0], ["M9", 346.0, 384.0], ["M9", 346.0, 390.0], ["M9", 346.0, 396.0],
  ["M9", 346.0, 424.0], ["M9", 346.0, 430.0], ["M9", 346.0, 436.0], ["M9", 346.0, 464.0], ["M9", 346.0, 470.0], ["M9", 346.0, 476.0],
  ["M9", 346.0, 504.0], ["M9", 346.0, 510.0], ["M9", 346.0, 516.0], ["M9", 346.0, 544.0], ["M9", 346.0, 550.0], ["M9", 346.0, 556.0],
  ["M9", 346.0, 584.0], ["M9", 346.0, 590.0], ["M9", 346.0, 596.0], ["M9", 346.0, 624.0], ["M9", 346.0, 630.0], ["M9", 346.0, 636.0],
  ["M9", 346.0, 664.0], ["M9", 346.0, 670.0], ["M9", 346.0, 676.0], ["M9", 346.0, 704.0], ["M9", 346.0, 710.0], ["M9", 346.0, 716.0],
  ["M9", 346.0, 744.0], ["M9", 346.0, 750.0], ["M9", 346.0, 756.0], ["M9", 346.0, 784.0], ["M9", 346.0, 790.0], ["M9", 346.0, 796.0],
  ["M9", 346.0, 824.0], ["M9", 346.0, 830.0], ["M9", 346.0, 836.0], ["M9", 346.0, 864.0], ["M9", 346.0, 870.0], ["M9", 346.0, 876.0],
  ["M9", 346.0, 904.0], ["M9", 346.0, 910.0], ["M9", 346.0, 916.0], ["M9", 386.0, 24.0], ["M9", 386.0, 30.0], ["M9", 386.0, 36.0],
  ["M9", 386.0, 64.0], ["M9", 386.0, 70.0], ["M9", 386.0, 76.0], ["M9", 386.0, 104.0], ["M9", 386.0, 110.0], ["M9", 386.0, 116.0],
  ["M9", 386.0, 144.0], ["M9", 386.0, 150.0], ["M9", 386.0, 156.0], ["M9", 386.0, 184.0], ["M9", 386.0, 190.0], ["M9", 386.0, 196.0],
  ["M9", 386.0, 224.0], ["M9", 386.0, 230.0], ["M9", 386.0, 236.0], ["M9", 386.0, 264.0], ["M9", 386.0, 270.0], ["M9", 386.0, 276.0],
  ["M9", 386.0, 304.0], ["M9", 386.0, 310.0], ["M9", 386.0, 316.0], ["M9", 386.0, 344.0], ["M9", 386.0, 350.0], ["M9", 386.0, 356.0],
  ["M9", 386.0, 384.0], ["M9", 386.0, 390.0], ["M9", 386.0, 396.0], ["M9", 386.0, 424.0], ["M9", 386.0, 430.0], ["M9", 386.0, 436.0],
  ["M9", 386.0, 464.0], ["M9", 386.0, 470.0], ["M9", 386.0, 476.0], ["M9", 386.0, 504.0], ["M9", 386.0, 510.0], ["M9", 386.0, 516.0],
  ["M9", 386.0, 544.0], ["M9", 386.0, 550.0], ["M9", 386.0, 556.0], ["M9", 386.0, 584.0], ["M9", 386.0, 590.0], ["M9", 386.0, 596.0],
  ["M9", 386.0, 624.0], ["M9", 386.0, 630.0], ["M9", 386.0, 636.0], ["M9", 386.0, 664.0], ["M9", 386.0, 670.0], ["M9", 386.0, 676.0],
  ["M9", 386.0, 704.0], ["M9", 386.0, 710.0], ["M9", 386.0, 716.0], ["M9", 386.0, 744.0], ["M9", 386.0, 750.0], ["M9", 386.0, 756.0],
  ["M9", 386.0, 784.0], ["M9", 386.0, 790.0], ["M9", 386.0, 796.0], ["M9", 386.0, 824.0], ["M9", 386.0, 830.0], ["M9", 386.0, 836.0],
  ["M9", 386.0, 864.0], ["M9", 386.0, 870.0], ["M9", 386.0, 876.0], ["M9", 386.0, 904.0], ["M9", 386.0, 910.0], ["M9", 386.0, 916.0],
  ["M9", 426.0, 24.0], ["M9", 426.0, 30.0], ["M9", 426.0, 36.0], ["M9", 426.0, 64.0], ["M9", 426.0, 70.0], ["M9", 426.0, 76.0],
  ["M9", 426.0, 104.0], ["M9", 426.0, 110.0], ["M9", 426.0, 116.0], ["M9", 426.0, 144.0], ["M9", 426.0, 150.0], ["M9", 426.0, 156.0],
  ["M9", 426.0, 184.0], ["M9", 426.0, 190.0], ["M9", 426.0, 196.0], ["M9", 426.0, 224.0], ["M9", 426.0, 230.0], ["M9", 426.0, 236.0],
  ["M9", 426.0, 264.0], ["M9", 426.0, 270.0], ["M9", 426.0, 276.0], ["M9", 426.0, 304.0], ["M9", 426.0, 310.0], ["M9", 426.0, 316.0],
  ["M9", 426.0, 344.0], ["M9", 426.0, 350.0], ["M9", 426.0, 356.0], ["M9", 426.0, 384.0], ["M9", 426.0, 390.0], ["M9", 426.0, 396.0],
  ["M9", 426.0, 424.0], ["M9", 426.0, 430.0], ["M9", 426.0, 436.0], ["M9", 426.0, 464.0], ["M9", 426.0, 470.0], ["M9", 426.0, 476.0],
  ["M9", 426.0, 504.0], ["M9", 426.0, 510.0], ["M9", 426.0, 516.0], ["M9", 426.0, 544.0], ["M9", 426.0, 550.0], ["M9", 426.0, 556.0],
  ["M9", 426.0, 584.0], ["M9", 426.0, 590.0], ["M9", 426.0, 596.0], ["M9", 426.0, 624.0], ["M9", 426.0, 630.0], ["M9", 426.0, 636.0],
  ["M9", 426.0, 664.0], ["M9", 426.0, 670.0], ["M9", 426.0, 676.0], ["M9", 426.0, 704.0], ["M9", 426.0, 710.0], ["M9", 426.0, 716.0],
  ["M9", 426.0, 744.0], ["M9", 426.0, 750.0], ["M9", 426.0, 756.0], ["M9", 426.0, 784.0], ["M9", 426.0, 790.0], ["M9", 426.0, 796.0],
  ["M9", 426.0, 824.0], ["M9", 426.0, 830.0], ["M9", 426.0, 836.0], ["M9", 426.0, 864.0], ["M9", 426.0, 870.0], ["M9", 426.0, 876.0],
  ["M9", 426.0, 904.0], ["M9", 426.0, 910.0], ["M9", 426.0, 916.0], ["M9", 466.0, 24.0], ["M9", 466.0, 30.0], ["M9", 466.0, 36.0],
  ["M9", 466.0, 64.0], ["M9", 466.0, 70.0], ["M9", 466.0, 76.0], ["M9", 466.0, 104.0], ["M9", 466.0, 110.0], ["M9", 466.0, 116.0],
  ["M9", 466.0, 144.0], ["M9", 466.0, 150.0], ["M9", 466.0, 156.0], ["M9", 466.0, 184.0], ["M9", 466.0, 190.0], ["M9", 466.0, 196.0],
  ["M9", 466.0, 224.0], ["M9", 466.0, 230.0], ["M9", 466.0, 236.0], ["M9", 466.0, 264.0], ["M9", 466.0, 270.0], ["M9", 466.0, 276.0],
  ["M9", 466.0, 304.0], ["M9", 466.0, 310.0], ["M9", 466.0, 316.0], ["M9", 466.0, 344.0], ["M9", 466.0, 350.0], ["M9", 466.0, 356.0],
  ["M9", 466.0, 384.0], ["M9", 466.0, 390.0], ["M9", 466.0, 396.0], ["M9", 466.0, 424.0], ["M9", 466.0, 430.0], ["M9", 466.0, 436.0],
  ["M9", 466.0, 464.0], ["M9", 466.0, 470.0], ["M9", 466.0, 476.0], ["M9", 466.0, 504.0], ["M9", 466.0, 510.0], ["M9", 466.0, 516.0],
  ["M9", 466.0, 544.0], ["M9", 466.0, 550.0], ["M9", 466.0, 556.0], ["M9", 466.0, 584.0], ["M9", 466.0, 590.0], ["M9", 466.0, 596.0],
  ["M9", 466.0, 624.0], ["M9", 466.0, 630.0], ["M9", 466.0, 636.0], ["M9", 466.0, 664.0], ["M9", 466.0, 670.0], ["M9", 466.0, 676.0],
  ["M9", 466.0, 704.0], ["M9", 466.0, 710.0], ["M9", 466.0, 716.0], ["M9", 466.0, 744.0], ["M9", 466.0, 750.0], ["M9", 466.0, 756.0],
  ["M9", 466.0, 784.0], ["M9", 466.0, 790.0], ["M9", 466.0, 796.0], ["M9", 466.0, 824.0], ["M9", 466.0, 830.0], ["M9", 466.0, 836.0],
  ["M9", 466.0, 864.0], ["M9", 466.0, 870.0], ["M9", 466.0, 876.0], ["M9", 466.0, 904.0], ["M9", 466.0, 910.0], ["M9", 466.0, 916.0],
]
