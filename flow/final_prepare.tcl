# Strap resistance and net names for the final report

# The platform gives the strap layers no resistance, which stops the power
# grid analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# Nets named like an instance
# The scan enable tree (global_route.tcl) gave each buffer and its output net
# one name. Verilog readers refuse a cell and a wire of the same name, and a
# SPEF reader takes the net's nodes for the instance's pins, so such a net
# gets a suffix before the final netlist and parasitics are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    set new_name ${name}_net
    if { [$block findNet $new_name] != "NULL" } {
      utl::error FLW 911 "final_prepare: cannot rename net $name, $new_name exists"
    }
    $net rename $new_name
    incr renamed
  }
}
puts "final_prepare: $renamed nets renamed apart from instances"
