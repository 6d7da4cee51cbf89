#!/usr/bin/env bash
# ============================================================================
# run.sh  Unit testbenches in Verilator and Icarus
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

# an optional group (adder, buffer, status) runs only its benches
group=${1:-all}
case "$group" in
  all | adder | buffer | status) ;;
  *)
    echo "usage: $0 [adder | buffer | status]"
    exit 2
    ;;
esac

out=build/unit
mkdir -p "$out"
status=0

wanted() {
  [ "$group" = all ] || [ "$group" = "$1" ]
}

# step NAME COMMAND...: runs a build or a simulation into NAME.log
step() {
  local name=$1
  shift
  "$@" > "$out/$name.log" 2>&1
  local code=$?
  if [ "$code" -eq 0 ]; then
    return 0
  fi
  echo "FAIL $name: exit status $code (see $out/$name.log)"
  status=1
  return 1
}

# bench NAME COMMAND...: a simulation passes only on BENCH PASS without errors
bench() {
  local name=$1
  step "$@" || return
  if grep -q '^BENCH PASS' "$out/$name.log" && ! grep -q 'BENCH FAIL\|BENCH ERROR' "$out/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $out/$name.log)"
    status=1
  fi
}

verilate() {
  local name=$1
  local top=$2
  shift 2
  rm -rf "$out/$name"
  step "build_$name" verilator --binary --timing -j 2 -Wno-fatal --top-module "$top" -Mdir "$out/$name" "$@"
}

icarus() {
  local name=$1
  shift
  step "build_$name" iverilog -g2012 -o "$out/$name.vvp" "$@"
}

# ----------------------------------------------------------------------------
# Adder lane
# ----------------------------------------------------------------------------

if wanted adder; then
  adder=(tests/unit/are_fp32_add_tb.sv rtl/are_pkg.sv rtl/are_prefix_add.sv rtl/are_fp32_add.sv)

  verilate add_verilator are_fp32_add_tb "${adder[@]}" &&
    bench add_verilator "$out/add_verilator/Vare_fp32_add_tb" +seed=1
  icarus add_icarus "${adder[@]}" &&
    bench add_icarus vvp -n "$out/add_icarus.vvp" +seed=2
fi

# ----------------------------------------------------------------------------
# Buffer and memory BIST
# ----------------------------------------------------------------------------

if wanted buffer; then
  buffer=(tests/unit/are_mbist_tb.sv rtl/are_sram_128x64.sv rtl/are_psum_buffer.sv rtl/are_mbist.sv)
  good=(sim/fakeregfile_128x64.sv)
  faulty=(tests/unit/fault/fakeregfile_128x64.sv)

  # macro, word, bit, stuck value
  faults=(
    "0 0 0 1"
    "1 127 63 0"
    "2 37 17 1"
    "3 64 32 0"
  )

  verilate mbist_verilator are_mbist_tb "${buffer[@]}" "${good[@]}" &&
    bench mbist_verilator "$out/mbist_verilator/Vare_mbist_tb"
  icarus mbist_icarus "${buffer[@]}" "${good[@]}" &&
    bench mbist_icarus vvp -n "$out/mbist_icarus.vvp"

  verilate stuck_verilator are_mbist_tb "${buffer[@]}" "${faulty[@]}"
  built_verilator=$?
  icarus stuck_icarus "${buffer[@]}" "${faulty[@]}"
  built_icarus=$?

  for fault in "${faults[@]}"; do
    read -r macro word bit value <<< "$fault"
    args=(+stuck_macro="$macro" +stuck_word="$word" +stuck_bit="$bit" +stuck_value="$value")
    label="stuck_${macro}_${word}_${bit}_${value}"
    if [ "$built_verilator" -eq 0 ]; then
      bench "${label}_verilator" "$out/stuck_verilator/Vare_mbist_tb" "${args[@]}"
    fi
    if [ "$built_icarus" -eq 0 ]; then
      bench "${label}_icarus" vvp -n "$out/stuck_icarus.vvp" "${args[@]}"
    fi
  done
fi

# ----------------------------------------------------------------------------
# STATUS across the crossing
# ----------------------------------------------------------------------------

if wanted status; then
  registers=(tests/unit/are_apb_regs_tb.sv rtl/are_pkg.sv rtl/are_sync.sv rtl/are_request_send.sv rtl/are_apb_regs.sv)

  verilate regs_verilator are_apb_regs_tb "${registers[@]}" &&
    bench regs_verilator "$out/regs_verilator/Vare_apb_regs_tb" +seed=1
  icarus regs_icarus "${registers[@]}" &&
    bench regs_icarus vvp -n "$out/regs_icarus.vvp" +seed=2 +collectives=100

  joined=(tests/unit/are_status_tb.sv rtl/are_pkg.sv rtl/are_sync.sv rtl/are_request_send.sv
    rtl/are_request_receive.sv rtl/are_apb_regs.sv rtl/are_sequencer.sv)

  verilate status_verilator are_status_tb "${joined[@]}" &&
    bench status_verilator "$out/status_verilator/Vare_status_tb" +seed=1
  icarus status_icarus "${joined[@]}" &&
    bench status_icarus vvp -n "$out/status_icarus.vvp" +seed=2 +collectives=100
fi

if [ "$status" -eq 0 ]; then
  echo "unit tests: all passed"
else
  echo "unit tests: FAILED"
fi
exit "$status"
