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

# A flop counts as gated when a clock gate drives its clock pin, which holds until the tree is built.
proc clock_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc report_stage {stage} {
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
  check_setup -verbose >> $file
  puts $summary
}
