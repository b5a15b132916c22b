source flow/scripts/platform.tcl
read_db $build/2_floorplan.odb
set chains_open 1
source flow/scripts/sdc_check.tcl
source $::env(PLATFORM)/setRC.tcl
set_dont_use $::env(DONT_USE)

# ABC's buffers are dropped so that repair_design can buffer by placement
remove_buffers

# Timing-driven placement repairs only virtually and keeps no buffer, so no
# cell lands in a macro halo before legalisation.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow 0 -pad_left $::env(PLACE_GLOBAL_PAD) -pad_right $::env(PLACE_GLOBAL_PAD)
global_connect
write_db $build/3_1_place_open.odb

estimate_parasitics -placement
report_worst_slack -max
report_tns
