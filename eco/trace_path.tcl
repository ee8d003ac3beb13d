# One timing path of a finished sign-off run, read again with every clock pin shown, to trace
# what changed between two runs (a diagnostic for the ECO's record, not a check).
#
#   RUN=signal_array_eco1 CORNER=FF ROLE=fast \
#   PATHS='u_axi_slave.write_data[20]$_DFFE_PP_/CLK u_cfg_bus.stage_data[20]$_DFF_P_/D min' \
#     openroad -no_splash -no_init -threads 1 -exit eco/trace_path.tcl
#
# It reads the run's own inputs from build/signoff/RUN: the Liberty list of its STA script for
# that corner, its layout database and its extracted parasitics, and the func SDC as the run
# does (clocks propagated, on-chip variation). PATHS holds from, to and min or max, repeated.
foreach name {RUN CORNER ROLE PATHS} {
  if {![info exists ::env($name)]} { error "trace_path: $name is not set" }
}
set folder build/signoff/$::env(RUN)
set corner $::env(CORNER)
set script [open $folder/timing/func/$corner/sta.tcl]
set text [read $script]
close $script
if {![regexp {set ::so::libs (\[list [^\n]*\])} $text -> libs]} { error "trace_path: no Liberty list in $folder" }
suppress_message STA 1212
foreach lib [subst $libs] { read_liberty $lib }
read_db $folder/layout/final.odb
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $::env(ROLE) SIGNOFF_MODE func] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
source flow/sdc/signal_array.func.sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
read_spef $folder/parasitics/$corner.spef
foreach {from to kind} $::env(PATHS) {
  report_checks -from [get_pins $from] -to [get_pins $to] -path_delay $kind \
    -fields {cap slew fanout} -digits 4 -format full_clock_expanded
}
