# Feed points for the IR-drop analysis: both ends of every met5 strap, on the
# west and east edges, where the chip grid meets the block.
#   openroad -exit scripts/power_sources.tcl  (with DB and OUT in the environment)

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

set out [open $::env(OUT) w]
puts $out "# Written by scripts/power_sources.tcl from the power grid of [file tail $::env(DB)]; do not edit."
puts $out "\[power\]"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set points {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      if {[$wire getDX] <= [$wire getDY]} {
        continue
      }
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      set west [expr {[$wire xMin] / $dbu + 1.0}]
      set east [expr {[$wire xMax] / $dbu - 1.0}]
      lappend points [format {["met5", %.2f, %.2f]} $west $y]
      lappend points [format {["met5", %.2f, %.2f]} $east $y]
    }
  }
  if {[llength $points] == 0} {
    puts stderr "no met5 strap found on $net_name"
    exit 1
  }
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts "$net_name: [expr {[llength $points] / 2}] straps"
}
close $out
