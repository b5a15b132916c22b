# A partition's registers as its timing view sees them (sourced by
# clock_branches.tcl and branch_skew.tcl).
#
# A partition's own final report measures its tree with a BUFx4 on its
# clock port, as its SDC says, while the top drives the pin with a branch of
# BUFx16f. Its timing views are written without that driver: the slice's
# slow view puts its tree between 203.3 and 278.0 ps (rise), against 232 to
# 294 ps (mean 267 ps) in its report. The middle of the view's range is
# taken as the partition's registers' delay behind its clock pin.

# the middle of the clock tree path range of each partition's slow view, in ns
proc partition_view_delay {lib} {
  set text [exec cat $lib]
  if {![regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text -> cell]} {
    error "partition view: no cell in $lib"
  }
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "partition view: $lib does not count time in ps"
  }
  set range {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "partition view: no ${kind}_clock_tree_path rise value in $lib"
    }
    lappend range $value
  }
  return [list $cell [expr {([lindex $range 0] + [lindex $range 1]) / 2.0 / 1000.0}]]
}

# {cell delay-in-ns ...} of every partition view in BLOCK_LIBS_SLOW, less the
# partition's planned skew from CTS_BRANCH_SKEW_PS ({cell ps ...}): the
# branches are balanced so that the partition's registers come that much
# after the top's mean at the slow corner.
#
# Planned skew: on run 11's tree, before hold repair, every slice's outputs
# missed hold at FF (worst -20 to -31 ps, 250 to 380 pins a slice), each
# into top registers with no cell between, while the slices' inputs had
# +46 to +63 ps of hold and the outputs 87 to 124 ps of setup at SS. Hold
# repair then put about 2,400 delay cells into the west merge alone.
proc partition_view_delays {} {
  set delays {}
  set skews {}
  if {[info exists ::env(CTS_BRANCH_SKEW_PS)]} {
    set skews $::env(CTS_BRANCH_SKEW_PS)
  }
  foreach lib $::env(BLOCK_LIBS_SLOW) {
    lassign [partition_view_delay $lib] cell delay
    set skew [expr {[dict exists $skews $cell] ? [dict get $skews $cell] : 0}]
    puts [format "partition view: %s registers %.1f ps after its clock pin (middle of its view's clock tree paths), planned %+.1f ps from the top's registers" \
      $cell [expr {$delay * 1000.0}] $skew]
    dict set delays $cell [expr {$delay - $skew / 1000.0}]
  }
  return $delays
}
