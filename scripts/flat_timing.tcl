set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set path_count $::env(FLAT_PATHS)
file mkdir $out
set run [open $out/run.tsv w]

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}

proc record {args} {
  puts $::run [join $args "\t"]
  flush $::run
}

record corner $corner
record mode $mode

# liberty of this corner only
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
  record liberty $lib
}

# partitions first, then the top
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
  record netlist $netlist
}
link_design $::env(FLAT_TOP)
record leaf_cells [sta::network_leaf_instance_count]

set instances {}
foreach cell $::env(FLAT_PARTITIONS) {
  foreach inst [get_cells -filter "ref_name == $cell"] {
    lappend instances [get_full_name $inst] $cell
    record instance [get_full_name $inst] $cell
  }
}

# The top's SPEF holds the top part of every crossing net, up to the partition
# pin, and each partition SPEF the part inside, under its instance path.
if {$::env(FLAT_PARASITICS)} {
  read_spef $::env(FLAT_SPEF_TOP)
  record spef top $::env(FLAT_SPEF_TOP)
  dict for {inst cell} $instances {
    set spef $::env(FLAT_SPEF_[string toupper $cell])
    read_spef -path $inst $spef
    record spef $inst $spef
  }
}

# constraints of the top, clocks as built
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_SDC)
record sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
record clocks $::env(FLAT_CLOCKS)

# The top's SDC derates no SRAM, because at the top the SRAMs are inside the
# partition views. Flat, they are read as cells, so the partitions' 10% goes on here.
set macros {fakeram7_64x256 fakeram7_64x21}
foreach macro $macros {
  set cells [get_lib_cells -quiet */$macro]
  if {![llength $cells]} {
    error "no Liberty cell $macro"
  }
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
  set_timing_derate -early 1.10 -cell_check $cells
  set_timing_derate -late 1.10 -cell_check $cells
}
record sram_derate 0.10

set clock [get_clocks clk]
record period [get_property $clock period]

# whole design
foreach side {max min} {
  record worst_slack_$side [worst_slack -$side]
  record tns_$side [total_negative_slack -$side]
  record violations_$side [sta::endpoint_violation_count $side]
}
record endpoints [sta::endpoint_count]

foreach side {max min} {
  set paths [open $out/paths_$side.tsv w]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1] {
    puts $paths [join [list [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]] "\t"]
  }
  close $paths
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/paths_$side.rpt
}

# The annotation report also lists drivers of unread nets (spare SRAM outputs,
# unread input bits), which have no wire to extract. Only a driver with a load counts.
if {$::env(FLAT_PARASITICS)} {
  report_parasitic_annotation -report_unannotated > $out/annotation.txt
  set report [open $out/annotation.txt]
  set drivers 0
  set loaded 0
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr drivers
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      set own 1
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
      set own 0
    } else {
      error "unannotated driver $name not found"
    }
    if {![llength $net] && !$own} {
      error "no net named after the port $name"
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > $own} {
      incr loaded
      record unannotated_loaded $name
    }
  }
  close $report
  record unannotated_drivers $drivers
}

# Mean clock arrival at each partition's registers, which its port budgets
# count from. An ideal clock arrives at 0 everywhere.
set registers [all_registers -edge_triggered -clock_pins]
dict for {inst cell} $instances {
  if {!$::clock_tree_built} {
    record latency $inst 0.0 0
    continue
  }
  set sum 0.0
  set count 0
  foreach pin $registers {
    if {[string first "$inst/" [get_full_name $pin]] != 0} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} continue
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} {
    error "no clocked register in $inst"
  }
  record latency $inst [expr {$sum / $count}] $count
}

# worst slack over the pins and both edges, with its arrival
proc worst_at {pins side} {
  set slack INF
  set arrival ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin slack_${side}_$edge]
      if {![finite $value]} continue
      if {$slack eq "INF" || $value < $slack} {
        set slack $value
        set arrival [get_property $pin arrival_${side}_$edge]
      }
    }
  }
  return [list $arrival $slack]
}

# Clock arrival at every register and SRAM clock pin, by instance. With ideal
# clocks the arrivals are still those of the clock network as netlisted, which
# the path checks above do not use.
set sinks [open $out/clock_sinks.tsv w]
foreach pin $registers {
  set name [get_full_name $pin]
  set group [lindex [split $name /] 0]
  if {![dict exists $instances $group]} {
    set group top
  }
  set kind register
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
    set kind sram
  }
  puts $sinks [join [list $group $kind $name [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise]] "\t"]
}

# Each crossing is timed at the leaf pins next to the partition pin on the
# inside: the loads of an input, the driver of an output. The wire of the
# crossing net is therefore counted outside the partition.
set crossings [open $out/crossings.tsv w]
dict for {inst cell} $instances {
  foreach pin [get_pins $inst/*] {
    set port [string range [get_full_name $pin] [string length $inst/] end]
    set direction [get_property $pin direction]
    set net [get_nets -quiet $inst/$port]
    if {![llength $net]} {
      puts $crossings [join [list $inst $port $direction unconnected] "\t"]
      continue
    }
    set inside {}
    foreach leaf [get_pins -quiet -of_objects $net] {
      if {[get_property $leaf is_hierarchical]} continue
      set leaf_direction [get_property $leaf direction]
      if {($direction eq "input" && $leaf_direction eq "input") || ($direction eq "output" && $leaf_direction eq "output")} {
        lappend inside $leaf
      }
    }
    if {![llength $inside]} {
      puts $crossings [join [list $inst $port $direction unconnected] "\t"]
      continue
    }
    if {[sta::is_clock [lindex $inside 0]]} {
      puts $crossings [join [list $inst $port $direction clock] "\t"]
      foreach leaf $inside {
        puts $sinks [join [list $inst clock_pin [get_full_name $leaf] [get_property $leaf arrival_min_rise] \
          [get_property $leaf arrival_max_rise]] "\t"]
      }
      continue
    }
    puts $crossings [join [concat [list $inst $port $direction timed] [worst_at $inside max] [worst_at $inside min]] "\t"]
  }
}
close $crossings
close $sinks

record memory_bytes [sta::memory_usage]
record complete 1
close $run
