# Report helpers used by several stages

# Share of cells in each threshold-voltage flavour (tap and fill cells left out)
proc write_vt_share {path} {
  set counts {L 0 SL 0 R 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set out [open $path a]
  dict for {flavour count} $counts {
    puts $out [format "vt %-2s %6d cells %5.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0}]]
  }
  close $out
}

# Offset of each scripted register from its computed site, with the largest at the end
proc write_bitslice_offsets {sites_path report_path} {
  set block [ord::get_db_block]
  set in [open $sites_path]
  set out [open $report_path w]
  puts $out [format "%-60s %9s %9s %9s %9s %8s %s" register site_x site_y placed_x placed_y offset status]
  set worst 0.0
  set count 0
  set far 0
  while {[gets $in line] >= 0} {
    lassign $line name site_x site_y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts $out [format "%-60s %9.3f %9.3f %9s %9s %8s %s" $name $site_x $site_y - - - MISSING]
      incr far
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    set offset [expr {hypot($x - $site_x, $y - $site_y)}]
    set worst [expr {max($worst, $offset)}]
    if {$offset > 1.0} { incr far }
    incr count
    puts $out [format "%-60s %9.3f %9.3f %9.3f %9.3f %8.3f %s" $name $site_x $site_y $x $y $offset [$inst getPlacementStatus]]
  }
  puts $out [format "scripted registers %d, largest offset %.3f um, beyond 1 um or missing %d" $count $worst $far]
  close $in
  close $out
  return $far
}

# A buffer on every signal port, added where synthesis or a repair left a port without one.
# Repair removes buffers that it finds useless, port buffers too, so this runs again after
# every repair. Marking them dont_touch instead stops repair_design and hold repair on the
# port's net (RSZ-3006, RSZ-3009). The scan ports wait for buffer_scan_ports (stitch.tcl)
# until the chains are stitched.
proc buffer_bare_ports {{with_scan 1}} {
  set block [ord::get_db_block]
  set added {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk axi_clk}} continue
    if {!$with_scan && [string match scan_* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer
    } else {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -load_pins [get_ports $name] -buffer_name port_buffer
    }
    lappend added $name
  }
  puts "ports: buffers added on [llength $added] ports [lrange $added 0 4]"
}
