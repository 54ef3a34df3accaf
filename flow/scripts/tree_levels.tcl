# Cells of each clock tree by level from its port, for the tree records: openroad tree_levels.tcl with ODB and CLOCKS.
read_db $::env(ODB)
set block [ord::get_db_block]
foreach clock $::env(CLOCKS) {
    set queue [list [list [[$block findBTerm $clock] getNet] 0]]
    set levels [dict create]
    set sinks 0
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output NULL
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            } elseif {[regexp {lgcp} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            }
            if {$output eq "NULL"} {
                incr sinks
                continue
            }
            dict lappend levels [expr {$level + 1}] $master
            lappend queue [list $output [expr {$level + 1}]]
        }
    }
    puts "$clock: [dict size $levels] levels, $sinks sinks"
    dict for {level masters} $levels {
        set counts [dict create]
        foreach master $masters {
            dict incr counts $master
        }
        puts "  level $level: [lsort -stride 2 -index 0 $counts]"
    }
}
