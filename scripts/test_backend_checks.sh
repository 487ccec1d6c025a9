#!/bin/sh
# Broken copies of the clock tree database must fail the capture window, clock tree and SLVT
# checks: a capture flop moved away from its pin, a leaf clock buffer moved to the far corner of
# the die, and a third of the cells swapped to SLVT. A second copy without one grant map, whose
# clock pin is then missing from the core tree's sinks, must fail the clock tree report.
set -u
work=${FLOW_WORK:-build/flow}
results=$work/results/asap7/ubd/base
broken=$work/broken_backend
flow_home=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$broken"
mkdir -p "$broken"
cp "$results/4_cts.sdc" "$broken/"

cat > "$broken/break.tcl" <<'TCL'
read_db $::env(RESULTS)/4_cts.odb
set block [ord::get_db_block]
set die [$block getDieArea]

foreach inst [$block getInsts] {
  if {[regexp {^g_group\\?\[1\\?\]\.u_capture\.g_entry\\?\[0\\?\]\.entry} [$inst getName]]} {
    $inst setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*clk_regs [$inst getName]]} {
    $inst setLocation [expr {[$die xMax] - 4000}] [expr {[$die yMin] + 4000}]
    break
  }
}
set count 0
foreach inst [$block getInsts] {
  if {[incr count] % 3 == 0 && [regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL slvt]} {
    set master [[ord::get_db] findMaster $slvt]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
write_db $::env(BROKEN)/4_cts.odb
TCL
RESULTS=$results BROKEN=$broken openroad -no_init -exit "$broken/break.tcl" > "$broken/break.log" 2>&1 || {
  echo "test_backend_checks: could not make the broken copy"
  exit 1
}

failed=0
for check in capture_window clock_tree_report vt_share; do
  CHECK_ODB=$broken/4_cts.odb CHECK_SPEF= make --no-print-directory -f "$flow_home/Makefile" \
    DESIGN_CONFIG=flow/config.mk WORK_HOME="$work" NUM_CORES=${FLOW_CORES:-4} CORNERS=slow \
    RUN_SCRIPT=scripts/$check.tcl RUN_LOG_NAME_STEM=${check}_broken run > "$broken/$check.log" 2>&1
  status=$?
  if [ $status -eq 0 ] || ! grep -q "^FAIL $check" "$broken/$check.log"; then
    echo "test_backend_checks: $check passed a broken database"
    failed=1
  else
    grep "FAIL" "$broken/$check.log" | head -3
  fi
done
mkdir -p "$broken/macro"
cp "$results/4_cts.sdc" "$broken/macro/"
cat > "$broken/macro/break.tcl" <<'TCL'
read_db $::env(RESULTS)/4_cts.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    odb::dbInst_destroy $inst
    break
  }
}
write_db $::env(BROKEN)/macro/4_cts.odb
TCL
RESULTS=$results BROKEN=$broken openroad -no_init -exit "$broken/macro/break.tcl" > "$broken/macro/break.log" 2>&1 || {
  echo "test_backend_checks: could not make the copy without a grant map"
  exit 1
}
CHECK_ODB=$broken/macro/4_cts.odb CHECK_SPEF= make --no-print-directory -f "$flow_home/Makefile" \
  DESIGN_CONFIG=flow/config.mk WORK_HOME="$work" NUM_CORES=${FLOW_CORES:-4} CORNERS=slow \
  RUN_SCRIPT=scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_report_no_macro run > "$broken/macro/clock_tree_report.log" 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q "^FAIL clock_tree_report: 17 macro clock pins" "$broken/macro/clock_tree_report.log"; then
  echo "test_backend_checks: clock_tree_report passed a database with a macro clock pin missing"
  failed=1
else
  grep "FAIL" "$broken/macro/clock_tree_report.log" | head -3
fi

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "test_backend_checks: every broken copy failed as expected"
