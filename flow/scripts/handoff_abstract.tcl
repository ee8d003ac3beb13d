# Abstract of the routed array, and its supply metal on M8 and M9 for the LEF's supply pins
set_thread_count 3
set out $::env(OUT)
set database build/flow/signal_array/final.odb
if {[info exists ::env(DB)]} { set database $::env(DB) }
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

write_abstract_lef -bloat_occupied_layers $out/signal_array.raw.lef

proc microns {box} {
  global micron
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {double($value) / $micron}]
  }
}

# Straps and supply pins, one shape a line
set shapes [open $out/signal_array.supply.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      puts $shapes "strap [$net getName] $layer [microns $wire]"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $shapes "pin [$net getName] [[$box getTechLayer] getName] [microns $box]"
      }
    }
  }
}
close $shapes
