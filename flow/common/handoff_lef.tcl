# Abstract of a routed block

read_db $::env(LAYOUT_DB)
write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_OUT)/handoff/$::env(LAYOUT_DESIGN).lef
puts "Hand-off: abstract of $::env(LAYOUT_DESIGN) written"
