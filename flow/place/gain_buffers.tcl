# Gain buffering ahead of global placement

# The kit's fanout limit of 8 leaves repair_design to build trees of sg13g2_buf_1
# on every wide net (pipeline enables, resets, label decodes), at 0.5 to 0.9 ns a
# level. Gain buffering splits those nets first into trees sized for delay, and
# repair_design then has only slew and capacitance left to fix. It must run before
# parasitics are estimated (EST-0104).
set_dont_use $::env(DONT_USE_CELLS)

# Gain buffering groups loads by timing, not by place, and on the two widest nets
# its trees had more than twice the wire of repair_design's. scan_en is held in
# functional timing and the resets have 2 ns of recovery slack, so those nets
# are left to repair_design, whose trees follow the placement.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set reset_pins [get_pins -of_objects [all_registers] -filter "lib_pin_name==RESET_B"]
set held [concat [get_nets [$scan_enable getName]] [get_nets -of_objects $reset_pins]]
set_dont_touch $held
repair_design -pre_placement -verbose
unset_dont_touch $held
