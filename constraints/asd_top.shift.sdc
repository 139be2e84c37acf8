# ----------------------------------------------------------------------------
# asd_top.shift.sdc -- decoder top, sign-off mode shift
# ----------------------------------------------------------------------------

set asd_mode shift
source [file join [file dirname [info script]] asd_top.sdc]
