# Global placement of the top, the class table pulled into the west strip, scan stitching
# by location in the RTL's chain order, timing repair at both corners, detailed placement.
# The top's placement has its own script so that the tile's placement stage, which is
# signed off, keeps its inputs: its scripts (place.tcl, stitch.tcl) are left as they are.
source flow/scripts/setup.tcl
read_db $build/3_scan.odb
set flow_scan_free 1
read_sdc flow/sdc/$level.func.sdc
apply_session_settings
source flow/scripts/stitch.tcl
source flow/scripts/reports.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Class table pulled into the west strip
# The placer put the table's 512 registers in the channel above row 0, between the AXI
# read logic in the south strip and the configuration bus, and spread its 256-entry read
# over 60 um there. The read of the vector's class then crossed the die twice on its way
# to the broadcast registers of rows 2 and 3 and missed setup by 156 ps on the routed
# top. The plan keeps the table in the west strip; it goes there at the height midway
# between the broadcast registers of rows 0 and 3, with the table's registers, clock gates
# and every gate that their outputs reach before a register, in their placed order and
# spread evenly.
proc pull_class_table {} {
  set block [ord::get_db_block]
  set held {}
  set queue {}
  foreach inst [$block getInsts] {
    if {![string match u_class_table.* [$inst getName]]} continue
    dict set held $inst 1
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { lappend queue [[$inst findITerm QN] getNet] }
  }
  set registers [llength $queue]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $held $inst]} continue
      if {[regexp {^(SDFH|DFF|ICG)} [$master getName]]} continue
      dict set held $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend queue [$output getNet] }
      }
    }
  }
  if {$registers != 512} { error "class table: $registers registers found, expected 512" }

  # The gates between registers and the table's inputs (the decode of the index and of the
  # write's word and strobes) go with it. The placer's timing repair buffered those nets
  # for the table's old place (one index bit ran 140 um south and back): its buffers are
  # taken out, and the placement stage's repair buffers the nets again.
  set stale {}
  set queue {}
  dict for {inst flag} $held {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend queue [$iterm getNet] }
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $held $inst] || [dict exists $stale $inst]} continue
      if {[regexp {^(SDFH|DFF|ICG)} [$master getName]]} continue
      if {[regexp {^place\d+$} [$inst getName]] && [string match BUF* [$master getName]]} {
        dict set stale $inst 1
      } else {
        dict set held $inst 1
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend queue [$input getNet] }
      }
    }
  }
  set stale_names [lmap inst [dict keys $stale] {$inst getName}]

  # Target: the west strip's rows (they stop 2 um short of the tiles), centred midway
  # between the channels above rows 0 and 3, at a quarter's density: at half density
  # the read's wiring overflowed global routing there
  set core [$block getCoreArea]
  set west [expr {[$core xMin] + 540}]
  set east [expr {[[[$block findInst u_tile_r0_c0] getBBox] xMin] - 2000 - 540}]
  set low [[[$block findInst u_tile_r0_c0] getBBox] yMax]
  set middle [expr {($low + [$core yMax]) / 2}]
  set area 0.0
  set xs {}
  set ys {}
  dict for {inst flag} $held {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set height [expr {$area / 0.25 / ($east - $west)}]
  set south [expr {$middle - $height / 2}]
  # Each cell goes to the place of its rank in x and in y, so that the cells spread evenly
  # over the target. Scaled linearly instead, the 512 registers, which the placer had
  # packed into a small part of the cone's extent, came out in 20 of the target's 74 um,
  # and global routing detoured the table's nets out of that corner (a read net of 87 fF).
  set count [dict size $held]
  set rank_x {}
  set index 0
  foreach item [lsort -integer -index 1 [lmap inst [dict keys $held] {list $inst [lindex [$inst getLocation] 0]}]] {
    dict set rank_x [lindex $item 0] $index
    incr index
  }
  set index 0
  foreach item [lsort -integer -index 1 [lmap inst [dict keys $held] {list $inst [lindex [$inst getLocation] 1]}]] {
    set inst [lindex $item 0]
    set new_x [expr {int($west + [dict get $rank_x $inst] * ($east - $west - [[$inst getMaster] getWidth]) / max(1, $count - 1))}]
    set new_y [expr {int($south + $index * $height / max(1, $count - 1))}]
    $inst setLocation $new_x $new_y
    incr index
  }
  puts [format "class table: %d cells (%d registers) moved into %.2f-%.2f by %.2f-%.2f um" \
    [dict size $held] $registers [expr {$west / 1000.0}] [expr {$east / 1000.0}] \
    [expr {$south / 1000.0}] [expr {($south + $height) / 1000.0}]]

  # remove_buffers strips every buffer of the design when its list comes out empty (it
  # took 4,011 once here), so the list is checked and so is the count afterwards.
  if {[llength $stale_names]} {
    set cells [get_cells $stale_names]
    if {[llength $cells] != [llength $stale_names]} {
      error "class table: [llength $cells] of [llength $stale_names] placement buffers found"
    }
    set before [llength [$block getInsts]]
    rsz::remove_buffers_cmd $cells
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed != [llength $stale_names]} {
      error "class table: $removed buffers removed for [llength $stale_names] named"
    }
  }
  puts "class table: [llength $stale_names] placement buffers taken off the nets into the table"

  # The table's index bits also reach a few loads outside the table (the ID buffer), which
  # are split off behind a buffer of their own, so that each index's tree serves the table.
  for {set bit 0} {$bit < 8} {incr bit} {
    set register [$block findInst "u_input.vector_id\\\[$bit\\\]\$_DFF_P_"]
    if {$register eq "NULL"} { error "class table: no register for vector_id\[$bit\]" }
    set net_name [[[$register findITerm QN] getNet] getName]
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq "" || [$iterm isOutputSignal] || [dict exists $held [$iterm getInst]]} continue
      lappend pins $pin
    }
    if {[llength $pins]} {
      lassign [$register getLocation] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net_name -load_pins $pins \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name class_index_split
      puts [format "class table: index bit %d, %d loads outside the table split off" $bit [llength $pins]]
    }
    dict set held $register 1
  }

  # An index bit reads about 370 gates of the table's read. Left to repair_design such a
  # net became a chain of 15 buffers (-133 ps at placement), so every net of the table
  # with more than 16 loads gets a tree by location, as scan_en does.
  set wide {}
  dict for {inst flag} $held {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 17} { dict set wide [$net getName] 1 }
    }
  }
  set index 0
  foreach net_name [dict keys $wide] {
    build_fanout_tree $net_name BUFx4_ASAP7_75t_L 16 class_fanout_$index
    incr index
  }
  puts "class table: $index nets of more than 16 loads given trees"

  # The index registers (SDFHx1, QN only) then drive up to 16 tree buffers across the
  # table, 25 fF at 330 ps of slew; each gets a BUFx8 beside it for that load.
  for {set bit 0} {$bit < 8} {incr bit} {
    set register [$block findInst "u_input.vector_id\\\[$bit\\\]\$_DFF_P_"]
    lassign [$register getLocation] x y
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [[[$register findITerm QN] getNet] getName] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name class_index_drive
  }
}

# Broadcast and configuration registers pulled into their rows' channels
# The plan puts each row's broadcast registers at the west end of the channel above the
# row, beside the tiles' pins. The placer drew them towards the input registers in the
# west strip instead: row 0's into channel 1 and row 3's into channel 2 (run 2 and the
# first placement with the table moved), so that their 69 nets crossed a tile to reach
# the tiles' pins, and global routing overflowed over tile r3_c0 once the table had
# moved. The row copies of the configuration bus (cfg_we, cfg_addr, cfg_data, cfg_strb)
# sat at the east end of their channels, beside their tiles, where the AXI domain's reset
# reached cfg_we 70 ps late after the tree. Each row's broadcast registers and clock gate
# and its configuration registers go to the west end of its channel; the gates and buffers
# that their outputs reach before a tile pin are pulled into the channel, keeping x.
proc pull_broadcast_rows {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  for {set row 0} {$row < 4} {incr row} {
    set low [[[$block findInst u_tile_r${row}_c0] getBBox] yMax]
    if {$row < 3} {
      set high [[[$block findInst u_tile_r[expr {$row + 1}]_c0] getBBox] yMin]
    } else {
      set high [$core yMax]
    }
    set held {}
    set queue {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[regexp {^g_row\\\[(\d)\\\]\.u_broadcast\.} $name -> inst_row] && $inst_row == $row} {
      } elseif {[regexp {^u_cfg_bus\.cfg_(we|addr|data|strb)\\\[(\d+)\\\]} $name -> field bit] &&
                $bit / [dict get {we 4 addr 6 data 32 strb 4} $field] == $row} {
      } else {
        continue
      }
      dict set held $inst 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend queue [$iterm getNet] }
      }
    }
    set registers [dict size $held]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $seen $net] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $held $inst]} continue
        if {[regexp {^(SDFH|DFF|ICG)} [$master getName]]} continue
        dict set held $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend queue [$output getNet] }
        }
      }
    }
    # Rows stop 1.08 um short of the tiles. The row's registers and clock gate go to the
    # channel's west end, over the west strip, in their placed order, so that the buses
    # from the input registers and the class table come up the strip, where every layer is
    # free, rather than across the tiles, where only M7 is (the first try kept x, and
    # global routing overflowed over column 0).
    set bottom [expr {$low + 1080}]
    set west [expr {[$core xMin] + 540}]
    set east [expr {[[[$block findInst u_tile_r0_c0] getBBox] xMin] - 2000 - 540}]
    set own [lmap inst [dict keys $held] {expr {[regexp {\.u_broadcast\.|^u_cfg_bus\.} [$inst getName]] ? $inst : [continue]}}]
    set xs [lmap inst $own {lindex [$inst getLocation] 0}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set moved 0
    dict for {inst flag} $held {
      lassign [$inst getLocation] x y
      set top [expr {$high - 1080 - [[$inst getMaster] getHeight]}]
      if {$inst in $own} {
        set x [expr {int($west + ($x - $x0) * ($east - $west - [[$inst getMaster] getWidth]) / max(1, $x1 - $x0))}]
      } elseif {$y >= $bottom && $y <= $top} {
        continue
      }
      $inst setLocation $x [expr {min(max($y, $bottom), $top)}]
      incr moved
    }
    # The gates and buffers that feed only these registers (the write enables' decode and
    # reset, the placer's buffers) follow them, to the place of what they feed: left where
    # they were, the AXI domain's reset ran east to them and back (-66 ps at placement).
    set fanin 0
    set queue $own
    while {[llength $queue]} {
      set queue [lassign $queue load]
      foreach iterm [$load getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set drivers [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? [$it getInst] : [continue]}}]
        if {[llength $drivers] != 1} continue
        set driver [lindex $drivers 0]
        set master [$driver getMaster]
        if {[$master isBlock] || [dict exists $held $driver]} continue
        if {[regexp {^(SDFH|DFF|ICG)} [$master getName]]} continue
        set exclusive 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach sink [[$output getNet] getITerms] {
            if {[$sink isInputSignal] && ![dict exists $held [$sink getInst]]} { set exclusive 0 }
          }
          if {[llength [[$output getNet] getBTerms]]} { set exclusive 0 }
        }
        if {!$exclusive} continue
        dict set held $driver 1
        $driver setLocation {*}[$load getLocation]
        incr fanin
        lappend queue $driver
      }
    }
    if {$registers == 0} { error "broadcast: no register of row $row found" }
    puts [format "row %d: %d of %d cells (%d broadcast and configuration cells, %d feeding only them) moved into %.2f-%.2f um" \
      $row [expr {$moved + $fanin}] [dict size $held] $registers $fanin [expr {$low / 1000.0}] [expr {$high / 1000.0}]]
  }
}

# Scan chains in the RTL's order
# Chain 4c + i enters at scan_in, passes tile chain i of column c from row 0 to row 3 as
# the RTL wires it (so that the tiles' scan pins match the RTL and the synthesized
# netlist), then a share of the top's clk flops, and leaves at scan_out. The share runs
# from north to south and ends near the port, since the chain's last flop is the only one
# that the functional mode times to the port. Chain 16 takes the axi_clk flops, as in
# stitch.tcl.

# Cuts a scan_out port from the tile pin that the RTL joins it to. Buffers that the
# placer's timing repair put between the two are taken out with the port's side.
proc cut_port_from_tile {port link name} {
  set port_net [$port getNet]
  set link_net [$link getNet]
  $port disconnect
  set net $port_net
  set removed 0
  while {$net ne $link_net} {
    set drivers [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}]
    set loads [lmap it [$net getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
    if {[llength $drivers] != 1 || [llength $loads] != 0 || [llength [$net getBTerms]] != 0} {
      error "[$port getName]: [$net getName] between the port and [[$link getInst] getName] is not a bare buffer output"
    }
    set buffer [[lindex $drivers 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      error "[$port getName]: [$buffer getName] between the port and [[$link getInst] getName] is not a buffer"
    }
    set next [[$buffer findITerm A] getNet]
    delete_instance [$buffer getName]
    incr removed
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} { delete_net [$net getName] }
    set net $next
  }
  $link_net rename $name
  if {$removed} { puts "scan: [$port getName] cut from [[$link getInst] getName] with $removed buffers" }
}

proc stitch_array_chains {} {
  global scan_chains
  set block [ord::get_db_block]
  set scan_chains {}
  # Shares: the top's clk flops, north to south, are dealt in turn to the 16 chains, so
  # that each share runs from the north, where its column's tiles end, to the south, where
  # its port is; the 16 southernmost flops, west to east, end the chains in the order of
  # their ports. Cut from one serpentine instead, a share could lie wholly in the north,
  # and chain 0 left its last flop 350 um from its port (-152 ps in the functional mode on
  # global-route parasitics). Almost all the top's flops sit in the west strip and the
  # channels' west ends, so a split by tile column would leave columns without flops.
  set sorted [lsort -integer -decreasing -index 2 [lsort -integer -index 1 \
    [lmap flop [scan_flops_of clk] {list $flop {*}[$flop getLocation]}]]]
  set last [lsort -integer -index 1 [lrange $sorted end-15 end]]
  set sorted [lrange $sorted 0 end-16]
  set shares {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set share {}
    for {set k $chain} {$k < [llength $sorted]} {incr k 16} { lappend share [lindex $sorted $k 0] }
    lappend share [lindex $last $chain 0]
    lappend shares $share
  }
  for {set column 0} {$column < 4} {incr column} {
    for {set index 0} {$index < 4} {incr index} {
      set chain [expr {4 * $column + $index}]
      set elements {}
      for {set row 0} {$row < 4} {incr row} {
        set tile [$block findInst "u_tile_r${row}_c${column}"]
        lappend elements [list $tile "scan_in\[$index\]" "scan_out\[$index\]"]
      }
      # The RTL joins the last tile's scan_out to the port: the port leaves that net,
      # which takes a name of its own so that the written netlist keeps them apart
      set port [$block findBTerm "scan_out\[$chain\]"]
      cut_port_from_tile $port [[lindex $elements end 0] findITerm "scan_out\[$index\]"] "scan_link_$chain"
      set share [lindex $shares $chain]
      lappend elements {*}[flop_elements $share]
      stitch_chain "scan_in\[$chain\]" $elements "scan_out\[$chain\]"
      dict set scan_chains $chain $elements
    }
  }
  set elements [flop_elements [serpentine [scan_flops_of axi_clk] 16]]
  stitch_chain "scan_in\[16\]" $elements "scan_out\[16\]"
  dict set scan_chains 16 $elements
}

# Global placement
# The target density sits ten points above the starting utilization.
set core_area [expr {[[$block getCoreArea] dx] * [[$block getCoreArea] dy] / 1e6}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set core_area [expr {$core_area - [$master getWidth] * [$master getHeight] / 1e6}]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set density [expr {min(0.9, max(0.6, $cell_area / $core_area + 0.10))}]
puts [format "place: %.1f um2 of cells in %.1f um2 of rows, density %.2f" $cell_area $core_area $density]
# scan_en is kept from the placer's timing repair and timing until its tree is built
# (see stitch.tcl)
buffer_bare_ports 0
set scan_enable_net [[$block findBTerm scan_en] getNet]
set_dont_touch [get_nets [$scan_enable_net getName]]
set_false_path -from [get_ports scan_en]
global_placement -timing_driven -density $density
buffer_bare_ports 0
unset_dont_touch [get_nets [$scan_enable_net getName]]
unset_path_exceptions -from [get_ports scan_en]
pull_class_table
pull_broadcast_rows

# Scan chains
stitch_array_chains
write_chain_report $build/scan_chains.txt
remove_port_ties
buffer_scan_ports BUFx2_ASAP7_75t_L
set scan_port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
build_fanout_tree [[[$scan_port_buffer findITerm Y] getNet] getName] BUFx8_ASAP7_75t_L 16 scan_en_tree

# Timing repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 90 -skip_buffer_removal
buffer_bare_ports
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set summary $build/5_place_summary.rpt
tee -quiet -file $summary {report_tns}
tee -quiet -append -file $summary {report_wns}
tee -quiet -append -file $summary {report_worst_slack -max}
tee -quiet -append -file $summary {report_worst_slack -min}
tee -quiet -append -file $summary {report_design_area}
tee -quiet -append -file $summary {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $build/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/5_place_hold.rpt
set class_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {g_row*u_broadcast.vec_class*} [$inst getName]]} { lappend class_pins [get_pins "[$inst getName]/D"] }
}
report_checks -path_delay max -through $class_pins \
  -format full_clock_expanded -fields {fanout cap slew} > $build/5_place_class.rpt
write_vt_share $summary

write_db $build/5_place.odb
