#!/bin/sh
# poppy on a layout netlist from an all-unknown start, with the kit's cell and
# SRAM models and the shift bench; passes only on the bench's SCAN PASS
set -e
netlist=$1
chains=$2
out=$3
threads=${THREADS:-3}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

{
  echo "$cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
    echo "-v $sram/$macro.v"
  done
  echo "-v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "-v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$netlist"
  echo "tests/scan/iowa_mqm_scan_tb.sv"
} > "$out/files.f"

status=0
poppy sim -f "$out/files.f" -f "$chains" --top iowa_mqm_scan_tb -nospecify --threads "$threads" --seed 1 \
  > "$out/scan.log" 2>&1 || status=$?
grep -E "^(chain [0-9]|SCAN )" "$out/scan.log" || true
if [ $status -ne 0 ] || ! tail -n 5 "$out/scan.log" | grep -q "^SCAN PASS"; then
  if [ $status -ne 0 ] || ! grep -q "^SCAN FAIL" "$out/scan.log"; then
    tail -n 10 "$out/scan.log"
    echo "SCAN FAIL: simulator exit $status, see $out/scan.log"
  fi
  exit 1
fi
