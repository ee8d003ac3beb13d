# Timing view of the routed array at one corner (VIEW_CORNER), for chip integration
source flow/scripts/setup.tcl
source flow/scripts/rvt_logic.tcl
set_thread_count 3
set corner $::env(VIEW_CORNER)
set path $::env(OUT)/signal_array_$corner.lib
set database $build/final.odb
if {[info exists ::env(DB)]} { set database $::env(DB) }
read_db $database
check_linked

# The same check arcs as the tile's views, with scan_en free and timed, so that the model
# keeps its arcs for shift
set flow_scan_free 1
set ::clock_tree_built 1
read_sdc flow/sdc/signal_array.func.sdc
apply_session_settings
set parasitics $build/final.spef
if {[info exists ::env(SPEF)]} { set parasitics $::env(SPEF) }
read_spef $parasitics

# Port slews under the SDC's drivers
# The model would count a driver's delay into every arc, so each input, clk and axi_clk
# included, keeps only the slew that its driver gives, as an input transition. OpenSTA has
# no command that removes a driving cell, so the cell is set to none.
set port_slews {}
foreach port [all_inputs] {
  foreach kind {min max} {
    foreach edge {rise fall} {
      dict set port_slews [get_full_name $port] $kind $edge [get_property $port slew_${kind}_$edge]
    }
  }
}
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
  dict for {kind edges} [dict get $port_slews [get_full_name $port]] {
    dict for {edge slew} $edges {
      set_input_transition -$kind -$edge $slew $port
    }
  }
}
foreach port [all_inputs] {
  foreach kind {min max} {
    foreach edge {rise fall} {
      set slew [get_property $port slew_${kind}_$edge]
      set driven [dict get $port_slews [get_full_name $port] $kind $edge]
      if {$driven <= 0 || abs($slew - $driven) > 0.01} {
        error "[get_full_name $port]: $kind $edge slew $slew ps without its driver, $driven ps with it"
      }
    }
  }
}
set data_slews [lmap {port kinds} $port_slews {
  expr {$port in {clk axi_clk} ? [continue] : [dict get $kinds max rise]}
}]
foreach port {clk axi_clk} {
  puts [format "port slew at %s: %s rise %.1f fall %.1f ps" $corner $port \
    [dict get $port_slews $port max rise] [dict get $port_slews $port max fall]]
}
puts [format "port slew at %s: %d data inputs, rise %.1f to %.1f ps" $corner [llength $data_slews] \
  [tcl::mathfunc::min {*}$data_slews] [tcl::mathfunc::max {*}$data_slews]]

source flow/scripts/view_checks.tcl
write_view signal_array_$corner signal_array $path.raw {clk axi_clk}

# Clock insertion of the array's registers
# The model's min and max_clock_tree_path spanned only the tiles' clk pins (232 to 423 ps
# at SS on the third pass), while the top's own registers and the tiles' flops behind those
# pins are clocked later. Each clock's span is taken here over every register that it
# reaches, without derates as the model's delay arcs are: the top's registers at their
# clock pins, and each tile's flops as its clk pin plus the tile view's own
# clock_tree_path, at each edge. The values are written over the model's.
unset_timing_derate
set tile_view [read [open build/flow/signal_tile/signal_tile_$corner.lib]]
set tile_path {}
foreach kind {min max} {
  set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"}]
  if {![regexp $pattern $tile_view -> rise fall]} { error "no $kind clock_tree_path in the tile's $corner view" }
  dict set tile_path $kind rise $rise
  dict set tile_path $kind fall $fall
}
# Arrival of a clock's edge at a pin after that edge at its port, in ps
proc arrival {pin clock kind edge} {
  set time [expr {[get_property $pin arrival_${kind}_$edge] - [sta::time_sta_ui [[sta::find_clock [get_full_name $clock]] time $edge]]}]
  if {$time < 0 || $time > [get_property $clock period]} { error "[get_full_name $pin]: $edge arrival $time ps outside the period" }
  return $time
}
set spans {}
foreach pin [get_pins u_tile_*/clk] {
  # Tiles: their flops behind the clk pin
  foreach clock [get_property $pin clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach edge {rise fall} {
      foreach kind {min max} {
        set time [expr {[arrival $pin $clock $kind $edge] + [dict get $tile_path $kind $edge]}]
        dict lappend spans [list $port $kind $edge] $time
      }
    }
  }
}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  foreach clock [get_property $pin clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach edge {rise fall} {
      foreach kind {min max} {
        dict lappend spans [list $port $kind $edge] [arrival $pin $clock $kind $edge]
      }
    }
  }
}

# The writer leaves the cell's area without its semicolon, which stricter readers refuse.
set in [open $path.raw]
set text [regsub -line {^(\s+area : [0-9.]+)\s*$} [read $in] {\1 ;}]
close $in
set lines {}
set pin ""
set kind ""
set written 0
foreach line [split $text \n] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} { set kind "" }
  regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind
  if {$kind ne ""} { regexp {^\s*cell_(rise|fall)\(} $line -> edge }
  if {$kind ne "" && [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]} {
    if {![dict exists $spans [list $pin $kind $edge]]} { error "no register reached from $pin" }
    set times [dict get $spans [list $pin $kind $edge]]
    set time [expr {$kind eq "min" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
    set line [format "%s%.5f%s" $head $time $tail]
    incr written
  }
  lappend lines $line
}
if {$written != 8} { error "$written clock_tree_path values written, 8 expected (two clocks)" }
set text [join $lines \n]
foreach port {clk axi_clk} {
  puts [format "clock_tree_path of %s at %s: rise %.1f to %.1f ps" $port $corner \
    [tcl::mathfunc::min {*}[dict get $spans [list $port min rise]]] [tcl::mathfunc::max {*}[dict get $spans [list $port max rise]]]]
}

# Guard bands
# With the port slews and the early clock-to-output below, the abstract check still reads
# some port groups more optimistic in the views than in flat timing. The scan inputs reach
# tiles' flops through the tile's views, which are written with ideal edges at the tile's
# pins, and the chip's port drivers see the view's single pin capacitance where the layout
# has the net's RC. The bands are folded into the arcs, in ps: input setup and hold, the
# late clock-to-output, and the early one in the _min view. scan_setup is the input setup
# band of scan_in[0] to scan_in[15], whose paths end in tiles' flops; scan_in[16] and the
# other inputs take setup. The bands were measured on the top's layout at b067067 (commit
# 9c485a9's RTL, the closing stage), the layout handed off: each leaves every port group
# that it covers at least 0.5 ps less slack in the views than in flat timing there. Those
# that fell short of that (scan_setup at FF, hold at both corners, early at FF) are the least
# multiple of 0.5 ps that does; the others already did and were kept.
# A band holds only for the layout that it was measured on: the abstract check, which
# make signoff runs, fails where a band falls short. The typical corner takes the slow
# one's, since it is not checked.
set guard_bands {
  slow {setup 8.0 scan_setup 8.0 hold 2.0 late 1.0 early 2.5}
  typical {setup 8.0 scan_setup 8.0 hold 2.0 late 1.0 early 2.5}
  fast {setup 8.5 scan_setup 23.5 hold 1.5 late 1.0 early 2.0}
}
set guard_band [dict get $guard_bands $corner]

# Each value of one kind of arc moved by the command's answer for its pin, clock and edge
proc move_arcs {text type tables shift} {
  set lines {}
  set pin ""
  set related ""
  set kind ""
  set table ""
  set moved {}
  foreach line [split $text \n] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
      set kind ""
      set table ""
    }
    regexp {related_pin : "([^"]+)";} $line -> related
    regexp {timing_type : (\w+);} $line -> kind
    if {$kind eq $type && [regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> group]} {
      set table [expr {[dict exists $tables $group] ? [dict get $tables $group] : ""}]
    }
    if {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      set delta [{*}$shift $pin $related $table]
      set line [string cat $head [join [lmap value [split $values ,] { format %.5f [expr {$value + $delta}] }] ,] $tail]
      dict set moved [list $pin $related $table] $delta
      set table ""
    }
    lappend lines $line
  }
  if {![dict size $moved]} { error "no $type arc to move" }
  return [list [join $lines \n] $moved]
}
set constant {apply {{value args} { return $value }}}
# Input setup band of one pin: the scan inputs into the tiles take their own
proc setup_band {band pin args} {
  if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit] && $bit < 16} { return [dict get $band scan_setup] }
  return [dict get $band setup]
}
lassign [move_arcs $text setup_rising {rise_constraint rise fall_constraint fall} \
  [list setup_band $guard_band]] text
lassign [move_arcs $text hold_rising {rise_constraint rise fall_constraint fall} \
  [list {*}$constant [dict get $guard_band hold]]] text
lassign [move_arcs $text rising_edge {cell_rise rise cell_fall fall} \
  [list {*}$constant [dict get $guard_band late]]] text

set target handoff
if {[info exists ::env(HANDOFF_TARGET)]} { set target $::env(HANDOFF_TARGET) }
set out [open $path w]
puts $out "/* Generated by make $target (flow/scripts/handoff_liberty.tcl), $corner corner */"
puts -nonewline $out $text
close $out
file delete $path.raw

# Early clock-to-output, in a view of its own
# The model writes each output's clock-to-output from the late path alone, and a chip that
# times hold with it sees the outputs change as late as they do in setup. The early path of
# the same output is shorter (at score_id[15], 17 ps of it in the clock tree at SS, from
# the early slews and pin loads), so hold at the outputs read 8 to 23 ps optimistic. A
# Liberty arc has one delay, so the early one goes into a second view that the chip reads
# with read_liberty -min: every clock-to-output table moves by the early arrival less the
# late one at the port, both without derates as the model's are.
set shifts {}
foreach port [all_outputs] {
  foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    foreach edge {rise fall} {
      set times {}
      foreach kind {min max} {
        foreach path_end [find_timing_paths -from $clock -${edge}_to $port -path_delay $kind -group_path_count 1] {
          dict set times $kind [sta::time_sta_ui [$path_end data_arrival_time]]
        }
      }
      if {[dict size $times] == 2} {
        dict set shifts [list [get_full_name $port] $source $edge] [expr {[dict get $times min] - [dict get $times max]}]
      }
    }
  }
}
proc earlier {shifts late early pin related edge} {
  if {![dict exists $shifts [list $pin $related $edge]]} { error "no early path for the $edge clock-to-output of $pin from $related" }
  set shift [dict get $shifts [list $pin $related $edge]]
  if {$shift > 0} { error "$pin from $related: early $edge arrival $shift ps after the late one" }
  return [expr {$shift - $late - $early}]
}
lassign [move_arcs $text rising_edge {cell_rise rise cell_fall fall} \
  [list earlier $shifts [dict get $guard_band late] [dict get $guard_band early]]] text moved
set text [regsub -line {^library \(signal_array_\w+\)} $text "library (signal_array_${corner}_min)"]
set out [open [file rootname $path]_min.lib w]
puts $out "/* Generated by make $target (flow/scripts/handoff_liberty.tcl), $corner corner, early clock-to-output for read_liberty -min */"
puts -nonewline $out $text
close $out
set moved [lmap delta [dict values $moved] { expr {-$delta} }]
puts [format "early clock-to-output at %s: %d tables moved %.1f to %.1f ps earlier" $corner [llength $moved] \
  [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved]]
