# a mode's constraints as a hand-off view, with every budget resolved on the final clock tree
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(MODE_SDC_VIEW)
