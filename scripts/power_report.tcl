# Standard-cell power against the load targets

package require json

set power_dir [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/power"}]
set engines 12
set problems {}

# Target of each workload as a share of full load, in percent
set targets {half 60.0 idle 15.0}

proc fail {text} {
    global problems
    lappend problems $text
    puts "  error: $text"
}

# Read one partial run's power check and return its figures, or an empty dict
proc read_power {level workload} {
    global power_dir
    set path [file join $power_dir ${level}_$workload report.json]
    puts "Reading $path"
    if {![file readable $path]} {
        fail "$path is missing"
        return {}
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} report]} {
        fail "$path is not JSON: $report"
        return {}
    }
    if {![dict exists $report checks power status]} {
        fail "$path has no power section"
        return {}
    }

    # Judge the measurement's own items, because a stale row in the pending
    # list fails the check without changing its figures
    set check [dict get $report checks power]
    set total ""
    foreach item [dict get $check items] {
        set name [dict get $item name]
        if {[string match "pending/*" $name]} {
            puts "  note: [dict get $item text]"
        } elseif {[dict get $item status] ne "pass"} {
            fail "$path: power item $name says [dict get $item status]: [dict get $item text]"
            return {}
        }
        if {$name eq "total"} {
            set total [dict get $item text]
        }
    }

    # Make sure the report is from the run that its folder names
    set run "test=$workload,seed=1"
    if {![string match "* on the run $run, *" $total]} {
        fail "$path is not from the run $run ($total)"
        return {}
    }

    # Require a window, because a whole run counts start-up and drain too
    set window ""
    foreach note [dict get $check notes] {
        if {[regexp {activity is counted from (\S+) to (\S+) ns} $note -> from to]} {
            set window [list $from $to]
        }
    }
    if {$window eq ""} {
        fail "$path has no activity window"
        return {}
    }

    set figures {}
    foreach name {power_mw macro_power_mw pad_power_mw clock_power_mw} {
        if {![dict exists $check figures $name value]
            || ![string is double -strict [dict get $check figures $name value]]} {
            fail "$path has no figure $name"
            return {}
        }
        dict set figures $name [dict get $check figures $name value]
    }

    # Leave out the banks, and at the top the tiles, which count as macros there
    set cell_mw [expr {[dict get $figures power_mw] - [dict get $figures macro_power_mw] - [dict get $figures pad_power_mw]}]
    puts [format "  %s, %s to %s ns: %.3f mW, of which macros %.3f mW, clock %.3f mW, standard cells %.3f mW" \
        $run {*}$window [dict get $figures power_mw] [dict get $figures macro_power_mw] \
        [dict get $figures clock_power_mw] $cell_mw]
    return [dict merge $figures [dict create cell_mw $cell_mw from_ns [lindex $window 0] to_ns [lindex $window 1]]]
}

# Read every run
set workloads {workload half idle}
set block {}
foreach workload $workloads {
    set tile [read_power tile $workload]
    set top [read_power top $workload]
    if {$tile eq "" || $top eq ""} {
        continue
    }
    set tile_mw [dict get $tile cell_mw]
    set top_mw [dict get $top cell_mw]
    dict set block $workload [list $tile_mw $top_mw [expr {$engines * $tile_mw + $top_mw}]]
}

# Compare each load with full load
puts ""
puts [format "%-10s %12s %12s %14s %8s %8s" load "tile mW" "top own mW" "block mW" ratio target]
set full_mw ""
if {[dict exists $block workload]} {
    set full_mw [lindex [dict get $block workload] 2]
}
foreach workload $workloads {
    if {![dict exists $block $workload]} {
        puts [format "%-10s %12s %12s %14s %8s %8s" $workload -- -- -- -- --]
        continue
    }
    lassign [dict get $block $workload] tile_mw top_mw block_mw
    set ratio --
    set target --
    if {$full_mw ne "" && $full_mw > 0} {
        set ratio [format "%.1f%%" [expr {100.0 * $block_mw / $full_mw}]]
    }
    if {[dict exists $targets $workload]} {
        set target [format "%.0f%%" [dict get $targets $workload]]
    }
    puts [format "%-10s %12.3f %12.3f %14.3f %8s %8s" $workload $tile_mw $top_mw $block_mw $ratio $target]
}
puts "block = $engines x tile + top own; ratio is against the workload run"

# Judge the targets
foreach {workload limit} $targets {
    if {$full_mw eq "" || ![dict exists $block $workload]} {
        fail "no ratio for $workload, because a run is missing"
        continue
    }
    set percent [expr {100.0 * [lindex [dict get $block $workload] 2] / $full_mw}]
    if {$percent > $limit} {
        fail [format "%s at %.1f%% of full load, above its %.0f%%" $workload $percent $limit]
    }
}

puts ""
if {[llength $problems] > 0} {
    puts "POWER FAIL: [llength $problems] problems"
    foreach problem $problems {
        puts "  $problem"
    }
    exit 1
}
puts "POWER PASS"
