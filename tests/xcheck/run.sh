#!/bin/sh
# no control output may be unknown once reset has acted, in a four-state run
set -e
cd "$(dirname "$0")/../.."
exec tools/sim_xcheck.sh tests/xcheck/iowa_mqm_xcheck_tb.sv iowa_mqm_xcheck_tb "${XCHECK_DIR:-build/tb/xcheck}"
