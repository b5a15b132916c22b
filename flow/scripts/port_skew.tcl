# Clock arrival of the registers on port paths (sourced by eco.tcl).
#
# Port budgets count from the mean clock arrival of all registers, so a
# register that launches to or captures from a port must be clocked near
# that mean: the specification allows 5% of the period (59 ps at 850 MHz).
# After routing, the top's tree came out less even than its estimate, and
# the attribute handshake registers at the north edge were 69 ps early.
# Each register on a port path that is early by more than the window less
# PORT_SKEW_MARGIN_PS at a loaded corner gets pad buffers ahead of its clock
# pin, one buffer for the early registers of one clock net, in rounds. A
# late register cannot be moved by padding and is only reported.
#
# The registers on port paths are found by a walk from every port but the
# clock through combinational cells, up to the first sequential cell or
# partition.

proc port_registers {} {
  global port_walk_seen port_walk_regs
  array unset port_walk_seen
  set port_walk_regs {}
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set dir [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
    foreach iterm [$net getITerms] {
      port_walk $iterm $dir
    }
  }
  return $port_walk_regs
}

proc port_walk {iterm dir} {
  global port_walk_seen port_walk_regs
  if {($dir eq "out" && ![$iterm isInputSignal]) || ($dir eq "in" && ![$iterm isOutputSignal])} {
    return
  }
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[info exists port_walk_seen($name)]} {
    return
  }
  set port_walk_seen($name) 1
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return
  }
  if {[$master isSequential]} {
    dict set port_walk_regs $name 1
    return
  }
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$dir eq "out" && [$other isOutputSignal]} {
      foreach next [$net getITerms] {
        port_walk $next out
      }
    } elseif {$dir eq "in" && [$other isInputSignal]} {
      foreach next [$net getITerms] {
        port_walk $next in
      }
    }
  }
}

# {instance clock-pin offset}: port registers early beyond the window less
# the margin at some corner, with their worst offset from the mean in s
proc early_port_registers {regs window} {
  lassign [::clock_arrival::measure clk] name pins means
  set early {}
  set late 0
  set worst_late 0
  dict for {pin corners} $pins {
    set inst [sta::get_full_name [$pin instance]]
    if {![dict exists $regs $inst]} {
      continue
    }
    set low 1
    set high -1
    dict for {corner time} $corners {
      set off [expr {$time - [dict get $means $corner]}]
      set low [expr {min($low, $off)}]
      set high [expr {max($high, $off)}]
    }
    if {$low < -$window} {
      lappend early [list $inst [sta::get_full_name $pin] $low]
    }
    if {$high > $window} {
      incr late
      set worst_late [expr {max($worst_late, $high)}]
    }
  }
  return [list $early $late $worst_late]
}

set port_regs [port_registers]
set port_period [[sta::find_clock clk] period]
set port_window [expr {0.05 * $port_period - $::env(PORT_SKEW_MARGIN_PS) * 1e-12}]
puts [format "port skew: %d registers on port paths, window %.1f ps from the mean" \
  [dict size $port_regs] [expr {$port_window * 1e12}]]
for {set round 0} {$round < 3} {incr round} {
  lassign [early_port_registers $port_regs $port_window] early late worst_late
  puts [format "port skew: round %d, %d early, %d late (latest %+.1f ps)" $round [llength $early] $late [expr {$worst_late * 1e12}]]
  if {![llength $early]} {
    break
  }
  # one pad buffer for the early registers of each clock net
  set by_net {}
  foreach entry $early {
    lassign $entry inst pin off
    set net [get_name [get_nets -of_objects [get_pins $pin]]]
    dict lappend by_net $net $pin
    puts [format "port skew: %s %+.1f ps" $inst [expr {$off * 1e12}]]
  }
  dict for {net loads} $by_net {
    insert_buffer -load_pins [get_pins $loads] -buffer_cell $::env(CTS_BRANCH_PAD_BUFFER) \
      -buffer_name port_skew_pad -net_name port_skew_net
  }
  estimate_changed_nets
}
