# Closing repair of the routed top: setup on extracted parasitics, then the router's markers
source flow/scripts/setup.tcl
source flow/scripts/rvt_logic.tcl
set in_db $build/9_leakage.odb
set out_db $build/9_clean.odb
set report $build/9_clean.rpt

# Extraction drops the router's patches from the database in memory, so it runs in a
# session of its own
if {[info exists ::env(CLEAN_PHASE)] && $::env(CLEAN_PHASE) eq "extract"} {
  read_db $::env(CLEAN_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(CLEAN_SPEF)
  exit
}
proc extract {db spef log} {
  global level
  file delete $spef
  exec env LEVEL=$level CLEAN_PHASE=extract CLEAN_DB=$db CLEAN_SPEF=$spef \
    openroad -no_init -exit flow/scripts/array_clean.tcl > $log 2>@1
  if {![file exists $spef]} { error "extraction of $db wrote no SPEF, see $log" }
}

proc write_state {heading} {
  global report
  set out [open $report a]
  puts $out [format "%-34s SS setup %7.2f ps, FF hold %7.2f ps, slew violations %d, capacitance violations %d" \
    $heading [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $out
}
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    dict set cells $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Markers of a router report, as lists of net names (escapes removed)
proc read_markers {path} {
  set markers {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    lappend markers [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {string map {\\ {}} $name}]
  }
  close $channel
  return $markers
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]] }
  return $net
}

file delete $report
extract $in_db $build/9_clean_in.spef $build/9_clean_in_extract.log
read_db $in_db
check_linked
set flow_scan_free 1
set ::clock_tree_built 1
read_sdc flow/sdc/$level.func.sdc
apply_session_settings
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Placement estimates first, so that nets the repair changes are timed with a Steiner wire,
# then the extracted SPEF on every routed net
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/9_clean_in.spef
}
write_state "input, extracted"
set before [placed_cells]

# The router skips every net that already has wires, so this call only sets up its grid
global_route -congestion_iterations 10 -allow_congestion
global_route -start_incremental

# Setup repair with a margin for the routed wires of the nets it changes, which the ECO
# stage read 5 to 7 ps worse than their estimates
repair_timing -setup -setup_margin 8 -repair_tns 100 -max_utilization 90 -skip_buffer_removal
repair_timing -hold -hold_margin 8 -max_utilization 90
write_state "repaired, changed nets estimated"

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

# Nets to route again: those of new and changed cells, and every net named in a marker of
# the ECO stage's kept pass. The router treats a net that keeps its wires and has no guide
# as fixed, so it never clears a marker that lies only on such nets: on 9c485a9's build the
# ECO stage ended with 624 markers (22 shorts) that no iteration changed.
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![dict exists $before $inst]} {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    incr added
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation]] eq [dict get $before $inst]} {
    continue
  } else {
    incr changed
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
  }
}
set channel [open $build/9_eco_summary.rpt]
set kept_pass [lindex [regexp -all -inline {database kept: (\S+)\.odb} [read $channel]] end]
close $channel
if {$kept_pass eq ""} { error "no kept database in $build/9_eco_summary.rpt" }
set eco_markers 0
if {$kept_pass ne "8_route"} {
  set eco_markers [read_markers $build/${kept_pass}_drc.rpt]
  foreach names $eco_markers {
    foreach name $names {
      set net [find_net $name]
      if {$net eq "NULL"} { error "marker names net $name, which is not in the design" }
      if {![$net isSpecial]} { dict set touched $net 1 }
    }
  }
}
set out [open $report a]
puts $out [format "repair: %d cells added, %d resized or moved, %d cells kept; %d markers of %s" \
  $added $changed $kept [llength $eco_markers] $kept_pass]
close $out

# Route, and take out the nets of any marker left, up to three rounds
for {set round 1} {$round <= 3} {incr round} {
  dict for {net flag} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $build/9_clean_congestion.rpt -allow_congestion
  detailed_route -output_drc $build/9_clean_round${round}_drc.rpt -verbose 1
  set markers [read_markers $build/9_clean_round${round}_drc.rpt]
  set out [open $report a]
  puts $out "round $round: [dict size $touched] nets routed again, [llength $markers] router markers"
  close $out
  if {![llength $markers]} break
  if {$round == 3} { error "[llength $markers] router markers after three rounds, see $build/9_clean_round3_drc.rpt" }
  global_route -start_incremental
  set touched {}
  foreach names $markers {
    foreach name $names {
      set net [find_net $name]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
    }
  }
}

write_db $out_db
extract $out_db $build/9_clean.spef $build/9_clean_extract.log
foreach corner {slow fast} {
  read_spef -corner $corner $build/9_clean.spef
}
write_state "routed, extracted"
