include = "signoff/wfvbc_bank.limits.toml"
design = "designs/wfvbc_bank.json"

[files]
synth = "build/wfvbc_bank/1_synth.v"
odb = "build/wfvbc_bank/6_final.odb"
gds = "build/wfvbc_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wfvbc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfvbc_bank.shift.sdc"]

# BANK PORT BUDGETS
[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.550]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.550]

[[timing.port]]
name = "resp_*"
output_ns = [-0.015, 0.500]

[[timing.port]]
name = "init_done"
output_ns = [0.0, 0.640]

[[timing.port]]
name = "free_count*"
output_ns = [0.0, 0.640]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.880]
output_ns = [0.0, 0.790]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis and the chains are stitched in the layout"

[[fault]]
name = "pool_macro_turned"
build = "openroad -no_init -no_splash -exit flow/wfvbc_bank/faults/turn_pool_macro.tcl"
command = "make check-floorplan"
says = "FAIL  orientation"
needs = ["build/wfvbc_bank/2_1_floorplan.odb", "build/wfvbc_bank/3_place.odb"]

[[fault]]
name = "floating_flop_clock"
build = "openroad -no_init -no_splash -exit scripts/faults/floating_flop_clock.tcl"
command = "make clock-report CLOCK_REPORT_ARGS='-levels bank -corners SS -bank-db build/wfvbc_bank/3_place.odb -bank-spef estimate -only clocked\\*'"
says = "FAIL  clocked sinks bank SS"
needs = ["build/wfvbc_bank/3_place.odb"]

[[fault]]
name = "allocator_all_slvt"
build = "openroad -no_init -no_splash -exit scripts/faults/slvt_swap.tcl"
command = "make design-figures DESIGN_FIGURES_ARGS='--levels bank --bank-db build/wfvbc_bank/3_place.odb'"
says = "FAIL  bank SLVT share"
needs = ["build/wfvbc_bank/2_1_floorplan.odb", "build/wfvbc_bank/3_place.odb"]
