# Spares taken so that the others keep their reach (E1's steps)
#
# E0 holds every cell within 80 um of a free spare logic gate, a free mux
# and a free scan flop each. A step that takes a spare should leave that true
# where it can: among the free spares of the kind asked for that stand within
# a margin of the nearest one, it takes the one whose loss leaves the cells
# around it nearest to another free spare of the same class (gate, mux or
# flop, as the floorplan check counts them), and the nearer of those that
# keep the limit.

namespace eval eco {
  variable reach_limit 80.0
  variable reach_margin 60.0
  variable reach_radius 200.0
  variable reach_cells {}
  variable reach_spares {}
}

proc eco::spare_class {master} {
  if {[string match sg13g2_sdf* $master]} {
    return flop
  } elseif {[string match sg13g2_mux* $master]} {
    return mux
  }
  return gate
}

# Places of the cells that the reach is measured from (every cell but the
# fillers, decaps, macros, ties and free spares; a taken spare counts as a
# cell), and the spare gates, muxes and flops, read once a step
proc eco::reach_setup {} {
  variable reach_cells
  variable reach_spares
  if {$reach_cells ne ""} {
    return
  }
  foreach inst [[eco::block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]
        || [string match sg13g2_tie* $name]} {
      continue
    }
    if {[eco::spare_cluster $inst] ne ""} {
      lappend reach_spares $inst
      if {[eco::is_free $inst]} {
        continue
      }
    }
    lappend reach_cells [eco::centre $inst]
  }
}

# Farthest distance from the cells within the radius of a spare to the
# nearest free spare of its class, with that spare taken
proc eco::reach_without {candidate} {
  variable dbu
  variable reach_radius
  set class [eco::spare_class [[$candidate getMaster] getName]]
  set place [eco::centre $candidate]
  set radius [expr {$reach_radius * $dbu}]
  variable reach_cells
  variable reach_spares
  eco::reach_setup
  set others {}
  foreach inst $reach_spares {
    if {$inst eq $candidate || [eco::spare_class [[$inst getMaster] getName]] ne $class || ![eco::is_free $inst]} {
      continue
    }
    set other [eco::centre $inst]
    if {[eco::distance $other $place] < 3 * $radius} {
      lappend others $other
    }
  }
  set farthest 0.0
  foreach cell $reach_cells {
    if {[eco::distance $cell $place] > $radius} {
      continue
    }
    set nearest Inf
    foreach other $others {
      set nearest [expr {min($nearest, [eco::distance $cell $other])}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  return [expr {$farthest / $dbu}]
}

proc eco::take_keeping {kind place {clock ""}} {
  variable used
  variable dbu
  variable reach_limit
  variable reach_margin
  lassign [eco::nearest $kind $place $clock] nearest nearest_distance
  if {$nearest eq "NULL"} {
    eco::fail "no free spare sg13g2_$kind[expr {$clock ne {} ? " on $clock" : {}}]"
  }
  variable reach_spares
  eco::reach_setup
  set best NULL
  set best_key {}
  foreach inst $reach_spares {
    if {[[$inst getMaster] getName] ne "sg13g2_$kind" || ![eco::is_free $inst]} {
      continue
    }
    if {$clock ne "" && [eco::clock_root [$inst findITerm CLK]] ne $clock} {
      continue
    }
    set distance [eco::distance [eco::centre $inst] $place]
    if {$distance > $nearest_distance + $reach_margin * $dbu} {
      continue
    }
    set reach [eco::reach_without $inst]
    set key [list [expr {$reach > $reach_limit ? $reach : 0.0}] $distance]
    if {$best eq "NULL" || [lindex $key 0] < [lindex $best_key 0]
        || ([lindex $key 0] == [lindex $best_key 0] && $distance < [lindex $best_key 1])} {
      set best $inst
      set best_key $key
      set best_reach $reach
    }
  }
  variable reach_cells
  lappend used [$best getName]
  lappend reach_cells [eco::centre $best]
  lassign [eco::centre $best] x y
  eco::note [format "takes %s (sg13g2_%s) at %s, %s um, %s um from its nets, its class's reach around it %.1f um after" \
    [$best getName] $kind [eco::um $x] [eco::um $y] [eco::um [lindex $best_key 1]] $best_reach]
  return $best
}
