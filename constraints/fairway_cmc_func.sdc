# ============================================================================
# fairway_cmc_func.sdc
# Top constraints, func mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] fairway_cmc.sdc]
