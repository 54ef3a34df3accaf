#!/bin/bash
# Bad input of the repair stage's last check (flow/scripts/eco_rounds.tcl): the routed lane of a build, with a
# maximum delay of 0.2 ns into one register's data pin, which no repair can meet since the launching register's
# clock-to-output delay alone is longer. The stage must fail with its message that the extraction still shows a
# violation after four rounds of repair.
# Usage: tests/cases/eco_bad/run.sh BUILD_DIR WORK_DIR (BUILD_DIR holds kit/ and demod_lane/10_droute.odb)
set -euo pipefail
build=$(realpath "$1")
work=$2
rm -rf "$work"
mkdir -p "$work/demod_lane"
cp -r flow "$work/flow"
echo 'set_max_delay 0.2 -to [get_pins {tbl_rdata\[16\]$_DFF_PN0_/D}]' >> "$work/flow/sdc/demod_lane.func.sdc"
cp "$build/demod_lane/10_droute.odb" "$work/demod_lane/"
status=0
DESIGN=demod_lane STAGE_DIR="$work/demod_lane" KIT_DIR="$build/kit" FLOW_DIR="$work/flow" TMPDIR=/tmp \
    openroad -no_init -exit "$work/flow/scripts/eco_rounds.tcl" > "$work/eco.log" 2>&1 || status=$?
grep "^eco: round" "$work/eco.log" || true
if [ "$status" = 0 ]; then
    echo "eco bad: the stage passed on its bad input"
    exit 1
fi
grep -q "eco: the extraction still shows setup .* after 4 rounds of repair" "$work/eco.log"
test ! -e "$work/demod_lane/11_eco.odb"
echo "eco bad: the stage failed on its bad input, as it should"
