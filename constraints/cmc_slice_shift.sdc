# ============================================================================
# cmc_slice_shift.sdc
# Slice constraints, shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] cmc_slice.sdc]
