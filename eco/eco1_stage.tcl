# ECO 1 (vector count) on release 1.0's routed top: the derived patch in free sites, clocked from
# a nearby branch and stitched into a clk chain, its nets repaired and routed, then extracted
source flow/scripts/setup.tcl
source eco/eco1_procs.tcl

# Extraction drops the router's patches from the database in memory, so it runs in a session
# of its own (ECO_PHASE=extract)
if {[info exists ::env(ECO_PHASE)] && $::env(ECO_PHASE) eq "extract"} {
  read_db $::env(ECO_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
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

set log_path $eco/1_eco.log
file delete $summary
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

# The counter's carry chain is the patch's longest path (a chain of ten OR gates from the lowest
# register to the highest, 24 ps short of the period after routing in the third run), and the
# repair cannot size the scan flop that starts it, so the counter's own logic is built from
# SLVT cells from the start.
set counter_cells {}
set stack [lmap inst $new_registers {[$inst findITerm D] getNet}]
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [lsearch -exact $new_insts $inst] < 0 || [lsearch -exact $new_registers $inst] >= 0} continue
    if {[dict exists $counter_cells $inst]} continue
    dict set counter_cells $inst 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend stack [$input getNet] }
    }
  }
}
dict for {inst flag} $counter_cells {
  set slvt [$db findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} [[$inst getMaster] getName]]]
  if {$slvt ne "NULL"} { $inst swapMaster $slvt }
}
note "counter: [dict size $counter_cells] logic cells of the counter in SLVT"

# Target places
# A new cell goes to the mean place of the cells it is joined to: the driver of each released
# net it reads, the released cells that read its output, and its new neighbours, which are
# iterated towards their own means.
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

# The new registers are held at STATUS's registers, so that the leaf buffer beside STATUS's leaf
# reaches them over a short net. Left to their neighbours' mean, they sat 30 um from it and their
# clock pins saw 84 ps of slew at TT against the 60 ps limit (sign-off of the sixth run).
set status_x 0
set status_y 0
set status_count 0
foreach inst [$block getInsts] {
  if {![string match {u_status.*} [$inst getName]]} continue
  lassign [centre $inst] x y
  set status_x [expr {$status_x + $x}]
  set status_y [expr {$status_y + $y}]
  incr status_count
}
set held {}
foreach inst $new_registers {
  dict set place $inst [list [expr {$status_x / $status_count}] [expr {$status_y / $status_count}]]
  dict set held $inst 1
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $held $inst]} continue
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

# A released net that the patch reads at two or more pins, or at one pin more than 10 um from its
# driver, feeds the patch through a buffer of its own beside that driver. The release's paths on
# the net then gain one short load (without it the AXI reset register's net took 32 loads and a
# path from it missed setup by 89 ps), and the new wire is on a new net that the repair may
# buffer.
set isolated 0
dict for {net flag} $touched {
  if {[string match eco1_* [$net getName]]} continue
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq ""} continue
  lassign [centre [$driver getInst]] dx dy
  set new_loads {}
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $is_new [$iterm getInst]]} continue
    lappend new_loads $iterm
    lassign [dict get $place [$iterm getInst]] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > 10000} { set far 1 }
  }
  if {[llength $new_loads] < 2 && !$far} continue
  incr isolated
  set buffer [add_cell eco1_fanout_$isolated BUFx2_ASAP7_75t_L]
  dict set place $buffer [list $dx $dy]
  set branch [odb::dbNet_create $block eco1_fanout_net_$isolated]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $branch
  }
}
note "fanout: $isolated released nets feed the patch through a buffer beside their driver"

# Clock
# The new registers get a leaf buffer of their own on the branch that drives STATUS's
# registers, the same master as that branch's leaf buffer, fed from the same net and placed
# beside it, so that their clock arrives with STATUS's and the branch net gains one short load.
# At the new registers' mean place it lengthened that net and made the release's leaves on it
# later (hold -10 ps at FF into configuration bus registers on STATUS's leaf, third run).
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
dict set place $clock_buffer [centre $leaf_buffer]
note "clock: eco1_clkbuf ([[$leaf_buffer getMaster] getName]) beside [$leaf_buffer getName], fed from [[[$leaf_buffer findITerm [$mterm_in getName]] getNet] getName]"

# Scan
# The new registers join the chain at STATUS's register: the net that fed its SI feeds the
# first new register, and the last one feeds it. Each next register is the nearest one left,
# starting from STATUS's, and scan_en reaches them through a buffer of their own from the net
# that feeds STATUS's register.
set chain {}
set left $new_registers
set here [centre $status_flop]
while {[llength $left]} {
  set best {}
  foreach inst $left {
    lassign [dict get $place $inst] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  set inst [lindex $best 1]
  lappend chain $inst
  set here [dict get $place $inst]
  set left [lsearch -all -inline -not -exact $left $inst]
}
set si [$status_flop findITerm SI]
set feed [$si getNet]
dict set touched $feed 1
$si disconnect
set scan_enable [[$status_flop findITerm SE] getNet]
dict set touched $scan_enable 1
set scan_buffer [add_cell eco1_scan_en_buffer BUFx4f_ASAP7_75t_L]
set x 0
set y 0
foreach inst $new_registers {
  lassign [dict get $place $inst] px py
  set x [expr {$x + $px}]
  set y [expr {$y + $py}]
}
dict set place $scan_buffer [list [expr {$x / [llength $new_registers]}] [expr {$y / [llength $new_registers]}]]
[$scan_buffer findITerm A] connect $scan_enable
set scan_branch [odb::dbNet_create $block eco1_scan_en]
[$scan_buffer findITerm Y] connect $scan_branch
# Every link into, between and out of the new registers goes through a BUFx2 of its own, so that
# the new leaf's later clock cannot break hold in shift and the release's scan net into the
# first new register gains no load that the repair cannot mend (-10 ps at FF on that link in the
# third and fifth runs). Instance and net names differ, since a SPEF node of a net named as an
# instance is read as that instance's pin.
set link 0
set previous {}
proc scan_link {source from_place to_place} {
  global block place link
  incr link
  set buffer [add_cell eco1_scan_$link BUFx2_ASAP7_75t_L]
  lassign $from_place fx fy
  lassign $to_place tx ty
  dict set place $buffer [list [expr {($fx + $tx) / 2}] [expr {($fy + $ty) / 2}]]
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block eco1_scan_net_$link]
  [$buffer findITerm Y] connect $net
  return $net
}
foreach inst $chain {
  if {$previous ne ""} {
    set feed [scan_link [[$previous findITerm QN] getNet] [dict get $place $previous] [dict get $place $inst]]
  } else {
    set feed [scan_link $feed [centre $status_flop] [dict get $place $inst]]
  }
  [$inst findITerm SI] connect $feed
  [$inst findITerm SE] connect $scan_branch
  set previous $inst
}
$si connect [scan_link [[$previous findITerm QN] getNet] [dict get $place $previous] [centre $status_flop]]
note "scan: [llength $chain] registers before [$status_flop getName], scan_en through eco1_scan_en from [$scan_enable getName]"

foreach inst $new_insts {
  if {[$block findNet [$inst getName]] ne "NULL"} { error "ECO: [$inst getName] names both a cell and a net" }
}

index_fillers
set targets {}
foreach inst $new_insts { dict set targets $inst [dict get $place $inst] }
open_sites $targets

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

# Pass 1: on estimates for the new nets, then every new net and every net whose pins changed
read_parasitics $build/final.spef
write_state "patched and placed, new nets estimated"
repair_new_nets 8
write_state "pass 1 repaired, new nets estimated"
note [format "filler: %d cells taken out, %.2f um of row" $removed [expr {$removed_width / 1000.0}]]
set reroute [nets_of $new_insts]
dict for {net flag} $touched { dict set reroute $net 1 }
route_nets $reroute 1
write_db $eco/1_eco_pass1.odb
extract $eco/1_eco_pass1.odb $eco/1_eco_pass1.spef $eco/1_eco_pass1_extract.log
read_parasitics $eco/1_eco_pass1.spef
write_state "pass 1 routed, extracted"

# Pass 2, if the extraction shows a miss, in a session of its own (eco1_pass2.tcl): the global
# router's data of this session no longer matches the routed nets, and the repair stops on it
# (RSZ-0074). It needs the names of the release's cells and nets.
set kept pass1
set setup [expr {min([sta::worst_slack -max -corner slow], [sta::worst_slack -max -corner fast])}]
set hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
if {$setup < 0 || $hold < 0 || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  set out [open $eco/1_eco_release_names.txt w]
  puts $out [dict keys $before]
  puts $out [dict keys $nets_before]
  close $out
  exec env LEVEL=signal_array openroad -no_init -exit eco/eco1_pass2.tcl > $eco/1_eco_pass2.log 2>@1
  set kept pass2
}
file copy -force $eco/1_eco_$kept.odb $eco/1_eco.odb
file copy -force $eco/1_eco_$kept.spef $eco/1_eco.spef
note "database kept: 1_eco_$kept.odb"
