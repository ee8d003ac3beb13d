# Procedures of the ECO stage's sessions (eco1_stage.tcl, eco1_pass2.tcl)
set eco [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/flow/signal_array_eco1"}]
set summary $eco/1_eco_summary.rpt

proc extract {db spef log} {
  exec env LEVEL=signal_array ECO_PHASE=extract ECO_DB=$db ECO_SPEF=$spef \
    openroad -no_init -exit eco/eco1_stage.tcl > $log 2>@1
}

proc read_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
proc note {text} {
  global summary
  set out [open $summary a]
  puts $out $text
  close $out
}
proc write_state {heading} {
  note $heading
  foreach corner {slow fast} {
    note [format "  corner %s setup %.2f ps hold %.2f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  note "  slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Filler out where the new cells go
# For each new cell, the nearest run of abutting filler cells that is one and a half times its
# width is taken out. Only those sites are opened, and detailed placement puts the new cells
# into them.
set row_height 270
set bin_width 4000
set removed 0
set removed_width 0
proc index_fillers {} {
  global block fillers_by_row row_height bin_width
  set fillers_by_row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] fx fy
    dict lappend fillers_by_row "[expr {$fy / $row_height}] [expr {$fx / $bin_width}]" $inst
  }
}
proc open_sites {targets} {
  global fillers_by_row row_height bin_width removed removed_width
  dict for {inst target} $targets {
    lassign $target tx ty
    set width [[$inst getMaster] getWidth]
    set row [expr {int($ty / $row_height)}]
    set column [expr {int($tx / $bin_width)}]

    # The nearest run of abutting filler cells in one row that is one and a half times as wide
    # as the cell; the window grows while none is found, since a target over a tile has none
    set run {}
    for {set reach 1} {$reach <= 32 && ![llength $run]} {set reach [expr {$reach * 2}]} {
      set candidates {}
      for {set r [expr {$row - 2 * $reach}]} {$r <= $row + 2 * $reach} {incr r} {
        set in_row {}
        for {set c [expr {$column - $reach - 1}]} {$c <= $column + $reach + 1} {incr c} {
          if {![dict exists $fillers_by_row "$r $c"]} continue
          foreach filler [dict get $fillers_by_row "$r $c"] {
            lassign [$filler getLocation] fx fy
            lappend in_row [list $fx [expr {$fx + [[$filler getMaster] getWidth]}] $filler "$r $c" $fy]
          }
        }
        set in_row [lsort -integer -index 0 $in_row]
        set count [llength $in_row]
        for {set i 0} {$i < $count} {incr i} {
          set start [lindex $in_row $i 0]
          set end [lindex $in_row $i 1]
          set j $i
          while {$end - $start < 1.5 * $width && $j + 1 < $count && [lindex $in_row [expr {$j + 1}] 0] == $end} {
            incr j
            set end [lindex $in_row $j 1]
          }
          if {$end - $start < 1.5 * $width} continue
          set fy [lindex $in_row $i 4]
          lappend candidates [list [expr {abs($start - $tx) + abs($fy - $ty)}] [lrange $in_row $i $j]]
        }
      }
      if {[llength $candidates]} {
        set run [lindex [lsort -integer -index 0 $candidates] 0 1]
      }
    }
    if {![llength $run]} { error "ECO: no free run of filler near [$inst getName]" }
    foreach entry $run {
      lassign $entry fx end filler bin fy
      set list [dict get $fillers_by_row $bin]
      set position [lsearch -exact $list $filler]
      dict set fillers_by_row $bin [lreplace $list $position $position]
      incr removed
      incr removed_width [expr {$end - $fx}]
      odb::dbInst_destroy $filler
    }
    $inst setLocation [lindex $run 0 0] [lindex $run 0 4]
    $inst setPlacementStatus PLACED
  }
}
# Legal places for the new cells, every cell of the release locked
proc legalise {} {
  global block before
  set kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept { $inst setPlacementStatus PLACED }
  check_placement -verbose
}
# Repair of the new nets only
# Every net of the release is dont_touch, so the repair buffers only new nets. A cell of the
# release that it resizes gets its master back, because its site is fixed. The release is
# filled, so a utilization limit would stop every insertion; open_sites makes the room.
proc repair_new_nets {margin} {
  global block db nets_before before new_insts
  set masters {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { dict set masters [$inst getName] [[$inst getMaster] getName] }
  }
  foreach net [$block getNets] {
    if {[dict exists $nets_before [$net getName]]} { $net setDoNotTouch 1 }
  }
  repair_design -max_wire_length 115
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
  # The hold repair stops at the first endpoint that it cannot mend, and an endpoint of the
  # release has only dont_touch nets. Those are set aside in this session, so that the repair
  # reaches the new ones; sign-off and the final stage time them all.
  set release_owners {}
  dict for {name flag} $before { dict set release_owners [string map {\\ {}} $name] 1 }
  set release_ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    regexp {^(.*)/[^/]+$} [get_full_name $pin] -> owner
    if {[dict exists $release_owners $owner]} { lappend release_ends $pin }
  }
  if {[llength $release_ends]} { set_false_path -hold -to $release_ends }
  note "repair: [llength $release_ends] release endpoints under the hold margin set aside for the hold repair"
  repair_timing -hold -hold_margin $margin
  foreach net [$block getNets] { $net setDoNotTouch 0 }
  set restored 0
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$db findMaster $master]
      incr restored
    }
  }
  note "repair: $restored cells of the release resized and given their masters back"

  # Cells the repair added get sites as the patch's did
  set targets {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [lsearch -exact $new_insts $inst] >= 0} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    lappend new_insts $inst
    dict set targets $inst [centre $inst]
  }
  note "repair: [dict size $targets] cells added"
  open_sites $targets
  legalise
  global_connect
  return [dict keys $targets]
}

# Wires of the given nets are taken out and routed again. On a routed database the router can
# stop with DRT-1231 (a pin without access point) on a net that the ECO did not touch; that
# net's wires are taken out too and the router runs again, at most three times. The pins are
# read from the session's log (log_path).
proc route_nets {nets pass} {
  global block eco log_path
  dict for {net flag} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $eco/1_eco_pass${pass}_congestion.rpt -allow_congestion
  note "pass $pass routing: [dict size $nets] nets routed again or for the first time"
  set out [open $eco/1_eco_pass${pass}_nets.txt w]
  dict for {net flag} $nets { puts $out [$net getName] }
  close $out
  for {set attempt 1} {1} {incr attempt} {
    set start [expr {[file exists $log_path] ? [file size $log_path] : 0}]
    if {![catch {detailed_route -output_drc $eco/1_eco_pass${pass}_drc.rpt -verbose 1} message]} break
    set log [open $log_path]
    seek $log $start
    set text [read $log]
    close $log
    set pins [lsort -unique [lmap {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]]
    if {$attempt >= 3 || ![llength $pins]} { error "detailed routing failed: $message" }
    foreach pin $pins {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    note "router attempt $attempt stopped on DRT-1231 at [llength $pins] pins; their nets' wires taken out"
  }
  note "pass $pass router violations [detailed_route_num_drvs]"
}

proc nets_of {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $net 1 }
    }
  }
  return $nets
}

