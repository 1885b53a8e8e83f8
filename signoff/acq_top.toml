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
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# MACROS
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
