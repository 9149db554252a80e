#!/bin/bash
# Arithmetic unit tests
set -u

seed=${1:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${ARITH_BUILD:-$root/build/arith/unit}
rtl=$root/rtl
common="$rtl/focsani_pkg.sv $root/tb/kit_cells.sv $rtl/clock_gate.sv $rtl/sine_table.sv $rtl/conjugate_multiply.sv"
declare -A sources=(
  [tb_conjugate_multiply]="$rtl/focsani_pkg.sv $rtl/conjugate_multiply.sv"
  [tb_conjugate_full_scale]="$rtl/focsani_pkg.sv $rtl/conjugate_multiply.sv"
  [tb_zc_descrambler]="$common $rtl/zc_generator.sv $rtl/descrambler.sv"
  [tb_cordic]="$common $rtl/cordic.sv"
  [tb_phase_fitter]="$common $rtl/phase_fitter.sv"
  [tb_derotator]="$common $rtl/derotator.sv"
)

# Write the vectors
mkdir -p "$work"
echo "vectors for seed $seed in $work"
python3 "$root/tests/unit/arith_vectors.py" "$seed" "$work" || exit 1

# Build and run each test
passed=0
failed=0
for test in tb_conjugate_multiply tb_conjugate_full_scale tb_zc_descrambler tb_cordic tb_phase_fitter tb_derotator; do
  echo "running $test"
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$test" \
       -Mdir "$work/obj_$test" ${sources[$test]} "$root/tests/unit/$test.sv" > "$work/$test.build.log" 2>&1 \
     && (cd "$work" && "./obj_$test/V$test" "+verilator+seed+$seed") > "$work/$test.log" 2>&1 \
     && grep -q "^PASS" "$work/$test.log"; then
    passed=$((passed + 1))
    grep -E "checked" "$work/$test.log"
  else
    failed=$((failed + 1))
    echo "$test failed, see $work/$test.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
