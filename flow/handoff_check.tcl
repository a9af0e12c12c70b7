# Hand-off views read back (openroad -no_init -exit)

set views $::env(HANDOFF_DIR)
set layout_def $::env(HANDOFF_DEF)
set reports $::env(HANDOFF_REPORTS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL  $text"
}

# Abstract, beside the kit's views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x16 256x64} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
if {[catch {read_lef $views/ginseng_hdc.lef} message]} {
  fail "abstract not read: $message"
}
set abstract [[ord::get_db] findMaster ginseng_hdc]
set signal_pins 0
set supply_pins 0
if {$abstract eq "NULL"} {
  fail "abstract has no macro ginseng_hdc"
} else {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach pin [$abstract getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
      incr supply_pins
    } else {
      incr signal_pins
    }
  }
  puts [format "abstract: %.2f x %.2f um, %d signal pins, %d supply pins" \
    [expr {double([$abstract getWidth]) / $dbu}] [expr {double([$abstract getHeight]) / $dbu}] \
    $signal_pins $supply_pins]
  if {$signal_pins == 0 || $supply_pins == 0} {
    fail "abstract lacks signal or supply pins"
  }
}

# Timing views, each under its own corner
array set stdcell_views {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_views {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
}
define_corners slow typ fast
foreach corner {slow typ fast} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$stdcell_views($corner).lib
  foreach size {256x16 256x64} {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_views($corner).lib
  }
  if {[catch {read_liberty -corner $corner $views/ginseng_hdc_$corner.lib} message]} {
    fail "timing view $corner not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet ginseng_hdc_$corner/ginseng_hdc]
  if {$cell eq ""} {
    fail "timing view $corner has no cell ginseng_hdc"
    continue
  }
  set arcs [llength [concat {*}[get_timing_edges -of_objects $cell]]]
  set missing {}
  if {$abstract ne "NULL"} {
    foreach pin [$abstract getMTerms] {
      set name [$pin getName]
      if {[$pin getSigType] ni {POWER GROUND}
          && [$cell find_liberty_port $name] in {"" NULL}} {
        lappend missing $name
      }
    }
  }
  puts "timing view $corner: $arcs arc sets, [llength $missing] of the abstract's signal pins missing"
  if {$arcs == 0} {
    fail "timing view $corner has no arcs"
  }
  if {[llength $missing] > 0} {
    fail "timing view $corner lacks pins [lrange $missing 0 9]"
  }
}

# Parasitics on the final layout
read_def $layout_def
foreach corner {slow fast} {
  if {[catch {read_spef -name $corner -corner $corner $views/ginseng_hdc_$corner.spef} message]} {
    fail "parasitics $corner not read: $message"
    continue
  }
  set report $reports/annotation_$corner.txt
  # Without -name the report reads the first corner's parasitics only.
  tee -file $report -quiet [list report_parasitic_annotation -name $corner -report_unannotated]
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "parasitics $corner: no annotation count"
    continue
  }

  # Spare cells' outputs and unread inputs drive no load and have no wire
  set loaded {}
  foreach name [lrange [split [string trim $text] \n] 1 $unannotated] {
    set name [string trim $name]
    set pattern [string map {[ \\[ ] \\]} $name]
    set driver [get_pins -quiet $pattern]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $pattern]
    }
    # An output pin with no net drives nothing
    if {$net in {"" NULL}} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      lappend loaded $name
    }
  }
  puts "parasitics $corner: $unannotated drivers without parasitics, [llength $loaded] of them loaded, $partial partly annotated"
  if {[llength $loaded] > 0 || $partial > 0} {
    fail "parasitics $corner miss loaded drivers [lrange $loaded 0 9]"
  }
}

if {[llength $failures] > 0} {
  puts "views: [llength $failures] failures"
  exit 1
}
puts "views: all read back"
