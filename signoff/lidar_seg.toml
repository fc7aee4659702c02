# lidar_seg sign-off configuration: the implementation's side
include = "signoff/lidar_seg.limits.toml"
design = "design.json"
# 55,000 instances and eight SRAMs read flat: every tool gets four times its time
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/lidar_seg/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lidar_seg/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/lidar_seg/base/6_final.gds"

# modes; both SDCs read build/grade/grade.tcl, which 'make grade' writes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# ring to core: four-phase request and acknowledge, data held in the update registers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_request", "u_sync.update_acknowledge"]
reason = "four-phase handshake of a ring update, three-stage synchronizers on both sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_sync.status_toggle", "u_ring.status_echo"]
reason = "two-phase handshake of the status snapshot, three-stage synchronizers on both sides"

[[crossing]]
scheme = "qualified"
from = ["u_ring.update_target", "u_ring.update_index", "u_ring.update_row", "u_ring.update_data"]
reason = "held stable from the request until the handshake closes; the core copies them one cycle after its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_sync.status_snapshot"]
reason = "loaded before the toggle flips and held until the echo returns; the ring copies it after its toggle synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset passes a three-flop synchronizer in its own domain for both edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets directly"
