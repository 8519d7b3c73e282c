# Before the clock tree

# Estimate clock wires on M5
# The platform's clock estimate is for a thinner layer, and the tree is
# routed on M4 to M7.
set_wire_rc -clock -layer M5

# Strengthen the clock gates
# The RTL instantiates the smallest gate. Driving a memory clock pin it took
# 175 ps at SS, so every gate is swapped for the LVT gate of drive 4.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "Clock tree: $swapped clock gates swapped for [$gate_master getName]"

# Take the memory clock gates off the clock
# The tree builder puts clock gates on a tree of their own and balances it
# coarsely, which clocked the memories about 370 ps after their registers.
# Each gate that drives a memory clock pin is taken off the clock net here
# and joined to the nearest leaf of the register tree afterwards, so each
# memory is clocked just after its own read and write registers.
set ::sac_memory_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate_clock [[$driver getInst] findITerm CLK]
        lappend ::sac_memory_gates [list [[$driver getInst] getName] [[$gate_clock getNet] getName]]
        $gate_clock disconnect
      }
    }
  }
}
puts "Clock tree: [llength $::sac_memory_gates] memory clock gates taken off the clock"
if {[llength $::sac_memory_gates] != 6} {
  utl::error FLW 930 "expected 6 memory clock gates, found [llength $::sac_memory_gates]"
}
