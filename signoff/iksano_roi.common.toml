# Iksano-ROI sign-off settings shared by both grades
[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# SRAM simulation models, reporting their accesses to the bench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# Scan ports in shift
# In shift both clocks run at 10 ns and the scan ports get 4 ns.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The functional ports keep their functional budgets in shift
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "wgt_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 2.25]

# Core reset in each cycle of the swap's crossing to irq. Each run takes about
# 30 s, because every step needs a whole frame, so they stay out of the
# design's bench list, which gatesim repeats on both netlists.
[[extra_bench]]
top = "iksano_roi_tb"
files = ["tb/models/sram_probe_pkg.sv", "tb/iksano_roi_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_swap_reg_first", "+test=reset_swap_core_first"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own synchronizer in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_adapter.cross_req", "u_register_file.cross_ack"]
reason = "request and acknowledge of the four-phase register handshake between clk_reg and clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.irq_level"]
reason = "interrupt level from the core, synchronized into clk_reg ahead of the irq pin"

[[crossing]]
scheme = "qualified"
from = ["u_register_adapter.cross_wr", "u_register_adapter.cross_addr", "u_register_adapter.cross_wdata"]
reason = "command fields held from the request's rise until the acknowledge falls, captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.cross_rdata"]
reason = "read data held from the acknowledge's rise until the request falls, captured once the synchronized acknowledge is seen, and cleared by a core reset only after the adapter has blocked acknowledges, while the clk_reg period is at most 8 clk_core periods"

# Scan inserted by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after synthesis"
