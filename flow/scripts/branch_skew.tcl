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
# ECO_BRANCH_PADS_MAX pads. A partition late by more than half a pad loses
# the clock tree stage's branch pad next to its branch's first buffer, and
# again, up to ECO_BRANCH_PADS_MAX pads, while it has one: the stage pads
# each branch in whole pads, and on run 12's tree it left u_slice1 21 ps
# after the other slices (0.585 against 0.560 to 0.564 ns at SS), which came
# to 72.4 ps after the top's mean against the planned 40 ps in development
# flat timing on its global routes. A late partition without a branch pad
# is only reported.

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

# the clock tree stage's branch pad that drives the branch's first buffer,
# or NULL
proc branch_skew_last_pad {name} {
  set first [[ord::get_db_block] findInst clkbranch_${name}_0]
  if {$first eq "NULL"} {
    error "branch skew: no branch buffer clkbranch_${name}_0"
  }
  foreach iterm [[[$first findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbranch_${name}_pad* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# takes PAD out of its chain: its loads go onto its input net
proc branch_skew_remove_pad {pad} {
  set input [$pad findITerm A]
  set output [$pad findITerm Y]
  set in_net [$input getNet]
  set out_net [$output getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
    error "branch skew: pad [$pad getName] is not between two nets"
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  $input disconnect
  $output disconnect
  foreach load $loads {
    $load disconnect
    $load connect $in_net
  }
  puts "branch skew: pad [$pad getName] removed, [llength $loads] loads onto [$in_net getName]"
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out_net
}

source flow/scripts/partition_clock.tcl
set branch_skew_delays [partition_view_delays]

set branch_skew_step [expr {$::env(CTS_PAD_PS) / 2.0 * 1e-12}]
set branch_skew_pads 0
set branch_skew_removed 0
dict for {name arrival} [branch_skew_arrivals] {
  # a partition is padded or unpadded, never both, so that it cannot swing
  set direction none
  for {set count 0} {1} {incr count} {
    lassign [clock_arrivals slow] sinks top_mean
    set offset [expr {[dict get [branch_skew_arrivals] $name] - $top_mean * 1e-9}]
    puts [format "branch skew: %s registers %+.1f ps from the top's mean plus planned skew after %d pads added or removed" \
      $name [expr {$offset * 1e12}] $count]
    if {$count >= $::env(ECO_BRANCH_PADS_MAX)} {
      break
    }
    if {$offset > $branch_skew_step && $direction ne "add"} {
      set direction remove
      set pad [branch_skew_last_pad $name]
      if {$pad eq "NULL"} {
        puts "branch skew: $name is late and its branch has no pad left"
        break
      }
      branch_skew_remove_pad $pad
      estimate_changed_nets
      incr branch_skew_removed
      continue
    }
    if {$offset >= -$branch_skew_step || $direction eq "remove"} {
      break
    }
    set direction add
    # beside the branch's first buffer, as the clock tree stage puts its pads
    lassign [[[[ord::get_db_block] findInst clkbranch_${name}_0] findITerm A] getAvgXY] found x y
    insert_buffer -load_pins [get_pins clkbranch_${name}_0/A] -buffer_cell $::env(CTS_BRANCH_PAD_BUFFER) \
      -buffer_name branch_skew_pad -net_name branch_skew_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y - 1000}]]]
    estimate_changed_nets
    incr branch_skew_pads
  }
}
puts "branch skew: $branch_skew_pads pads added, $branch_skew_removed removed"
