# clock trunks run on the upper layers; the platform prices clock wire at 51 ohm/um, M5 at 19
set_wire_rc -clock -layer M5

# detach the macro clock pins
# The tree builder would otherwise balance the macros against the registers on a tree of their
# own. Each pin and its net are kept for post_cts.tcl, which runs in the same session.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL" } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if { [llength $::macro_clock_pins] == 0 } {
  utl::error FLW 201 "no macro clock pins found"
}
utl::info FLW 202 "[llength $::macro_clock_pins] macro clock pins taken off the tree"
