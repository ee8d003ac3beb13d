# Connectivity of a netlist or database, one line for each pin, for the ECO's patch derivation:
#   cell INSTANCE MASTER
#   pin INSTANCE PIN DIRECTION NET
#   port PORT DIRECTION NET
#   at INSTANCE X Y (placed cells of a database, in um)
# DB names a database; NETLIST a Verilog netlist, linked against the kit's and the tile's LEF.
source flow/scripts/setup.tcl

if {[info exists ::env(DB)]} {
  read_db $::env(DB)
} else {
  read_physical_libraries
  read_verilog $::env(NETLIST)
  link_design signal_array
}

set block [ord::get_db_block]
set out [open $::env(OUT) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out "port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] && [$master getType] ne "BLOCK"} {
    continue
  }
  puts $out "cell [$inst getName] [$master getName]"
  if {[$inst isPlaced]} {
    lassign [$inst getLocation] x y
    puts $out [format "at %s %.3f %.3f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $out "pin [$inst getName] [$mterm getName] [$mterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
}
close $out
