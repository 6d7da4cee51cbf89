#!/bin/bash
# ============================================================================
# run.sh  Partition bench in Verilator, at 8 lanes and at 4
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${PORT_RUN_DIR:-build/port/run}
mkdir -p $out
for lanes in 8 4; do
  sed -E "s/ADDER_LANES = [0-9]+/ADDER_LANES = $lanes/" rtl/are_pkg.sv > $out/are_pkg_lanes$lanes.sv
  grep -q "ADDER_LANES = $lanes;" $out/are_pkg_lanes$lanes.sv
done

sources="rtl/are_prefix_add.sv rtl/are_greater.sv rtl/are_slot_index.sv rtl/are_link_rx.sv rtl/are_link_tx.sv rtl/are_xbar_port.sv
  rtl/are_slot_table.sv rtl/are_add_path.sv rtl/are_port.sv rtl/are_fp32_add.sv rtl/are_psum_buffer.sv
  rtl/are_mbist.sv rtl/are_clock_gate.sv rtl/are_sram_128x64.sv sim/fakeregfile_128x64.sv
  $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/port/port_tb.sv"

status=0
for lanes in 8 4; do
  package=$out/are_pkg_lanes$lanes.sv
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module port_tb \
    -Mdir $out/lanes$lanes $package $sources > $out/lanes$lanes.build.log 2>&1
  $out/lanes$lanes/Vport_tb > $out/lanes$lanes.log 2>&1 || true
  echo "lanes $lanes: $(grep -E 'BENCH (PASS|FAIL)' $out/lanes$lanes.log | tail -1)"
  grep -q '^BENCH PASS' $out/lanes$lanes.log || status=1
done
exit $status
