#!/usr/bin/env bash
# Control unit test: stand-in partitions for the directed tests, the real
# partitions for BIST and transfers. "run.sh wrong" also inverts each check
# once and expects the run to fail.
set -u
cd "$(dirname "$0")/../../.."

out=build/control/unit
mkdir -p "$out"

control=(
  rtl/eq_config.sv rtl/eq_clock_mux.sv rtl/eq_clock_gate.sv rtl/eq_reset_sync.sv
  rtl/eq_pipeline.sv rtl/eq_channel.sv rtl/eq_scan_lockup.sv rtl/eq_axi_slave.sv rtl/eq_register_file.sv
  rtl/eq_pbus_arbiter.sv rtl/eq_transfer_engine.sv rtl/eq_bank_collar.sv
  rtl/eq_ram_128x64.sv rtl/eq_tap_banks.sv rtl/eq_mbist.sv rtl/aarhus_eq.sv
  tb/models/fakeram7_128x64.sv tb/models/fakeregfile_64x64.sv
  tests/unit/control/kit_cells_stub.sv
)
stand_ins=(
  tests/unit/control/estimator_stub.sv tests/unit/control/stub_line.sv
  tests/unit/control/partition_stub.sv
)
partition=(
  rtl/eq_regfile_64x64.sv rtl/subcarrier_eq.sv
)
for f in rtl/sc_*.sv; do partition+=("$f"); done
estimator=(rtl/eq_jitter_est.sv rtl/eq_sync.sv)
for f in rtl/eq_est_*.sv rtl/eq_nco.sv rtl/eq_cordic.sv; do estimator+=("$f"); done

build() {
  local name=$1
  shift
  echo "building $name"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_control \
       --Mdir "$out/$name" -o tb_control "$@" > "$out/$name.build.log" 2>&1; then
    tail -20 "$out/$name.build.log"
    echo "CONTROL UNIT FAIL: build $name"
    exit 1
  fi
}

build stub -DSTUB_PARTITION -DEQ_MAIN_TAPS=3 "${control[@]}" "${stand_ins[@]}" tests/unit/control/tb_control.sv
build stub2 -DSTUB_PARTITION -DEQ_MAIN_TAPS=2 "${control[@]}" "${stand_ins[@]}" tests/unit/control/tb_control.sv
build stub4 -DSTUB_PARTITION -DEQ_MAIN_TAPS=4 "${control[@]}" "${stand_ins[@]}" tests/unit/control/tb_control.sv
build real -DEQ_MAIN_TAPS=2 "${control[@]}" "${partition[@]}" "${estimator[@]}" tests/unit/control/tb_control.sv

failed=0

run_case() {
  local build=$1
  local name=$2
  local expect=$3
  shift 3
  echo "run $build $name: $*"
  "$out/$build/tb_control" "$@" > "$out/$build.$name.log" 2>&1
  local last
  last=$(grep -E "CONTROL TEST (PASS|FAIL)" "$out/$build.$name.log" | tail -1)
  grep -E "^test |LATENCY|BIST_RESULT|FAIL|checks" "$out/$build.$name.log" | grep -v "CONTROL TEST" | sed 's/^/  /'
  if [ "$last" != "CONTROL TEST $expect" ]; then
    echo "  expected $expect, got '${last:-nothing}'"
    failed=$((failed + 1))
  fi
}

# Directed tests and a clean BIST
run_case stub all PASS +test=all
run_case stub2 all PASS +test=all
run_case stub4 all PASS +test=all
run_case real all PASS +test=all

# Planted faults, one macro each
run_case stub fault_bank_p PASS +test=bist +bist_fault=u_bank_p.u_macro +bist_expect=001
run_case stub fault_bank_c PASS +test=bist +bist_fault=u_bank_c.u_macro +bist_expect=002
run_case real fault_sc0_align PASS +test=bist +bist_fault=u_sc0.u_align_line.u_macro +bist_expect=004
run_case real fault_sc1_regressor PASS +test=bist +bist_fault=u_sc1.u_regressor_line.u_macro +bist_expect=020
run_case real fault_sc2_regressor PASS +test=bist +bist_fault=u_sc2.u_regressor_line.u_macro +bist_expect=080
run_case real fault_sc3_align PASS +test=bist +bist_fault=u_sc3.u_align_line.u_macro +bist_expect=100

# A fault that the expectation does not name must fail the run
run_case real fault_unexpected FAIL +test=bist +bist_fault=u_sc1.u_align_line.u_macro +bist_expect=000

# Invert each check once; the run must then fail in one of the builds
if [ "${1:-}" = "wrong" ]; then
  names=$(grep -oE '(check|expect_read)\("[a-z_0-9]+"' tests/unit/control/tb_control.sv | sed 's/.*("//; s/"//' | sort -u)
  for name in $names; do
    seen=""
    for build in stub real; do
      "$out/$build/tb_control" +test=all +wrong="$name" > "$out/$build.wrong.$name.log" 2>&1
      if grep -q "CONTROL TEST FAIL" "$out/$build.wrong.$name.log"; then
        seen="$build"
        break
      fi
    done
    if [ -n "$seen" ]; then
      echo "  inverted $name: fails ($seen)"
    else
      echo "  inverted $name: still passes"
      failed=$((failed + 1))
    fi
  done
fi

if [ "$failed" -eq 0 ]; then
  echo "CONTROL UNIT PASS"
else
  echo "CONTROL UNIT FAIL: $failed runs"
  exit 1
fi
