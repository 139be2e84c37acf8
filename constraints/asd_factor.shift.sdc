# ----------------------------------------------------------------------------
# asd_factor.shift.sdc -- factorization partition, sign-off mode shift
# ----------------------------------------------------------------------------

set asd_mode shift
source [file join [file dirname [info script]] asd_factor.sdc]
