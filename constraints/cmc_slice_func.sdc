# ============================================================================
# cmc_slice_func.sdc
# Slice constraints, func mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] cmc_slice.sdc]
