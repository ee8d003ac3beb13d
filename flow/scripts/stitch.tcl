# Scan chain stitching by location

# Output net of a chain element's pin, made if the pin has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Cuts a port from its RTL tie-off. The old net keeps its tie and port buffer but is
# renamed, because write_verilog would otherwise give it the port's name and so join it
# to the chain's last flop output. Destroying the cells here through odb would leave the
# timer with stale pins (repair_design then crashes); remove_port_ties takes them out
# through the timer once the chains are stitched.
proc free_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  if {[$net getName] eq [$bterm getName]} {
    $net rename "[string map {[ _ ] {}} [$bterm getName]]_tie"
  }
}

# Links elements {inst input_pin output_pin} from port first to port last
proc stitch_chain {first elements last} {
  set block [ord::get_db_block]
  set first_bterm [$block findBTerm $first]
  set net [$first_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $first]
    $first_bterm connect $net
  }
  foreach element $elements {
    lassign $element inst input output
    set input_iterm [$inst findITerm $input]
    if {[$input_iterm getNet] ne "NULL"} { $input_iterm disconnect }
    $input_iterm connect $net
    set net [output_net [$inst findITerm $output]]
  }
  set last_bterm [$block findBTerm $last]
  if {[$last_bterm getNet] ne $net} {
    free_port $last_bterm
    $last_bterm connect $net
  }
}

# Scan flops in serpentine order over vertical bands, west to east
proc serpentine {insts bands} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $bands}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(($x - [$core xMin]) / $width))}]
    set along [expr {$band % 2 ? $y : -$y}]
    lappend keyed [list $band $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 2}]
}

# Splits a list into count nearly equal consecutive pieces
proc split_even {items count} {
  set pieces {}
  set total [llength $items]
  for {set k 0} {$k < $count} {incr k} {
    set from [expr {$k * $total / $count}]
    set to [expr {($k + 1) * $total / $count - 1}]
    lappend pieces [lrange $items $from $to]
  }
  return $pieces
}

proc scan_flops_of {clock} {
  set flops {}
  foreach inst [get_cells -quiet [all_registers -clock $clock -edge_triggered]] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[string match SDFH* [[$db_inst getMaster] getName]]} { lappend flops $db_inst }
  }
  return $flops
}

proc flop_elements {flops} {
  return [lmap flop $flops {list $flop SI QN}]
}

proc stitch_scan_chains {} {
  global level scan_chains
  set block [ord::get_db_block]
  set scan_chains {}
  if {$level eq "signal_tile"} {
    # Four chains over consecutive quarters of one serpentine
    set flops [serpentine [scan_flops_of clk] 16]
    set chain 0
    foreach piece [split_even $flops 4] {
      stitch_chain "scan_in\[$chain\]" [flop_elements $piece] "scan_out\[$chain\]"
      dict set scan_chains $chain [flop_elements $piece]
      incr chain
    }
    return
  }

  # Chain 4c + i: a share of the top's clk flops, then tile chain i of column c, south to north
  set shares [split_even [serpentine [scan_flops_of clk] 16] 16]
  for {set column 0} {$column < 4} {incr column} {
    for {set index 0} {$index < 4} {incr index} {
      set chain [expr {4 * $column + $index}]
      set elements [flop_elements [lindex $shares $chain]]
      for {set row 0} {$row < 4} {incr row} {
        set tile [$block findInst "u_tile_r${row}_c${column}"]
        lappend elements [list $tile "scan_in\[$index\]" "scan_out\[$index\]"]
      }
      stitch_chain "scan_in\[$chain\]" $elements "scan_out\[$chain\]"
      dict set scan_chains $chain $elements
    }
  }

  # Chain 16: the axi_clk flops
  set elements [flop_elements [serpentine [scan_flops_of axi_clk] 16]]
  stitch_chain "scan_in\[16\]" $elements "scan_out\[16\]"
  dict set scan_chains 16 $elements
}

# One line per element, in shift order from the chain's scan_in port
proc write_chain_report {path} {
  global scan_chains
  set out [open $path w]
  dict for {chain elements} $scan_chains {
    puts $out "chain $chain length [llength $elements]"
    foreach element $elements {
      lassign $element inst input output
      puts $out "  [$inst getName] $input $output"
    }
  }
  close $out
}

# Removes the renamed tie-off nets of the scan_out ports, with the buffer that drives
# each and the tie cell once nothing else reads it, through the timer's own edits
proc remove_port_ties {} {
  set block [ord::get_db_block]
  set removed 0
  foreach net [$block getNets] {
    if {![string match scan_out_*_tie [$net getName]]} continue
    if {[llength [$net getBTerms]] != 0} { error "tie net [$net getName] still reaches a port" }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { error "tie net [$net getName] still has a load" }
      set driver [$iterm getInst]
      set inputs [lmap it [$driver getITerms] {expr {[$it isInputSignal] ? [$it getNet] : [continue]}}]
      delete_instance [$driver getName]
      incr removed
      foreach in_net $inputs {
        if {$in_net eq "NULL"} continue
        set rest [$in_net getITerms]
        if {[llength $rest] == 1 && [[lindex $rest 0] isOutputSignal] && [llength [$in_net getBTerms]] == 0} {
          delete_instance [[[lindex $rest 0] getInst] getName]
          incr removed
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      delete_net [$net getName]
    }
  }
  puts "scan: removed $removed tie-off cells of scan_out ports"
}

# A buffer between each scan port and the logic, as the other ports have from synthesis:
# scan_en and each scan_in drive one buffer, and each scan_out is driven by one
proc buffer_scan_ports {cell} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(en|in\[\d+\]|out\[\d+\])$} $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "scan port $name is unconnected" }
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name scan_port_buf
    } else {
      insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [get_ports $name] -buffer_name scan_port_buf
    }
    set after [$bterm getNet]
    if {[llength [$after getITerms]] != 1 || [[[lindex [$after getITerms] 0] getInst] getMaster] ne [[ord::get_db] findMaster $cell]} {
      error "scan port $name is not buffered"
    }
    incr count
  }
  puts "scan: buffered $count scan ports"
}

# Buffer tree for a high-fanout net (scan_en), built by location: the loads are split by
# recursive bisection across the longer side of their bounding box into groups of at
# most max_fanout, each group gets a buffer at its centre, and the buffers are grouped
# the same way until the driver sees max_fanout loads or fewer. Timing repair would
# otherwise string the net's buffers into a chain.
proc bisect_groups {loads max_fanout} {
  if {[llength $loads] <= $max_fanout} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $loads]
  # Split at a multiple of max_fanout, so that the groups come out full
  set groups [expr {int(ceil([llength $loads] / double($max_fanout)))}]
  set half [expr {($groups / 2) * $max_fanout}]
  return [concat [bisect_groups [lrange $sorted 0 $half-1] $max_fanout] \
                 [bisect_groups [lrange $sorted $half end] $max_fanout]]
}

proc build_fanout_tree {net_name cell max_fanout prefix} {
  set block [ord::get_db_block]
  set level 0
  set added 0
  while 1 {
    # Loads as the timer's pins, since instance names hold brackets and slashes
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq "" || [$iterm isOutputSignal]} continue
      set box [$iterm getBBox]
      lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $loads] <= $max_fanout} break
    if {[info exists before] && [llength $loads] >= $before} { error "fanout tree: $net_name keeps [llength $loads] loads" }
    set before [llength $loads]
    foreach group [bisect_groups $loads $max_fanout] {
      set pins [lmap load $group {lindex $load 0}]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / 1000.0}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / 1000.0}]
      insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins -location [list $x $y] \
        -buffer_name ${prefix}_buffer_l$level -net_name ${prefix}_l$level
      incr added
    }
    incr level
  }
  puts "scan: $net_name fanout tree of $added buffers in $level levels"
}
