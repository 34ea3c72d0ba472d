# each net's wire resistance and capacitance as the flow estimates it over placement, against
# the extraction of the routed database, with its routed length on every layer, for
# scripts/correlate_rc.py
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(UTILS_DIR)/write_net_rc.tcl

source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
record_wire_rc grt

read_spef $::env(RESULTS_DIR)/6_final.spef
record_wire_rc rcx

set ::env(CORRELATE_DRT_WIRELENGTH) 1
write_rc_csv $::env(NET_RC_TABLE)
