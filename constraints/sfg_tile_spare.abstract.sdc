# Sackville-SFG engine tile, spare-cell base of release 1.4, timing views

# The constraints of release 1.3, which the spare cells leave unchanged
source [file join [file dirname [info script]] sfg_tile_lp.abstract.sdc]
