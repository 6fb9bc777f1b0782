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

# detach the clock pins of the north input registers
# A register that a north input reaches has only the pin and its buffer ahead of it, and at FF the
# data comes in before a clock at the mean arrival, so post_cts.tcl hangs these registers on an
# early branch of their own instead of padding the input with hold buffers.
set ::port_clock_pins {}
set block [ord::get_db_block]
set front {}
foreach pattern $::env(PORT_CLOCK_INPUTS) {
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend front [$bterm getNet]
    }
  }
}

# forward through at most four gates to the data pins of registers
set registers [dict create]
for { set level 0 } { $level < 5 && [llength $front] } { incr level } {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [string match "ICG*" [$master getName]] } {
        continue
      }
      if { [$inst findITerm CLK] ne "NULL" } {
        if { [[$iterm getMTerm] getName] eq "D" } {
          dict set registers [$inst getName] $inst
        }
      } elseif { $level < 4 && [$inst getFirstOutput] ne "NULL" } {
        lappend next [[$inst getFirstOutput] getNet]
      }
    }
  }
  set front $next
}
dict for { name inst } $registers {
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  lappend ::port_clock_pins [list $name CLK [$net getName]]
  $iterm disconnect
}
if { [llength $::port_clock_pins] == 0 } {
  utl::error FLW 203 "no register behind $::env(PORT_CLOCK_INPUTS)"
}
utl::info FLW 204 "[llength $::port_clock_pins] north input register clock pins taken off the tree"
