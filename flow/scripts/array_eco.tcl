# Repair of the routed top on its extracted parasitics: slew and capacitance, setup, then
# hold at both corners, with only the new and resized cells legalised and only their nets routed
# again. Repair up to global routing runs on placement parasitics, which put too little
# load on the long broadcast and configuration nets into the tiles: their slew, and with
# it the hold time that the tiles' views ask at those pins, came out higher on the routed
# top (hold -32 ps at FF on 201 tile input pins, 551 pins over the slew limit, run 2).
# Extraction drops the router's patches from the database in memory, so the routed
# database is extracted in a session of its own, which this script starts
# (ECO_PHASE=extract), and the repair session never writes an extracted database.
source flow/scripts/setup.tcl
if {[info exists ::env(ECO_PHASE)] && $::env(ECO_PHASE) eq "extract"} {
  read_db $build/8_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/9_eco_routed.spef
  exit
}
exec env LEVEL=$level ECO_PHASE=extract openroad -no_init -exit flow/scripts/array_eco.tcl \
  > $build/9_eco_extract.log 2>@1
read_db $build/8_route.odb
set flow_scan_free 1
set ::clock_tree_built 1
read_sdc flow/sdc/$level.func.sdc
apply_session_settings
source flow/scripts/reports.tcl

# Flat timing of the whole array read hold into the tiles' feature registers 18 ps worse
# than the top's sign-off did at the tiles' pins (-50.1 against -32.0 ps at FF on the
# rebuilt top, runs/flat_timing.rst), since the tiles keep only a few ps of hold inside.
# The repair therefore keeps 20 ps more hold at the tiles' clock pins than the SDC's
# 8 ps; this session's constraint only, not the sign-off's.
set_clock_uncertainty -hold 28 [get_pins u_tile_*/clk]

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Extracted parasitics, as the final stage takes them, one SPEF read into each corner
foreach corner {slow fast} {
  read_spef -corner $corner $build/9_eco_routed.spef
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
write_state $summary "routed, extracted"

# The cells in place before repair, with their masters and locations
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  dict set before $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Port registers on ungated branches near the clk port came out early on the routed tree
# (the input registers 45 to 74 ps before the mean arrival on global-route parasitics),
# and sign-off wants registers on port paths within 5% of the period (47 ps) of the mean.
# Each leaf clock net whose port registers are more than 20 ps early on average gets BUFx4
# delay buffers (about 24 ps each at SS) in front of all its loads, enough to bring them
# within 20 ps. Timed here on the extracted tree; this runs before any repair, so that
# setup and hold are repaired with the new clock arrivals.
proc port_register_pins {} {
  set found {}
  set inputs [get_ports {feat_valid feat_id[*] feat_data[*] rst_n}]
  set outputs [get_ports {score_valid score_id[*] score_value[*]}]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 5000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} { dict set found [get_full_name [$pin instance]] 1 }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port]} { dict set found [get_full_name [$pin instance]] 1 }
  }
  return $found
}
set arrivals {}
set total 0.0
set count 0
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set arrival [dict get $corners slow]
  dict set arrivals [get_full_name [$pin instance]] $arrival
  set total [expr {$total + $arrival}]
  incr count
}
set mean [expr {$total / $count}]
set leaves {}
dict for {name flag} [port_register_pins] {
  if {![dict exists $arrivals $name]} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  dict lappend leaves [[$inst findITerm CLK] getNet] [dict get $arrivals $name]
}
set delayed 0
set out [open $summary a]
dict for {net values} $leaves {
  set early [expr {$mean - [tcl::mathop::+ {*}$values] / [llength $values]}]
  if {$early <= 20e-12} continue
  set buffers [expr {int(ceil(($early - 20e-12) / 24e-12))}]
  set driver [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? [$it getInst] : [continue]}}]
  if {[llength $driver] != 1 || [string match ICG* [[[lindex $driver 0] getMaster] getName]]} continue
  set loads [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? [continue] : $it}}]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  for {set k 0} {$k < $buffers} {incr k} {
    set leaf_name [[[lindex $loads 0] getNet] getName]
    set pins [lmap it $loads {get_pins "[[$it getInst] getName]/[[$it getMTerm] getName]"}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $leaf_name -load_pins $pins \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name port_clk_delay -net_name port_clk_delay
  }
  incr delayed $buffers
  puts $out [format "port registers on %s: %d, %.1f ps before the mean %.1f ps; %d delay buffers" \
    [$net getName] [llength $values] [expr {$early * 1e12}] [expr {$mean * 1e12}] $buffers]
}
puts $out "port register balance: $delayed delay buffers"
close $out

# A fresh global route gives the router's guides for every net; the repairs then run
# inside an incremental global route. Only the nets that the repair touches follow the
# new guides, so the fresh route stops after 10 congestion iterations and may leave some
# overflow (the global route stage needed 45 iterations for none, 11 minutes).
global_route -congestion_report_file $build/9_eco_congestion.rpt -congestion_iterations 10 -allow_congestion
global_route -start_incremental
repair_design
# Setup first: up to global routing the repair ran on placement parasitics, which left
# weak drivers on long nets (run 2: a BUFx2 at fanout 12 took 166 ps on the way from the
# array sum to the score registers, -117.7 ps at sign-off).
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 90 -skip_buffer_removal
repair_timing -hold -hold_margin 8 -max_utilization 90
repair_timing -hold -hold_margin 8 -max_utilization 90
buffer_bare_ports

# Cells that kept their master stay where they are; new and resized cells are legalised
set kept 0
dict for {inst state} $before {
  if {[[$inst getMaster] getName] eq [lindex $state 0]} {
    $inst setPlacementStatus LOCKED
    incr kept
  }
}
detailed_placement
dict for {inst state} $before {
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
dict for {net flag} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/9_eco_congestion_repair.rpt -allow_congestion
set out [open $summary a]
puts $out [format "repair: %d cells added, %d resized or moved, %d nets routed again, %d cells kept" \
  $added $resized [dict size $touched] $kept]
close $out

# Detailed routing of the nets taken out, unless the repair changed nothing. On a routed
# database the router can stop with DRT-1231 (a pin without access point) on a net that
# the repair did not touch; that net's wires are then taken out too and the router runs
# again, at most three times. The pins are read from this stage's log.
if {$added + $resized == 0} {
  set out [open $summary a]
  puts $out "no cell added or changed: the routing is kept"
  close $out
} else {
  set attempt 0
  while 1 {
    incr attempt
    if {![catch {detailed_route -output_drc $build/9_eco_drc.rpt -verbose 1} message]} break
    set log [open $build/9_eco.log]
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

# Timing after the repair: the final stage extracts the repaired database and reports it
write_db $build/9_eco.odb
