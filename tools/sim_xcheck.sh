#!/bin/sh
# poppy from an all-unknown start: the RTL listed in design.json (or $DESIGN_JSON), the kit's SRAM
# and cell models, and one bench top; passes only on the bench's XCHECK PASS
set -e
bench=$1
top=$2
out=$3
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

{
  echo "$cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist; do
    echo "-v $sram/$macro.v"
  done
  echo "-v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "-v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}"
  echo "$bench"
} > "$out/files.f"

status=0
defines=$(python3 -c 'import json, sys; print(" ".join(f"+define+{name}={value}" for name, value in (json.load(open(sys.argv[1]))["bench"].get("defines") or {}).items()))' "${DESIGN_JSON:-design.json}")
poppy sim -f "$out/files.f" --top "$top" -nospecify --seed 1 $defines +period_ns=7.8125 > "$out/xcheck.log" 2>&1 || status=$?
grep -E "XCHECK|^cycles" "$out/xcheck.log" | head -n 30
if [ $status -ne 0 ] || ! tail -n 5 "$out/xcheck.log" | grep -q "^XCHECK PASS$"; then
  echo "four-state check failed (simulator exit $status), see $out/xcheck.log"
  exit 1
fi
