# ----------------------------------------------------------------------------
# pdn_landing.tcl
# M7 straps cut to short landings under the M8 mesh
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set m7    [$tech findLayer M7]

# A landing reaches 3.5 um either side of its M8 strap's centre, so it always
# crosses an M6 strap of its own net (5.4 um apart) and leaves M7 to signals.
set reach [ord::microns_to_dbu 3.5]

set kept    0
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set straps7 {}
    set straps8 {}
    set vias67  {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
          lappend vias67 $box
        }
        continue
      }
      switch [[$box getTechLayer] getName] {
        M7 { lappend straps7 $box }
        M8 { lappend straps8 $box }
      }
    }

    # Landings where an M8 strap of the net crosses an M7 strap
    set landings {}
    foreach strap $straps7 {
      set x0 [$strap xMin]
      set x1 [$strap xMax]
      foreach mesh $straps8 {
        if {[$mesh xMin] > $x0 || [$mesh xMax] < $x1} {
          continue
        }
        set centre [expr {([$mesh yMin] + [$mesh yMax]) / 2}]
        set y0 [expr {max([$strap yMin], $centre - $reach)}]
        set y1 [expr {min([$strap yMax], $centre + $reach)}]
        lappend landings [list $x0 $y0 $x1 $y1]
      }
      odb::dbSBox_destroy $strap
      incr removed
    }
    foreach landing $landings {
      odb::dbSBox_create $swire $m7 {*}$landing STRIPE
      incr kept
    }

    # V6 arrays that no landing covers any more
    foreach via $vias67 {
      lassign [$via getViaXY] x y
      set covered 0
      foreach landing $landings {
        lassign $landing x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        odb::dbSBox_destroy $via
      }
    }
  }
}

puts [format "pdn: %d M7 straps cut into %d landings under the M8 mesh" $removed $kept]
