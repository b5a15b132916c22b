# Clock gates whose enable misses setup go to the low threshold (sourced
# at the end of the corner stage where ECO_GATE_THRESHOLD = 1).
#
# A clock gate takes its clock ahead of the tree below it, about 240 ps
# before the registers of the top that are balanced against gated ones, so
# its enable has that much less of the period. The ECO stage's setup repair
# resizes and swaps the drivers on a path, but not the gate at its end, and
# the gates are kept out of repair as the synthesis maps them. The kit's
# LVT flavour of ICGx1 has a setup time at ENA about 15 ps under the RVT
# one at the slow corner, with the same footprint and pins, so a swap
# moves no wire. It also passes the clock about 11 ps sooner (ICGx1 into
# 5.8 fF at SS), which moves the gated registers earlier: the step reports
# setup, hold and the port registers' clock arrivals before and after, and
# fails where the swaps leave hold below zero or a port register beyond 5%
# of the period from the mean and worse than before them.
#
# Environment: BUILD, THREADS, OPENROAD, PLATFORM, the level's Liberty
# lists, SDC, ECO_GATE_MARGIN_PS (a gate is swapped where its enable has
# less setup slack than this at SS), GATE_DB (the database read and
# written).

set corners {slow fast}
source flow/scripts/platform.tcl
read_db $::env(GATE_DB)
set ::clock_tree_built 1
source $::env(PLATFORM)/setRC.tcl
set block [ord::get_db_block]

# extraction in a session of its own, since it rewrites the wires it reads
set spef $build/gate_threshold.spef
exec $::env(OPENROAD) -no_init -exit << "set_thread_count $::env(THREADS)
read_db $::env(GATE_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $spef
" >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $spef
}
source flow/scripts/sdc_check.tcl
source flow/scripts/port_skew.tcl

proc gate_figures {label} {
  set setup [sta::worst_slack_cmd max]
  foreach corner {fast slow} {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "gates: no hold path at $corner"
    }
    set hold_$corner [[lindex $paths 0] slack]
  }
  lassign [early_port_registers $::port_regs 0.0] early late worst_late
  set worst_early 0
  foreach entry $early {
    set worst_early [expr {min($worst_early, [lindex $entry 2])}]
  }
  puts [format "gates: %s: setup %+.1f ps, hold %+.1f ps at FF and %+.1f ps at SS, port registers from %+.1f to %+.1f ps of the mean" \
    $label [expr {$setup * 1e12}] [expr {$hold_fast * 1e12}] [expr {$hold_slow * 1e12}] \
    [expr {$worst_early * 1e12}] [expr {$worst_late * 1e12}]]
  return [list $setup [expr {min($hold_fast, $hold_slow)}] $worst_early $worst_late]
}

set before [gate_figures "before"]
set margin [expr {$::env(ECO_GATE_MARGIN_PS) * 1e-12}]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx\w+)_ASAP7_75t_R$} $master -> base]} {
    continue
  }
  set pin [get_pins [$inst getName]/ENA]
  set slack [get_property $pin slack_max]
  if {$slack eq "" || [expr {$slack * 1e-12}] >= $margin} {
    continue
  }
  set low [get_lib_cells */${base}_ASAP7_75t_L]
  if {![llength $low]} {
    error "gates: no LVT flavour of $master"
  }
  replace_cell [$inst getName] [get_name [lindex $low 0]]
  set after [get_property $pin slack_max]
  puts [format "gates: %s %s to %s, enable setup %+.1f to %+.1f ps" [$inst getName] $master \
    [get_name [lindex $low 0]] $slack $after]
  incr swapped
}
puts "gates: $swapped clock gates swapped to LVT"
set after [gate_figures "after"]

set window [expr {0.05 * [[sta::find_clock clk] period]}]
lassign $after setup hold worst_early worst_late
if {$hold < 0 && $hold < [lindex $before 1]} {
  error [format "gates: hold %+.1f ps after the swaps" [expr {$hold * 1e12}]]
}
lassign $before - - early_before late_before
if {($worst_early < -$window && $worst_early < $early_before) || ($worst_late > $window && $worst_late > $late_before)} {
  error [format "gates: a port register %+.1f ps or %+.1f ps from the mean, beyond %.1f ps" \
    [expr {$worst_early * 1e12}] [expr {$worst_late * 1e12}] [expr {$window * 1e12}]]
}
write_db $::env(GATE_DB)
