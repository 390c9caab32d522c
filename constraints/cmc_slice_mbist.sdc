# ============================================================================
# cmc_slice_mbist.sdc
# Slice constraints, mbist mode
# ============================================================================

set sdc_mode mbist
source [file join [file dirname [info script]] cmc_slice.sdc]
