set corners {slow fast}
source flow/scripts/platform.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
source flow/scripts/sdc_check.tcl
source flow/scripts/backend_report.tcl
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# timing on the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
stage_summary 5_3_eco_before

# hold and setup repair with every placed cell kept
# Existing cells are locked around legalisation, so that only the new
# buffers and resized cells move and the routing of other nets stands.
set block [ord::get_db_block]
set before [llength [$block getInsts]]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns $::env(REPAIR_TNS) -skip_vt_swap
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
set added [expr {[llength [$block getInsts]] - $before}]
puts "eco: $added cells added"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
global_connect

# detailed route of the changed nets
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $build/reports/5_3_eco_drc.rpt]]]
puts "route: $violations violations"
check_antennas -report_file $build/reports/5_3_eco_antenna.rpt
puts "antenna: [ant::antenna_violation_count] nets"
write_db $build/5_3_eco.odb

extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
stage_summary 5_3_eco
