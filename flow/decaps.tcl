# Decoupling cells by the clock roots and in the drop table's band
# (PRE_FILLCELL_TCL: after detailed routing, before the fill cells)
#
# The clock gates and the first levels of the core clock's tree switch every
# cycle with the largest loads of the block, and the drop table's band holds
# its flops at half the rows' room with the eight lanes' read muxes around it.
# Decap cells go into the free sites of those places; the fill cells take the
# rest of the rows. Placed after routing, the cells have been checked against
# the kit's Metal1 rules by its deck (the review of A0 in the run records).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set decap_margin [expr {round(20.0 * $dbu)}]
set decap_kinds {sg13g2_decap_8 sg13g2_decap_4}

# Windows: each clock gate, and the core clock's tree cells two levels from
# its port, widened by the margin; and the drop table's fence
set windows {}
namespace eval decaps {}
proc decaps::grown {box margin} {
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

set roots {}
set port_net [[$block findBTerm core_clk] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots [$iterm getInst]
  }
}
set level_two {}
foreach inst $roots {
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend level_two [$iterm getInst]
        }
      }
    }
  }
}
set root_count 0
foreach inst [concat $roots $level_two] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [string match clkbuf* [$inst getName]]} {
    lappend windows [list root [decaps::grown [$inst getBBox] $decap_margin]]
    incr root_count
  }
}
set gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend windows [list root [decaps::grown [$inst getBBox] $decap_margin]]
    incr gate_count
  }
}
set table_region ""
foreach region [$block getRegions] {
  if {[$region getName] eq "drop_table"} {
    set table_region $region
  }
}
if {$table_region eq ""} {
  utl::error FLW 970 "Decaps: no drop_table region."
}
foreach box [$table_region getBoundaries] {
  lappend windows [list table [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
if {$root_count == 0 || $gate_count == 0} {
  utl::error FLW 971 "Decaps: found $root_count clock root cells and $gate_count clock gates."
}

# Hard blockages and macros hold no decap
set closed {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Occupied stretches of each row
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {[[$inst getMaster] getHeight] > 0 ? [[$inst getMaster] getHeight] : 1}]} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

proc decaps::overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set masters [lmap kind $decap_kinds {[ord::get_db] findMaster $kind}]
set added [dict create root 0 table 0]
set serial 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set row_y [$row_box yMin]
  set row_top [$row_box yMax]
  set kinds {}
  foreach window $windows {
    lassign $window kind box
    if {[decaps::overlaps $box [list [$row_box xMin] $row_y [$row_box xMax] $row_top]]} {
      lappend kinds $window
    }
  }
  if {$kinds eq ""} {
    continue
  }
  set taken [lsort -integer -index 0 [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]]
  foreach window $kinds {
    lassign $window kind box
    lassign $box wx0 wy0 wx1 wy1
    # Free sites of the row inside the window, from the left
    set x [expr {max([$row_box xMin], [$row_box xMin] + int(ceil(double($wx0 - [$row_box xMin]) / $site_width)) * $site_width)}]
    set end [expr {min([$row_box xMax], $wx1)}]
    while {$x < $end} {
      set placed 0
      foreach master $masters {
        set width [$master getWidth]
        if {$x + $width > $end} {
          continue
        }
        set cell [list $x $row_y [expr {$x + $width}] $row_top]
        set free 1
        foreach stretch $taken {
          if {[lindex $stretch 0] < $x + $width && $x < [lindex $stretch 1]} {
            set free 0
            break
          }
        }
        foreach box $closed {
          if {$free && [decaps::overlaps $box $cell]} {
            set free 0
          }
        }
        if {$free} {
          set inst [odb::dbInst_create $block $master "decap_${kind}_$serial"]
          incr serial
          $inst setOrient [$row getOrient]
          $inst setLocation $x $row_y
          $inst setPlacementStatus PLACED
          lappend taken [list $x [expr {$x + $width}]]
          dict incr added $kind
          set x [expr {$x + $width}]
          set placed 1
          break
        }
      }
      if {!$placed} {
        set x [expr {$x + $site_width}]
      }
    }
  }
}
global_connect
utl::info FLW 972 [format "Decaps: %d by %d clock roots and %d clock gates, %d in the drop table's band." \
  [dict get $added root] $root_count $gate_count [dict get $added table]]
