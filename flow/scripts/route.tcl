set corners {slow fast}
source flow/scripts/platform.tcl
set step $::env(STEP)

if {$step eq "global"} {
  read_db $build/4_cts.odb
  set ::clock_tree_built 1
  source flow/scripts/sdc_check.tcl
  source $::env(PLATFORM)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE)
  unset_dont_use [get_lib_cells $::env(REPAIR_CELLS)]
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  source flow/scripts/backend_report.tcl

  # global route
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
  # Lower layers can be kept freer for pin access: a pair of layer and
  # adjustment each, after the common value.
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # GRT_ALLOW_CONGESTION = 1 leaves a small overflow to the detailed router
  # and reports it, where the stage would otherwise stop.
  set grt_args {}
  if {$::env(GRT_ALLOW_CONGESTION)} {
    lappend grt_args -allow_congestion
  }
  # Clock nets with a non-default rule stay on the clock layers; the others
  # did not. On run 12's first global route, clknet_1_0_0_clk (three
  # BUFx12 loads up to 120 um away, no rule) lay mostly on M2 to M5 and took
  # 229 to 243 ps at SS, which put the west half of the tree about 90 ps
  # late, while clknet_0_clk (the tree builder's rule) lay on M6 and M7.
  # With GRT_CLOCK_NDR_UM > 0, every clock net without a rule whose pins span
  # more than that (half perimeter) gets the tree builder's rule.
  if {$::env(GRT_CLOCK_NDR_UM) > 0} {
    set ndr_nets 0
    set limit [ord::microns_to_dbu $::env(GRT_CLOCK_NDR_UM)]
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule CTS_NDR_0]
    if {$rule eq "NULL"} {
      utl::error FLW 20 "no rule CTS_NDR_0 from the tree builder to give the long clock nets"
    }
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] < 2} {
        continue
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span > $limit} {
        $net setNonDefaultRule $rule
        incr ndr_nets
      }
    }
    puts "grt: rule CTS_NDR_0 given to $ndr_nets clock nets over $::env(GRT_CLOCK_NDR_UM) um"
  }
  global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose {*}$grt_args
  estimate_parasitics -global_routing
  stage_summary 5_1_grt_before_repair

  # The clock tree's cells keep their places. A clock net with a moved pin
  # is routed again by the incremental global route, which on the top's run
  # 9 laid such a net (clknet_1_0_0_clk; 27 tree cells had moved, by up to
  # 2 um) mostly on M2 to M4 instead of the clock layers: its wire took
  # 251 ps at FF, and the latest register came to 0.708 ns at SS against
  # 0.625 ns before the repairs.
  # GRT_LOCK_CLOCK_CELLS = 0 leaves them free, as for the signed-off
  # partitions, whose databases then rebuild as they were signed off.
  proc legalise_and_route {report} {
    global reports grt_args
    set clock_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {!$::env(GRT_LOCK_CLOCK_CELLS) || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"
            && ([$iterm isOutputSignal] || [string match clkload* [$inst getName]])} {
          lappend clock_cells $inst
          break
        }
      }
    }
    foreach inst $clock_cells {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $clock_cells {
      $inst setPlacementStatus PLACED
    }
    if {$::env(GRT_LOCK_CLOCK_CELLS)} {
      puts "grt: [llength $clock_cells] clock tree cells kept in place"
    }
    check_placement -verbose
    # The incremental route after the repairs takes the same allowance: on
    # the top's run 9 it stopped with GRT-0116 after the first route had
    # ended with no overflow.
    file delete $reports/$report
    global_route -end_incremental -congestion_report_file $reports/$report {*}$grt_args
    if {[file exists $reports/$report]} {
      set congested [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/$report]]]
      puts "grt: $congested congested places after the incremental route"
    } else {
      puts "grt: no congestion after the incremental route"
    }
  }

  # repair on routed wires
  global_route -start_incremental
  # Extraction at sign-off raised slews by up to 9% over the global route
  # estimate (an SDFHx1 with fanout 15 at 0.348 ns against 0.32 ns), so slew
  # and capacitance are repaired with a margin.
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
  # With GRT_SPLIT_INCREMENTAL = 1 the design repairs are legalised and
  # routed before the timing repairs start a second incremental route. In
  # one incremental route for all repairs, the top's run 10 stopped in its
  # first setup repair with GRT-0229 (an edge's usage at 65535, which is a
  # count that went below zero), at an edge of the crowded spine.
  if {$::env(GRT_SPLIT_INCREMENTAL)} {
    legalise_and_route 5_1_congestion_incremental_design.rpt
    global_route -start_incremental
  }
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -skip_vt_swap
  if {[sta::worst_slack_cmd max] < 0} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS)
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  }
  unset_case_analysis [get_ports scan_en]
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
  set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  set_case_analysis 0 [get_ports scan_en]
  legalise_and_route 5_1_congestion_incremental.rpt
  global_connect
  write_db $build/5_1_grt.odb

  estimate_parasitics -global_routing
  stage_summary 5_1_grt
} else {
  read_db $build/5_1_grt.odb

  # detailed route
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) \
    -save_guide_updates -verbose 1
  set violations [llength [regexp -all -inline -line {^\s*violation type} \
    [exec cat $build/reports/5_route_drc.rpt]]]
  puts "route: $violations violations"

  # ASAP7 has no antenna rules, so the check is run but nothing is repaired.
  check_antennas -report_file $build/reports/5_route_antenna.rpt
  puts "antenna: [ant::antenna_violation_count] nets"
  write_db $build/5_route.odb
}
