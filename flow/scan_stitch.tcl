# Eight chains, each in one clock domain: six for clk_ch in strips from west
# to east, one for clk_sys and one for clk_axi. Each chain runs down the west
# half of its area and back up the east half, so that it starts and ends at
# its pins on the north edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DOMAINS
# A scan flop belongs to the controller whose mux drives its clock net.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(u_occ_ch|u_occ_sys|u_test_mux_axi)[./]} [$inst getName] -> controller]} {
      return $controller
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
}

set domain_of {u_occ_ch clk_ch u_occ_sys clk_sys u_test_mux_axi clk_axi}
set flops [dict create clk_ch {} clk_sys {} clk_axi {}]
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  set root [clock_root $clock_pin]
  if {$root eq ""} {
    error "SCAN [$inst getName] has no clock from a controller"
  }
  lassign [$inst getLocation] x y
  dict lappend flops [dict get $domain_of $root] [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ORDER
# Rows of the given height, north to south down the west half and south to
# north up the east half, alternating direction in each row.
proc serpentine {items ascending} {
  set row_height 20.0
  set rows [dict create]
  foreach item $items {
    dict lappend rows [expr {int([lindex $item 2] / $row_height)}] $item
  }
  set order [expr {$ascending ? "-increasing" : "-decreasing"}]
  set path {}
  set forward 1
  foreach row [lsort -integer $order [dict keys $rows]] {
    set direction [expr {$forward ? "-increasing" : "-decreasing"}]
    lappend path {*}[lsort -real $direction -index 1 [dict get $rows $row]]
    set forward [expr {!$forward}]
  }
  return $path
}

proc chain_order {items} {
  set items [lsort -real -index 1 $items]
  set half [expr {[llength $items] / 2}]
  concat [serpentine [lrange $items 0 [expr {$half - 1}]] 0] [serpentine [lrange $items $half end] 1]
}

set chains {}
set clk_ch_flops [lsort -real -index 1 [dict get $flops clk_ch]]
set strip_size [expr {int(ceil([llength $clk_ch_flops] / 6.0))}]
for {set strip 0} {$strip < 6} {incr strip} {
  set members [lrange $clk_ch_flops [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
  lappend chains clk_ch [chain_order $members]
}
lappend chains clk_sys [chain_order [dict get $flops clk_sys]]
lappend chains clk_axi [chain_order [dict get $flops clk_axi]]

# A synchronizer's first stage must not end a chain, since its output would
# then reach a port as well as the second stage.
proc first_stage {inst} {
  regexp {u_\w+\.stage\[0\]\$} [$inst getName]
}

# STITCH
# Each domain's flops take its own scan enable, which is scan_en while that
# domain's clock mux selects scan_clk and low otherwise.
foreach domain {ch sys axi} {
  set net [$block findNet scan_enable_$domain]
  if {$net eq "NULL"} {
    error "SCAN no net scan_enable_$domain in the netlist"
  }
  dict set scan_enable clk_$domain $net
}
proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# The RTL drives the chain outputs low through a buffer and a tie cell,
# which lose their last load here.
proc remove_dead_driver {net} {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} return
  set driver [[lindex [$net getITerms] 0] getInst]
  set inputs {}
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend inputs [$pin getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

set definition {}
set index 0
foreach {clock members} $chains {
  set cells [lmap item $members {lindex $item 0}]
  set last [expr {[llength $cells] - 1}]
  while {[first_stage [lindex $cells $last]]} {
    set cells [lreplace $cells [expr {$last - 1}] $last [lindex $cells $last] [lindex $cells [expr {$last - 1}]]]
  }

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $cells {
    [$inst findITerm SCE] connect [dict get $scan_enable $clock]
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_dead_driver $tied

  puts "SCAN chain $index on $clock: [llength $cells] flops"
  lappend definition [list $index $clock $cells]
  incr index
}

set loose 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
    incr loose
  }
}
if {$loose} {
  error "SCAN $loose scan flops are left out of the chains"
}

# CHAIN DEFINITION
# Flops are named as in the written netlist, without the escapes that the
# database keeps in front of brackets that are not bus indices.
set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file "\{\"enable\": \"scan_en\", \"active\": 1, \"clock\": \"scan_clk\", \"chains\": \["
set separator ""
foreach chain $definition {
  lassign $chain index clock cells
  set names [join [lmap inst $cells {format {"%s"} [string map {\\\[ \[ \\\] \]} [$inst getName]]}] ",\n    "]
  puts -nonewline $file "$separator  \{\"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"domain\": \"$clock\",\n   \"cells\": \[\n    $names\]\}"
  set separator ",\n"
}
puts $file "\n\]\}"
close $file
