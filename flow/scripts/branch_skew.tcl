# Partition clock branches on extracted wires (sourced by eco.tcl at a level
# with partitions, ECO_BRANCH_SKEW = 1).
#
# The clock tree stage pads each partition's branch until the partition's
# registers and the top's registers have the same mean arrival at SS, on
# placement estimates, taking each partition's insertion delay from its own
# final report (BLOCK_CLOCK_SUMMARIES). That report is made with a BUFx4 on
# the partition's clock port, as its SDC says, and the top drives the pin
# with a branch of BUFx16f: the partition's timing view, written without
# that driver, puts the slice's tree between 203.3 and 278.0 ps (rise, SS)
# against 232 to 294 ps (mean 267) in its report. On the global routes of
# the top's run 9, flat timing put the registers of u_slice1, u_slice3 and
# u_cache 33 to 36 ps before the top's mean, and slice-to-top paths missed
# hold at FF by up to 4.9 ps.
#
# Here a partition's registers are taken to be clocked at its clock pin's
# arrival plus the middle of its timing view's clock tree path range (rise,
# min_clock_tree_path and max_clock_tree_path of the slow view, from
# BLOCK_LIBS_SLOW), on extracted wires. Each partition whose registers are
# early by more than half a pad (CTS_PAD_PS / 2) gets one more pad buffer
# (CTS_BRANCH_PAD_BUFFER) at the root of its branch, and again, up to
# ECO_BRANCH_PADS_MAX pads. A late partition is only reported, since padding
# cannot make it earlier.

proc branch_skew_arrivals {} {
  global branch_skew_delays
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $branch_skew_delays $master]} {
      continue
    }
    set name [$inst getName]
    # The late arrival at a partition's clock pin carries the SDC's 5% late
    # derate, which the registers' mean arrival does not (as in the clock
    # tree stage).
    set pin_arrival [expr {[get_property [get_pins $name/clk] arrival_max_rise] / 1.05 * 1e-12}]
    dict set found $name [expr {$pin_arrival + [dict get $branch_skew_delays $master] * 1e-9}]
  }
  return $found
}

# the middle of the clock tree path range of each partition's slow view, in ns
proc branch_skew_view_delay {lib} {
  set text [exec cat $lib]
  if {![regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text -> cell]} {
    error "branch skew: no cell in $lib"
  }
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "branch skew: $lib does not count time in ps"
  }
  set range {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "branch skew: no ${kind}_clock_tree_path rise value in $lib"
    }
    lappend range $value
  }
  return [list $cell [expr {([lindex $range 0] + [lindex $range 1]) / 2.0 / 1000.0}]]
}

set branch_skew_delays {}
foreach lib $::env(BLOCK_LIBS_SLOW) {
  lassign [branch_skew_view_delay $lib] cell delay
  puts [format "branch skew: %s registers %.1f ps after its clock pin (middle of its view's clock tree paths)" \
    $cell [expr {$delay * 1000.0}]]
  dict set branch_skew_delays $cell $delay
}
# insert_buffer legalises its buffer with the detailed placer, which stopped
# with a floating point exception (in Opendp::pointOffMacro) at the branch
# roots until a detailed placement had run in the session. One runs here
# with every cell locked, so that nothing moves.
set branch_skew_status {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set branch_skew_status $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $branch_skew_status {
  $inst setPlacementStatus $status
}

set branch_skew_step [expr {$::env(CTS_PAD_PS) / 2.0 * 1e-12}]
set branch_skew_pads 0
dict for {name arrival} [branch_skew_arrivals] {
  for {set count 0} {1} {incr count} {
    lassign [clock_arrivals slow] sinks top_mean
    set offset [expr {[dict get [branch_skew_arrivals] $name] - $top_mean * 1e-9}]
    puts [format "branch skew: %s registers %+.1f ps from the top's mean after %d pads" \
      $name [expr {$offset * 1e12}] $count]
    if {$offset >= -$branch_skew_step || $count >= $::env(ECO_BRANCH_PADS_MAX)} {
      break
    }
    # beside the branch's first buffer, as the clock tree stage puts its pads
    lassign [[[[ord::get_db_block] findInst clkbranch_${name}_0] findITerm A] getAvgXY] found x y
    insert_buffer -load_pins [get_pins clkbranch_${name}_0/A] -buffer_cell $::env(CTS_BRANCH_PAD_BUFFER) \
      -buffer_name branch_skew_pad -net_name branch_skew_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y - 1000}]]]
    estimate_changed_nets
    incr branch_skew_pads
  }
}
puts "branch skew: $branch_skew_pads pads added"
