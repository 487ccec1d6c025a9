#!/bin/sh
# A copy of the placed database with a bank turned to face the wrong way, a cell moved into
# the keep-out and a die widened by 0.54 um must fail the floorplan check. The placed database
# held to a utilization bound of 10% must fail it too, and pass with the miss listed.
set -u
work=${FLOW_WORK:-build/flow}
results=$work/results/asap7/ubd/base
broken=$work/broken_floorplan
flow_home=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$broken"
mkdir -p "$broken"
cp "$results/3_place.sdc" "$broken/"

cat > "$broken/break.tcl" <<TCL
read_db $results/3_place.odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[regexp {g_bank\\\\?\\[2\\\\?\\]} [\$inst getName]] && [[\$inst getMaster] isBlock]} {
    \$inst setPlacementStatus PLACED
    \$inst setOrient MY
    \$inst setPlacementStatus FIRM
  }
}
foreach inst [\$block getInsts] {
  if {[string match SDF* [[\$inst getMaster] getName]]} {
    set die [\$block getDieArea]
    \$inst setLocation 2000 [expr {([\$die yMin] + [\$die yMax]) / 2}]
    break
  }
}
set die [\$block getDieArea]
\$block setDieArea [odb::new_Rect [\$die xMin] [\$die yMin] [expr {[\$die xMax] + 540}] [\$die yMax]]
write_db $broken/3_place.odb
TCL
openroad -no_init -exit "$broken/break.tcl" > "$broken/break.log" 2>&1 || {
  echo "test_check_floorplan: could not make the broken copy"
  exit 1
}

CHECK_ODB=$broken/3_place.odb make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG=flow/config.mk \
  WORK_HOME="$work" RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_broken run \
  > "$broken/check.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "test_check_floorplan: the check passed a broken floorplan"
  exit 1
fi
for fault in "g_bank.*2.* is MY, not R0" "lies in the keep-out" "die width is 174.04 um, not the frozen"; do
  if ! grep -q "FAIL .*$fault" "$broken/check.log"; then
    echo "test_check_floorplan: the check missed: $fault"
    exit 1
  fi
done

run_bound() {
  make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG=flow/config.mk WORK_HOME="$work" \
    PLACED_UTILIZATION_MAX=10 RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$1 run \
    > "$broken/$1.log" 2>&1
}
FLOORPLAN_PENDING= run_bound unlisted
status=$?
if [ $status -eq 0 ] || ! grep -q "FAIL placed utilization .* is outside 50% to 10%" "$broken/unlisted.log"; then
  echo "test_check_floorplan: the check passed a utilization over its bound"
  exit 1
fi
echo "placed_utilization  a listed miss" > "$broken/pending"
FLOORPLAN_PENDING=$broken/pending run_bound listed
status=$?
if [ $status -ne 0 ] || ! grep -q "MISS placed utilization .* is outside 50% to 10%, listed" "$broken/listed.log"; then
  echo "test_check_floorplan: the check failed a utilization miss that the pending list names"
  exit 1
fi
echo "test_check_floorplan: the broken floorplan and the unlisted utilization failed as expected"
