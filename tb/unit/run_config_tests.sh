#!/bin/bash
# Configuration path unit tests

set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/rtl_regs
common="rtl/bm_sync.sv rtl/bm_reset_sync.sv rtl/bm_clock_gate.sv rtl/bm_sram_queue.sv
        sim/models/fakeram_256x64.v sim/models/ICGx1_ASAP7_75t_L.v"

# Build one bench
build_bench() {
  local top=$1
  shift
  echo "== build $top"
  mkdir -p $build/$top
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module $top -j 2 -Mdir $build/$top tb/unit/$top.sv "$@" $common \
      > $build/$top/build.log 2>&1; then
    tail -20 $build/$top/build.log
    echo "FAIL: $top does not build"
    exit 1
  fi
}

build_bench bm_core_regs_tb rtl/bm_core_regs.sv
build_bench bm_ahb_slave_tb rtl/bm_ahb_slave.sv rtl/bm_core_regs.sv

# Run each variant, keeping every log
failed=0
run() {
  local top=$1
  local name=$2
  shift 2
  local log=$build/$top/$name.log
  if timeout 120 $build/$top/V$top "$@" > $log 2>&1 && grep -q "^PASS" $log; then
    echo "pass  $top $name"
  else
    echo "FAIL  $top $name ($log)"
    grep -m 3 "FAIL" $log || tail -3 $log
    failed=1
  fi
}

run bm_core_regs_tb seed1 +seed=1
run bm_core_regs_tb seed2 +seed=2

# The design's clocks, then wire delays on the crossing at the constraints'
# bound of one core period, and an acknowledge delay beyond it
run bm_ahb_slave_tb nominal +seed=1
run bm_ahb_slave_tb nominal_seed2 +seed=2
run bm_ahb_slave_tb crossing_bound +request_ps=1176 +ack_ps=1176 +data_ps=1176
run bm_ahb_slave_tb request_late +request_ps=1176
run bm_ahb_slave_tb data_late +data_ps=1176
run bm_ahb_slave_tb ack_late +ack_ps=1176
run bm_ahb_slave_tb ack_margin +ack_ps=3000

# Other clock ratios
run bm_ahb_slave_tb fabric_fast +fabric_ps=800
run bm_ahb_slave_tb fabric_faster_than_core +fabric_ps=400
run bm_ahb_slave_tb fabric_slow +fabric_ps=5000
run bm_ahb_slave_tb core_slow +core_ps=2400

if [ $failed -ne 0 ]; then
  echo "FAIL: configuration path tests"
  exit 1
fi
echo "PASS: configuration path tests"
