# Holds a placed level to its floorplan and scan targets. Run from the repository root:
#   LEVEL=signal_tile openroad -no_init -exit scripts/check_floorplan.tcl
# DB selects another database (default build/flow/LEVEL/5_place.odb). Exits non-zero on a miss.

set level $::env(LEVEL)
set build build/flow/$level
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/5_place.odb"}]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} { puts "ok   $message" }
proc um {value} { expr {$value / 1000.0} }

foreach path [list $database $build/4_bitslice.odb $build/3_scan.odb] {
  if {[string match *4_bitslice* $path] && $level ne "signal_tile"} continue
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set top_layer [dict get {signal_tile M6 signal_array M7} $level]
set top_routing_level [[$tech findLayer $top_layer] getRoutingLevel]

# Placement is complete
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} { fail "$unplaced instances unplaced" } else { pass "every instance placed" }

# Pin sides and layers
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc pin_layer_level {bterm} {
  set level 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { set level [expr {max($level, [[$box getTechLayer] getRoutingLevel])}] }
  }
  return $level
}

set wrong_side {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $bterm]
  if {$level eq "signal_tile"} {
    set wanted north
  } elseif {[regexp {^(feat_|score_|clk$|rst_n$)} $name]} {
    set wanted west
  } else {
    set wanted south
  }
  if {$side ne $wanted} { lappend wrong_side "$name:$side" }
  if {[pin_layer_level $bterm] > $top_routing_level} { lappend high_pins $name }
}
if {[llength $wrong_side]} { fail "pins on the wrong side: [lrange $wrong_side 0 9]" } else { pass "every pin on its side" }
if {[llength $high_pins]} { fail "pins above $top_layer: [lrange $high_pins 0 9]" } else { pass "pins at or below $top_layer" }

# Routing layers: signal wires and the flow's layer setting stay at or below the level's top layer
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_routing_level} { incr high_wires }
  }
}
if {$high_wires} { fail "$high_wires route guides above $top_layer" } else { pass "no route guide above $top_layer" }
set flow_top ""
foreach line [split [read [set file [open flow/scripts/place.tcl]]] \n] {
  if {[regexp "set top_layer (M\\d)" $line -> layer]} { lappend flow_top $layer }
}
close $file
if {[lsearch -exact $flow_top $top_layer] < 0} { fail "place.tcl sets no top layer $top_layer" } else { pass "flow routes to $top_layer" }
set supply_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
      }
    }
  }
}
set supply_wanted [dict get {signal_tile 6 signal_array 9} $level]
if {$supply_top != $supply_wanted} { fail "supply grid tops out at M$supply_top, not M$supply_wanted" } else { pass "supply grid up to M$supply_wanted" }

# Outline frozen with the RTL: the tile from its cell area at 58%, the top's die from the tile
set frozen [dict get {signal_tile {74790 74790} signal_array {337824 354240}} $level]
if {[list [$die dx] [$die dy]] ne $frozen} {
  fail [format "die %.3f x %.3f um, frozen outline %.3f x %.3f um" [um [$die dx]] [um [$die dy]] \
    [um [lindex $frozen 0]] [um [lindex $frozen 1]]]
} else {
  pass [format "die %.3f x %.3f um, the frozen outline" [um [$die dx]] [um [$die dy]]]
}

if {$level eq "signal_tile"} {
  if {[$die dx] != [$die dy] || [$core dx] != [$core dy]} {
    fail [format "outline not square: die %.3f x %.3f, core %.3f x %.3f" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
  } else {
    pass [format "square outline, die %.3f um" [um [$die dx]]]
  }

  # Starting utilization: the cells entering placement, taps left out, over the core
  set start [odb::dbDatabase_create]
  odb::read_db $start $build/4_bitslice.odb
  set area 0.0
  foreach inst [[[$start getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set utilization [expr {$area / ([$core dx] * [$core dy] / 1e6)}]
  if {abs($utilization - 0.58) > 0.01} {
    fail [format "starting utilization %.1f%%, not 58%%" [expr {100 * $utilization}]]
  } else {
    pass [format "starting utilization %.1f%%" [expr {100 * $utilization}]]
  }
  odb::dbDatabase_destroy $start
} else {
  # Tiles: 4 x 4, one orientation, channels and column gaps
  set tiles {}
  for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
      set tile [$block findInst "u_tile_r${row}_c${column}"]
      if {$tile eq "NULL"} { fail "u_tile_r${row}_c${column} missing"; continue }
      dict set tiles $row $column $tile
      if {[$tile getOrient] ne "R0"} { fail "u_tile_r${row}_c${column} is [$tile getOrient]" }
      if {![$tile isFixed]} { fail "u_tile_r${row}_c${column} is not fixed" }
      set master [$tile getMaster]
      if {[$master getWidth] != [$master getHeight]} { fail "tile is not square" }
    }
  }
  set worst_channel 0
  set worst_gap 0
  for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
      set box [[dict get $tiles $row $column] getBBox]
      set above [expr {$row < 3 ? [[[dict get $tiles [expr {$row + 1}] $column] getBBox] yMin] : [$die yMax]}]
      set worst_channel [expr {max($worst_channel, $above - [$box yMax])}]
      if {$column < 3} {
        set east [[[dict get $tiles $row [expr {$column + 1}]] getBBox] xMin]
        set worst_gap [expr {max($worst_gap, $east - [$box xMax])}]
        if {$east <= [$box xMax]} { fail "tiles overlap in row $row" }
      }
    }
  }
  if {$worst_channel > 10000} { fail "channel of [um $worst_channel] um, over 10 um" } else { pass "channels at most [um $worst_channel] um" }
  pass "column gaps at most [um $worst_gap] um"

  # West pins in the specification's order, north to south
  set order {feat_valid}
  for {set bit 15} {$bit >= 0} {incr bit -1} { lappend order "feat_id\[$bit\]" }
  for {set bit 63} {$bit >= 0} {incr bit -1} { lappend order "feat_data\[$bit\]" }
  lappend order rst_n clk score_valid
  for {set bit 15} {$bit >= 0} {incr bit -1} { lappend order "score_id\[$bit\]" }
  for {set bit 15} {$bit >= 0} {incr bit -1} { lappend order "score_value\[$bit\]" }
  set last ""
  set out_of_order {}
  foreach name $order {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { lappend out_of_order "$name:missing"; continue }
    set y [[$bterm getBBox] yMin]
    if {$last ne "" && $y >= $last} { lappend out_of_order $name }
    set last $y
  }
  if {[llength $out_of_order]} { fail "west pins out of order: [lrange $out_of_order 0 9]" } else { pass "west pins in the specification's order" }
}

# Scan: no plain flop, every scan flop on exactly one chain, chains from scan_in[k] to scan_out[k]
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { incr plain }
  if {[string match SDFH* $master]} { dict set scan_flops [$inst getName] 0 }
}
if {$plain} { fail "$plain flops without scan" } else { pass "every flop is a scan flop ([dict size $scan_flops])" }

# The load of a net that an element's input takes, through repair buffers
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet]]
    } elseif {$pin eq "SI" || [string match scan_in* $pin]} {
      lappend found $iterm
    }
  }
  return $found
}

# The net, reached from this one through buffers only, that holds the named port
proc port_through_buffers {net name depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} { return $net }
  }
  if {$depth > 20} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} continue
    set found [port_through_buffers [[[$iterm getInst] findITerm Y] getNet] $name [expr {$depth + 1}]]
    if {$found ne "NULL"} { return $found }
  }
  return NULL
}

set chains [dict get {signal_tile 4 signal_array 17} $level]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  set clocks {}
  while {$net ne "NULL" && $length < 100000} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_out\[$chain\]"} { set ended 1; break }
    set outs [chain_loads $net]
    if {[llength $outs] != 1} { break }
    set iterm [lindex $outs 0]
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      dict incr scan_flops [$inst getName]
      set clock_net [[$inst findITerm CLK] getNet]
      set next [[$inst findITerm QN] getNet]
    } else {
      regexp {\[(\d+)\]} $pin -> index
      set next [[$inst findITerm "scan_out\[$index\]"] getNet]
    }
    incr length
    # The last element reaches its port through the port buffer and any repair buffers,
    # beside the functional loads of the same net
    if {$next ne "NULL" && ![llength [chain_loads $next]]} {
      set port_net [port_through_buffers $next "scan_out\[$chain\]" 0]
      if {$port_net ne "NULL"} { set next $port_net }
    }
    set net $next
  }
  lappend lengths $length
  if {!$ended} { fail "chain $chain does not reach scan_out\[$chain\] (broke after $length elements)" }
}
set unchained 0
set twice 0
dict for {name count} $scan_flops {
  if {$count == 0} { incr unchained }
  if {$count > 1} { incr twice }
}
if {$unchained || $twice} { fail "$unchained scan flops on no chain, $twice on several" } else { pass "every scan flop on one chain" }
puts "info chain lengths: $lengths"

# Clock gates take scan_en as their test enable
set free_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { set net NULL; break }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} { incr free_gates }
}
if {$free_gates} { fail "$free_gates clock gates without scan_en" } else { pass "every clock gate enabled by scan_en in test" }

# Threshold-voltage mix: SLVT at most 32% of the cells, taps and fillers left out
set vt_counts {L 0 SL 0 R 0}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name]} continue
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} { dict incr vt_counts $flavour }
}
set vt_total [tcl::mathop::+ {*}[dict values $vt_counts]]
set slvt_share [expr {$vt_total ? 100.0 * [dict get $vt_counts SL] / $vt_total : 0}]
if {$vt_total == 0} {
  fail "no standard cells counted for the Vt mix"
} elseif {$slvt_share > 32.0} {
  fail [format "SLVT %.1f%% of %d cells, over 32%%" $slvt_share $vt_total]
} else {
  pass [format "SLVT %.1f%% of %d cells (at most 32%%)" $slvt_share $vt_total]
}

# Scripted registers within 1 um of their sites, and FIXED once routed
if {$level eq "signal_tile"} {
  set sites_path $build/bitslice_sites.txt
  if {![file exists $sites_path]} {
    fail "missing $sites_path"
  } else {
    set far {}
    set loose {}
    set count 0
    set sites [open $sites_path]
    while {[gets $sites line] >= 0} {
      lassign $line name site_x site_y
      set inst [$block findInst $name]
      incr count
      if {$inst eq "NULL"} { lappend far "$name:missing"; continue }
      lassign [$inst getLocation] x y
      set offset [expr {hypot($x / 1000.0 - $site_x, $y / 1000.0 - $site_y)}]
      if {$offset > 1.0} { lappend far [format "%s:%.3f" $name $offset] }
      if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && ![$inst isFixed]} {
        lappend loose $name
      }
    }
    close $sites
    if {$count == 0} { fail "no scripted register in $sites_path" }
    if {[llength $far]} { fail "[llength $far] scripted registers beyond 1 um: [lrange $far 0 4]" } else { pass "$count scripted registers within 1 um of their sites" }
    if {[llength $loose]} { fail "[llength $loose] scripted registers not fixed: [lrange $loose 0 4]" } else { pass "every scripted register fixed" }
  }
}

if {$failures} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: passed"
