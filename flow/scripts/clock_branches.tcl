# Sourced by cts.tcl at a level with partitions, after the tree is built.
# partition clock branches
# A partition's registers are clocked its own insertion delay after its clock
# pin, so each pin gets a repeated branch of its own straight from the clock
# port, and the branches and the top's register tree are then padded until
# the top's registers and every partition's registers have the same mean
# arrival at the slow corner. The partitions' delays are the middles of
# their timing views' clock tree path ranges (partition_clock.tcl); their
# own final reports' means, used up to run 9, are made with a BUFx4 on their
# clock ports and put the partitions 30 to 39 ps early after routing.
# The late arrival at a block's clock pin carries the SDC's 5% late derate,
# which the registers' mean arrival, midway between early and late, does not.
proc pin_arrival {name} {
  return [expr {[get_property [get_pins $name] arrival_max_rise] / 1.05 / 1000.0}]
}

proc pad_net {load_pin cell name location} {
  insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pin] -buffer_name $name -net_name ${name}_net \
    -location $location
}

if {[llength $partition_pins]} {
  set branch_cell [[ord::get_db] findMaster $::env(CTS_BRANCH_BUFFER)]
  set step [ord::microns_to_dbu $::env(CTS_BRANCH_STEP)]
  set root [$block findBTerm clk]
  lassign [$root getFirstPinLocation] found root_x root_y
  set spine_y [ord::microns_to_dbu $::env(CTS_BRANCH_Y)]
  set branches {}
  foreach pin $partition_pins {
    set name [[$pin getInst] getName]
    lassign [$pin getAvgXY] found pin_x pin_y

    # buffers every step along the branch: up to the spine, across, then to the pin
    set points {}
    set length [expr {abs($spine_y - $root_y) + abs($pin_x - $root_x) + abs($pin_y - $spine_y)}]
    for {set distance $step} {$distance < $length} {incr distance $step} {
      if {$distance <= abs($spine_y - $root_y)} {
        lappend points [list $root_x [expr {$root_y + $distance}]]
      } elseif {$distance <= abs($spine_y - $root_y) + abs($pin_x - $root_x)} {
        set across [expr {$distance - abs($spine_y - $root_y)}]
        lappend points [list [expr {$root_x + ($pin_x > $root_x ? $across : -$across)}] $spine_y]
      } else {
        set last [expr {$distance - abs($spine_y - $root_y) - abs($pin_x - $root_x)}]
        lappend points [list $pin_x [expr {$spine_y + ($pin_y > $spine_y ? $last : -$last)}]]
      }
    }
    lappend points [list $pin_x [expr {$pin_y + ($pin_y > $spine_y ? -3000 : 3000)}]]

    set driver_net [$block findNet clk]
    set index 0
    foreach point $points {
      set buffer [odb::dbInst_create $block $branch_cell clkbranch_${name}_$index]
      set net [odb::dbNet_create $block clkbranch_${name}_net$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}$point
      $buffer setPlacementStatus PLACED
      set driver_net $net
      incr index
    }
    $pin connect $driver_net
    dict set branches $name $index
  }
  detailed_placement
  estimate_parasitics -placement

  # delays of the partitions behind their pins, from their timing views
  source flow/scripts/partition_clock.tcl
  set delays [partition_view_delays]
  proc partition_arrivals {} {
    upvar partition_pins pins delays delays
    set found {}
    foreach pin $pins {
      set inst [$pin getInst]
      set name [$inst getName]
      set delay [dict get $delays [[$inst getMaster] getName]]
      dict set found $name [expr {[pin_arrival $name/clk] + $delay}]
    }
    return $found
  }
  set arrivals [partition_arrivals]
  lassign [clock_arrivals slow] count top_mean
  set target [tcl::mathfunc::max $top_mean {*}[dict values $arrivals]]
  dict for {name arrival} $arrivals {
    puts [format "clock branch: %s registers less planned skew at %.3f ns (%d branch buffers)" $name $arrival [dict get $branches $name]]
  }
  puts [format "clock tree: top registers at %.3f ns, target %.3f ns" $top_mean $target]

  # Pad the early partition branches at their root, then the top's tree at
  # its root, and repeat: the clock port's delay depends on its load, so the
  # first root pad (which takes the trees' roots off the port) moved every
  # branch about 45 to 75 ps earlier.
  # Each pad goes in front of the same pin, so the pads of a branch, and
  # those of the top's tree, form a chain. The tree builder may leave several
  # roots on the port (one for the clock gates and one for the ungated
  # registers): the top's pads go in front of all of them.
  set step_ps [expr {$::env(CTS_BRANCH_TOLERANCE_PS) / 1000.0}]
  set pads 0
  set branch_pads 0
  for {set round 0} {$round < 4} {incr round} {
    set arrivals [partition_arrivals]
    lassign [clock_arrivals slow] count top_mean
    set target [tcl::mathfunc::max $top_mean {*}[dict values $arrivals]]
    set added 0
    foreach pin $partition_pins {
      set name [[$pin getInst] getName]
      for {set count 0} {$count < 20} {incr count} {
        if {[dict get [partition_arrivals] $name] >= $target - $step_ps} {
          break
        }
        set first [[$block findInst clkbranch_${name}_0] findITerm A]
        lassign [$first getAvgXY] found x y
        pad_net clkbranch_${name}_0/A $::env(CTS_BRANCH_PAD_BUFFER) clkbranch_${name}_pad$branch_pads \
          [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y - 1000}]]]
        incr branch_pads
        incr added
        estimate_parasitics -placement
      }
    }
    for {set count 0} {$count < 40} {incr count} {
      lassign [clock_arrivals slow] count_sinks top_mean
      if {$top_mean >= $target - $step_ps} {
        break
      }
      set tree_root {}
      foreach iterm [[$block findNet clk] getITerms] {
        if {![$iterm isOutputSignal] && ![string match clkbranch_* [[$iterm getInst] getName]]} {
          lappend tree_root [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      pad_net $tree_root $::env(CTS_ROOT_BUFFER) clkpad_$pads \
        [list [ord::dbu_to_microns $root_x] [expr {[ord::dbu_to_microns $root_y] + 2.0 + $pads}]]
      incr pads
      incr added
      estimate_parasitics -placement
    }
    puts [format "clock tree: round %d, target %.3f ns, %d pads added" $round $target $added]
    if {!$added} {
      break
    }
  }
  detailed_placement
  estimate_parasitics -placement
  lassign [clock_arrivals slow] count top_mean
  dict for {name arrival} [partition_arrivals] {
    puts [format "clock branch: %s registers less planned skew at %.3f ns after padding" $name $arrival]
  }
  puts [format "clock tree: top registers at %.3f ns after %d root buffers" $top_mean $pads]
}

