# ============================================================================
# fairway_cmc_shift.sdc
# Top constraints, shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] fairway_cmc.sdc]
