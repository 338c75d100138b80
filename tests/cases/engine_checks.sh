#!/bin/bash
# Negative runs of the bound engine checks in Verilator, each of which must
# stop on its own check; RTL_DIR may name a changed copy of the RTL
set -u
cd "$(dirname "$0")/../.."

: "${PDK_ROOT:?PDK_ROOT must point at the process kits}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=${WORK:-build/tb_checks}
rtl=${RTL_DIR:-rtl}

checks="ingest_no_overflow walker_queue_no_overflow skid_no_overflow match_one_hot
  match_not_released open_in_valid expand_queue_no_overflow flit_not_empty"

# the bound instance and label of each check
scope_of() {
  case $1 in
    ingest_no_overflow)       echo u_ingest.u_checks.ingest_no_overflow ;;
    walker_queue_no_overflow) echo u_walker.u_checks.queue_no_overflow ;;
    skid_no_overflow)         echo u_skid.u_checks.skid_no_overflow ;;
    match_one_hot)            echo u_merge.u_checks.match_one_hot ;;
    match_not_released)       echo u_merge.u_checks.match_not_released ;;
    open_in_valid)            echo u_merge.u_checks.open_in_valid ;;
    expand_queue_no_overflow) echo u_expand.u_checks.queue_no_overflow ;;
    flit_not_empty)           echo u_expand.u_checks.flit_not_empty ;;
  esac
}

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
design=("$rtl/smc_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/smc_pkg.sv" ] || design+=("$file")
done
engine_bench=(model/smc_model_pkg.sv tb/smc_engine_tb_pkg.sv tb/smc_engine_tb_bench.sv
  tb/smc_engine_checks.sv tb/smc_engine_tb.sv tests/cases/smc_engine_checks_neg.sv)
top_bench=(model/smc_model_pkg.sv tb/smc_tb_pkg.sv tb/smc_tb_axi.sv tb/smc_engine_checks.sv
  tb/tororo_smc_tb.sv tests/cases/tororo_smc_checks_neg.sv)

failed=0

# one run of a built top
run() {
  local top=$1 log=$2
  shift 2
  timeout 600 "$work/$top/obj/$top" "$@" +period_ns=7.5 > "$log" 2>&1
}

# the instance and label of the first failed assertion in a log
first_failure() {
  grep -m1 'Assertion failed in' "$1" | sed -n 's/.*Assertion failed in \([^:]*\):.*/\1/p'
}

for top in smc_engine_checks_neg tororo_smc_checks_neg; do
  if [ "$top" = smc_engine_checks_neg ]; then
    test=burst; where=tb.dut; files=("${engine_bench[@]}")
  else
    test=workload; where=tb.dut.u_engine2; files=("${top_bench[@]}")
  fi
  rm -rf "$work/$top"
  mkdir -p "$work/$top"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 -Itb -Itests/cases \
      --x-initial unique --x-assign unique --top-module "$top" --Mdir "$work/$top/obj" -o "$top" \
      "${models[@]}" "${design[@]}" "${files[@]}" > "$work/$top/build.log" 2>&1; then
    echo "$top: build failed, see $work/$top/build.log"
    failed=1
    continue
  fi

  log=$work/$top/none.log
  if run "$top" "$log" +test=$test +check=none && grep -q '^BENCH PASS' "$log" \
      && [ -z "$(first_failure "$log")" ]; then
    echo "$top none: pass"
  else
    echo "$top none: FAIL, see $log"
    failed=1
  fi

  for check in $checks; do
    log=$work/$top/$check.log
    run "$top" "$log" +test=$test +check="$check"
    status=$?
    first=$(first_failure "$log")
    expected="$top.$where.$(scope_of "$check")"
    if [ $status -ne 0 ] && [ "$first" = "$expected" ]; then
      echo "$top $check: fails as expected on $first"
    else
      echo "$top $check: FAIL (exit $status, first failed assertion '$first', expected '$expected'), see $log"
      failed=1
    fi
  done
done

exit $failed
