set corners {slow fast}
source flow/scripts/platform.tcl
read_db $build/5_2_abstracts.odb
# A partition abstract that changed after the top was routed needs the
# detailed route to check the top's wires against it.
set abstracts_changed [regexp -line {^abstract: .* obstructions updated} [exec cat $build/logs/5_2_abstracts.log]]
if {$abstracts_changed && !$::env(ECO_REPAIR)} {
  error "eco: a partition abstract changed, and the ECO stage routes only with ECO_REPAIR = 1"
}
set ::clock_tree_built 1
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

# Extraction rewrites every wire of the database it runs on and drops the
# router's patches, so a written copy is extracted in a second session. The
# timer sees the wires only once the SPEF is read back, at each corner.
proc read_extraction {odb spef} {
  global corners
  exec $::env(OPENROAD) -no_init -exit << "set_thread_count $::env(THREADS)
read_db $odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $spef
" >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  # The SDC's port delays count from the register whose clock arrival lies
  # nearest the mean when the SDC is read (at_mean_arrival), so it is read
  # once the first extraction is on the timer, as sign-off reads it. Read at
  # the start of the stage, before any wire was annotated, it took a
  # register that the extraction put at 0.521 ns against the final stage's
  # 0.550 ns on run 12, and the repair saw input paths 29 ps better than
  # the final report (attr_ret_valid: -1.4 against -30.4 ps).
  if {![info exists ::constraints_read]} {
    set ::constraints_read 1
    uplevel #0 {source flow/scripts/sdc_check.tcl}
  }
}

# A cell's footprint: its master's name less the threshold suffix. The
# kit's L, R and SL flavours of a cell differ only in name and implant
# layer (the same pins, size and metal), so a threshold swap moves no pin
# and needs no new wire.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The resizer updates no parasitics on a net it has split or made here,
# where the timer works from the read SPEF. A split net would keep the wire
# of loads it has lost and time too slow, which hides hold misses, so every
# net whose pins changed gets an estimate in place of its extraction.
proc estimate_changed_nets {} {
  global block connections
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $connections $name] && [dict get $connections $name] eq [net_pins $net]} {
      continue
    }
    set sta_net [sta::find_net $name]
    if {$sta_net ne "NULL"} {
      est::estimate_parasitic_net $sta_net
    }
  }
}

proc slew_violations {stage} {
  report_check_types -max_slew -violators > $::reports/${stage}_slew.txt
  return [sta::max_slew_violation_count]
}

# Long nets that the design repair leaves over their slew limit. Its sizing
# reads the timer, which has the extraction, but it buffers by its own
# estimate, which follows a Steiner tree and not the route round a
# partition: on run 12 the scan-enable net from wire22926 ran 264 um round
# the cache to scan_en_tree1_14/A (0.462 ns at SS against 0.32 ns) and stayed
# so. Each input pin still over its limit gets a buffer halfway between its
# driver and itself, moved out of the partitions' placement blockages.
proc outside_blockages {x y} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set margin 1.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [expr {$x - $x0}] [list [expr {$x0 - $margin}] $y] \
      [expr {$x1 - $x}] [list [expr {$x1 + $margin}] $y] \
      [expr {$y - $y0}] [list $x [expr {$y0 - $margin}]] \
      [expr {$y1 - $y}] [list $x [expr {$y1 + $margin}]]]
    set best {}
    foreach {distance point} $moves {
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $point]
      }
    }
    lassign [lindex $best 1] x y
  }
  return [list $x $y]
}

proc pin_location {pin} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne ""} {
    set box [[sta::sta_to_db_inst $cell] getBBox]
  } else {
    set bterm [$block findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} {
      error "eco: port [get_full_name $pin] is not in the database"
    }
    set box [$bterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc buffer_slew_violators {stage cell} {
  set report $::reports/${stage}_slew.txt
  report_check_types -max_slew -violators > $report
  set inserted 0
  set violators [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} [exec cat $report]]
  if {[llength $violators] / 3 != [sta::max_slew_violation_count]} {
    error "eco: $report lists [expr {[llength $violators] / 3}] pins over max slew, the timer counts [sta::max_slew_violation_count]"
  }
  foreach {line pin slack} $violators {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq "" || [get_property $sta_pin direction] ne "input"} {
      puts "eco: $pin over its slew limit ($slack ps) is not a cell input, not buffered"
      continue
    }
    set net [get_nets -of_objects $sta_pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      set driver [get_ports -quiet -of_objects $net]
    }
    if {[llength $driver] != 1} {
      error "eco: net [get_full_name $net] of $pin has [llength $driver] drivers"
    }
    lassign [pin_location $driver] dx dy
    lassign [pin_location $sta_pin] lx ly
    lassign [outside_blockages [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]] x y
    puts [format "eco: %s ahead of %s (slew slack %s ps), at (%.1f, %.1f) between (%.1f, %.1f) and (%.1f, %.1f)" \
      $cell $pin $slack $x $y $dx $dy $lx $ly]
    insert_buffer -load_pins $pin -buffer_cell $cell -location [list $x $y] -buffer_name slew_eco -net_name slew_eco_net
    incr inserted
  }
  return $inserted
}


# Clock pins of the top's registers that capture from a partition output
# within a hold slack of $below ps at the fast corner.
proc crossing_hold_clock_pins {below} {
  global block
  set clock_pins {}
  set others 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    foreach path [find_timing_paths -path_delay min -corner fast -from [get_pins $outputs] -slack_max $below \
        -group_path_count 100000 -endpoint_path_count 1] {
      set cell [get_cells -of_objects [$path pin]]
      set clock_pin {}
      if {$cell ne "" && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        foreach pin [get_pins -of_objects $cell] {
          if {[get_property $pin is_register_clock]} {
            set clock_pin $pin
          }
        }
      }
      if {$clock_pin eq ""} {
        incr others
        continue
      }
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  puts "eco: [dict size $clock_pins] registers capture from partition outputs within $below ps of hold at FF, $others other endpoints left as they are"
  return [dict values $clock_pins]
}

# cells and connections before a round of repairs
proc snapshot {} {
  global block before status connections
  set before {}
  set status {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  set connections {}
  foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
  }
}

proc legalise_changes {} {
  global block before status
  # only new and resized cells move (a threshold swap keeps its place)
  set locked {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      continue
    }
    set old [lindex [dict get $before $name] 0]
    if {[footprint $old] eq [footprint $master]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      if {$old ne $master} {
        incr swapped
      }
    }
}
puts "eco: $swapped cells swapped to another threshold"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus [dict get $status [$inst getName]]
}
check_placement -verbose
}

proc remove_changed_wires {} {
  global block before connections
  # wires of every net whose pins changed or moved go
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
      dict set touched $name $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set place [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]
      if {![dict exists $before [$inst getName]]} {
        dict set touched $name $net
        break
      }
      set old [dict get $before [$inst getName]]
      if {[list [footprint [lindex $old 0]] {*}[lrange $old 1 end]] ne $place} {
        dict set touched $name $net
        break
      }
    }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "eco: $added cells added, [dict size $touched] nets to route again"
}

# detailed route of the changed nets
# The router can stop on a pin of an untouched net that has lost its
# access point beside a moved cell (DRT-1231). That net's wire is removed
# and the route is run again.
proc eco_route {} {
  global build block
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter $::env(ECO_DRT_END_ITERATION) \
        -save_guide_updates -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} "$output\n$message"]
    if {$attempt == 3 || ![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      set net [[$block findITerm $pin] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: wire of [$net getName] removed, pin $pin has no access point"
      }
    }
  }
  return [llength [regexp -all -inline -line {^\s*violation type} [exec cat $build/reports/5_3_eco_drc.rpt]]]
}

# signal nets named at the markers of a route's report
proc marker_nets {report} {
  global block
  set nets {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [exec cat $report]] {
    foreach source [split [string trim $sources] " "] {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map [list \\ {}] $name]]
      }
      if {$net eq "NULL"} {
        error "eco: net $name of $report is not in the design"
      }
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
if {$::env(ECO_REPAIR)} {
  write_db $build/5_3_eco_before.odb
  read_extraction $build/5_3_eco_before.odb $build/5_3_eco_before.spef
  file delete $build/5_3_eco_before.odb $build/5_3_eco_before.spef
  puts "eco: [slew_violations 5_3_eco_before] pins over max slew before the repairs"
  stage_summary 5_3_eco_before

  snapshot

  # repairs
  remove_fillers
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  if {$::env(ECO_PORT_SKEW)} {
    source flow/scripts/port_skew.tcl
  }
  if {$::env(ECO_BRANCH_SKEW)} {
    source flow/scripts/branch_skew.tcl
  }
  # No parasitics source is set yet, so repair_design warns (EST-0027) and
  # keeps the read SPEF on every net. Rerouting moved slews by up to 1%, so
  # it repairs with a margin.
  repair_design -slew_margin 5
  estimate_changed_nets
  puts "eco: [buffer_slew_violators 5_3_eco_design $::env(ECO_SLEW_BUFFER)] buffers ahead of pins over max slew"
  estimate_changed_nets
  # On a routed block repair_timing switches to routed parasitics and builds
  # its buffer trees from the global routes. Those come from the guides that
  # the router saved, which do not reach every pin (RSZ-0074), so setup
  # repair resizes and does not buffer. It may swap thresholds (not to SLVT,
  # which is kept out above), which touches no wire: on run 12's global
  # routes the worst paths, from out_ready to the final merge's clock gate
  # enables, ran through RVT gates.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -skip_buffering
  estimate_changed_nets
  unset_case_analysis [get_ports scan_en]
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  # Hold across partition edges. The partitions' timing views read hold on
  # their outputs better than flat timing of both levels' final netlists
  # does: on run 12 the top register fill_word[1] had +5.9 ps at FF from
  # the cache's view and -5.8 ps flat. The registers that capture from a
  # partition output within ECO_HOLD_MARGIN + ECO_CROSSING_HOLD_PS at FF
  # get ECO_CROSSING_HOLD_PS more hold uncertainty on their clock pins for
  # the repairs below, which is taken off again after them.
  set crossing_pins {}
  if {$::env(ECO_CROSSING_HOLD_PS) > 0} {
    if {![regexp -line {^set_clock_uncertainty -hold (\S+) } [exec cat $::env(SDC)] line hold_uncertainty]} {
      error "eco: no hold uncertainty in $::env(SDC)"
    }
    set crossing_pins [crossing_hold_clock_pins [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_CROSSING_HOLD_PS)}]]
    if {[llength $crossing_pins]} {
      set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(ECO_CROSSING_HOLD_PS)}] $crossing_pins
    }
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
  estimate_changed_nets

  # hold endpoints that repair_timing left (RSZ-0064)
  set delay_cell [get_name [lindex [get_lib_cells [lindex $::env(HOLD_CELLS) 0]] 0]]
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
    lappend endpoints [$path pin] [expr {[$path slack] / 1e-9}]
  }
  foreach {pin slack} $endpoints {
    puts [format "eco: %s ahead of %s, hold slack %.4f ns" $delay_cell [get_full_name $pin] $slack]
    insert_buffer -load_pins $pin -buffer_cell $delay_cell -buffer_name hold_eco -net_name hold_eco_net
  }
  if {[llength $crossing_pins]} {
    unset_clock_uncertainty -hold $crossing_pins
  }
  set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  set_case_analysis 0 [get_ports scan_en]

  legalise_changes
  remove_changed_wires
  global_route -end_incremental -allow_congestion
  global_connect

  # The clock tree's non-default rules come off every net. Read back from
  # the database, the routed clock wires are checked at the rule's double
  # spacing, also where their pin access reached the M1 and M2 rails at
  # the default spacing: on the slice (run 10) that gave 1,031 spacing
  # markers between gated clock roots and the rails on nets that the ECO had
  # not touched, and 64 iterations did not reduce them.
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "eco: non-default rule taken off $ndr_nets nets"

  # Markers that the route leaves after ECO_DRT_END_ITERATION iterations
  # stood still over its last iterations on the top (4 markers from the
  # 35th to the 44th iteration of its repair ECO on run 8), while each of
  # those iterations took up to 24 minutes. The wires of the signal nets at
  # the markers are removed and those nets are routed again from their
  # guides, up to ECO_RIP_ROUNDS times.
  set violations [eco_route]
  puts "route: $violations violations"
  for {set round 1} {$violations > 0 && $round <= $::env(ECO_RIP_ROUNDS)} {incr round} {
    file copy -force $build/reports/5_3_eco_drc.rpt $build/reports/5_3_eco_drc_before_round$round.rpt
    set nets [marker_nets $build/reports/5_3_eco_drc.rpt]
    set ripped 0
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: round $round, wire of $name removed"
        incr ripped
      }
    }
    puts "eco: round $round, wires of $ripped nets at $violations markers removed"
    if {!$ripped} {
      break
    }
    set violations [eco_route]
    puts "route: $violations violations after round $round"
  }
  check_antennas -report_file $build/reports/5_3_eco_antenna.rpt
  puts "antenna: [ant::antenna_violation_count] nets"
} else {
  puts "route: repair switched off, routing unchanged"
}
write_db $build/5_3_eco.odb

read_extraction $build/5_3_eco.odb $build/5_3_eco.spef
set slew_pins [slew_violations 5_3_eco]
puts "eco: $slew_pins pins over max slew"

# Design repair after the route. The design repair above runs before the
# route, on estimates for the nets that the ECO changes: on run 13 the setup
# repair then upsized a load of net19016 and the route laid that net 4.9 um
# longer, which put three of its pins up to 0.341 ns at SS on the final
# extraction. Up to ECO_DESIGN_PASSES times, while pins are over max slew
# on the extraction, the design repair and the slew buffers run again on it,
# and what they change is legalised, routed and extracted.
for {set pass 1} {$pass <= $::env(ECO_DESIGN_PASSES) && $slew_pins > 0} {incr pass} {
  if {[file exists $build/reports/5_3_eco_drc.rpt]} {
    file copy -force $build/reports/5_3_eco_drc.rpt $build/reports/5_3_eco_drc_before_pass$pass.rpt
  }
  snapshot
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  repair_design -slew_margin 5
  estimate_changed_nets
  puts "eco: design pass $pass, [buffer_slew_violators 5_3_eco_pass${pass}_design $::env(ECO_SLEW_BUFFER)] buffers ahead of pins over max slew"
  estimate_changed_nets
  legalise_changes
  remove_changed_wires
  global_route -end_incremental -allow_congestion
  global_connect
  puts "route: [eco_route] violations after design pass $pass"
  check_antennas -report_file $build/reports/5_3_eco_antenna.rpt
  puts "antenna: [ant::antenna_violation_count] nets after design pass $pass"
  write_db $build/5_3_eco.odb
  read_extraction $build/5_3_eco.odb $build/5_3_eco.spef
  set slew_pins [slew_violations 5_3_eco]
  puts "eco: $slew_pins pins over max slew after design pass $pass"
}
stage_summary 5_3_eco
