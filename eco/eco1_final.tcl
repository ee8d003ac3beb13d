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
