# Second pass of the ECO stage: the new nets repaired on the first pass's extraction, and the
# nets of the cells that this adds, resizes or moves routed again
source flow/scripts/setup.tcl
source eco/eco1_procs.tcl
set log_path $eco/1_eco_pass2.log
read_db $eco/1_eco_pass1.odb
set flow_scan_free 1
set ::clock_tree_built 1
read_sdc flow/sdc/signal_array.func.sdc
apply_session_settings

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The release's cells and nets, by name, as the first pass wrote them
set names [open $eco/1_eco_release_names.txt]
set before {}
foreach name [gets $names] { dict set before $name 1 }
set nets_before {}
foreach name [gets $names] { dict set nets_before $name 1 }
close $names
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_insts $inst
  }
}

read_parasitics $eco/1_eco_pass1.spef
global_route -congestion_iterations 10 -allow_congestion
global_route -start_incremental
index_fillers
set cells {}
foreach inst $new_insts { dict set cells $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]] }
set changed [repair_new_nets 8]
if {[info exists ::env(ECO_STOP)]} { exit }
dict for {inst cell} $cells {
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $cell} { lappend changed $inst }
}
write_state "pass 2 repaired, pass 1 extracted"
note [format "filler: %d more cells taken out, %.2f um of row" $removed [expr {$removed_width / 1000.0}]]
route_nets [nets_of $changed] 2
write_db $eco/1_eco_pass2.odb
extract $eco/1_eco_pass2.odb $eco/1_eco_pass2.spef $eco/1_eco_pass2_extract.log
read_parasitics $eco/1_eco_pass2.spef
write_state "pass 2 routed, extracted"
