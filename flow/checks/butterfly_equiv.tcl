# BUTTERFLY EQUIVALENCE
# The butterfly's outputs against a reference copy of the module, cycle by cycle from any common state: Yosys
# matches the registers and ports of equal names (the operand, product, sum and output registers), proves the
# matched signals equal through two cycles of unmatched registers (the rounding offsets, which the new RTL forms one
# cycle early), and then by induction. Every signal must be proven; one left unproven fails the check.
yosys -import
set reference $::env(REFERENCE)
set candidate $::env(CANDIDATE)
set products $::env(PRODUCTS)

foreach {name file} [list gold $reference gate $candidate] {
    design -reset
    read_verilog -sv $file $products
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
equiv_simple -seq 2
equiv_induct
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
