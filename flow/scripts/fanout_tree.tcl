# Buffer trees for high-fanout signal nets
#
# repair_design buffers a net of a few thousand loads for slew along its
# Steiner tree, which gives a chain: the cache partition's reset register
# reached its last loads through 20 buffers in series, 1.17 ns, and failed
# setup by 52 ps at the slow corner. Here every signal net with at least
# FANOUT_TREE_MIN loads is given a balanced tree before repair_design: the
# loads are split in halves by location, across the longer side of their
# box, until a group has at most FANOUT_TREE_GROUP loads; each group gets a
# buffer at its centre, and the buffers are grouped the same way, level by
# level, until the driver has at most FANOUT_TREE_GROUP loads. Clock nets and
# tie-offs are left out; scan_en gets its tree here too.

proc fanout_tree_split {items limit} {
  # items: {pin x y} triples; returns a list of groups of at most limit items
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [fanout_tree_split [lrange $sorted $half end] $limit]]
}

proc fanout_tree_build {net_name} {
  set block [ord::get_db_block]
  set limit $::env(FANOUT_TREE_GROUP)
  set net [$block findNet $net_name]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm $x $y]
  }
  set base [string map {[ _ ] _ . _ / _ $ _} $net_name]
  set level 0
  set total 0
  while {[llength $items] > $limit} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $::env(FANOUT_TREE_LEAF) : $::env(FANOUT_TREE_TRUNK)}]]
    set next {}
    set index 0
    foreach group [fanout_tree_split $items $limit] {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set cx [expr {$sum_x / [llength $group]}]
      set cy [expr {$sum_y / [llength $group]}]
      set name ${base}_tree${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_net]
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $out
      }
      [$buffer findITerm Y] connect $out
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$cx - [$master getWidth] / 2}] $cy
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $cx $cy]
      incr index
      incr total
    }
    set items $next
    incr level
  }
  puts [format "fanout tree: %s, %d buffers in %d levels" $net_name $total $level]
}

# every signal net over the limit, but clock nets and tie-offs
proc fanout_tree_all {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] <= $::env(FANOUT_TREE_MIN)} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set clocked 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [$iterm isClocked]} {
        set clocked 1
        break
      }
    }
    if {!$clocked} {
      lappend nets $net
    }
  }
  foreach net $nets {
    fanout_tree_build [$net getName]
  }
}
