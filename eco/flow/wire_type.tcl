# WIRE TYPE
# The detailed router leaves a net alone only when its wire is FIXED, so the
# nets that the ECO keeps are marked FIXED while it routes and ROUTED again
# after. Each wire is decoded and written again with the new type, and the
# copy must match the original op for op but for the type bits of its paths.
proc wire_ops {wire} {
  set ops {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    set opcode [$wire getOpcode $index]
    if {($opcode & 0x1f) in {0 1 2 13}} {
      set opcode [expr {$opcode & 0x1f}]
    }
    lappend ops $opcode [$wire getData $index]
  }
  return $ops
}

proc path_rule {decoder} {
  if {[$decoder peek] != $::odb::dbWireDecoder_RULE} {
    return {}
  }
  $decoder next
  return [list [$decoder getRule]]
}

proc set_wire_type {net type} {
  set wire [$net getWire]
  set before [wire_ops $wire]

  # The decoder gives no rectangles in Tcl, so they are read from the ops
  set rects {}
  foreach {opcode data} $before {
    if {[llength $rects] % 4 != 0} {
      if {($opcode & 0x1f) != 11} {
        error "ECO [$net getName]: rectangle op without its operands"
      }
      lappend rects $data
    } elseif {($opcode & 0x1f) == 14} {
      lappend rects $data
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      lappend steps [list newPath $layer $type {*}[path_rule $decoder]]
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      set junction [$decoder getJunctionValue]
      lappend steps [list newPath $junction $type {*}[path_rule $decoder]]
    } elseif {$op == $::odb::dbWireDecoder_SHORT} {
      set junction [$decoder getJunctionValue]
      set layer [$decoder getLayer]
      lappend steps [list newPathShort $junction $layer $type {*}[path_rule $decoder]]
    } elseif {$op == $::odb::dbWireDecoder_VWIRE} {
      set junction [$decoder getJunctionValue]
      set layer [$decoder getLayer]
      lappend steps [list newPathVirtualWire $junction $layer $type {*}[path_rule $decoder]]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lappend steps [list addPoint {*}[$decoder getPoint]]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lappend steps [list addPoint {*}[$decoder getPoint_ext]]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      lappend steps [list addVia [$decoder getVia]]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend steps [list addTechVia [$decoder getTechVia]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend steps [list addRect {*}[lrange $rects 0 3]]
      set rects [lrange $rects 4 end]
    } elseif {$op == $::odb::dbWireDecoder_ITERM} {
      lappend steps [list addITerm [$decoder getITerm]]
    } elseif {$op == $::odb::dbWireDecoder_BTERM} {
      lappend steps [list addBTerm [$decoder getBTerm]]
    } else {
      error "ECO [$net getName]: wire op $op not copied"
    }
  }
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    $encoder {*}$step
  }
  $encoder end
  if {[wire_ops $wire] ne $before} {
    error "ECO [$net getName]: the copy of its wire differs"
  }
}

# NETS OVER A CELL
# Nets with a wire on the given layers within spacing of a box, in microns.
# A cell swapped in place has its own shapes on li1 and met1, which the wires
# that passed over the old cell can short.
proc nets_over {box layers spacing} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set margin [expr {round($spacing * $dbu)}]
  set x1 [expr {$x1 - $margin}]
  set y1 [expr {$y1 - $margin}]
  set x2 [expr {$x2 + $margin}]
  set y2 [expr {$y2 + $margin}]
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    $decoder begin $wire
    set previous {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                    $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        set previous {}
        continue
      }
      if {$op == $::odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } else {
        continue
      }
      if {[[$decoder getLayer] getName] ni $layers} {
        set previous $point
        continue
      }
      if {$previous eq {}} {
        set previous $point
      }
      lassign $previous px py
      lassign $point qx qy
      if {min($px, $qx) <= $x2 && max($px, $qx) >= $x1 && min($py, $qy) <= $y2 && max($py, $qy) >= $y1} {
        lappend found $net
        break
      }
      set previous $point
    }
  }
  return $found
}
