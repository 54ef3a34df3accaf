source $::env(FLOW_DIR)/scripts/load.tcl
open_stage $stage_dir/5_gplace.odb
set_dont_use $kit(dont_use,place)
set block [ord::get_db_block]

# The port whose clock reaches a flop, through clock gates, buffers and inverters.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            foreach input {CLK A} {
                set pin [$inst findITerm $input]
                if {$pin ne "NULL"} {
                    set next $pin
                    break
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# A flop whose output feeds one flop's data pin and nothing else may be a synchroniser's first stage.
proc first_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set load [lindex $loads 0]
    return [expr {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]}]
}

# FLOPS BY CLOCK
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "scan: no clock port reaches [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# CHAINS BY LOCATION
# Each clock's flops are ordered along a serpentine of 20 um bands and cut into its chains, so every chain stays local.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach chain_group $scan_chains {
    set clock [lindex $chain_group 0]
    set chains [lrange $chain_group 1 end]
    if {![dict exists $domains $clock]} {
        error "scan: no flop is clocked by $clock"
    }
    set flops [dict get $domains $clock]
    dict unset domains $clock
    set bands [dict create]
    foreach flop $flops {
        dict lappend bands [expr {int([lindex $flop 2] / 20.0)}] $flop
    }
    set order {}
    set forward 1
    foreach band [lsort -integer [dict keys $bands]] {
        set sorted [lsort -real -index 1 [dict get $bands $band]]
        if {!$forward} {
            set sorted [lreverse $sorted]
        }
        foreach flop $sorted {
            lappend order [lindex $flop 0]
        }
        set forward [expr {!$forward}]
    }

    set count [llength $chains]
    set total [llength $order]
    for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $chains $index]
        set members [lrange $order [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]

        # The chain's last flop drives scan_out, so a possible first stage moves off the end.
        for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
            if {![first_stage [lindex $members $last]]} {
                break
            }
        }
        if {$last < 0} {
            error "scan: chain $chain holds only possible synchroniser stages"
        }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

        # A port buffer, where placement gave the port one, stays between the port and the chain.
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach iterm [$previous getITerms] {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set previous [[[$iterm getInst] findITerm X] getNet]
            }
        }
        foreach inst $members {
            set input [$inst findITerm SCD]
            $input disconnect
            $input connect $previous
            set enable [$inst findITerm SCE]
            $enable disconnect
            $enable connect $scan_enable
            set previous [[$inst findITerm Q] getNet]
        }
        set output [$block findBTerm "scan_out\[$chain\]"]
        set driver ""
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set output [$driver findITerm A]
        }
        set tied [$output getNet]
        $output disconnect
        $output connect $previous
        if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
            odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
            odb::dbNet_destroy $tied
        }
        puts "scan: chain $chain on $clock holds [llength $members] flops"
    }
}
if {[dict size $domains] > 0} {
    error "scan: flops on [dict keys $domains] belong to no chain"
}

# SCAN PORT BUFFERS
# Placement's port buffering skipped the scan inputs, which had no loads yet or sit under case analysis. Each gets
# its buffer here, beside its pin, unless a buffer already takes the port alone.
foreach bterm [$block getBTerms] {
    if {![regexp {^(scan_en|scan_mode|scan_in\[\d+\])$} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set port [string map {\[ _ \] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${port}_buffer"]
    set buffered [odb::dbNet_create $block "${port}_buffered"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    $buffer setLocation [expr {max([$core xMin], min([$pin xMin], [$core xMax] - 4000))}] [expr {max([$core yMin], min([$pin yMin], [$core yMax] - 3780))}]
    $buffer setPlacementStatus PLACED
}
global_connect

check_constraints
write_db $stage_dir/6_stitch.odb
