include = "signoff/wfvbc.limits.toml"
design = "designs/wfvbc.json"

# The bank's hand-off views. CI points this at views of the placed bank.
[vars]
bank_views = "build/wfvbc_bank/views"

[files]
synth = "build/wfvbc/1_synth.v"
odb = "build/wfvbc/6_final.odb"
gds = "build/wfvbc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wfvbc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfvbc.shift.sdc"]

# PORT BUDGETS BEYOND THE LIMITS
# Shift keeps the functional budgets on the data ports, and the scan ports get
# 2 ns in shift and the request port's budget in func.
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "resp_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]

# PARTITIONS AND MEMORIES
[[macro]]
name = "wfvbc_bank"
lef = "$bank_views/wfvbc_bank.lef"
gds = "$bank_views/wfvbc_bank.gds"
lib = { slow = "$bank_views/wfvbc_bank_ss.lib", typical = "$bank_views/wfvbc_bank_tt.lib", fast = "$bank_views/wfvbc_bank_ff.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis and the chains are stitched in the layout"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "main reset, asynchronous at the pin, into u_main_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset, asynchronous at the pin, into u_ring_reset_sync"

# RING BRIDGE
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_ring/request*"]
reason = "four-phase request level from ring_clk into u_bridge_main/u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_main/acknowledge*"]
reason = "four-phase acknowledge level from clk into u_bridge_ring/u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node/access_write*", "u_ring_node/access_address*", "u_ring_node/access_data_lsb*"]
reason = "access fields held from before the request rises until the acknowledge returns; clk reads them once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_main/answer_status*", "u_bridge_main/answer_data*"]
reason = "answer held while the acknowledge is high; ring_clk captures it once the synchronized acknowledge is high"
