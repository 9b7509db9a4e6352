# Supply-tap ECO of a routed database. Not part of the build or of CI.
#
# It moves the ten TopMetal2 taps and their TopVia2 arrays 300 um east, from
# x = 508 to 2508 um to x = 808 to 2808 um. It was written for the layouts of
# the flow at commit 1c03d31 (tools/flow.mk of dd9da2e runs it as the target
# supply-taps-eco, on 5_close.def, before the finish stage). The flow now
# draws the taps there in flow/pdn.tcl and builds the layout from the
# floorplan with them, so no layout of the present flow needs this script.
#
# TopMetal2 holds nothing but the taps, and no signal runs on TopMetal1 or
# TopMetal2, so moving the tap shapes and their TopVia2 arrays by six strap
# pitches changes no other shape. Each moved via must land on a TopMetal1
# strap of its own supply, or the script stops.

source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE_DEF)

set block [ord::get_db_block]
set shift [expr {round(300.0 * [$block getDefUnits])}]
set tap_layer TopMetal2

proc covered_by {box boxes} {
  foreach strap $boxes {
    if {[$strap xMin] <= [$box xMin] && [$strap xMax] >= [$box xMax] &&
        [$strap yMin] <= [$box yMin] && [$strap yMax] >= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set moved_shapes 0
set moved_vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set taps {}
  set tap_vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq $tap_layer} {
          lappend tap_vias [list $swire $box $via]
        }
      } elseif {[[$box getTechLayer] getName] eq $tap_layer} {
        lappend taps [list $swire $box]
      } elseif {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps $box
      }
    }
  }
  if {[llength $taps] != 5} {
    error "supply_taps: $net_name has [llength $taps] TopMetal2 shapes, expected 5"
  }

  foreach item $taps {
    lassign $item swire box
    set layer [$box getTechLayer]
    set shape [$box getWireShapeType]
    set x0 [expr {[$box xMin] + $shift}]
    set x1 [expr {[$box xMax] + $shift}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
    incr moved_shapes
  }

  foreach item $tap_vias {
    lassign $item swire box via
    set shape [$box getWireShapeType]
    lassign [$box getViaXY] x y
    odb::dbSBox_destroy $box
    set new_box [odb::dbSBox_create $swire $via [expr {$x + $shift}] $y $shape]
    if {![covered_by $new_box $straps]} {
      error "supply_taps: a $net_name via at ([expr {($x + $shift) / 1000.0}], [expr {$y / 1000.0}]) um lands on no TopMetal1 strap of $net_name"
    }
    incr moved_vias
  }
}
puts "supply_taps: moved $moved_shapes tap shapes and $moved_vias TopVia2 arrays 300 um east"

write_def $::env(OUTPUT_DEF)
