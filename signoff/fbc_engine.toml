include = "signoff/fbc_engine.limits.toml"
design = "designs/fbc_engine.json"

# Give every tool twice its usual time, for a 1.34 mm block of 60,000 cells.
patience = 2

[files]
synth = "build/fbc_engine/1_synth.v"
odb = "build/fbc_engine/6_final.odb"
gds = "build/fbc_engine/6_final.gds"

# The engine is tested where it stands in the top, so the bench needs the
# top's memories.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Engine task streams the top never gives: a slot takes another band without a
# fresh frame, so the slot's Gram words must come from the bank.
[[extra_bench]]
top = "engine_stream_tb"
files = ["tests/engine/engine_stream_tb.sv"]
plusargs = ["+stream=band_move", "+stream=band_move_gaps"]

# Scan flops, their chains and the clock gates' test enable are added in the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for scan flops before placement, stitches the chains by placement and joins the inferred clock gates' test enable to scan_en, so the synthesized netlist has none of them; functional mode holds scan_en and test_mode low."

[[allow]]
what = "unread_input"
names = ["bank_rsp_valid"]
reason = "A bank answers a fixed BANK_LATENCY cycles after its read, so the engine takes the response by its own read tag; bank_rsp_valid is registered only for a simulation assertion that the bank's valid agrees with that tag, and synthesis removes it."

[[mode]]
name = "func"
sdc = ["constraints/fbc_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_engine.shift.sdc"]

# Engine port budgets: the top takes 55% of the period outside every port,
# derived in the constraints document.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.125]
output_ns = [0.0, 4.125]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

# Coverage exclusions: code that no input reaches

[[coverage.exclude]]
module = "fbc_engine"
text = ["else if (shift_value > 8'sd47) begin"]
reason = "The column shift is m + s - t - 27. The regularized Gram terms stay below 2^31, so the Gram shift s is at most 14, the normalized determinant is below 2^34, so m is at most 34, and t is never negative; the shift therefore never exceeds 21 and the clamp at 47 never acts."
