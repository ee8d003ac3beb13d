# Fill, the final database, DEF and netlist, then extracted timing at SS and FF
source flow/scripts/setup.tcl
source flow/scripts/rvt_logic.tcl
read_db $build/[dict get {signal_tile 9_leakage.odb signal_array 9_clean.odb} $level]
check_linked
source flow/scripts/reports.tcl

# Fill
# Plain fillers only, because decap cells placed after routing can break spacing to wires.
# Each threshold flavour needs its own, to continue the implant of its neighbours.
set fillers {}
foreach flavour {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
if {$level eq "signal_tile"} {
  write_bitslice_offsets $build/bitslice_sites.txt $build/final_bitslice.rpt
}

# Extracted timing, one SPEF read into each corner
set flow_scan_free 1
set ::clock_tree_built 1
read_sdc flow/sdc/$level.func.sdc
apply_session_settings
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

# Reports
set summary $build/final_summary.rpt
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
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $build/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner fast > $build/final_hold.rpt
file delete $build/final_skew.rpt
foreach corner {slow fast} {
  tee -quiet -append -file $build/final_skew.rpt "puts {corner $corner}"
  tee -quiet -append -file $build/final_skew.rpt "report_clock_skew -corner $corner"
}
tee -quiet -append -file $build/final_skew.rpt {report_clock_latency -clock clk}
write_vt_share $summary
