# ----------------------------------------------------------------------------
# asd_factor.func.sdc -- factorization partition, sign-off mode func
# ----------------------------------------------------------------------------

set asd_mode func
source [file join [file dirname [info script]] asd_factor.sdc]
