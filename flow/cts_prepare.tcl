# Clock tree preparation: wire model, and the clock pins that the tree builder must not see

# The platform's clock wire estimate (51 ohm/um) is far above M5's, where the
# tree is routed, and would make the builder add buffers for nothing.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set core_net [[$block findBTerm clk_core] getNet]

# Instance by path, whether synthesis kept the hierarchy or flattened it
proc clock_instance { path } {
  set block [ord::get_db_block]
  foreach name [list $path [string map {/ .} $path]] {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      return $inst
    }
  }
  error "Clock tree: no instance $path"
}

# SRAM clock pins
# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers. cts.tcl hangs them on the register tree once it is built.
set ::cra_sram_clock_pins {}
foreach iterm [$core_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend ::cra_sram_clock_pins $iterm
  }
}

# Divider and bypass pins
# The divider flops and the scan bypass inputs of the three clock muxes take
# their clock from a short branch at the root, which cts.tcl builds after the
# tree. The divided trees then start one flop stage after the port.
set ::cra_early_clock_pins {}
foreach path {u_divider/u_div2_mux/u_cell u_divider/u_div4_mux/u_cell u_ring_mux/u_cell} {
  lappend ::cra_early_clock_pins [[clock_instance $path] findITerm B1]
}
foreach path {u_divider/u_div2_mux/u_cell u_divider/u_div4_mux/u_cell} {
  # The waveform reaches the mux through an inverter from the flop's QN.
  set mux [clock_instance $path]
  set iterm [$mux findITerm A1]
  set between {}
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set driver [[$iterm getNet] getFirstOutput]
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      break
    }
    lappend between $inst
    set iterm [$inst findITerm A]
  }
  if { ![[$inst getMaster] isSequential] } {
    error "Clock tree: no divider flop behind $path"
  }
  lappend ::cra_early_clock_pins [$inst findITerm CLK]
  puts "Clock tree: divider flop [$inst getName] ([[$inst getMaster] getName]) for $path"

  # The minimum inverter between the flop and the mux gives the divided
  # clock a slow edge, and so a wide spread of early and late arrivals. The
  # flop and the inverter are sized up.
  foreach cell $between {
    if { [string match INVx1_* [[$cell getMaster] getName]] } {
      $cell swapMaster [[ord::get_db] findMaster [string map {INVx1_ INVx3_} [[$cell getMaster] getName]]]
    }
  }
  if { [regexp {^SDFHx[12]_} [[$inst getMaster] getName]] } {
    $inst swapMaster [[ord::get_db] findMaster [regsub {^SDFHx[12]_} [[$inst getMaster] getName] SDFHx4_]]
  }
}

# The tree builder moves a clock mux towards its sinks, 30 um away from the
# divider. cts.tcl puts the muxes back where placement left them.
set ::cra_mux_locations {}
foreach iterm $::cra_early_clock_pins {
  set inst [$iterm getInst]
  if { ![[$inst getMaster] isSequential] } {
    dict set ::cra_mux_locations [$inst getName] [$inst getLocation]
  }
}

foreach iterm [concat $::cra_sram_clock_pins $::cra_early_clock_pins] {
  if { [$iterm getNet] != $core_net } {
    error "Clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on clk_core"
  }
  $iterm disconnect
}
puts "Clock tree: [llength $::cra_sram_clock_pins] SRAM clock pins and\
  [llength $::cra_early_clock_pins] divider and bypass pins taken off clk_core"
