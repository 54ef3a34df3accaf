# Sizes the tree builder's buffers (instances matching pattern) from their loads, once the tree is built. The
# builder characterises its wire segments with the strongest buffer of its list, so it puts buf_16 on nets of one
# or two loads. Leaves are sized one by one, to the smallest buffer that keeps their registers' clock pins within
# leaf_limit at the slow corner. Above the leaves each level takes one size, the smallest that keeps every net of
# the level within trunk_limit, so that its branches stay balanced. Clock gates count as a level and keep their size.
proc size_clock_tree {clock pattern leaf_limit trunk_limit} {
    set block [ord::get_db_block]
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # LEVELS
    set levels [dict create]
    set leaves {}
    set queue [list [list [[$block findBTerm $clock] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set output [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_*lgcp_1 $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            if {$output eq "NULL"} {
                continue
            }
            lappend queue [list $output [expr {$level + 1}]]
            if {![string match $pattern [$inst getName]] || ![string match sg13g2_buf_* $master]} {
                continue
            }
            set leaf 1
            foreach load [$output getITerms] {
                if {![$load isOutputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                    set leaf 0
                }
            }
            if {$leaf} {
                lappend leaves [$inst getName]
            } else {
                dict lappend levels [expr {$level + 1}] [$inst getName]
            }
        }
    }

    # LEAVES
    # Each round upsizes by one step every leaf whose registers still see too slow an edge.
    foreach name $leaves {
        replace_cell [get_cells $name] [lindex $sizes 0]
    }
    for {set round 0} {$round < [llength $sizes]} {incr round} {
        estimate_parasitics -placement
        set slow {}
        foreach name $leaves {
            set size [lsearch $sizes [get_property [get_cells $name] ref_name]]
            if {$size < [llength $sizes] - 1 && [net_slew $name] > $leaf_limit} {
                lappend slow $name
                replace_cell [get_cells $name] [lindex $sizes [expr {$size + 1}]]
            }
        }
        if {![llength $slow]} {
            break
        }
    }
    set counts [dict create]
    foreach name $leaves {
        dict incr counts [get_property [get_cells $name] ref_name]
    }
    puts "clock sizing: [llength $leaves] leaves, $counts"

    # TRUNK
    foreach level [lsort -integer -decreasing [dict keys $levels]] {
        set names [dict get $levels $level]
        foreach size $sizes {
            foreach name $names {
                replace_cell [get_cells $name] $size
            }
            estimate_parasitics -placement
            set worst [tcl::mathfunc::max {*}[lmap name $names {net_slew $name}]]
            if {$worst <= $trunk_limit || $size eq [lindex $sizes end]} {
                break
            }
        }
        puts [format "clock sizing: level %d, %d buffers of %s, worst slew %.3f ns" $level [llength $names] $size $worst]
    }
}

# Worst slow-corner slew at the loads of a buffer's output.
proc net_slew {name} {
    set worst 0.0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    return $worst
}

# Splits every clock net with more loads than the kit's fanout limit among buffers of its own, each taking up to
# limit loads that lie next to each other from west to east. The builder leaves the first net of a small gated
# tree at up to 16 loads.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set count 0
    for {set round 0} {$round < 4} {incr round} {
        set wide {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set loads [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
            if {[llength $loads] > $limit} {
                lappend wide [list $net $loads]
            }
        }
        if {![llength $wide]} {
            break
        }
        foreach item $wide {
            lassign $item net loads
            set placed [lmap iterm $loads {lassign [$iterm getAvgXY] found x y; list $x $y $iterm}]
            set placed [lsort -integer -index 0 $placed]
            for {set first 0} {$first < [llength $placed]} {incr first $limit} {
                set group [lrange $placed $first [expr {$first + $limit - 1}]]
                set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
                set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
                set pins [lmap load $group {
                    set iterm [lindex $load 2]
                    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }]
                insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_4 \
                    -buffer_name clkbuf_split_$count -net_name clknet_split_$count \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                incr count
            }
        }
    }
    puts "clock fanout: $count buffers split nets of more than $limit loads"
}

# Gives every register that the builder hangs on a net of buffers a leaf buffer of its own, as its neighbours
# have. On such a net a register sees the trunk's slew and stands a leaf ahead of the rest: on the first release
# 1.1 build two of them read 216 ps at the typical corner, against sign-off's 150 ps.
proc leaf_stray_sinks {} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set buffers 0
        set strays {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                incr buffers
            } elseif {![string match *lgcp* $master] && ![[[$iterm getInst] getMaster] isBlock]} {
                lappend strays $iterm
            }
        }
        if {!$buffers || ![llength $strays]} {
            continue
        }
        set xs 0
        set ys 0
        foreach iterm $strays {
            lassign [$iterm getAvgXY] found x y
            incr xs $x
            incr ys $y
        }
        set pins [lmap iterm $strays {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_2 \
            -buffer_name clkbuf_stray_$count -net_name clknet_stray_$count \
            -location [list [ord::dbu_to_microns [expr {$xs / [llength $strays]}]] \
                [ord::dbu_to_microns [expr {$ys / [llength $strays]}]]]
        incr count
    }
    puts "clock strays: $count leaf buffers for registers on nets of buffers"
}
