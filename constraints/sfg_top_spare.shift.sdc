# Sackville-SFG top, spare-cell base of release 1.4, mode shift

# The constraints of release 1.3, which the spare cells leave unchanged
source [file join [file dirname [info script]] sfg_top_lp.shift.sdc]
