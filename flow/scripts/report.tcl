# Stage report: timing at the slow corner, area and cell mix

proc cell_kind {master} {
  switch -glob $master {
    TAPCELL* { return tap }
    FILLER* - DECAP* { return fill }
    SDF* - DFF* { return flop }
    ICG* { return clock_gate }
    DHL* - DLL* { return latch }
    TIE* { return tie }
    BUF* - HB* { return buffer }
    INV* { return inverter }
    default { return logic }
  }
}

# A flop counts as gated when a clock gate drives its clock pin, directly or through the tree's buffers.
proc clock_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {[cell_kind $master] ni {buffer inverter}} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Setup, hold, clock latency and skew at each corner, once a stage loads more than one
proc corner_figures {} {
  set figures {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    dict set figures setup_${corner}_ps [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
    dict set figures tns_${corner}_ps [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    dict set figures hold_${corner}_ps [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} continue
    sta::with_output_to_variable text [list report_clock_latency -scenes $corner -digits 1]
    if {[regexp {\n\s*([0-9.]+)\s+([0-9.]+) latency\n\s*([0-9.]+) skew} $text -> early late skew]} {
      dict set figures latency_${corner}_ps $early-$late
      dict set figures skew_${corner}_ps $skew
    }
  }
  return $figures
}

proc report_stage {stage {figures {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file $::build/$stage.rpt

  # cells by kind and Vt
  set kinds {}
  set vts {}
  set cells 0
  set gated 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr kinds macro
      continue
    }
    set kind [cell_kind [$master getName]]
    dict incr kinds $kind
    if {$kind eq "flop" && [clock_gated $inst]} {
      incr gated
    }
    if {$kind in {tap fill}} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    regexp {_75t_([A-Z]+)$} [$master getName] -> vt
    dict incr vts $vt
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set die [$block getDieArea]

  # timing
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]

  set summary [format "%s: wns_ps %.1f tns_ps %.1f hold_ps %.1f cells %d cell_area_um2 %.1f utilization_pct %.1f die_um %.2fx%.2f" \
    $stage [expr {min($setup, 0)}] $tns $hold $cells $area [expr {100 * $area / $core_area}] \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

  if {[llength $::corners] > 1} {
    set figures [dict merge [corner_figures] $figures]
  }
  dict for {name value} $figures {
    append summary " $name $value"
  }

  set out [open $file w]
  puts $out $summary
  puts $out "\nworst setup slack [format %.1f $setup] ps"
  puts $out "\ncells by kind"
  foreach kind [lsort [dict keys $kinds]] {
    puts $out [format "  %-12s %7d" $kind [dict get $kinds $kind]]
  }
  if {[dict exists $kinds flop]} {
    set flops [dict get $kinds flop]
    puts $out [format "\nflops behind clock gates %d of %d (%.1f%%)" $gated $flops [expr {100.0 * $gated / $flops}]]
  }
  puts $out "\ncells by Vt (taps and fill aside)"
  foreach vt [lsort [dict keys $vts]] {
    puts $out [format "  %-12s %7d %5.1f%%" $vt [dict get $vts $vt] [expr {100.0 * [dict get $vts $vt] / $cells}]]
  }
  close $out

  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach corner $::corners {
      report_clock_latency -scenes $corner -digits 1 >> $file
      report_clock_skew -setup -scenes $corner -digits 1 >> $file
      report_clock_skew -hold -scenes $corner -digits 1 >> $file
    }
  }
  check_setup -verbose >> $file
  puts $summary
}
