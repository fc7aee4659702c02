# lidar_seg sign-off configuration: the implementation's side
include = "signoff/lidar_seg.limits.toml"
design = "design.json"
# 55,000 instances and eight SRAMs read flat: every tool gets four times its time
patience = 4

# The final layout is the ECO stage's, made on the base flow's routed database.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/lidar_seg/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lidar_seg/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/lidar_seg/$variant/6_final.gds"

# The kit deck's extra rule sets, which a release of over 10,000 cells leaves
# out as well, had not ended after 50 minutes on this die (run r06), so drc
# runs the kit's main rules. The command prints this on every run.
[decks]
extra_rules = false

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

# return beat fields that the block ignores
[[allow]]
what = "unread_input"
names = ["ret_data[16]", "ret_data[17]", "ret_data[18]", "ret_data[19]", "ret_data[20]", "ret_data[21]", "ret_data[22]", "ret_data[23]", "ret_data[46]", "ret_data[47]", "ret_data[48]", "ret_data[49]", "ret_data[50]", "ret_data[51]", "ret_data[52]", "ret_data[53]", "ret_data[54]", "ret_data[55]", "ret_data[56]", "ret_data[57]", "ret_data[58]", "ret_data[59]", "ret_data[60]", "ret_data[61]", "ret_data[62]", "ret_data[63]"]
reason = "intensity (bits 23:16) and the reserved bits 63:46 of a return beat are ignored, as the return beat format says"

# object record bits that neither record kind uses
[[allow]]
what = "constant_output"
names = ["obj_data[106]", "obj_data[107]", "obj_data[108]", "obj_data[109]", "obj_data[110]", "obj_data[111]", "obj_data[112]", "obj_data[113]", "obj_data[114]", "obj_data[115]", "obj_data[116]", "obj_data[117]", "obj_data[118]", "obj_data[119]", "obj_data[120]", "obj_data[121]", "obj_data[122]", "obj_data[123]", "obj_data[124]", "obj_data[125]"]
reason = "bits 125:106 are unused in both object record kinds and are zero, as the object record format says"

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

# hand-off text views, built by make handoff and committed by make views
[[rebuilt]]
committed = "views/lidar_seg.lef"
built = "build/handoff/lidar_seg.lef"

[[rebuilt]]
committed = "views/lidar_seg_*.lib"
built = "build/handoff/liberty/lidar_seg_*.lib"
