set corners {slow fast}
source flow/scripts/platform.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
source flow/scripts/sdc_check.tcl
source flow/scripts/backend_report.tcl
source $::env(PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells $::env(REPAIR_CELLS)]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set block [ord::get_db_block]

# port names
# A net that keeps a port's name after scan stitching moved the port to the
# chain (a shared tie-off, say) is written to the netlist as that port and
# shorts it, so such nets are renamed.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    $net rename [$bterm getName]_internal
    puts "eco: net [$bterm getName] renamed, it is not on its port"
  }
}

# repairs
# Repair on the routed database is switched off by ECO_REPAIR = 0. With an
# incremental global route open, the resizer stops on the routed nets
# (RSZ-0074), and without one the new nets get no guides.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement
stage_summary 5_3_eco_before
if {$::env(ECO_REPAIR)} {
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
  global_route -start_incremental
  set before {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -skip_vt_swap
  unset_case_analysis [get_ports scan_en]
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
  set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  set_case_analysis 0 [get_ports scan_en]

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of every net on a new, resized or moved cell go
  set touched {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] $x $y]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental -allow_congestion
  global_connect

  # detailed route of the changed nets
  detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $build/reports/5_3_eco_drc.rpt]]]
  puts "route: $violations violations"
  check_antennas -report_file $build/reports/5_3_eco_antenna.rpt
  puts "antenna: [ant::antenna_violation_count] nets"
} else {
  puts "route: repair switched off, routing unchanged"
}
write_db $build/5_3_eco.odb

estimate_parasitics -placement
stage_summary 5_3_eco
