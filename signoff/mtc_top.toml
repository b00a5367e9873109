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
  ["M9", 6.0, 24.0], ["M9", 6.0, 30.0], ["M9", 6.0, 36.0], ["M9", 6.0, 104.0], ["M9", 6.0, 110.0], ["M9", 6.0, 116.0],
  ["M9", 6.0, 184.0], ["M9", 6.0, 190.0], ["M9", 6.0, 196.0], ["M9", 6.0, 264.0], ["M9", 6.0, 270.0], ["M9", 6.0, 276.0],
  ["M9", 6.0, 344.0], ["M9", 6.0, 350.0], ["M9", 6.0, 356.0], ["M9", 6.0, 424.0], ["M9", 6.0, 430.0], ["M9", 6.0, 436.0],
  ["M9", 6.0, 504.0], ["M9", 6.0, 510.0], ["M9", 6.0, 516.0], ["M9", 6.0, 584.0], ["M9", 6.0, 590.0], ["M9", 6.0, 596.0],
  ["M9", 6.0, 664.0], ["M9", 6.0, 670.0], ["M9", 6.0, 676.0], ["M9", 6.0, 744.0], ["M9", 6.0, 750.0], ["M9", 6.0, 756.0],
  ["M9", 86.0, 24.0], ["M9", 86.0, 30.0], ["M9", 86.0, 36.0], ["M9", 86.0, 104.0], ["M9", 86.0, 110.0], ["M9", 86.0, 116.0],
  ["M9", 86.0, 184.0], ["M9", 86.0, 190.0], ["M9", 86.0, 196.0], ["M9", 86.0, 264.0], ["M9", 86.0, 270.0], ["M9", 86.0, 276.0],
  ["M9", 86.0, 344.0], ["M9", 86.0, 350.0], ["M9", 86.0, 356.0], ["M9", 86.0, 424.0], ["M9", 86.0, 430.0], ["M9", 86.0, 436.0],
  ["M9", 86.0, 504.0], ["M9", 86.0, 510.0], ["M9", 86.0, 516.0], ["M9", 86.0, 584.0], ["M9", 86.0, 590.0], ["M9", 86.0, 596.0],
  ["M9", 86.0, 664.0], ["M9", 86.0, 670.0], ["M9", 86.0, 676.0], ["M9", 86.0, 744.0], ["M9", 86.0, 750.0], ["M9", 86.0, 756.0],
  ["M9", 166.0, 24.0], ["M9", 166.0, 30.0], ["M9", 166.0, 36.0], ["M9", 166.0, 104.0], ["M9", 166.0, 110.0], ["M9", 166.0, 116.0],
  ["M9", 166.0, 184.0], ["M9", 166.0, 190.0], ["M9", 166.0, 196.0], ["M9", 166.0, 264.0], ["M9", 166.0, 270.0], ["M9", 166.0, 276.0],
  ["M9", 166.0, 344.0], ["M9", 166.0, 350.0], ["M9", 166.0, 356.0], ["M9", 166.0, 424.0], ["M9", 166.0, 430.0], ["M9", 166.0, 436.0],
  ["M9", 166.0, 504.0], ["M9", 166.0, 510.0], ["M9", 166.0, 516.0], ["M9", 166.0, 584.0], ["M9", 166.0, 590.0], ["M9", 166.0, 596.0],
  ["M9", 166.0, 664.0], ["M9", 166.0, 670.0], ["M9", 166.0, 676.0], ["M9", 166.0, 744.0], ["M9", 166.0, 750.0], ["M9", 166.0, 756.0],
  ["M9", 246.0, 24.0], ["M9", 246.0, 30.0], ["M9", 246.0, 36.0], ["M9", 246.0, 104.0], ["M9", 246.0, 110.0], ["M9", 246.0, 116.0],
  ["M9", 246.0, 184.0], ["M9", 246.0, 190.0], ["M9", 246.0, 196.0], ["M9", 246.0, 264.0], ["M9", 246.0, 270.0], ["M9", 246.0, 276.0],
  ["M9", 246.0, 344.0], ["M9", 246.0, 350.0], ["M9", 246.0, 356.0], ["M9", 246.0, 424.0], ["M9", 246.0, 430.0], ["M9", 246.0, 436.0],
  ["M9", 246.0, 504.0], ["M9", 246.0, 510.0], ["M9", 246.0, 516.0], ["M9", 246.0, 584.0], ["M9", 246.0, 590.0], ["M9", 246.0, 596.0],
  ["M9", 246.0, 664.0], ["M9", 246.0, 670.0], ["M9", 246.0, 676.0], ["M9", 246.0, 744.0], ["M9", 246.0, 750.0], ["M9", 246.0, 756.0],
  ["M9", 326.0, 24.0], ["M9", 326.0, 30.0], ["M9", 326.0, 36.0], ["M9", 326.0, 104.0], ["M9", 326.0, 110.0], ["M9", 326.0, 116.0],
  ["M9", 326.0, 184.0], ["M9", 326.0, 190.0], ["M9", 326.0, 196.0], ["M9", 326.0, 264.0], ["M9", 326.0, 270.0], ["M9", 326.0, 276.0],
  ["M9", 326.0, 344.0], ["M9", 326.0, 350.0], ["M9", 326.0, 356.0], ["M9", 326.0, 424.0], ["M9", 326.0, 430.0], ["M9", 326.0, 436.0],
  ["M9", 326.0, 504.0], ["M9", 326.0, 510.0], ["M9", 326.0, 516.0], ["M9", 326.0, 584.0], ["M9", 326.0, 590.0], ["M9", 326.0, 596.0],
  ["M9", 326.0, 664.0], ["M9", 326.0, 670.0], ["M9", 326.0, 676.0], ["M9", 326.0, 744.0], ["M9", 326.0, 750.0], ["M9", 326.0, 756.0],
  ["M9", 406.0, 24.0], ["M9", 406.0, 30.0], ["M9", 406.0, 36.0], ["M9", 406.0, 104.0], ["M9", 406.0, 110.0], ["M9", 406.0, 116.0],
  ["M9", 406.0, 184.0], ["M9", 406.0, 190.0], ["M9", 406.0, 196.0], ["M9", 406.0, 264.0], ["M9", 406.0, 270.0], ["M9", 406.0, 276.0],
  ["M9", 406.0, 344.0], ["M9", 406.0, 350.0], ["M9", 406.0, 356.0], ["M9", 406.0, 424.0], ["M9", 406.0, 430.0], ["M9", 406.0, 436.0],
  ["M9", 406.0, 504.0], ["M9", 406.0, 510.0], ["M9", 406.0, 516.0], ["M9", 406.0, 584.0], ["M9", 406.0, 590.0], ["M9", 406.0, 596.0],
  ["M9", 406.0, 664.0], ["M9", 406.0, 670.0], ["M9", 406.0, 676.0], ["M9", 406.0, 744.0], ["M9", 406.0, 750.0], ["M9", 406.0, 756.0],
  ["M9", 486.0, 24.0], ["M9", 486.0, 30.0], ["M9", 486.0, 36.0], ["M9", 486.0, 104.0], ["M9", 486.0, 110.0], ["M9", 486.0, 116.0],
  ["M9", 486.0, 184.0], ["M9", 486.0, 190.0], ["M9", 486.0, 196.0], ["M9", 486.0, 264.0], ["M9", 486.0, 270.0], ["M9", 486.0, 276.0],
  ["M9", 486.0, 344.0], ["M9", 486.0, 350.0], ["M9", 486.0, 356.0], ["M9", 486.0, 424.0], ["M9", 486.0, 430.0], ["M9", 486.0, 436.0],
  ["M9", 486.0, 504.0], ["M9", 486.0, 510.0], ["M9", 486.0, 516.0], ["M9", 486.0, 584.0], ["M9", 486.0, 590.0], ["M9", 486.0, 596.0],
  ["M9", 486.0, 664.0], ["M9", 486.0, 670.0], ["M9", 486.0, 676.0], ["M9", 486.0, 744.0], ["M9", 486.0, 750.0], ["M9", 486.0, 756.0],
]
sources.VSS = [
  ["M9", 26.0, 64.0], ["M9", 26.0, 70.0], ["M9", 26.0, 76.0], ["M9", 26.0, 144.0], ["M9", 26.0, 150.0], ["M9", 26.0, 156.0],
  ["M9", 26.0, 224.0], ["M9", 26.0, 230.0], ["M9", 26.0, 236.0], ["M9", 26.0, 304.0], ["M9", 26.0, 310.0], ["M9", 26.0, 316.0],
  ["M9", 26.0, 384.0], ["M9", 26.0, 390.0], ["M9", 26.0, 396.0], ["M9", 26.0, 464.0], ["M9", 26.0, 470.0], ["M9", 26.0, 476.0],
  ["M9", 26.0, 544.0], ["M9", 26.0, 550.0], ["M9", 26.0, 556.0], ["M9", 26.0, 624.0], ["M9", 26.0, 630.0], ["M9", 26.0, 636.0],
  ["M9", 26.0, 704.0], ["M9", 26.0, 710.0], ["M9", 26.0, 716.0], ["M9", 106.0, 64.0], ["M9", 106.0, 70.0], ["M9", 106.0, 76.0],
  ["M9", 106.0, 144.0], ["M9", 106.0, 150.0], ["M9", 106.0, 156.0], ["M9", 106.0, 224.0], ["M9", 106.0, 230.0], ["M9", 106.0, 236.0],
  ["M9", 106.0, 304.0], ["M9", 106.0, 310.0], ["M9", 106.0, 316.0], ["M9", 106.0, 384.0], ["M9", 106.0, 390.0], ["M9", 106.0, 396.0],
  ["M9", 106.0, 464.0], ["M9", 106.0, 470.0], ["M9", 106.0, 476.0], ["M9", 106.0, 544.0], ["M9", 106.0, 550.0], ["M9", 106.0, 556.0],
  ["M9", 106.0, 624.0], ["M9", 106.0, 630.0], ["M9", 106.0, 636.0], ["M9", 106.0, 704.0], ["M9", 106.0, 710.0], ["M9", 106.0, 716.0],
  ["M9", 186.0, 64.0], ["M9", 186.0, 70.0], ["M9", 186.0, 76.0], ["M9", 186.0, 144.0], ["M9", 186.0, 150.0], ["M9", 186.0, 156.0],
  ["M9", 186.0, 224.0], ["M9", 186.0, 230.0], ["M9", 186.0, 236.0], ["M9", 186.0, 304.0], ["M9", 186.0, 310.0], ["M9", 186.0, 316.0],
  ["M9", 186.0, 384.0], ["M9", 186.0, 390.0], ["M9", 186.0, 396.0], ["M9", 186.0, 464.0], ["M9", 186.0, 470.0], ["M9", 186.0, 476.0],
  ["M9", 186.0, 544.0], ["M9", 186.0, 550.0], ["M9", 186.0, 556.0], ["M9", 186.0, 624.0], ["M9", 186.0, 630.0], ["M9", 186.0, 636.0],
  ["M9", 186.0, 704.0], ["M9", 186.0, 710.0], ["M9", 186.0, 716.0], ["M9", 266.0, 64.0], ["M9", 266.0, 70.0], ["M9", 266.0, 76.0],
  ["M9", 266.0, 144.0], ["M9", 266.0, 150.0], ["M9", 266.0, 156.0], ["M9", 266.0, 224.0], ["M9", 266.0, 230.0], ["M9", 266.0, 236.0],
  ["M9", 266.0, 304.0], ["M9", 266.0, 310.0], ["M9", 266.0, 316.0], ["M9", 266.0, 384.0], ["M9", 266.0, 390.0], ["M9", 266.0, 396.0],
  ["M9", 266.0, 464.0], ["M9", 266.0, 470.0], ["M9", 266.0, 476.0], ["M9", 266.0, 544.0], ["M9", 266.0, 550.0], ["M9", 266.0, 556.0],
  ["M9", 266.0, 624.0], ["M9", 266.0, 630.0], ["M9", 266.0, 636.0], ["M9", 266.0, 704.0], ["M9", 266.0, 710.0], ["M9", 266.0, 716.0],
  ["M9", 346.0, 64.0], ["M9", 346.0, 70.0], ["M9", 346.0, 76.0], ["M9", 346.0, 144.0], ["M9", 346.0, 150.0], ["M9", 346.0, 156.0],
  ["M9", 346.0, 224.0], ["M9", 346.0, 230.0], ["M9", 346.0, 236.0], ["M9", 346.0, 304.0], ["M9", 346.0, 310.0], ["M9", 346.0, 316.0],
  ["M9", 346.0, 384.0], ["M9", 346.0, 390.0], ["M9", 346.0, 396.0], ["M9", 346.0, 464.0], ["M9", 346.0, 470.0], ["M9", 346.0, 476.0],
  ["M9", 346.0, 544.0], ["M9", 346.0, 550.0], ["M9", 346.0, 556.0], ["M9", 346.0, 624.0], ["M9", 346.0, 630.0], ["M9", 346.0, 636.0],
  ["M9", 346.0, 704.0], ["M9", 346.0, 710.0], ["M9", 346.0, 716.0], ["M9", 426.0, 64.0], ["M9", 426.0, 70.0], ["M9", 426.0, 76.0],
  ["M9", 426.0, 144.0], ["M9", 426.0, 150.0], ["M9", 426.0, 156.0], ["M9", 426.0, 224.0], ["M9", 426.0, 230.0], ["M9", 426.0, 236.0],
  ["M9", 426.0, 304.0], ["M9", 426.0, 310.0], ["M9", 426.0, 316.0], ["M9", 426.0, 384.0], ["M9", 426.0, 390.0], ["M9", 426.0, 396.0],
  ["M9", 426.0, 464.0], ["M9", 426.0, 470.0], ["M9", 426.0, 476.0], ["M9", 426.0, 544.0], ["M9", 426.0, 550.0], ["M9", 426.0, 556.0],
  ["M9", 426.0, 624.0], ["M9", 426.0, 630.0], ["M9", 426.0, 636.0], ["M9", 426.0, 704.0], ["M9", 426.0, 710.0], ["M9", 426.0, 716.0],
  ["M9", 506.0, 64.0], ["M9", 506.0, 70.0], ["M9", 506.0, 76.0], ["M9", 506.0, 144.0], ["M9", 506.0, 150.0], ["M9", 506.0, 156.0],
  ["M9", 506.0, 224.0], ["M9", 506.0, 230.0], ["M9", 506.0, 236.0], ["M9", 506.0, 304.0], ["M9", 506.0, 310.0], ["M9", 506.0, 316.0],
  ["M9", 506.0, 384.0], ["M9", 506.0, 390.0], ["M9", 506.0, 396.0], ["M9", 506.0, 464.0], ["M9", 506.0, 470.0], ["M9", 506.0, 476.0],
  ["M9", 506.0, 544.0], ["M9", 506.0, 550.0], ["M9", 506.0, 556.0], ["M9", 506.0, 624.0], ["M9", 506.0, 630.0], ["M9", 506.0, 636.0],
  ["M9", 506.0, 704.0], ["M9", 506.0, 710.0], ["M9", 506.0, 716.0],
]
