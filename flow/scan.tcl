# Scan flops and chains

proc scan_twin {master_name} {
  set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
  if {[dict exists $twins $master_name]} {
    return [dict get $twins $master_name]
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

# The twins have two more pins, so the master cannot be swapped in place: each
# flop is rebuilt under its own name with the same nets.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    incr count
  }
  utl::info FLW 901 "Scan: $count flops replaced by their scan twins."
}

# Clock port behind a clock pin, through buffers, inverters, gates and dividers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Net that carries an input port's value inside, behind its port buffer
proc port_inner_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  return $net
}

# Net behind an input port's buffer. An input that only the chains use has
# none from the netlist, so one is put in at the port.
proc buffered_input_net {block port} {
  set inner [port_inner_net $port]
  set bterm [$block findBTerm $port]
  if {$inner ne [$bterm getNet]} {
    return $inner
  }
  set name [string map {[ _ ] ""} $port]
  set inner [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm [[$bterm getNet] getITerms] {
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${name}_buffer"]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm X] connect $inner
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $inner
}

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order through one half of a band, in slices of the given height
proc serpentine {units slice downward} {
  set sliced {}
  foreach unit $units {
    lassign [lindex $unit 1] x y
    dict lappend sliced [expr {int(floor($y / $slice))}] $unit
  }
  set keys [lsort -integer [dict keys $sliced]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index {1 0} [dict get $sliced $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

proc connect_new_net {block name iterms} {
  set net [odb::dbNet_create $block $name]
  foreach iterm $iterms {
    $iterm connect $net
  }
  return $net
}

# Read register of a memory whose macro's name matches the pattern: its data
# input is that macro's read data pin
proc is_read_register {inst macros} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [string match $macros [$master getName]] && [string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
      return 1
    }
  }
  return 0
}

# A chain's flops with neither end on a read register
# The nearest flop in chain order that is no read register and no
# synchronizer stage takes the end's place.
proc ends_off_read_registers {flops follower macros} {
  set pinned [concat [dict keys $follower] [dict values $follower]]
  foreach end {first last} {
    if {$end eq "last"} {
      set flops [lreverse $flops]
    }
    if {[is_read_register [lindex $flops 0] $macros]} {
      set found -1
      for {set index 1} {$index < [llength $flops]} {incr index} {
        set inst [lindex $flops $index]
        if {![is_read_register $inst $macros] && $inst ni $pinned} {
          set found $index
          break
        }
      }
      if {$found < 0} {
        utl::error FLW 905 "Scan: every flop of a chain is a read register or a synchronizer stage."
      }
      set flops [linsert [lreplace $flops $found $found] 0 [lindex $flops $found]]
    }
    if {$end eq "last"} {
      set flops [lreverse $flops]
    }
  }
  return $flops
}

# Chains by location
# Each clock gets chains in proportion to its flops, and the largest clock
# takes what rounding leaves. A clock's flops are cut into bands of equal
# count from west to east, and each band's chain runs south through its
# western half and back north through its eastern half, so that both ends of
# a chain lie to the north, where the scan ports are.
proc stitch_scan_chains {chain_count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Flops by clock
  set domains {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
      utl::error FLW 902 "Scan: no clock port found behind [$inst getName]."
    }
    dict lappend domains $source $inst
  }

  # Synchronizer first stages
  # A first stage is stitched straight into its own second stage, so that its
  # output never reaches another flop or a scan port.
  set follower {}
  foreach flops [dict values $domains] {
    foreach inst $flops {
      if {![regexp {(^|[./])meta([^A-Za-z_]|$)} [$inst getName]]} {
        continue
      }
      set second ""
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop [$iterm getInst]]} {
          set second [$iterm getInst]
        }
      }
      if {$second eq ""} {
        utl::error FLW 903 "Scan: synchronizer stage [$inst getName] drives no flop."
      }
      dict set follower $inst $second
    }
  }
  set followers [dict values $follower]

  # Chains for each clock
  set total 0
  dict for {source flops} $domains {
    incr total [llength $flops]
  }
  set counts [lmap source [dict keys $domains] {list [llength [dict get $domains $source]] $source}]
  set sources [lmap entry [lsort -integer -decreasing -index 0 $counts] {lindex $entry 1}]
  set shares {}
  set remaining $chain_count
  foreach source [lrange $sources 1 end] {
    set share [expr {max(1, round(double($chain_count) * [llength [dict get $domains $source]] / $total))}]
    dict set shares $source $share
    incr remaining -$share
  }
  dict set shares [lindex $sources 0] $remaining

  set scan_enable [port_inner_net scan_en]
  set chain 0
  foreach source $sources {
    set units {}
    foreach inst [dict get $domains $source] {
      if {$inst in $followers} {
        continue
      }
      lappend units [list $inst [flop_location $inst]]
    }
    set units [lsort -integer -index {1 0} $units]
    set bands [dict get $shares $source]
    set per_band [expr {int(ceil(double([llength $units]) / $bands))}]
    for {set band 0} {$band < $bands} {incr band} {
      set members [lrange $units [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
      set half [expr {[llength $members] / 2}]
      set ordered [concat \
        [serpentine [lrange $members 0 [expr {$half - 1}]] [expr {20 * $dbu}] 1] \
        [serpentine [lrange $members $half end] [expr {20 * $dbu}] 0]]

      # Flops in chain order, each first stage followed by its second
      set flops {}
      foreach unit $ordered {
        set inst [lindex $unit 0]
        lappend flops $inst
        if {[dict exists $follower $inst]} {
          lappend flops [dict get $follower $inst]
        }
      }

      # Where some memories' read registers are planned late (E0, the
      # memories that LATE_READ_REGISTERS names), a chain that began or ended
      # on one would give a scan port a register 0.7 ns off the mean arrival,
      # against sign-off's 0.5 ns at the ports.
      if {[info exists ::env(LATE_READ_REGISTERS)] && $::env(LATE_READ_REGISTERS) ne ""} {
        set flops [ends_off_read_registers $flops $follower $::env(LATE_READ_REGISTERS)]
      }

      # Stitch
      set previous [buffered_input_net $block "scan_in\[$chain\]"]
      foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
          connect_new_net $block "scan_chain${chain}_[$inst getName]" [list $output]
        }
        set previous [$output getNet]
      }
      connect_scan_out $block $chain $previous [lindex $flops end]
      utl::info FLW 904 "Scan: chain $chain on $source, [llength $flops] flops."
      incr chain
    }
  }
}

# Drivers that drive nothing any more, and the nets between them
proc remove_dead_drivers {net} {
  set nets [list $net]
  while {$nets ne ""} {
    set nets [lassign $nets current]
    if {[llength [$current getBTerms]] > 0} {
      continue
    }
    set loads [lmap iterm [$current getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {$loads ne ""} {
      continue
    }
    set driver [$current getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $current
  }
}

# The RTL ties each scan output low. The port leaves that tie, and a buffer
# from the chain's last flop drives it instead.
proc connect_scan_out {block chain chain_net last_flop} {
  set name "scan_out\[$chain\]"
  set port [$block findBTerm $name]
  set old_net [$port getNet]
  $port disconnect
  remove_dead_drivers $old_net
  if {[$block findNet $name] ne "NULL"} {
    set name "scan_out_net$chain"
  }
  set port_net [odb::dbNet_create $block $name]
  $port connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer$chain"]
  lassign [flop_location $last_flop] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm X] connect $port_net
}
