#!/bin/bash
# Control path unit test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${CONTROL_BUILD:-$root/build/control/unit}
rtl=$root/rtl
sources="$rtl/focsani_pkg.sv $root/tb/kit_cells.sv $rtl/clock_gate.sv $rtl/reset_sync.sv $rtl/bit_sync.sv
         $rtl/reset_control.sv $rtl/axi_lite_slave.sv $rtl/csr.sv $root/tests/unit/tb_control.sv"

# Build
mkdir -p "$work"
echo "building tb_control in $work"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
     --x-initial unique --x-assign unique --top-module tb_control -Mdir "$work/obj" $sources \
     > "$work/build.log" 2>&1; then
  grep -A4 '%Error' "$work/build.log" | head -20
  echo "FAIL: tb_control does not build"
  exit 1
fi

# Run each clock alignment from a random start state, with each reset at its minimum length
failed=0
for seed in 1 2 3; do
  for start_phase in 0 1; do
    log="$work/seed${seed}_phase${start_phase}.log"
    echo "running seed $seed, aclk rising with clk edge $start_phase"
    "$work/obj/Vtb_control" +verilator+seed+$seed +verilator+rand+reset+2 +start_phase=$start_phase \
      +core_reset_clk=16 +axi_reset_clk=8 > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^PASS' "$log"; then
      echo "  passed, $(grep 'accesses checked' "$log")"
    else
      echo "  FAILED, see $log"
      grep -m5 'ERROR\|%Fatal\|%Error' "$log"
      failed=$((failed + 1))
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "FAIL: $failed control path runs failed"
  exit 1
fi
echo "PASS: every control path run passed"
