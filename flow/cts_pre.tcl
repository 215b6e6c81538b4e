# CLOCK WIRES
# The platform estimates clock wires at the signal average, almost three
# times the resistance of the M5 that the tree is routed on.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder puts macro clock pins that share a net with registers on a
# tree of their own, which is not balanced against the registers. Those pins
# are taken off here and hung on the register tree after it is built. A pin
# behind a clock gate of its own stays, so that the tree is balanced through
# the gate and the gate sits early in the tree.
set ::macro_clock_pins {}
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match "*clk" [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
      incr gated
      continue
    }
    lappend ::macro_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "Clock tree: $gated macro clock pins behind their own gate, [llength $::macro_clock_pins] held back"
