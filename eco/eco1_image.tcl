# Layout pictures of the ECO's final top, its new cells highlighted: the whole die and the
# region around them
# QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit eco/eco1_image.tcl
set eco build/flow/signal_array_eco1
read_db $eco/final.odb
set block [ord::get_db_block]

select -type Inst -name eco1_* -highlight 0
select -type Inst -name u_vector_count.* -highlight 1
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false

# The offscreen viewer has no window size, so the area and scale are given.
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 600.0}] [file normalize $eco/layout.png]

# The new cells' region, with a margin of 5 um
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]] && ![string match u_vector_count.* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend xs [expr {$x / 1000.0}]
  lappend ys [expr {$y / 1000.0}]
}
set area [list [expr {max(0, [tcl::mathfunc::min {*}$xs] - 5)}] [expr {max(0, [tcl::mathfunc::min {*}$ys] - 5)}] \
  [expr {[tcl::mathfunc::max {*}$xs] + 5}] [expr {[tcl::mathfunc::max {*}$ys] + 5}]]
puts "ECO cells lie in [join $area { }] um"
set span [expr {max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1])}]
save_image -area $area -resolution [expr {$span / 700.0}] [file normalize $eco/layout_eco_cells.png]
