#!/bin/bash
# Four-state simulation of bifpn_neck from unknown register values: fails if a
# control output is still unknown after both resets have been held 100 ns.
# Usage: tools/xcheck.sh [RTL_DIR]   (default rtl/ of this checkout)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
build=${XCHECK_BUILD:-$root/build/xcheck}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# File list: package first, kit models as libraries
{
  echo "+define+FUNCTIONAL"
  echo "$rtl/bifpn_pkg.sv"
  for file in "$rtl"/*.sv; do
    [ "$(basename "$file")" = bifpn_pkg.sv ] || echo "$file"
  done
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "-v $cells/sg13g2_udp.v"
  echo "$root/tb/bifpn_neck_xcheck_tb.sv"
} > "$build/files.f"

cd "$build"
poppy sim -f files.f --top bifpn_neck_xcheck_tb -nospecify > xcheck.log 2>&1
status=$?
grep -E "^XCHECK" xcheck.log
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" xcheck.log; then
  grep -v "^XCHECK" xcheck.log | tail -10
  echo "xcheck: FAIL (simulator exit $status, log $build/xcheck.log)"
  exit 1
fi
echo "xcheck: PASS"
