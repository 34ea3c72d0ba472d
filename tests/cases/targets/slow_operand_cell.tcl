foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(TARGETS_DATABASE)
# timed as scripts/check_targets.tcl times a database without its SPEF: clock wires as M5,
# parasitics before and after the constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# worst operand read path
set path [find_timing_paths -to [get_ports operand_data*] -path_delay max]
if {$path eq ""} {
  puts "no path to operand_data"
  exit 1
}
puts "worst operand path slack [get_property $path slack] ps"

# every cell on it with a different LVT x1 variant becomes that variant (one cell alone cost
# too little: the routed database of run 10 still passed with it)
set swapped 0
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set instance [get_cells -of_objects $pin]
  set master [get_name [get_lib_cells -of_objects $instance]]
  if {![regexp {^(.*)x([0-9]+)[a-z0-9]*_ASAP7_75t_(SL|L|R)$} $master -> function drive]} {
    continue
  }
  set slow_cell [get_lib_cells -quiet */${function}x1_ASAP7_75t_L]
  if {$slow_cell ne "" && [get_name $slow_cell] ne $master} {
    puts "[get_full_name $instance] $master becomes [get_name $slow_cell]"
    replace_cell $instance $slow_cell
    incr swapped
  }
}
if {$swapped == 0} {
  puts "no cell on the worst operand path has an LVT x1 variant"
  exit 1
}
estimate_parasitics -placement
puts "worst operand path slack after $swapped swaps [get_property [find_timing_paths -to [get_ports operand_data*] -path_delay max] slack] ps"
write_db $::env(SLOW_CELL_DATABASE)
