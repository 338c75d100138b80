#!/bin/bash
# Burst, backpressure and merge runs of the engine at merge depths 4 and 12
set -u
cd "$(dirname "$0")/../.."

: "${PDK_ROOT:?PDK_ROOT must point at the process kits}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=${DEPTH_BUILD:-build/tb_engine/depth}
depths=${DEPTHS:-4 12}
tests=${TESTS:-burst backpressure merge}

# RTL_DIR may name a modified copy of the RTL, to see the runs fail on it.
rtl=${RTL_DIR:-rtl}
sources=("$rtl/smc_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/smc_pkg.sv" ] || sources+=("$file")
done
sources+=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  model/smc_model_pkg.sv
  tb/smc_engine_tb_pkg.sv
  tb/smc_engine_tb_bench.sv
  tb/smc_engine_checks.sv
  tests/depth/smc_engine_depth_tb.sv
)

failed=0
for depth in $depths; do
  objects=$work/depth$depth
  rm -rf "$objects"
  mkdir -p "$objects"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 -Itb \
      --top-module smc_engine_depth_tb -GDEPTH="$depth" --Mdir "$objects" \
      "${sources[@]}" > "$objects/build.log" 2>&1; then
    echo "depth $depth: build failed, see $objects/build.log"
    failed=1
    continue
  fi

  for test in $tests; do
    log=$objects/$test.log
    timeout 300 "$objects/Vsmc_engine_depth_tb" +test="$test" +seed=1 +period_ns=7.5 \
      +verilator+quiet > "$log" 2>&1
    status=$?
    # The simulator adds its own lines, each starting with "- ", after $finish.
    last=$(grep -v '^- ' "$log" | tail -1)
    figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      echo "depth $depth $test: pass $figures"
    else
      echo "depth $depth $test: FAIL (exit $status, last line '$last') $figures, see $log"
      grep -m 5 '^ERROR' "$log"
      failed=1
    fi
  done
done

exit $failed
