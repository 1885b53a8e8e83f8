# Settings that the top's base design and its metal-only changes share. The design file and
# the exceptions that hold for the base alone are in signoff/acq_top.base.toml, since included
# files add up and none can override another.
patience = 3

# DECKS
# The top holds over 10,000 cells and the four tiles, whose own runs check them with the extra
# rules. The top is judged by the main rules alone, as a release judges it: the extra rules ran
# for over 37 minutes on the merged die without finishing.
[decks]
extra_rules = false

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
# The tile's views come from its own flow, and its GDS is the one that its own sign-off reads.
[[macro]]
name = "acq_tile"
lef = "build/acq_tile/abstract/acq_tile.lef"
gds = "build/acq_tile/flow/results/ihp-sg13g2/acq_tile/base/6_final.gds"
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

# CROSSINGS
# The engine reset is released through reset_sync on clk, and bypassed by test_mode, which only
# the shift mode sets.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.u_sync.first_stage", "u_rst_sync.u_sync.data_out"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two flops of reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_config_sender.request", "u_ctrl.u_config_receiver.request_seen", "u_ctrl.u_config_receiver.wanted", "u_ctrl.u_status_sender.request", "u_ctrl.u_status_receiver.request_seen"]
reason = "requests and acknowledges of the configuration and status transfers, each through a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_config_receiver.ready"]
reason = "the engine's reset state reaches hclk as a level through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_config_sender.payload"]
to = ["u_ctrl.u_config_receiver.*"]
reason = "the held set and the commands, loaded when a transfer starts and held until it is acknowledged; clk captures them one cycle after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_status_sender.payload"]
to = ["u_ctrl.u_status_receiver.data_out"]
reason = "status and counters, loaded when a transfer starts, never in an engine reset or the 7 clk cycles after it, and held until it is acknowledged; hclk copies them on the synchronized request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "all registers are 32 bits at word addresses, so the byte lanes of the address are not decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, which is all the slave needs"
