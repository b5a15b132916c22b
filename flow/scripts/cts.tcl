set corners {slow fast}
source flow/scripts/platform.tcl
read_db $build/3_place.odb
source flow/scripts/sdc_check.tcl
source $::env(PLATFORM)/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells $::env(REPAIR_CELLS)]
source flow/scripts/backend_report.tcl

# Clock wires are estimated as M5, where global routing puts them. The
# platform's clock estimate is an average that makes the tree too slow.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# scan enable tree
# Placement repair skips scan_en because case analysis holds it, which left
# it one net of about 8,000 pins. It is buffered with the case released.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, balanced apart from the
# registers, so the SRAMs are taken off here and joined to a register leaf
# once the tree is built.
set block [ord::get_db_block]
set sram_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} {
      continue
    }
    if {[string match psu_* [[$inst getMaster] getName]]} {
      lappend partition_pins $pin
    } else {
      lappend sram_pins [list $pin [[$pin getNet] getName]]
    }
    $pin disconnect
  }
}

# tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels
set_propagated_clock [all_clocks]

# SRAM clock pins on the ungated register tree
# Leaf nets are found by walking from the clock port through tree buffers
# only, so an SRAM never lands behind a clock gate. Each SRAM gets its own
# buffer on the net some levels above its nearest leaf. On a leaf net its pin
# came 80 ps after the registers that write it, which cost about eight hold
# buffers on every SRAM input.
set leaves {}
set nets [list [$block findNet clk]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set cell [get_lib_cells -quiet */[$master getName]]
    if {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    } elseif {[$iterm isClocked]} {
      dict set leaves [$net getName] $inst
    }
  }
}

# ungated branch against the gated ones
# The tree builder pads the root of the ungated registers with delay buffers
# to match the branches behind clock gates, and overshot by about 15 ps in
# the median. Every hold buffer across the two groups pays for that, so the
# padding is taken off one buffer at a time while that brings the medians
# closer.
proc move_loads {from to} {
  set loads {}
  foreach iterm [$from getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $to
  }
  return $loads
}

proc group_medians {leaves} {
  lassign [::clock_arrival::measure clk] name pins means
  set groups {gated {} ungated {}}
  dict for {pin corners} $pins {
    set net [get_full_name [get_nets -of_objects $pin]]
    set group [expr {[dict exists $leaves $net] ? "ungated" : "gated"}]
    dict lappend groups $group [dict get $corners slow]
  }
  set medians {}
  foreach group {gated ungated} {
    set times [lsort -real [dict get $groups $group]]
    lappend medians [expr {[lindex $times [expr {[llength $times] / 2}]] / 1e-9}]
  }
  return $medians
}

estimate_parasitics -placement
lassign [group_medians $leaves] gated ungated
puts [format "clock tree: median arrival %.3f ns gated, %.3f ns ungated" $gated $ungated]
while {!$::env(CTS_BALANCE_SINKS)} {
  set pad ""
  foreach iterm [[$block findNet clk] getITerms] {
    if {[string match delaybuf* [[$iterm getInst] getName]]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    break
  }
  set output [[$pad findITerm Y] getNet]
  set loads [move_loads $output [[$pad findITerm A] getNet]]
  estimate_parasitics -placement
  lassign [group_medians $leaves] new_gated new_ungated
  if {abs($new_ungated - $new_gated) >= abs($ungated - $gated)} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    break
  }
  puts [format "clock tree: %s taken off, median arrival %.3f ns gated, %.3f ns ungated" \
    [$pad getName] $new_gated $new_ungated]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  set gated $new_gated
  set ungated $new_ungated
}
estimate_parasitics -placement

set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set index 0
foreach entry $sram_pins {
  lassign $entry pin old_net
  lassign [$pin getAvgXY] found x y
  set leaf ""
  set best_distance 1e30
  dict for {name sink} $leaves {
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set leaf [$driver getName]
      set best_distance $distance
    }
  }
  set tap [[[$block findInst $leaf] findITerm A] getNet]
  for {set level 1} {$level < $::env(CTS_SRAM_TAP_LEVELS)} {incr level} {
    set driver [[$tap getFirstOutput] getInst]
    if {![string match clkbuf* [$driver getName]]} {
      break
    }
    set tap [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - [$sram_buffer getWidth] - 2000}] $y
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s from %s through %s, nearest leaf %.1f um away" [[$pin getInst] getName] \
    [$tap getName] [$buffer getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
detailed_placement
estimate_parasitics -placement

# sink groups balanced by padding, where CTS_BALANCE_SINKS = 1
if {$::env(CTS_BALANCE_SINKS)} {
  source flow/scripts/clock_balance.tcl
}

# partition clock branches of a top (flow/scripts/clock_branches.tcl)
if {[llength $partition_pins]} {
  source flow/scripts/clock_branches.tcl
}

# insertion delay target
# Every partition is padded at the root to the same mean arrival at the slow
# corner, so that the top can clock all partition pins alike.
lassign [clock_arrivals slow] count mean
puts [format "clock tree: mean arrival %.3f ns at the slow corner before padding" $mean]
set target [expr {$::env(CTS_INSERTION_PS) / 1000.0}]
set root [lindex [$block getBTerms] [lsearch -exact [lmap term [$block getBTerms] {$term getName}] clk]]
lassign [$root getFirstPinLocation] found root_x root_y
set pads 0
while {![llength $partition_pins] && $mean < $target && $pads < 40} {
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net clk -buffer_name clkpad_$pads \
    -location [list [ord::dbu_to_microns $root_x] [expr {[ord::dbu_to_microns $root_y] + 2.0}]]
  incr pads
  estimate_parasitics -placement
  lassign [clock_arrivals slow] count mean
}
if {$pads} {
  detailed_placement
  estimate_parasitics -placement
  puts [format "clock tree: %d root buffers, mean arrival %.3f ns at the slow corner" $pads $mean]
}

# The port budgets follow the tree only once the SDC is read again.
set ::clock_tree_built 1
source flow/scripts/sdc_check.tcl
estimate_parasitics -placement
write_db $build/4_1_tree.odb
stage_summary 4_1_tree

# setup repair, SLVT only if still short
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -skip_vt_swap
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use $slvt
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS)
  set_dont_use $slvt
}

# Hold is repaired with scan_en released, so that the chains of shift mode
# get their buffers too. Setup of shift mode has ten times the period.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
write_db $build/4_cts.odb

estimate_parasitics -placement
stage_summary 4_cts
