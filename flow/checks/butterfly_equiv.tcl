# BUTTERFLY EQUIVALENCE
# The butterfly's outputs against a reference copy of the module, read by the same front end as synthesis. Yosys
# matches the registers and ports of equal names and proves each matched signal from the matched signals of up to
# two cycles before, through the registers that only one side has (the rounding offsets, which the new RTL forms a
# cycle early). Unknown values are modelled, and there is no induction step: a register that never reaches a matched
# signal stays free, so the proof holds from any state in which the matched registers agree.
yosys -import
set reference $::env(REFERENCE)
set candidate $::env(CANDIDATE)
set products $::env(PRODUCTS)

foreach {name file} [list gold $reference gate $candidate] {
    design -reset
    read_slang --top demod_butterfly --ignore-assertions $file $products
    hierarchy -top demod_butterfly
    yosys proc
    flatten
    opt_clean
    yosys rename demod_butterfly $name
    design -stash $name
}
design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_struct
equiv_simple -undef -seq 2
set status [tee -q -s result.string equiv_status]
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]} {
    error "butterfly equivalence: no status line in equiv_status's output"
}
yosys log "butterfly equivalence: $proven signals proven, $unproven unproven"
if {$unproven > 0 || $proven == 0} {
    yosys log "BUTTERFLY EQUIVALENCE FAIL"
    error "butterfly equivalence: $unproven signals unproven"
}
yosys log "BUTTERFLY EQUIVALENCE PASS"
