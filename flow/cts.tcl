# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(HISTORY_UNIT_SDC)

repair_timing_helper
detailed_placement
global_connect
