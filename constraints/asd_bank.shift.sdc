# ----------------------------------------------------------------------------
# asd_bank.shift.sdc -- interpolation bank, sign-off mode shift
# ----------------------------------------------------------------------------

set asd_mode shift
source [file join [file dirname [info script]] asd_bank.sdc]
