# Partition clock branches on extracted wires (sourced by eco.tcl at a level
# with partitions, ECO_BRANCH_SKEW = 1).
#
# The clock tree stage pads each partition's branch until the partition's
# registers and the top's registers have the same mean arrival at SS, on
# placement estimates, with each partition's registers taken at its clock
# pin plus the middle of its timing view's clock tree path range
# (partition_clock.tcl). After routing the two can part. Before run 10 the
# stage took the partitions' own reports' mean insertion delays, made with
# a BUFx4 on their clock ports, and on the global routes of the top's run 9
# flat timing put the registers of u_slice1, u_slice3 and u_cache 33 to 36
# ps before the top's mean; slice-to-top paths then missed hold at FF by up
# to 4.9 ps.
#
# On extracted wires, each partition whose registers are early by more than
# half a pad (CTS_PAD_PS / 2) gets one more pad buffer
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

source flow/scripts/partition_clock.tcl
set branch_skew_delays [partition_view_delays]

set branch_skew_step [expr {$::env(CTS_PAD_PS) / 2.0 * 1e-12}]
set branch_skew_pads 0
dict for {name arrival} [branch_skew_arrivals] {
  for {set count 0} {1} {incr count} {
    lassign [clock_arrivals slow] sinks top_mean
    set offset [expr {[dict get [branch_skew_arrivals] $name] - $top_mean * 1e-9}]
    puts [format "branch skew: %s registers %+.1f ps from the top's mean plus planned skew after %d pads" \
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
