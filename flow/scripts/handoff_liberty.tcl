set level $::env(HANDOFF_LEVEL)
set view $::env(HANDOFF_VIEW)
set out [open $::env(HANDOFF_OUT) w]

proc record {args} {
  puts $::out [join $args "\t"]
  flush $::out
}

# Bus names come with their bits, so a name with bits of its own is left out.
proc bits {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict set buses $bus 1
    }
  }
  set kept {}
  foreach name $names {
    if {![dict exists $buses $name]} {
      lappend kept $name
    }
  }
  return [lsort -unique $kept]
}

# libraries that one read adds
proc read_new {args} {
  set before [lmap lib [get_libs *] {get_name $lib}]
  read_liberty {*}$args
  set added {}
  foreach lib [get_libs *] {
    if {[get_name $lib] ni $before} {
      lappend added [get_name $lib]
    }
  }
  return $added
}

# kit, SRAM and partition views of the corner, the partitions' hold views for
# the early analysis, then the view under test
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(HANDOFF_HOLD_LIBS)] ? $::env(HANDOFF_HOLD_LIBS) : {}}] {
  read_liberty -min $lib
}
set library [read_new $view]
record library $library
set cells [get_lib_cells -quiet $library/*]
record cells [llength $cells]
foreach cell $cells {
  record cell [get_name $cell]
}
foreach pin [bits [lmap pin [get_lib_pins -quiet $library/$level/*] {get_name $pin}]] {
  record lib_pin $pin [get_property [get_lib_pins $library/$level/$pin] direction]
}

# its hold view
if {[info exists ::env(HANDOFF_HOLD_VIEW)]} {
  set hold [read_new -min $::env(HANDOFF_HOLD_VIEW)]
  record hold_library $hold
  foreach pin [bits [lmap pin [get_lib_pins -quiet $hold/$level/*] {get_name $pin}]] {
    record hold_pin $pin [get_property [get_lib_pins $hold/$level/$pin] direction]
  }
}

# the level's own netlist
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
record leaf_cells [sta::network_leaf_instance_count]
foreach port [bits [lmap port [get_ports *] {get_full_name $port}]] {
  record port $port [get_property [get_ports $port] direction]
}

# every constraint file of the corner reads in plain OpenSTA, the one used below last
foreach sdc $::env(HANDOFF_SDCS) {
  read_sdc $sdc
  record sdc $sdc
}

# At the top, slack at each partition pin with the partitions as their views,
# without clock reconvergence pessimism removal as in flow/scripts/handoff_flat.tcl.
if {[info exists ::env(HANDOFF_SPEF)]} {
  set sta_crpr_enabled 0
  read_spef $::env(HANDOFF_SPEF)
  record spef $::env(HANDOFF_SPEF)
  foreach inst [concat {*}[lmap cell $::env(HANDOFF_PARTITIONS) {get_cells -filter "ref_name == $cell"}]] {
    foreach pin [get_pins [get_full_name $inst]/*] {
      set slacks {}
      foreach side {max min} {
        set worst INF
        foreach edge {rise fall} {
          set value [get_property $pin slack_${side}_$edge]
          if {[string is double -strict $value] && abs($value) < 1e30 && ($worst eq "INF" || $value < $worst)} {
            set worst $value
          }
        }
        lappend slacks $worst
      }
      record slack [get_full_name $pin] [get_property $pin direction] {*}$slacks
    }
  }
}

record complete 1
close $out
