# Shared ties at the memory pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout 8
set tie_span [expr {40.0 * $dbu}]

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Ties whose only load is a memory pin, by memory and polarity
set tied {}
set before {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} {
    continue
  }
  set net [[tie_output $inst] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin [lindex $loads 0]
  set bus [regsub {\[.*} [[$pin getMTerm] getName] ""]
  # A control pin (A_DLY, A_BIST_EN, A_BIST_CLK and the like) keeps a tie of
  # its own, so that a metal change can turn one of them alone; A_DLY also
  # sets the read timing that B0's clock plan counts on.
  if {[[$pin getMTerm] getName] eq $bus} {
    set bus "[[$pin getInst] getName]/$bus"
  }
  dict lappend tied [list [[$pin getInst] getName] $master $bus] [list $inst $pin {*}[box_centre [$pin getBBox]]]
  dict incr before $master
}

# Row nearest each memory's pin edge that its ties reached
set edge_rows {}
dict for {key ties} $tied {
  set memory [lindex $key 0]
  foreach tie $ties {
    lassign $tie inst pin pin_x pin_y
    set row [[$inst getBBox] yMin]
    set gap [expr {abs([lindex [box_centre [$inst getBBox]] 1] - $pin_y)}]
    if {![dict exists $edge_rows $memory] || $gap < [lindex [dict get $edge_rows $memory] 1]} {
      dict set edge_rows $memory [list $row $gap]
    }
  }
}

# Groups along the edge
# The stock tie repair gives every tied memory pin a tie of its own, some
# 1,500 cells in the pin channels. The tied pins of each memory, polarity
# and bus are taken in x order along the pin edge (north or south on every memory),
# in groups of up to eight within 40 um, since eight BIST pins at their
# 5.6 um pitch span 39.3 um. Each group keeps the tie nearest its middle,
# moved to the middle in the row nearest the edge that the memory's ties
# reached, and the other ties go.
set after {}
set widest {}
set largest {}
dict for {key ties} $tied {
  lassign $key memory master bus
  if {![dict exists $after $master]} {
    dict set after $master 0
    dict set widest $master 0
    dict set largest $master 0
  }
  set groups {}
  set group {}
  foreach tie [lsort -integer -index 2 $ties] {
    if {$group ne "" && ([llength $group] == $tie_fanout || [lindex $tie 2] - [lindex $group 0 2] > $tie_span)} {
      lappend groups $group
      set group {}
    }
    lappend group $tie
  }
  lappend groups $group

  foreach group $groups {
    set first_x [lindex $group 0 2]
    set last_x [lindex $group end 2]
    set middle [expr {($first_x + $last_x) / 2}]
    set kept ""
    set kept_offset Inf
    foreach tie $group {
      set offset [expr {abs([lindex [box_centre [[lindex $tie 0] getBBox]] 0] - $middle)}]
      if {$offset < $kept_offset} {
        set kept [lindex $tie 0]
        set kept_offset $offset
      }
    }
    set net [[tie_output $kept] getNet]
    foreach tie $group {
      lassign $tie inst pin
      if {$inst eq $kept} {
        continue
      }
      set old_net [[tie_output $inst] getNet]
      $pin connect $net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_net
    }
    $kept setLocation [expr {$middle - [[$kept getMaster] getWidth] / 2}] [lindex [dict get $edge_rows $memory] 0]
    $kept setPlacementStatus PLACED
    # The later repairs would give every pin a tie of its own again.
    $kept setDoNotTouch 1
    dict incr after $master
    dict set widest $master [expr {max([dict get $widest $master], $last_x - $first_x)}]
    dict set largest $master [expr {max([dict get $largest $master], [llength $group])}]
  }
}

foreach master [lsort [dict keys $before]] {
  utl::info FLW 980 [format "Memory ties: %d %s shared as %d, up to %d pins within %.1f um." \
    [dict get $before $master] $master [dict get $after $master] [dict get $largest $master] \
    [expr {[dict get $widest $master] / double($dbu)}]]
}
