# ============================================================================
# fairway_cmc_mbist.sdc
# Top constraints, mbist mode
# ============================================================================

set sdc_mode mbist
source [file join [file dirname [info script]] fairway_cmc.sdc]
