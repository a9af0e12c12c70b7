# E0 clock plan at the 512-word memories, ahead of the placement's repair and
# of the clock tree (design plan, E0, Memories)
#
# B0's plan on the six memories whose read access leaves their registers no
# room at 7.272 ns: each read register's clock pin is asked to come
# B0_CAPTURE_LATENCY later than the tree's, which the tree builds as skew.
# The sample memories keep about 1 ns and stay on the balanced tree with
# every other register. Their read registers are fenced along the memory,
# so the placement's repair may buffer a long read net there.

set capture_latency $::env(B0_CAPTURE_LATENCY)
set block [ord::get_db_block]

# Registers whose data input is a memory's read data pin, by connectivity
set capture_pins {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match {RM_IHPSG13_1P_512x*} [[$inst getMaster] getName]]} {
    continue
  }
  incr macro_count
  foreach iterm [$inst getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set load_inst [$load getInst]
      set load_master [$load_inst getMaster]
      if {[[$load getMTerm] getName] ne "D" || ![string match {sg13g2_sdf*} [$load_master getName]]} {
        utl::error FLW 960 "[$net getName]: read data of [$inst getName] reaches [$load_inst getName]/[[$load getMTerm] getName], not a register's data input"
      }
      # The derivation counts the read data and the scan input as the only
      # paths into a read register, so a reset on one would break it
      set reset_driver [[[$load_inst findITerm RESET_B] getNet] getFirstOutput]
      if {$reset_driver eq "NULL" || ![string match {sg13g2_tiehi} [[[$reset_driver getInst] getMaster] getName]]} {
        utl::error FLW 963 "[$load_inst getName]: the read register's reset is not tied off"
      }
      lappend capture_pins [$load_inst getName]/CLK
      incr loads
    }
    if {$loads != 1} {
      utl::error FLW 961 "[$net getName]: read data of [$inst getName] has $loads registers, not one"
    }
  }
}

# 4 memories of 64 bits and 2 of 16
set expected [expr {4 * 64 + 2 * 16}]
if {$macro_count != 6 || [llength $capture_pins] != $expected} {
  utl::error FLW 962 "clock plan: [llength $capture_pins] capture registers at $macro_count memories, expected $expected at 6"
}

set_clock_latency $capture_latency [get_pins $capture_pins]
puts "clock plan: $capture_latency ns asked at the clock pins of [llength $capture_pins] capture registers of $macro_count memories"
