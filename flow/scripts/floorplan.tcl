set_thread_count $::env(THREADS)
set build $::env(BUILD)
read_db $build/2_4_pins.odb

# Rows within the halo of a macro are cut, which keeps cells out of it and
# leaves the macro's pin channel to routing and hold buffers.
set halo $::env(MACRO_HALO)
set halo_x [expr {[info exists ::env(MACRO_PIN_HALO)] && $::env(MACRO_PIN_HALO) ne "" ? $::env(MACRO_PIN_HALO) : $halo}]
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x -halo_width_y $halo

# power grid
set macros {}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
source $::env(PDN_SCRIPT)
pdngen

# macro legality
set core [ord::get_db_core]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni $::env(MACRO_ORIENTS)} {
    utl::error FLW 1 "macro $name is placed [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 2 "macro $name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin]
      || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
    if {$other ne $inst && !$apart} {
      utl::error FLW 3 "macro $name overlaps [$other getName]"
    }
  }
}

# supply connections
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 4 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_floorplan.odb
report_design_area
