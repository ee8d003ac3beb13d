# Fill, the ECO's final database, DEF and netlist, then extracted timing at SS and FF
source flow/scripts/setup.tcl
set eco build/flow/signal_array_eco1
read_db $eco/1_eco.odb
source flow/scripts/reports.tcl

# Fill
# Only the sites that the ECO opened and left empty are free, so only they are filled. The
# new filler cells take a prefix of their own, apart from the release's.
set fillers {}
foreach flavour {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix ECO1_FILLER_ $fillers
global_connect
check_placement -verbose

write_db $eco/final.odb
write_def $eco/final.def
write_verilog $eco/final.v

# Chain report: release 1.0's with the new registers where the ECO stitched them. The chain is
# traced back from the release register that the last new one feeds, through the link buffers,
# to the release's scan net.
set block [ord::get_db_block]
proc scan_driver {inst} {
  set net [[$inst findITerm SI] getNet]
  while 1 {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
}
set new_registers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_vector_count.*}]
set next {}
foreach inst [$block getInsts] {
  if {[string match {u_vector_count.*} [$inst getName]] || [$inst findITerm SI] eq "NULL"} continue
  set driver [scan_driver $inst]
  if {$driver ne "" && [string match {u_vector_count.*} [$driver getName]]} { lappend next $inst }
}
if {[llength $next] != 1} { error "ECO chain report: [llength $next] release registers follow the new ones" }
set order {}
set driver [scan_driver $next]
while {$driver ne "" && [string match {u_vector_count.*} [$driver getName]]} {
  set order [linsert $order 0 [$driver getName]]
  set driver [scan_driver $driver]
}
if {[llength $order] != [llength $new_registers]} {
  error "ECO chain report: [llength $order] of [llength $new_registers] new registers on one run of the chain"
}
set lines [split [string trimright [read [open $build/scan_chains.txt]] "\n"] "\n"]
set out [open $eco/scan_chains.txt w]
set header -1
set position -1
for {set i 0} {$i < [llength $lines]} {incr i} {
  if {[regexp {^chain \d+ length \d+} [lindex $lines $i]]} { set header $i }
  if {[lindex [split [string trim [lindex $lines $i]] " "] 0] eq [$next getName]} {
    set position $i
    set chain_header $header
  }
}
if {$position < 0} { error "ECO chain report: [$next getName] is not in the release's report" }
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {$i == $chain_header} {
    regexp {^chain (\d+) length (\d+)} $line -> chain length
    set line "chain $chain length [expr {$length + [llength $order]}]"
  }
  if {$i == $position} {
    foreach name $order { puts $out "  $name SI QN" }
  }
  puts $out $line
}
close $out

# Extracted timing, one SPEF read into each corner
set flow_scan_free 1
set ::clock_tree_built 1
read_sdc flow/sdc/signal_array.func.sdc
apply_session_settings
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco/final.spef
}

# Reports
set summary $eco/final_summary.rpt
tee -quiet -file $summary {report_tns}
tee -quiet -append -file $summary {report_wns}
set out [open $summary a]
foreach corner {slow fast} {
  puts $out [format "corner %s setup %.2f hold %.2f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
close $out
tee -quiet -append -file $summary {report_design_area}
tee -quiet -append -file $summary {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $eco/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner fast > $eco/final_hold.rpt

# The new registers' clock against STATUS's registers and the read data registers: the
# latest arrival (slow corner) and the earliest (fast corner) of the rising edge
set out [open $eco/final_clock.rpt w]
foreach pattern {u_vector_count.vector_count* u_status.* u_axi_slave.s_axi_rdata*} {
  foreach property {arrival_max_rise arrival_min_rise} {
    set arrivals [lmap pin [get_pins -quiet $pattern/CLK] {get_property $pin $property}]
    puts $out [format "%-32s %3d clock pins, %s %.1f to %.1f ps" $pattern [llength $arrivals] $property \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
close $out
write_vt_share $summary
