#!/bin/sh
# every scan chain of a layout netlist shifts its own data intact over its traced length
cd "$(dirname "$0")/../.."
netlist=${1:-$SCAN_NETLIST}
out=${SCAN_DIR:-build/scan}
if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  echo "SCAN FAIL: no netlist at '$netlist'"
  exit 1
fi
mkdir -p "$out"

trace=0
tclsh tests/scan/trace_chains.tcl "$netlist" "$out/chains.f" || trace=1
tools/sim_scan.sh "$netlist" "$out/chains.f" "$out" || exit 1
if [ $trace -ne 0 ]; then
  echo "SCAN FAIL: the netlist's chains do not all trace"
  exit 1
fi
