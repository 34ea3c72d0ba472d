# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(HISTORY_UNIT_SDC)

repair_timing_helper

# hold buffers land in crowded rows beside the register file; a legalisation that
# fails there is retried with a wider search before the stage gives up
if {[catch {detailed_placement} message]} {
  puts "retrying detailed placement: $message"
  detailed_placement -max_displacement {2000 400}
}
global_connect
