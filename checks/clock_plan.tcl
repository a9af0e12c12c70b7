# B0 clock plan at the memories, on the final layout (openroad -no_init -exit)

set project [file normalize [file join [file dirname [info script]] ..]]
set layout_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$project/build/b0/layout/final.def"}]
set constraints [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "$project/constraints/b0_func.sdc"}]
set capture_latency [expr {[info exists ::env(B0_CAPTURE_LATENCY)] ? $::env(B0_CAPTURE_LATENCY) : 0.35}]
# Memories whose read registers are planned late, by their macro's name: all
# ten in B0, the six 512-word ones in E0 (CLOCK_PLAN_MACROS), with the read
# registers and memories that the plan counts
set planned_macros [expr {[info exists ::env(CLOCK_PLAN_MACROS)] ? $::env(CLOCK_PLAN_MACROS) : "RM_IHPSG13_1P_*"}]
lassign [expr {[info exists ::env(CLOCK_PLAN_COUNTS)] ? $::env(CLOCK_PLAN_COUNTS) : "544 10"}] expected expected_macros
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Limits at the slow corner, derates included
set macro_margin 0.2
# Band of lateness over the branch: the asked latency +/- 0.15 ns, unless
# CLOCK_PLAN_BAND gives its lower and upper edge (E0: 0.6 to 0.85 ns, whose
# lower edge keeps the reads' 0.3 ns of setup margin)
set lateness_low [expr {$capture_latency - 0.15}]
set lateness_high [expr {$capture_latency + 0.15}]
if {[info exists ::env(CLOCK_PLAN_BAND)]} {
  lassign $::env(CLOCK_PLAN_BAND) lateness_low lateness_high
}
set other_limit 0.15

proc verdict {text} {
  puts "CLOCK-PLAN $text"
  exit [expr {$text eq "PASS" ? 0 : 1}]
}

if {![file exists $layout_def]} {
  puts "FAIL  no layout at $layout_def"
  verdict FAIL
}
if {![file exists $constraints]} {
  puts "FAIL  no constraints at $constraints"
  verdict FAIL
}

# Views at the slow corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x16 256x64 512x16 512x64} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $layout_def

# Built tree, slow parasitics
# Wire capacitance 12% over the nominal rules, and the extraction goes
# through a SPEF written and read back, as in the clock insertion check.
# LAYOUT_SPEF names a slow SPEF to read instead.
set ::clock_tree_built 1
read_sdc $constraints
if {[info exists ::env(LAYOUT_SPEF)]} {
  set layout_spef $::env(LAYOUT_SPEF)
  set spef_source "from $layout_spef"
} else {
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  close [file tempfile layout_spef clock_plan.spef]
  write_spef $layout_spef
  set spef_source "extracted, wire capacitance x1.12"
}
set spef_read [catch {read_spef $layout_spef} message]
if {![info exists ::env(LAYOUT_SPEF)]} {
  file delete $layout_spef
}
if {$spef_read} {
  puts "FAIL  parasitics not read $spef_source: $message"
  verdict FAIL
}
set_propagated_clock [all_clocks]

# Every clock net annotated
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated_clock {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set on_clock [expr {$name in $clock_ports}]
  } else {
    set on_clock [expr {[get_property $pin clocks] ne ""}]
  }
  if {$on_clock} {
    lappend unannotated_clock $name
  }
}
if {$unannotated_clock ne ""} {
  puts "FAIL  [llength $unannotated_clock] clock drivers without parasitics ($spef_source): [lrange $unannotated_clock 0 9]"
  verdict FAIL
}
puts "parasitics $spef_source"
puts [format "constraints %s, core_clk period %.3f ns" $constraints [get_property [get_clocks core_clk] period]]

set problems {}

proc on_core_clk {pin} {
  set clocks [get_property $pin clocks]
  return [expr {$clocks ne "" && "core_clk" in [get_property $clocks full_name]}]
}

# Arrival of core_clk at a clock pin, or an empty string
proc core_arrival {pin_name} {
  global problems
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    lappend problems "$pin_name not found by the timer"
    return ""
  }
  if {![on_core_clk $pin]} {
    lappend problems "$pin_name not clocked by core_clk"
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival eq "INF"} {
    lappend problems "$pin_name has no arrival ($arrival)"
    return ""
  }
  return $arrival
}

# Branch of a clock pin: the first clock gate above it, or the clock port for
# the ungated branch
# Every other cell on the way is followed through its A input, so that a
# delay cell in the tree makes its registers late rather than a branch of
# their own.
proc branch_of {iterm} {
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
    if {[$inst findITerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# Read registers by connectivity
# Each read data pin of a memory must reach the data input of exactly one
# scan flop.
set block [ord::get_db_block]
set read_macro {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $planned_macros [[$inst getMaster] getName]]} {
    continue
  }
  lappend macros [$inst getName]
  foreach iterm [$inst getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      lappend problems "[$net getName] from [$inst getName] has [llength $loads] loads, not one"
      continue
    }
    set load [lindex $loads 0]
    set register [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![string match {sg13g2_sdf*} [[$register getMaster] getName]]} {
      lappend problems "[$net getName] from [$inst getName] reaches [$register getName]/[[$load getMTerm] getName], not a scan flop's D"
      continue
    }
    if {[dict exists $read_macro [$register getName]]} {
      lappend problems "[$register getName] takes read data twice"
      continue
    }
    dict set read_macro [$register getName] [$inst getName]
  }
}

# A wrong count fails at the end, and the registers found are judged anyway
set read_count [format "%d read registers at %d memories" [dict size $read_macro] [llength $macros]]
if {[dict size $read_macro] == 0} {
  puts "FAIL  $read_count, expected $expected at $expected_macros"
  verdict FAIL
}

# Arrivals by branch
# Clock gates and macros are left out. Every other register of core_clk
# counts, spare flops included.
set arrival {}
set branch {}
set branch_others {}
set spare_count 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq ""} {
    lappend problems "$name/CLK not found by the timer"
    continue
  }
  set is_read [dict exists $read_macro $name]
  if {!$is_read && ![on_core_clk $pin]} {
    continue
  }
  set value [core_arrival $name/CLK]
  set root [branch_of $clock_pin]
  if {$value eq ""} {
    continue
  }
  if {$root eq ""} {
    lappend problems "$name/CLK has no clock gate or port above it"
    continue
  }
  dict set arrival $name $value
  dict set branch $name $root
  if {!$is_read} {
    dict lappend branch_others $root $value
    if {[string match spare_*_flop $name]} {
      incr spare_count
    }
  }
}
set other_arrivals {}
set branch_mean {}
dict for {root values} $branch_others {
  lappend other_arrivals {*}$values
  dict set branch_mean $root [mean $values]
}
if {$other_arrivals eq ""} {
  puts "FAIL  no register of core_clk found besides the read registers"
  verdict FAIL
}
puts [format "other registers of core_clk: %d (%d spare flops), mean arrival %.3f ns" \
  [llength $other_arrivals] $spare_count [mean $other_arrivals]]

# Each memory and its read registers
set macro_offenders {}
set lateness_offenders {}
set latenesses {}
set skews {}
puts ""
puts [format "%-24s %7s %6s %7s %7s %7s %9s %9s" memory A_CLK reads "min" "max" skew "late min" "late max"]
foreach macro [lsort $macros] {
  set clock_arrival [core_arrival $macro/A_CLK]
  if {$clock_arrival eq ""} {
    continue
  }
  set values {}
  set macro_latenesses {}
  dict for {register owner} $read_macro {
    if {$owner ne $macro || ![dict exists $arrival $register]} {
      continue
    }
    set value [dict get $arrival $register]
    set root [dict get $branch $register]
    lappend values $value
    if {$value - $clock_arrival < $macro_margin} {
      lappend macro_offenders [format "%s %.3f ns after %s/A_CLK" $register [expr {$value - $clock_arrival}] $macro]
    }
    if {![dict exists $branch_mean $root]} {
      lappend problems "$register: no other register on its branch ($root)"
      continue
    }
    set lateness [expr {$value - [dict get $branch_mean $root]}]
    lappend macro_latenesses $lateness
    lappend latenesses $lateness
    if {$lateness < $lateness_low || $lateness > $lateness_high} {
      lappend lateness_offenders [format "%s %.3f ns over its branch (%s)" $register $lateness $root]
    }
  }
  if {$values eq ""} {
    lappend problems "$macro has no timed read register"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set skew [expr {$earliest - $clock_arrival}]
  lappend skews $skew
  if {$macro_latenesses eq ""} {
    set lateness_range [list - -]
  } else {
    set lateness_range [lmap value [list [tcl::mathfunc::min {*}$macro_latenesses] [tcl::mathfunc::max {*}$macro_latenesses]] {format %.3f $value}]
  }
  puts [format "%-24s %7.3f %6d %7.3f %7.3f %7.3f %9s %9s" $macro $clock_arrival [llength $values] $earliest $latest $skew {*}$lateness_range]
}
puts ""

# Every other register near its branch's mean
set other_offenders {}
set largest_excess -1e9
set largest_name ""
dict for {name value} $arrival {
  if {[dict exists $read_macro $name]} {
    continue
  }
  set root [dict get $branch $name]
  set excess [expr {$value - [dict get $branch_mean $root]}]
  if {$excess > $largest_excess} {
    set largest_excess $excess
    set largest_name $name
  }
  if {$excess > $other_limit} {
    lappend other_offenders [format "%s %.3f ns over its branch (%s)" $name $excess $root]
  }
}

# Branches
puts [format "%-40s %6s %6s %9s" branch others reads "mean (ns)"]
foreach root [lsort [dict keys $branch_others]] {
  set reads 0
  dict for {name owner} $read_macro {
    if {[dict exists $branch $name] && [dict get $branch $name] eq $root} {
      incr reads
    }
  }
  puts [format "%-40s %6d %6d %9.3f" $root [llength [dict get $branch_others $root]] $reads [dict get $branch_mean $root]]
}
puts ""

# Figures
if {$latenesses ne ""} {
  puts [format "lateness of %d read registers over their branches: min %.3f, median %.3f, max %.3f ns" \
    [llength $latenesses] [tcl::mathfunc::min {*}$latenesses] [median $latenesses] [tcl::mathfunc::max {*}$latenesses]]
}
if {$skews ne ""} {
  puts [format "read register skew over the memories: %.3f to %.3f ns" [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
}
puts [format "other registers over their branches: at most %.3f ns (%s)" $largest_excess $largest_name]
puts ""

# Verdict
set failed 0
proc judge {ok pass_text fail_text list} {
  global failed
  if {$ok} {
    puts "pass  $pass_text"
    return
  }
  puts "FAIL  $fail_text"
  foreach item $list {
    puts "  $item"
  }
  set failed 1
}
judge [expr {[llength $macros] == $expected_macros && [dict size $read_macro] == $expected}] \
  $read_count "$read_count, expected $expected at $expected_macros" {}
judge [expr {$problems eq ""}] "every read register and memory clock pin timed and on a branch" \
  "[llength $problems] items not judged:" $problems
judge [expr {[llength $latenesses] == $expected}] "lateness over the branch found for all $expected read registers" \
  "lateness over the branch found for [llength $latenesses] of $expected read registers" {}
judge [expr {$macro_offenders eq ""}] \
  [format "every read register at least %.2f ns after its memory's A_CLK" $macro_margin] \
  [format "%d read registers less than %.2f ns after their memory's A_CLK:" [llength $macro_offenders] $macro_margin] \
  $macro_offenders
judge [expr {$lateness_offenders eq ""}] \
  [format "every read register %.2f to %.2f ns over its branch's other registers" $lateness_low $lateness_high] \
  [format "%d read registers not %.2f to %.2f ns over their branch's other registers:" [llength $lateness_offenders] $lateness_low $lateness_high] \
  $lateness_offenders
judge [expr {$other_offenders eq ""}] \
  [format "no other register more than %.2f ns over its branch's mean" $other_limit] \
  [format "%d other registers more than %.2f ns over their branch's mean:" [llength $other_offenders] $other_limit] \
  $other_offenders
verdict [expr {$failed ? "FAIL" : "PASS"}]
