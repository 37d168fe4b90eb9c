include = "signoff/ldpc_engine.limits.toml"
design = "designs/ldpc_engine.json"

[files]
synth = "build/ldpc_engine/results/asap7/ldpc_engine/base/1_2_yosys.v"
odb = "build/ldpc_engine/results/asap7/ldpc_engine/base/6_final.odb"
gds = "build/ldpc_engine/results/asap7/ldpc_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_engine.sdc"]

# PORT BUDGETS
# Every port meets a top station flop across a channel of at most 10 um: the top keeps its
# clock-to-output, wire and tap skew (about 140 ps) and the partition gets the rest.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition keeps the common scan port set, its clock gates open with scan_en, and no level reads scan_mode in this revision"
