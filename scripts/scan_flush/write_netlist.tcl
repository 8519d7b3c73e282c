# Netlist from a database

read_db $::env(ODB)

# Leave out the physical-only cells
# Taps, fillers and decaps have no signal pin, so the simulation has no use
# for them and the kit has no Liberty cell for some of them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
puts "Scan flush: [llength $physical] physical-only masters left out"

write_verilog -remove_cells $physical $::env(NETLIST)
puts "Scan flush: wrote $::env(NETLIST)"
