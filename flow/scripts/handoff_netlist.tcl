# Netlists of one routed level for chip integration: logical, and with physical cells and supplies
set_thread_count 3
set level $::env(LEVEL)
set out $::env(OUT)
set database build/flow/$level/final.odb
if {[info exists ::env(DB)]} { set database $::env(DB) }
read_db $database
set block [ord::get_db_block]

# Physical-only masters: every pin a supply pin (fill, tap and decap cells)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
set used {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} { dict incr used $name }
}
puts "netlist $level: physical-only cells [dict size $used] masters, [tcl::mathop::+ 0 {*}[dict values $used]] instances"

write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd $out/$level.pg.v
