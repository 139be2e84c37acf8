# ----------------------------------------------------------------------------
# asd_top.func.sdc -- decoder top, sign-off mode func
# ----------------------------------------------------------------------------

set asd_mode func
source [file join [file dirname [info script]] asd_top.sdc]
