# Extraction and rerouting steps of the ECO stages on a routed database

# Extraction drops the router's patches from the database it runs on, so it runs in a session of
# its own on a copy of the database as it stands, and its SPEF is read back at every corner.
proc eco_extract {checkpoint spef} {
  write_db $checkpoint
  set script [file rootname $spef]_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $checkpoint"
  puts $channel "read_liberty [lindex [glob $::platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*] 0]"
  puts $channel "source $::platform/setRC.tcl"
  puts $channel "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -threads [thread_count] -no_splash -exit $script > $spef.log 2>@1
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# A copy of a SPEF without the named nets, so that those nets keep their placement estimate when
# it is read over the estimate.
proc eco_spef_without {spef nets out} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  set skip {}
  foreach net $nets {
    dict set skip [string map {\\ {}} $net] 1
  }
  set ids {}
  set start [string first "*NAME_MAP" $text]
  set end [string first "\n*PORTS" $text]
  if {$end < 0} {
    set end [string first "\n*D_NET" $text]
  }
  foreach line [split [string range $text $start $end] \n] {
    if {[regexp {^(\*\d+) (\S+)$} $line -> id name]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $skip $name]} {
        dict set ids $id 1
      }
    }
  }
  set kept {}
  set dropped 0
  set sections [regexp -all -inline -indices {\n\*D_NET \S+} $text]
  set head_end [lindex [lindex $sections 0] 0]
  lappend kept [string range $text 0 $head_end]
  for {set index 0} {$index < [llength $sections]} {incr index} {
    lassign [lindex $sections $index] from to
    set next [expr {$index + 1 < [llength $sections] ? [lindex [lindex $sections [expr {$index + 1}]] 0] : [string length $text]}]
    set id [lindex [string range $text [expr {$from + 1}] $to] 1]
    if {[dict exists $ids $id]} {
      incr dropped
      continue
    }
    lappend kept [string range $text [expr {$from + 1}] $next]
  }
  set channel [open $out w]
  puts -nonewline $channel [join $kept ""]
  close $channel
  return $dropped
}

# Placement of every instance, to tell later which ones an edit moved, resized or added.
proc eco_placement {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $placed
}

proc eco_unchanged {placed inst} {
  set name [$inst getName]
  return [expr {[dict exists $placed $name]
    && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}

# Legalize only what changed: every other placed cell is locked around the detailed placer.
proc eco_legalize {placed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $placed $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets on every new, resized or moved cell, and the nets named in extra (those that lost a pin)
proc eco_changed_nets {placed {extra {}}} {
  set changed {}
  foreach net $extra {
    dict set changed [$net getName] $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_unchanged $placed $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  return [dict values $changed]
}

# Route the changed nets again. The router keeps a net's old wires unless they are destroyed. A pin
# without an access point (DRT-1231) can stop the router on a net that was not touched: that net
# loses its wires too, and the router runs again.
proc eco_reroute {nets drc_report label} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$label: [llength $nets] nets routed again"
  global_route -end_incremental
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::route_passes} message]} {
      break
    }
    if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
      error $message
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error $message
    }
    set net [$iterm getNet]
    puts "$label: DRT-1231 on [$net getName], routed again whole"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [drt::detailed_route_num_drvs]
}

# fill and supplies
proc eco_fill {} {
  set fillers {}
  foreach vt $::vt_list {
    foreach cell $::fill_cells {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  if {![design_is_routed -verbose]} {
    error "the patched design has open nets"
  }
}

# worst paths at each corner and the paths that the ECO's settings name
proc eco_report_watched {file} {
  foreach corner $::corners {
    report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1 >> $file
    report_checks -path_delay max -scenes $corner -group_path_count 3 -digits 1 >> $file
  }
  foreach path $::eco_watch_paths {
    lassign $path from to
    foreach corner $::corners {
      report_checks -from [get_ports $from] -to [get_pins $to] -path_delay min -scenes $corner -digits 1 >> $file
    }
  }
}
