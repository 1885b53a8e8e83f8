design = "designs/acq_tile.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/acq_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_tile.sdc"]

# PORT BUDGETS
# The tile's share of each top-to-tile path, as derived in the constraints notes.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "asg_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "tile_id*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "cell_*"
modes = ["func"]
output_ns = [0.0, 4.5]

# Scan ports carry data in shift mode only, and keep the shift budget in both modes.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer to bypass and its clock gates take the test enable from scan_en, so test_mode only completes the tile's test ports"
