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

# CLOCK-DOMAIN CROSSINGS
# Settings and counter snapshots cross between ring_clk and core_clk on toggle handshakes
# (specification, section "Register ring"). Each toggle and acknowledge enters the far domain
# through a two-stage ldpc_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.reset_notice", "u_ring_bridge.settings_ack", "u_ring_bridge.snapshot_ack", "u_ring_node.reset_echo", "u_ring_node.settings_toggle", "u_ring_node.snapshot_toggle"]
reason = "handshake toggles, acknowledges and the core reset notice, one bit each into a two-stage synchronizer of the far domain"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_engine*.scan_in", "u_frontend.scan_in"]
modes = ["func"]
reason = "scan inputs, whose setup check the functional constraints drop; with scan_en held at 0 every scan flop of the partitions' chains takes D, so no scan input reaches a register in functional mode"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage1"]
reason = "core reset pin, asserted asynchronously and released through the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.stage1"]
reason = "ring reset pin, asserted asynchronously and released through the ring domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.logic_rst_n"]
reason = "the ring domain's synchronized reset, taken into the core through u_ring_bridge.u_ring_reset_sync, so that a ring reset also resets the core side of the handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.settings_data"]
to = ["u_ring_bridge.limit", "u_ring_bridge.thresholds"]
reason = "settings words held by the ring from the toggle until the acknowledge, loaded in the core only on the capture that the synchronized settings toggle gives"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.snapshot"]
to = ["u_ring_node.ring_out_data"]
reason = "counter snapshot held in the core from its acknowledge until the next request, read by the ring only while no request is pending after the synchronized acknowledge"
