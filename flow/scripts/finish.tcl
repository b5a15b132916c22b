set corners {slow fast}
source flow/scripts/platform.tcl
read_db $build/5_4_corners.odb

# fill every free site, taps kept
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Database and DEF are written before any extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $build/6_final.spef
# The extraction is not annotated on the timer until it is read back: the
# reports below were on pin loads alone before (cache partition: 0.205 ns of
# mean clock arrival here against 0.267 ns at sign-off).
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
source flow/scripts/sdc_check.tcl
source flow/scripts/backend_report.tcl
stage_summary 6_final
