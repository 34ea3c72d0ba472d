# the flow times both modes in one pass, so scan_enable stays free here and shift paths
# also get hold repair
set scan_enable_free 1
source flow/constraints/func.sdc
