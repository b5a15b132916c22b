# Sourced by cts.tcl after the tree is built, where CTS_BALANCE_SINKS = 1.
# Sink groups balanced by padding.
# At the top the tree builder made one tree for the clock gates and one for
# the ungated registers, and padded them with delay buffers in the wrong
# direction: with the final views, registers behind the 22 gates (448 bits
# each in the merges) came up to 150 ps after the ungated ones at the fast
# corner, and hold repair then stopped at -0.115 ns after 10,000 delay cells.
# Here the builder's delay buffers are taken out, and groups of registers
# are padded at their root to the latest group's mean arrival.
proc bypass_buffer {inst} {
  set output [[$inst findITerm Y] getNet]
  move_loads $output [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# the tree buffers and clock gates that a clock net drives, each as
# {instance input_mterm output_net}
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match clkbranch_* [$inst getName]]} {
      continue
    }
    set is_gate [string match ICG* [$master getName]]
    set cell [get_lib_cells -quiet */[$master getName]]
    if {$is_gate || ([llength $cell] && [get_property [lindex $cell 0] is_buffer])} {
      set output [$inst findITerm [expr {$is_gate ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend children [list $inst [$iterm getMTerm] [$output getNet]]
      }
    }
  }
  return $children
}

# register clock pins on a clock net, named as the timer names them (without
# the escapes of the database)
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set cell [get_lib_cells -quiet */[$master getName]]
    if {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
      continue
    }
    lappend sinks [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  return $sinks
}

proc clock_sinks_below {net} {
  set all [clock_sinks $net]
  foreach child [clock_children $net] {
    lappend all {*}[clock_sinks_below [lindex $child 2]]
  }
  return $all
}

proc slow_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  set found {}
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} {
      dict set found [get_full_name $pin] [expr {[dict get $corners slow] / 1e-9}]
    }
  }
  return $found
}

proc mean_of {arrivals pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[dict exists $arrivals $pin]} {
      set sum [expr {$sum + [dict get $arrivals $pin]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set taken 0
foreach inst [$block getInsts] {
  if {[string match delaybuf* [$inst getName]]} {
    bypass_buffer $inst
    incr taken
  }
}
estimate_parasitics -placement
lassign [group_medians $leaves] gated ungated
lassign [clock_arrivals slow] count mean low high
puts [format "clock balance: %d delay buffers of the tree builder taken out, median arrival %.3f ns gated, %.3f ns ungated, registers %.3f to %.3f ns" \
  $taken $gated $ungated $low $high]

# Groups: the registers behind each clock gate, and the registers of each
# leaf buffer of the ungated tree (whose registers spread from 0.41 to
# 0.57 ns at the slow corner as the tree builder left them). Pads go in
# front of a group's root pin (the gate's clock pin, or the leaf buffer's
# input), one for each CTS_PAD_PS by which its mean arrival at the slow
# corner is earlier than the latest group's, rounded, for
# CTS_BALANCE_ROUNDS rounds. Each round leaves the group means within
# about one pad, and further rounds only moved them all later. (A first
# trial that balanced every branch point of the tree from the leaves up
# padded siblings in turn, round after round, and took the mean arrival
# from 0.47 to 0.76 ns.)
proc clock_groups {net} {
  set groups {}
  foreach child [clock_children $net] {
    lassign $child inst mterm output
    if {[string match ICG* [[$inst getMaster] getName]] || ![llength [clock_children $output]]} {
      lappend groups [list $inst [$mterm getName] [clock_sinks_below $output]]
    } else {
      lappend groups {*}[clock_groups $output]
    }
  }

  # Registers on a net that also drives tree buffers get a buffer of their
  # own, which then stands as their group's root.
  set sinks [clock_sinks $net]
  if {[llength $sinks] && [llength [clock_children $net]] && [$net getName] ne "clk"} {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $sinks [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] >= 0} {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set name clkbal_sinks[incr ::clock_balance_split]x
    insert_buffer -buffer_cell $::env(CTS_BRANCH_PAD_BUFFER) -load_pins $pins -buffer_name $name \
      -net_name ${name}_net
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ${name}* [$inst getName]]} {
        lappend groups [list $inst A $sinks]
        break
      }
    }
  }
  return $groups
}
set groups [clock_groups [$block findNet clk]]
set pad_ns [expr {$::env(CTS_PAD_PS) / 1000.0}]
set pad_cell $::env(CTS_BRANCH_PAD_BUFFER)
set index 0

# late groups lifted
# The few groups far from the clock port (the attribute registers at the
# north edge came 0.70 ns against 0.41 to 0.52 for most) would set every
# other group's padding. A group later than the 80th percentile of the
# group means by over half a pad is taken one level up the tree instead:
# its root pin moves to the input net of the buffer that drove it, unless
# that makes it later.
set settled {}
for {set round 0} {$round < 3} {incr round} {
  set arrivals [slow_arrivals]
  set means {}
  foreach group $groups {
    lappend means [mean_of $arrivals [lindex $group 2]]
  }
  set sorted [lsort -real [lsearch -all -inline -not -exact $means ""]]
  set limit [expr {[lindex $sorted [expr {int(0.8 * ([llength $sorted] - 1))}]] + $pad_ns / 2}]
  set moves {}
  set number -1
  foreach group $groups mean $means {
    incr number
    if {$mean eq "" || $mean <= $limit || [dict exists $settled $number]} {
      continue
    }
    lassign $group inst mterm
    set iterm [$inst findITerm $mterm]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set cell [get_lib_cells -quiet */[[$driver_inst getMaster] getName]]
    if {![llength $cell] || ![get_property [lindex $cell 0] is_buffer]} {
      continue
    }
    set lower [$iterm getNet]
    $iterm disconnect
    $iterm connect [[$driver_inst findITerm A] getNet]
    lappend moves [list $number $iterm $lower $mean]
  }
  if {![llength $moves]} {
    break
  }
  estimate_parasitics -placement

  # a lift that made its group later is taken back
  set arrivals [slow_arrivals]
  set kept 0
  foreach move $moves {
    lassign $move number iterm lower mean
    if {[mean_of $arrivals [lindex $groups $number 2]] >= $mean} {
      $iterm disconnect
      $iterm connect $lower
      dict set settled $number 1
    } else {
      incr kept
    }
  }
  puts [format "clock balance: lift round %d, 80th percentile %.3f ns, latest %.3f ns, %d of %d lifts kept" \
    $round [expr {$limit - $pad_ns / 2}] [lindex $sorted end] $kept [llength $moves]]
  estimate_parasitics -placement
}

# long tree nets repeated
# A lift can leave a group's root far from the buffer that now drives it: on
# run 11, clkbuf_1_0_0_clk at x = 269 um drove pads at x = 22 um and y = 268
# um, 100 fF, and after global routing that net alone took 709 ps at the slow
# corner. Where a tree net's load is more than CTS_REPEAT_UM from its driver
# along its path (repeat_path), repeaters of CTS_REPEAT_BUFFER go every
# CTS_REPEAT_UM along that path, before the groups are padded.

# boxes of the hardened blocks (partitions), {xl yl xh yh} in dbu
proc block_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# whether the straight segment from (x1, y1) to (x2, y2), level or upright,
# runs through a block
proc segment_blocked {x1 y1 x2 y2 boxes} {
  set lx [expr {min($x1, $x2)}]
  set hx [expr {max($x1, $x2)}]
  set ly [expr {min($y1, $y2)}]
  set hy [expr {max($y1, $y2)}]
  foreach box $boxes {
    lassign $box bxl byl bxh byh
    if {$hx > $bxl && $lx < $bxh && $hy > $byl && $ly < $byh} {
      return 1
    }
  }
  return 0
}

# The path from a driver at (dx, dy) to a load at (lx, ly): across at the
# driver's height to some x, upright there, across at the load's height.
# The x is the load's, the driver's, or the middle of a channel beside a
# block (CTS_REPEAT_CHANNEL_UM from its edge), whichever gives the shortest
# path that crosses no block: a repeater inside a partition is legalised
# to its edge, and on run 12 that left a 112 um clock net over the cache,
# where only M7 is free.
proc repeat_path {dx dy lx ly boxes} {
  set offset [ord::microns_to_dbu $::env(CTS_REPEAT_CHANNEL_UM)]
  set candidates [list $lx $dx]
  foreach box $boxes {
    lappend candidates [expr {[lindex $box 0] - $offset}] [expr {[lindex $box 2] + $offset}]
  }
  set best ""
  set best_length 0
  foreach x $candidates {
    if {[segment_blocked $dx $dy $x $dy $boxes] || [segment_blocked $x $dy $x $ly $boxes]
        || [segment_blocked $x $ly $lx $ly $boxes]} {
      continue
    }
    set length [expr {abs($x - $dx) + abs($ly - $dy) + abs($lx - $x)}]
    if {$best eq "" || $length < $best_length} {
      set best $x
      set best_length $length
    }
  }
  if {$best eq ""} {
    set best $lx
  }
  return [list [list $dx $dy] [list $best $dy] [list $best $ly] [list $lx $ly]]
}

# the point at a distance along a path of level and upright segments
proc point_along {path distance} {
  set previous [lindex $path 0]
  foreach point [lrange $path 1 end] {
    lassign $previous x1 y1
    lassign $point x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $length} {
      if {$x2 != $x1} {
        return [list [expr {$x1 + ($x2 > $x1 ? $distance : -$distance)}] $y1]
      }
      return [list $x1 [expr {$y1 + ($y2 > $y1 ? $distance : -$distance)}]]
    }
    set distance [expr {$distance - $length}]
    set previous $point
  }
  return $previous
}

proc path_length {path} {
  set total 0
  set previous [lindex $path 0]
  foreach point [lrange $path 1 end] {
    set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    set previous $point
  }
  return $total
}

proc repeat_long_net {net limit cell} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [[$driver getInst] getLocation] dx dy
  set boxes [block_boxes]
  set added 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] lx ly
    set path [repeat_path $dx $dy $lx $ly $boxes]
    set length [path_length $path]
    if {$length <= $limit} {
      continue
    }
    set load_pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    # repeaters from the load back to the driver, each in front of the last
    for {set distance [expr {($length - 1) / $limit * $limit}]} {$distance > 0} {incr distance -$limit} {
      lassign [point_along $path $distance] x y
      set name clkrep_[incr ::clock_repeaters]x
      insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pin] -buffer_name $name -net_name ${name}_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${name}* [$inst getName]] && [[$inst getMaster] getName] eq $cell} {
          set load_pin "[$inst getName]/A"
          break
        }
      }
      incr added
    }
  }
  return $added
}

proc repeat_long_nets {net limit cell} {
  set added [repeat_long_net $net $limit $cell]
  foreach child [clock_children $net] {
    incr added [repeat_long_nets [lindex $child 2] $limit $cell]
  }
  return $added
}

if {$::env(CTS_REPEAT_UM) > 0} {
  set ::clock_repeaters 0
  set added [repeat_long_nets [$block findNet clk] [ord::microns_to_dbu $::env(CTS_REPEAT_UM)] $::env(CTS_REPEAT_BUFFER)]
  estimate_parasitics -placement
  puts [format "clock balance: %d repeaters on tree nets with loads over %s um from their driver" \
    $added $::env(CTS_REPEAT_UM)]
}

for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  set arrivals [slow_arrivals]
  set means {}
  foreach group $groups {
    lappend means [mean_of $arrivals [lindex $group 2]]
  }
  set target [tcl::mathfunc::max {*}[lsearch -all -inline -not -exact $means ""]]
  set added 0
  if {$round > 0 && $target - [tcl::mathfunc::min {*}[lsearch -all -inline -not -exact $means ""]] <= $pad_ns} {
    puts [format "clock balance: round %d, group means within one pad (%.3f ns)" $round $pad_ns]
    break
  }
  foreach group $groups mean $means {
    if {$mean eq ""} {
      continue
    }
    set count [expr {int(round(($target - $mean) / $pad_ns))}]
    lassign $group inst mterm
    lassign [[$inst findITerm $mterm] getAvgXY] found x y
    for {set pad 0} {$pad < $count} {incr pad} {
      insert_buffer -buffer_cell $pad_cell -load_pins [get_pins "[$inst getName]/$mterm"] -buffer_name clkbal_$index \
        -net_name clkbal_${index}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr index
      incr added
    }
  }
  set low [tcl::mathfunc::min {*}[lsearch -all -inline -not -exact $means ""]]
  puts [format "clock balance: round %d, %d groups, means %.3f to %.3f ns, %d pads" $round [llength $groups] \
    $low $target $added]
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
lassign [group_medians $leaves] gated ungated
lassign [clock_arrivals slow] count mean low high
puts [format "clock balance: %d pad buffers, median arrival %.3f ns gated, %.3f ns ungated, registers %.3f to %.3f ns" \
  $index $gated $ungated $low $high]
