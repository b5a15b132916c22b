source flow/scripts/views.tcl

# write_timing_model gives a clock-to-output arc one table, from the late
# analysis with the derates taken off, and writes input checks without the
# derates. At the top the hold of an output then reads the late path inside
# the partition, and an input hold check lacks the partition's 5%. The hold
# view holds the early arrivals and the derated hold checks, and a parent
# reads it with read_liberty -min beside the view.
set hold_view $views/$::env(TOP)_${view}_hold.lib
set_clock_uncertainty -hold 0 [all_clocks]
set sta_crpr_enabled 0

# input hold checks, derated
set checks {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  foreach edge {rise fall} {
    set ends [find_timing_paths -path_delay min -${edge}_from $port -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set slack [get_property [lindex $ends 0] slack]
    dict set checks $name $edge [expr {[get_property $pin arrival_min_$edge] - $slack}]
  }
}

# early arrival at each output less the late one, both without derates or loads
unset_timing_derate
set_load 0 [all_outputs]
set shifts {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  foreach edge {rise fall} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e30} continue
    dict set shifts $name $edge [expr {$early - $late}]
  }
}

# the view's text with those values
set source [open $views/$::env(TOP)_$view.lib]
set target [open $hold_view w]
set pin ""
set type ""
set table ""
set changed 0
foreach line [split [string trimright [read $source] "\n"] "\n"] {
  if {[regexp {^library \((\S+)\)} $line -> library]} {
    set line "library (${library}_hold) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*((cell|rise|fall)_(rise|fall|transition|constraint))\(} $line -> table]} {
    set edge [expr {$table in {cell_rise rise_transition rise_constraint} ? "rise" : "fall"}]
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    if {$type eq "rising_edge" && $table in {cell_rise cell_fall} && [dict exists $shifts $pin $edge]} {
      set shift [dict get $shifts $pin $edge]
      set values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]
      set line "$head$values$tail"
      incr changed
    } elseif {$type eq "hold_rising" && [dict exists $checks $pin $edge]} {
      set line "$head[format %.5f [dict get $checks $pin $edge]]$tail"
      incr changed
    }
  }
  puts $target $line
}
close $source
close $target
puts "hold view: [dict size $shifts] outputs and [dict size $checks] inputs, $changed tables, $hold_view"
