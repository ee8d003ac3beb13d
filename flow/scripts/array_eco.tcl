# ECO of the routed top: repair on extracted parasitics, route, extract again, at most two passes
source flow/scripts/setup.tcl
source flow/scripts/array_clock.tcl

# Extraction drops the router's patches from the database in memory, so every extraction
# runs in a session of its own (ECO_PHASE=extract) and the repair session never extracts.
if {[info exists ::env(ECO_PHASE)] && $::env(ECO_PHASE) eq "extract"} {
  read_db $::env(ECO_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
}
proc extract {db spef log} {
  global level
  exec env LEVEL=$level ECO_PHASE=extract ECO_DB=$db ECO_SPEF=$spef \
    openroad -no_init -exit flow/scripts/array_eco.tcl > $log 2>@1
}

extract $build/8_route.odb $build/9_eco_routed.spef $build/9_eco_extract.log
read_db $build/8_route.odb
set flow_scan_free 1
set ::clock_tree_built 1
read_sdc flow/sdc/$level.func.sdc
apply_session_settings
source flow/scripts/reports.tcl

set block [ord::get_db_block]
# Clock nets on M5 to M7, as in global routing (see there)
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Parasitics
# Placement estimates come first, so that the repair times every net it changes with a
# Steiner wire of the platform's RC (without them it times those nets without wires,
# EST-0027). The extracted SPEF then replaces them on every routed net, in both corners.
proc read_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold over both corners, and the slew and capacitance violations
proc timing_state {} {
  set setup [expr {min([sta::worst_slack -max -corner slow], [sta::worst_slack -max -corner fast])}]
  set hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
  return [dict create setup $setup hold $hold slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}
proc write_state {path heading} {
  set out [open $path a]
  puts $out $heading
  foreach corner {slow fast} {
    puts $out [format "  corner %s setup %.2f ps hold %.2f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts $out "  slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
  close $out
}

set summary $build/9_eco_summary.rpt
file delete $summary
read_parasitics $build/9_eco_routed.spef
write_state $summary "routed, extracted"
set state [timing_state]

# The cells in place before any change, with their masters and locations
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    dict set cells $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}
set before [placed_cells]

# The port registers are balanced by the clock tree itself (array_tree.tcl), so no register
# moves here. Release 1.x moved them in this stage on stale parasitics.
set balance_nets {}

# Detailed routing of the nets taken out. On a routed database the router can stop with
# DRT-1231 (a pin without access point) on a net that the repair did not touch; that
# net's wires are then taken out too and the router runs again, at most three times.
# The pins are read from this stage's log, from where the attempt began.
proc route_again {pass} {
  global build block summary
  set log_path $build/9_eco.log
  set attempt 0
  while 1 {
    incr attempt
    set start [expr {[file exists $log_path] ? [file size $log_path] : 0}]
    if {![catch {detailed_route -output_drc $build/9_eco_pass${pass}_drc.rpt -verbose 1} message]} break
    set log [open $log_path]
    seek $log $start
    set text [read $log]
    close $log
    set pins [lsort -unique [lmap {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]]
    if {$attempt >= 3 || ![llength $pins]} { error "detailed routing failed: $message" }
    foreach pin $pins {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "detailed routing: no instance $inst_name for $pin" }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set out [open $summary a]
    puts $out "router attempt $attempt stopped on DRT-1231 at [llength $pins] pins: [lrange $pins 0 4]; their nets' wires taken out"
    close $out
  }
  set out [open $summary a]
  puts $out "router violations [detailed_route_num_drvs]"
  close $out
}

# The router skips every net that already has wires, so this call only sets up its grid
# for the incremental routes of the nets taken out in each pass. Those routes stop after
# 10 congestion iterations too and may leave some overflow to the detailed router.
global_route -congestion_iterations 10 -allow_congestion

# Passes
# Each pass repairs, routes the nets it changed and is extracted in its own session. The
# nets it changed were timed on Steiner estimates, which read wires that detour around
# the tiles as too short, so a second pass repairs on the first pass's extraction. The
# second runs only if setup, hold, slew or capacitance still miss. The stage keeps the
# last pass, unless that pass improved none of them, and then the one before.
# Wires are cut at 115 um: at SS an x1 driver (INVx1, or the QN of an SDFHx1, which the
# repair cannot resize) takes a wire of 126 um, routed, to the 320 ps slew limit, and the
# top's long nets route about 10% longer than the span that the repair measures.
set max_passes 2
set kept_db $build/8_route.odb
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  if {$pass > 1} { set before [placed_cells] }
  global_route -start_incremental
  repair_design -max_wire_length 115
  # Setup first: up to global routing the repair ran on placement parasitics, which left
  # weak drivers on long nets (run 2: a BUFx2 at fanout 12 took 166 ps on the way from the
  # array sum to the score registers, -117.7 ps at sign-off).
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 90 -skip_buffer_removal
  repair_timing -hold -hold_margin 8 -max_utilization 90
  repair_timing -hold -hold_margin 8 -max_utilization 90
  buffer_bare_ports
  write_state $summary "pass $pass repaired, changed nets estimated"

  # Cells that kept their master and place stay where they are; new, resized and moved
  # cells (the balance moves clock drivers) are legalised
  set kept 0
  dict for {inst cell} $before {
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] eq $cell} {
      $inst setPlacementStatus LOCKED
      incr kept
    }
  }
  detailed_placement
  dict for {inst cell} $before {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose

  # Wires of every net whose pins changed or moved are taken out, so that the router
  # connects them again along the new guides
  set touched {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![dict exists $before $inst]} {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      incr added
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation]] eq [dict get $before $inst]} {
      continue
    } else {
      incr resized
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
    }
  }
  if {$pass == 1} {
    foreach net $balance_nets { dict set touched $net 1 }
  }
  dict for {net flag} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $build/9_eco_pass${pass}_congestion.rpt -allow_congestion
  set out [open $summary a]
  puts $out [format "pass %d: %d cells added, %d resized or moved, %d nets routed again, %d cells kept" \
    $pass $added $resized [dict size $touched] $kept]
  close $out
  if {$added + $resized == 0} {
    set out [open $summary a]
    puts $out "pass $pass: no cell added or changed, the routing is kept"
    close $out
    break
  }

  route_again $pass
  write_db $build/9_eco_pass$pass.odb
  extract $build/9_eco_pass$pass.odb $build/9_eco_pass$pass.spef $build/9_eco_pass${pass}_extract.log
  read_parasitics $build/9_eco_pass$pass.spef
  write_state $summary "pass $pass routed, extracted"

  # Stop rule
  # A pass counts as an improvement if it gains 1 ps of setup or hold or removes a slew or
  # capacitance violation.
  set previous $state
  set state [timing_state]
  set violations [expr {[dict get $state slew] + [dict get $state capacitance]}]
  set improved [expr {[dict get $state setup] > [dict get $previous setup] + 1.0
    || [dict get $state hold] > [dict get $previous hold] + 1.0
    || $violations < [dict get $previous slew] + [dict get $previous capacitance]}]
  if {$pass > 1 && !$improved} {
    set out [open $summary a]
    puts $out "pass $pass improved nothing: pass [expr {$pass - 1}] is kept"
    close $out
    break
  }
  set kept_db $build/9_eco_pass$pass.odb
  if {[dict get $state setup] >= 0 && [dict get $state hold] >= 0 && $violations == 0} break
}

set out [open $summary a]
puts $out "passes run: [expr {min($pass, $max_passes)}], database kept: [file tail $kept_db]"
close $out
if {$kept_db eq "$build/8_route.odb"} {
  write_db $build/9_eco.odb
} else {
  file copy -force $kept_db $build/9_eco.odb
}
