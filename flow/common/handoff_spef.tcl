# Parasitics of a routed level

read_db $::env(LAYOUT_DB)
source $::env(LAYOUT_RC)

# Extract with the platform's rules, which hold one set for every corner
extract_parasitics -ext_model_file $::env(LAYOUT_RCX)
write_spef $::env(LAYOUT_OUT)/handoff/$::env(LAYOUT_DESIGN).spef

puts "Hand-off: parasitics of $::env(LAYOUT_DESIGN) written"
