source $::env(FLOW_DIR)/stage_margins.tcl
set design $::env(DESIGN)
set slack_dir $::env(SLACK_DIR)
set stage_dir $::env(STAGE_DIR)
set faults {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL $text"
}

# The flow's own report of a stage, shown beside the check's figure when the run wrote one.
proc reported_worst {stage} {
    global stage_dir
    set files {place 7_place.wns cts 8_cts.timing groute 9_groute.timing}
    if {![dict exists $files $stage]} {
        return ""
    }
    set path $stage_dir/reports/[dict get $files $stage]
    if {![file exists $path]} {
        return ""
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[regexp {worst slack max (\S+)} $text -> worst] || [regexp {setup slow worst +(\S+) ns} $text -> worst]} {
        return $worst
    }
    return ""
}

if {![info exists stage_margins($design)]} {
    error "stage margins: flow/stage_margins.tcl has no margins for $design"
}

# STAGE MARGINS
# Each stage's worst setup slack at the slow corner comes from the session that timed its database.
foreach {stage margin} $stage_margins($design) {
    set path $slack_dir/$stage.slack
    if {![file exists $path]} {
        fault "$design $stage: $path is missing"
        continue
    }
    set handle [open $path]
    set header [gets $handle]
    close $handle
    if {![regexp {worst (\S+) endpoints (\d+)} $header -> worst endpoints] || ![string is double -strict $worst]} {
        fault "$design $stage: $path has no worst slack"
        continue
    }
    set reported [reported_worst $stage]
    set beside [expr {$reported eq "" ? "" : [format ", the stage reported %+.3f ns" $reported]}]
    set verdict [expr {$worst >= $margin ? "meets" : "misses"}]
    puts [format "%s %-6s WNS %+.3f ns, margin %+.2f ns, %s it%s" $design $stage $worst $margin $verdict $beside]
    if {$worst < $margin} {
        fault [format "%s %s WNS %+.3f ns is under its margin of %+.2f ns" $design $stage $worst $margin]
    }
}

if {[llength $faults]} {
    error "stage margins: [llength $faults] faults"
}
puts "stage margins: $design meets every margin"
