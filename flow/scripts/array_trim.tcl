# Trim of the top's clk tree at the tiles' pins, on the routed and extracted database
# The router makes runs of equal length differ by several ps (first builds of release 2.0:
# 20.4 and 28.7 ps of spread at SS between the sixteen tile pins, target 20 ps). The two
# tree buffers above each pin may take the RVT or SLVT cell of the same footprint: the LEF
# of each pair differs only in the threshold implant, so no wire changes and the extracted
# parasitics stay exact. A buffer changes one step at a time, where it narrows the larger
# of the two spreads (SS and FF) most, until no step narrows it by 0.1 ps. A step may not
# take setup at SS below 5 ps (or below where it started, if lower); hold is repaired in the
# leakage stage that follows.
# Reads 9_eco.odb, writes 9_trim.odb and its report; TRIM_IN, TRIM_OUT and TRIM_SPEF (an
# extraction of the input, else one is made) override them.
source flow/scripts/setup.tcl
source flow/scripts/rvt_logic.tcl
set in_db [expr {[info exists ::env(TRIM_IN)] ? $::env(TRIM_IN) : "$build/9_eco.odb"}]
set out_db [expr {[info exists ::env(TRIM_OUT)] ? $::env(TRIM_OUT) : "$build/9_trim.odb"}]

# Extraction drops the router's patches from the database in memory, so it runs in a
# session of its own
if {[info exists ::env(TRIM_PHASE)] && $::env(TRIM_PHASE) eq "extract"} {
  read_db $in_db
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(TRIM_SPEF)
  exit
}
if {[info exists ::env(TRIM_SPEF)]} {
  set spef $::env(TRIM_SPEF)
} else {
  set spef $build/9_trim_in.spef
  exec env LEVEL=$level TRIM_PHASE=extract TRIM_IN=$in_db TRIM_SPEF=$spef \
    openroad -no_init -exit flow/scripts/array_trim.tcl > $build/9_trim_extract.log 2>@1
}

read_db $in_db
check_linked
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc flow/sdc/$level.func.sdc
apply_session_settings
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# clk arrival at a pin, midway between its earliest and latest path, by corner (ps), as the
# release's own check (scripts/clock_arrival.tcl) measures it
proc pin_arrival {pin} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> corner clock]} {
        error "unexpected arrival at [get_full_name $pin]: [$path tag]"
      }
      if {$clock eq "clk"} { dict lappend times $corner [expr {[$path arrival] * 1e12}] }
    }
    $paths finish
  }
  if {[lsort [dict keys $times]] ne {fast slow}} { error "no clk arrival at [get_full_name $pin] in both corners" }
  dict map {corner values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }
}

# The tiles' clk pins, and the two tree buffers above each: the pin's own and its column's
set pins {}
set above {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  set chain {}
  for {set level 0} {$level < 2} {incr level} {
    set drivers [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? [$it getInst] : [continue]}}]
    if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
      error "[$inst getName]/clk: no tree buffer $level levels above"
    }
    lappend chain [lindex $drivers 0]
    set net [[[lindex $drivers 0] findITerm A] getNet]
  }
  dict set pins [$inst getName] [get_pins [$inst getName]/clk]
  dict set above [$inst getName] $chain
}
if {[dict size $pins] != 16} { error "found [dict size $pins] tiles, expected 16" }

# Threshold twins of a master, with the same size and pin shapes
proc pin_shapes {master} {
  lmap mterm [$master getMTerms] {
    list [$mterm getName] [lmap mpin [$mterm getMPins] {
      lmap box [$mpin getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
    }]
  }
}
proc twins {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} [$master getName] -> base]} { error "no threshold in [$master getName]" }
  set found {}
  foreach vt {L R SL} {
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "no master ${base}_ASAP7_75t_$vt" }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
        || [pin_shapes $twin] ne [pin_shapes $master]} {
      error "[$twin getName] differs from [$master getName] in size or pins"
    }
    lappend found [$twin getName]
  }
  return $found
}

proc arrivals {} {
  global pins
  sta::worst_slack_cmd max
  dict map {tile pin} $pins { pin_arrival $pin }
}
proc spreads {arrivals} {
  set found {}
  foreach corner {slow fast} {
    set times [lmap {tile corners} $arrivals {dict get $corners $corner}]
    dict set found $corner [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  }
  return $found
}
proc worst {spreads} { tcl::mathfunc::max {*}[dict values $spreads] }

set report [open [file rootname $out_db].rpt w]
puts $report "clock trim of $in_db, on [file tail $spef]"
set arrivals [arrivals]
set spreads [spreads $arrivals]
puts $report [format "before: tile pins spread %.1f ps at SS, %.1f ps at FF" \
  [dict get $spreads slow] [dict get $spreads fast]]
set start_setup [sta::worst_slack -max -corner slow]
set start_hold [sta::worst_slack -min -corner fast]

# Steps at the buffers above the earliest and the latest pin of each corner
set swapped {}
for {set step 1} {$step <= 32} {incr step} {
  set ends {}
  foreach corner {slow fast} {
    set order [lsort -real -stride 2 -index 1 [dict map {tile corners} $arrivals {dict get $corners $corner}]]
    dict set ends [lindex $order 0] 1
    dict set ends [lindex $order end-1] 1
  }
  set best {}
  foreach tile [dict keys $ends] {
    foreach buffer [dict get $above $tile] {
      set current [[$buffer getMaster] getName]
      foreach twin [twins [$buffer getMaster]] {
        if {$twin eq $current} continue
        replace_cell [$buffer getName] $twin
        set trial [spreads [arrivals]]
        # A step may not take setup at SS below 5 ps, or below where it started if lower;
        # hold is repaired after this stage.
        set setup_floor [expr {min($start_setup, 5.0)}]
        if {[sta::worst_slack -max -corner slow] >= $setup_floor
            && (![llength $best] || [worst $trial] < [lindex $best 0])} {
          set best [list [worst $trial] $buffer $twin $current]
        }
        replace_cell [$buffer getName] $current
      }
    }
  }
  if {![llength $best] || [lindex $best 0] > [worst $spreads] - 0.1} break
  lassign $best value buffer twin current
  replace_cell [$buffer getName] $twin
  set arrivals [arrivals]
  set spreads [spreads $arrivals]
  dict set swapped [$buffer getName] $twin
  puts $report [format "step %d: %s %s -> %s, spread %.1f ps at SS, %.1f ps at FF" $step [$buffer getName] \
    $current $twin [dict get $spreads slow] [dict get $spreads fast]]
}

puts $report [format "after: tile pins spread %.1f ps at SS, %.1f ps at FF, %d buffers changed threshold" \
  [dict get $spreads slow] [dict get $spreads fast] [dict size $swapped]]
dict for {name master} $swapped { puts $report "  $name $master" }
puts $report [format "SS setup %.2f -> %.2f ps, FF hold %.2f -> %.2f ps (this stage's extraction)" \
  $start_setup [sta::worst_slack -max -corner slow] $start_hold [sta::worst_slack -min -corner fast]]
dict for {tile corners} $arrivals {
  puts $report [format "  %s SS %.1f FF %.1f" $tile [dict get $corners slow] [dict get $corners fast]]
}
close $report
write_db $out_db
