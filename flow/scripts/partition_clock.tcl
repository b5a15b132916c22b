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

# {cell delay-in-ns ...} of every partition view in BLOCK_LIBS_SLOW
proc partition_view_delays {} {
  set delays {}
  foreach lib $::env(BLOCK_LIBS_SLOW) {
    lassign [partition_view_delay $lib] cell delay
    puts [format "partition view: %s registers %.1f ps after its clock pin (middle of its view's clock tree paths)" \
      $cell [expr {$delay * 1000.0}]]
    dict set delays $cell $delay
  }
  return $delays
}
