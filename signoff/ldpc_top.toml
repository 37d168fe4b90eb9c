include = "signoff/ldpc_top.limits.toml"
design = "designs/ldpc_top.json"

[files]
synth = "build/ldpc_top/results/asap7/ldpc_top/base/1_2_yosys.v"
odb = "build/ldpc_top/results/asap7/ldpc_top/base/6_final.odb"
gds = "build/ldpc_top/results/asap7/ldpc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The partitions are read through the routing copies of their abstracts, which the top was laid
# out with: obstructions cut back to the outline, and the top layer drawn as the top's blockage.
[[macro]]
name = "ldpc_engine"
lef = "build/ldpc_top/partitions/ldpc_engine_routing.lef"
gds = "build/ldpc_engine/results/asap7/ldpc_engine/base/6_final.gds"
lib = { slow = "build/ldpc_top/partitions/ldpc_engine_slow.lib", typical = "build/ldpc_top/partitions/ldpc_engine_typical.lib", fast = "build/ldpc_top/partitions/ldpc_engine_fast.lib" }
report = "build/signoff/full_ldpc_engine/report.json"

[[macro]]
name = "ldpc_frontend"
lef = "build/ldpc_top/partitions/ldpc_frontend_routing.lef"
gds = "build/ldpc_frontend/results/asap7/ldpc_frontend/base/6_final.gds"
lib = { slow = "build/ldpc_top/partitions/ldpc_frontend_slow.lib", typical = "build/ldpc_top/partitions/ldpc_frontend_typical.lib", fast = "build/ldpc_top/partitions/ldpc_frontend_fast.lib" }
report = "build/signoff/full_ldpc_frontend/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"
