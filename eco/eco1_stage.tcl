# ECO 1 (vector count) on release 1.0's routed top: the derived patch in free sites, clocked from
# a nearby branch and stitched into a clk chain, its nets repaired and routed, then extracted
source flow/scripts/setup.tcl
set eco build/flow/signal_array_eco1

# Extraction drops the router's patches from the database in memory, so it runs in a session
# of its own (ECO_PHASE=extract)
if {[info exists ::env(ECO_PHASE)] && $::env(ECO_PHASE) eq "extract"} {
  read_db $::env(ECO_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
}
proc extract {db spef log} {
  exec env LEVEL=signal_array ECO_PHASE=extract ECO_DB=$db ECO_SPEF=$spef \
    openroad -no_init -exit eco/eco1_stage.tcl > $log 2>@1
}

set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$build/final.odb"}]
read_db $start
set flow_scan_free 1
set ::clock_tree_built 1
read_sdc flow/sdc/signal_array.func.sdc
apply_session_settings
source flow/scripts/reports.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc read_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
set summary $eco/1_eco_summary.rpt
file delete $summary
proc note {text} {
  global summary
  set out [open $summary a]
  puts $out $text
  close $out
}
proc write_state {heading} {
  note $heading
  foreach corner {slow fast} {
    note [format "  corner %s setup %.2f ps hold %.2f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  note "  slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

read_parasitics $build/final.spef
write_state "release 1.0, flow extraction"

# The router skips every net that has wires, so this call only sets up its grid. Every edit
# below falls inside the incremental window.
global_route -congestion_iterations 10 -allow_congestion
global_route -start_incremental
# Cells and nets are known by name: a destroyed filler's handle can come back for a new cell.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set nets_before {}
foreach net [$block getNets] { dict set nets_before [$net getName] 1 }

# Patch
# Each line of the derived patch adds a cell, adds a register or moves a register's D pin to
# a new net. New nets take the patch's names; every other name is a net of the release.
set new_insts {}
set new_registers {}
set touched {}
proc net_named {name} {
  global block touched
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  dict set touched $net 1
  return $net
}
proc add_cell {name master} {
  global block db new_insts
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "ECO: no master $master" }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} { error "ECO: cannot create $name" }
  lappend new_insts $inst
  return $inst
}
proc connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
  $iterm connect [net_named $net_name]
}

set patch [open $eco/patch.txt]
while {[gets $patch line] >= 0} {
  set fields [split $line " "]
  set pins [lrange $fields [expr {[lindex $fields 0] eq "reconnect" ? 2 : 3}] end]
  switch [lindex $fields 0] {
    cell {
      set inst [add_cell [lindex $fields 1] [lindex $fields 2]]
    }
    register {
      # The scan twin of the synthesized flop, pin for pin, as the scan stage of 1.0 swaps them
      set inst [add_cell [lindex $fields 1] SDFHx1_ASAP7_75t_L]
      lappend new_registers $inst
    }
    reconnect {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} { error "ECO: no register [lindex $fields 1]" }
      set iterm [$inst findITerm D]
      dict set touched [$iterm getNet] 1
      $iterm disconnect
    }
    default { error "ECO: unread patch line: $line" }
  }
  foreach pin $pins {
    set split [string first = $pin]
    connect $inst [string range $pin 0 [expr {$split - 1}]] [string range $pin [expr {$split + 1}] end]
  }
}
close $patch
note "patch: [llength $new_insts] cells, [llength $new_registers] of them registers"

# A released net that the patch reads at two or more pins feeds them through a buffer of its
# own, so that the release's paths on that net gain one load and not many (the reset and
# decode nets of the read data registers are among them).
set is_new {}
foreach inst $new_insts { dict set is_new $inst 1 }
set isolated 0
dict for {net flag} $touched {
  if {[string match eco1_* [$net getName]]} continue
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $is_new [$iterm getInst]]} { lappend new_loads $iterm }
  }
  if {[llength $new_loads] < 2} continue
  incr isolated
  set buffer [add_cell eco1_fanout_$isolated BUFx4f_ASAP7_75t_L]
  set branch [odb::dbNet_create $block eco1_fanout_net_$isolated]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $branch
  }
}
note "fanout: $isolated released nets feed the patch through a buffer"

# Target places
# A new cell goes to the mean place of the cells it is joined to: the driver of each released
# net it reads, the released cells that read its output, and its new neighbours, which are
# iterated towards their own means.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set is_new {}
foreach inst $new_insts { dict set is_new $inst 1 }
set anchors {}
set neighbours {}
foreach inst $new_insts {
  dict set anchors $inst {}
  dict set neighbours $inst {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $is_new $other_inst]} {
        dict lappend neighbours $inst $other_inst
      } elseif {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
        dict lappend anchors $inst [centre $other_inst]
      }
    }
  }
}
set all_x 0
set all_y 0
set count 0
dict for {inst points} $anchors {
  foreach point $points {
    set all_x [expr {$all_x + [lindex $point 0]}]
    set all_y [expr {$all_y + [lindex $point 1]}]
    incr count
  }
}
set place {}
foreach inst $new_insts { dict set place $inst [list [expr {$all_x / $count}] [expr {$all_y / $count}]] }
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_insts {
    set points [dict get $anchors $inst]
    foreach other [dict get $neighbours $inst] { lappend points [dict get $place $other] }
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set place $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Clock
# The new registers get a leaf buffer of their own on the branch that drives STATUS's
# registers, the same master as that branch's leaf buffer and fed from the same net, so that
# their clock arrives with STATUS's and the release's leaves keep their loads.
set status_leaf {}
foreach inst [$block getInsts] {
  if {[string match {u_status.drop_count*} [$inst getName]]} {
    set status_leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
    set status_flop $inst
    break
  }
}
if {$status_leaf eq ""} { error "ECO: no STATUS register found" }
set leaf_buffer [$status_leaf getInst]
set clock_buffer [add_cell eco1_clkbuf [[$leaf_buffer getMaster] getName]]
set mterm_in [lindex [lmap iterm [$leaf_buffer getITerms] {expr {[$iterm isInputSignal] ? [$iterm getMTerm] : [continue]}}] 0]
[$clock_buffer findITerm [$mterm_in getName]] connect [[$leaf_buffer findITerm [$mterm_in getName]] getNet]
dict set touched [[$leaf_buffer findITerm [$mterm_in getName]] getNet] 1
set clock_net [odb::dbNet_create $block eco1_clk]
$clock_net setSigType CLOCK
dict set touched $clock_net 1
[$clock_buffer findITerm [[$status_leaf getMTerm] getName]] connect $clock_net
set x 0
set y 0
foreach inst $new_registers {
  [$inst findITerm CLK] connect $clock_net
  lassign [dict get $place $inst] px py
  set x [expr {$x + $px}]
  set y [expr {$y + $py}]
}
dict set place $clock_buffer [list [expr {$x / [llength $new_registers]}] [expr {$y / [llength $new_registers]}]]
note "clock: eco1_clkbuf ([[$leaf_buffer getMaster] getName]) beside [$leaf_buffer getName], fed from [[[$leaf_buffer findITerm [$mterm_in getName]] getNet] getName]"

# Scan
# The new registers join the chain at STATUS's register: the net that fed its SI feeds the
# first new register, and the last one feeds it. The order is by place, a snake over the rows,
# and scan_en comes from the same net as that register's.
set chain [lsort -command {apply {{a b} {
  global place
  lassign [dict get $place $a] ax ay
  lassign [dict get $place $b] bx by
  set row_a [expr {int($ay / 270)}]
  set row_b [expr {int($by / 270)}]
  if {$row_a != $row_b} { return [expr {$row_a - $row_b}] }
  return [expr {($row_a % 2 ? -1 : 1) * ($ax > $bx ? 1 : ($ax < $bx ? -1 : 0))}]
}}} $new_registers]
set si [$status_flop findITerm SI]
set feed [$si getNet]
dict set touched $feed 1
$si disconnect
set scan_enable [[$status_flop findITerm SE] getNet]
dict set touched $scan_enable 1
foreach inst $chain {
  [$inst findITerm SI] connect $feed
  [$inst findITerm SE] connect $scan_enable
  set feed [[$inst findITerm QN] getNet]
}
$si connect $feed
note "scan: [llength $chain] registers before [$status_flop getName], SE from [$scan_enable getName]"

# Filler out where the new cells go
# For each new cell, the nearest run of abutting filler cells that is one and a half times its
# width is taken out. Only those sites are opened, and detailed placement puts the new cells
# into them.
set row_height 270
set bin_width 4000
set fillers_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] fx fy
  dict lappend fillers_by_row "[expr {$fy / $row_height}] [expr {$fx / $bin_width}]" $inst
}
set removed 0
set removed_width 0
proc open_sites {targets} {
  global fillers_by_row row_height bin_width removed removed_width
  dict for {inst target} $targets {
    lassign $target tx ty
    set width [[$inst getMaster] getWidth]
    set row [expr {int($ty / $row_height)}]
    set column [expr {int($tx / $bin_width)}]

    # The nearest run of abutting filler cells in one row that is one and a half times as wide
    # as the cell; the window grows while none is found, since a target over a tile has none
    set run {}
    for {set reach 1} {$reach <= 32 && ![llength $run]} {set reach [expr {$reach * 2}]} {
      set candidates {}
      for {set r [expr {$row - 2 * $reach}]} {$r <= $row + 2 * $reach} {incr r} {
        set in_row {}
        for {set c [expr {$column - $reach - 1}]} {$c <= $column + $reach + 1} {incr c} {
          if {![dict exists $fillers_by_row "$r $c"]} continue
          foreach filler [dict get $fillers_by_row "$r $c"] {
            lassign [$filler getLocation] fx fy
            lappend in_row [list $fx [expr {$fx + [[$filler getMaster] getWidth]}] $filler "$r $c" $fy]
          }
        }
        set in_row [lsort -integer -index 0 $in_row]
        set count [llength $in_row]
        for {set i 0} {$i < $count} {incr i} {
          set start [lindex $in_row $i 0]
          set end [lindex $in_row $i 1]
          set j $i
          while {$end - $start < 1.5 * $width && $j + 1 < $count && [lindex $in_row [expr {$j + 1}] 0] == $end} {
            incr j
            set end [lindex $in_row $j 1]
          }
          if {$end - $start < 1.5 * $width} continue
          set fy [lindex $in_row $i 4]
          lappend candidates [list [expr {abs($start - $tx) + abs($fy - $ty)}] [lrange $in_row $i $j]]
        }
      }
      if {[llength $candidates]} {
        set run [lindex [lsort -integer -index 0 $candidates] 0 1]
      }
    }
    if {![llength $run]} { error "ECO: no free run of filler near [$inst getName]" }
    foreach entry $run {
      lassign $entry fx end filler bin fy
      set list [dict get $fillers_by_row $bin]
      set position [lsearch -exact $list $filler]
      dict set fillers_by_row $bin [lreplace $list $position $position]
      incr removed
      incr removed_width [expr {$end - $fx}]
      odb::dbInst_destroy $filler
    }
    $inst setLocation [lindex $run 0 0] [lindex $run 0 4]
    $inst setPlacementStatus PLACED
  }
}
set targets {}
foreach inst $new_insts { dict set targets $inst [dict get $place $inst] }
open_sites $targets

# Legal places for the new cells, every cell of the release locked
proc legalise {} {
  global block before
  set kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept { $inst setPlacementStatus PLACED }
  check_placement -verbose
}
legalise
set moved 0
foreach inst $new_insts {
  lassign [dict get $place $inst] tx ty
  lassign [centre $inst] cx cy
  set moved [expr {max($moved, abs($cx - $tx) + abs($cy - $ty))}]
}
note [format "placement: new cells at most %.1f um from their targets" [expr {$moved / 1000.0}]]
global_connect

write_db $eco/1_eco_placed.odb
if {[info exists ::env(ECO_STOP)]} { exit }

# Repair of the new nets only
# Every net of the release is dont_touch, so the repair buffers only new nets. A cell of the
# release that it resizes gets its master back, because its site is fixed.
read_parasitics $build/final.spef
write_state "patched and placed, new nets estimated"
set masters {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { dict set masters [$inst getName] [[$inst getMaster] getName] }
}
foreach net [$block getNets] {
  if {[dict exists $nets_before [$net getName]]} { $net setDoNotTouch 1 }
}
repair_design -max_wire_length 115
repair_timing -setup -setup_margin 0 -max_utilization 90 -skip_buffer_removal
repair_timing -hold -hold_margin 8 -max_utilization 90
write_state "repaired, new nets estimated"
foreach net [$block getNets] { $net setDoNotTouch 0 }
set restored 0
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [$db findMaster $master]
    incr restored
  }
}
note "repair: $restored cells of the release resized and given their masters back"
write_state "repaired, release masters restored, new nets estimated"

# Cells the repair added get sites the same way
set targets {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [lsearch -exact $new_insts $inst] >= 0} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  lappend new_insts $inst
  dict set targets $inst [centre $inst]
}
note "repair: [dict size $targets] cells added"
open_sites $targets
legalise
global_connect
note [format "filler: %d cells taken out, %.2f um of row" $removed [expr {$removed_width / 1000.0}]]

# Routing of the new nets and of every net whose pins changed
set reroute [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute $net 1 }
  }
}
dict for {net flag} $touched { dict set reroute $net 1 }
dict for {net flag} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $eco/1_eco_congestion.rpt -allow_congestion
note "routing: [dict size $reroute] nets routed again or for the first time"
set out [open $eco/1_eco_nets.txt w]
dict for {net flag} $reroute { puts $out [$net getName] }
close $out

# On a routed database the router can stop with DRT-1231 (a pin without access point) on a
# net that the ECO did not touch; that net's wires are taken out too and the router runs
# again, at most three times. The pins are read from this stage's log.
set log_path $eco/1_eco.log
for {set attempt 1} {1} {incr attempt} {
  set start [expr {[file exists $log_path] ? [file size $log_path] : 0}]
  if {![catch {detailed_route -output_drc $eco/1_eco_drc.rpt -verbose 1} message]} break
  set log [open $log_path]
  seek $log $start
  set text [read $log]
  close $log
  set pins [lsort -unique [lmap {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]]
  if {$attempt >= 3 || ![llength $pins]} { error "detailed routing failed: $message" }
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  note "router attempt $attempt stopped on DRT-1231 at [llength $pins] pins; their nets' wires taken out"
}
note "router violations [detailed_route_num_drvs]"
write_db $eco/1_eco.odb

extract $eco/1_eco.odb $eco/1_eco.spef $eco/1_eco_extract.log
read_parasitics $eco/1_eco.spef
write_state "patched, routed, extracted"
