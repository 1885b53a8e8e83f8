include = "signoff/acq_top.limits.toml"
design = "designs/acq_top.json"

[[mode]]
name = "func"
sdc = ["constraints/acq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# det_ready takes the budget of the detection outputs, as the specification sets it
[[timing.port]]
name = "det_ready"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 5.0]

# Scan ports carry data in shift mode only, and keep the shift budget in both modes.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# MACROS
# The tile's views come from its own flow.
[[macro]]
name = "acq_tile"
lef = "build/acq_tile/abstract/acq_tile.lef"
gds = "build/acq_tile/final/acq_tile.gds"
lib = { slow = "build/acq_tile/abstract/acq_tile_slow.lib", typical = "build/acq_tile/abstract/acq_tile_typ.lib", fast = "build/acq_tile/abstract/acq_tile_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
