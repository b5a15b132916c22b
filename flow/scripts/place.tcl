source flow/scripts/platform.tcl
read_db $build/3_3_place_gp.odb
source flow/scripts/sdc_check.tcl
source $::env(PLATFORM)/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells $::env(REPAIR_CELLS)]
estimate_parasitics -placement

# port buffers, trees for the high-fanout nets, then slew, capacitance and fanout
buffer_ports
source flow/scripts/fanout_tree.tcl
fanout_tree_all
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair first without SLVT cells, then with them only if slack is
# still short, to keep the SLVT share within its limit.
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -skip_vt_swap
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use $slvt
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS)
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/3_place.odb

# reports
estimate_parasitics -placement
source flow/scripts/place_report.tcl
