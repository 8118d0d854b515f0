# Equivalence job for one level

set level $::env(LEVEL)
puts "input_paths:"
puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: '$level'"
puts "verilog_design2_top: '$level'"
puts "liberty_files: \[[join [lmap lib $::env(EQUIV_LIBS) {format '%s' $lib}] {, }]\]"
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \['core_clk'\]"
puts "constants: {scan_en: 0}"
puts "clock_gates: as_enables"
puts "hints: \['in/hints'\]"
puts "threads: $::env(EQUIV_THREADS)"
puts "budget_wall_s: 1800"
puts "report_json: 'report.json'"
