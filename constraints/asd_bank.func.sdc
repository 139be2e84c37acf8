# ----------------------------------------------------------------------------
# asd_bank.func.sdc -- interpolation bank, sign-off mode func
# ----------------------------------------------------------------------------

set asd_mode func
source [file join [file dirname [info script]] asd_bank.sdc]
