#!/bin/bash
# Scan shift simulation of a stitched bifpn_neck netlist in the simulator.
# Usage: tools/scan_sim.sh NETLIST CHAIN_FILE [+plusarg ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 2 ] || [ ! -r "$1" ] || [ ! -r "$2" ]; then
  echo "FAIL scan-sim: usage tools/scan_sim.sh NETLIST CHAIN_FILE [+plusarg ...], both readable"
  exit 2
fi
netlist=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
chain_file=$2
shift 2
build=${SCAN_SIM_BUILD:-$root/build/scan/sim}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# Lengths and polarity of the eight chains
chain_args=$(awk '$1 == "chain" { printf "+length%s=%s +inverted%s=%s ", $2, $6, $2, $10; count++ }
                  END { if (count != 8) exit 1 }' "$chain_file") || {
  echo "FAIL scan-sim: $chain_file does not list eight chains"
  exit 2
}

# Flop outputs in chain order and reset pins, by the chain report's names
awk '$1 ~ /^[0-9]+$/ {
       name = $4; gsub(/\\/, "", name)
       if ($3 == "flop") {
         printf "assign chain_state[%d][%d] = dut.\\%s .Q ^ 1'"'"'b%d;\n", $1, ++flops[$1], name, $6
       }
       released[$1] = released[$1] (released[$1] == "" ? "" : ", ") "dut.\\" name " .RESET_B"
     }
     END {
       for (chain in released) {
         printf "assign chain_released[%d] = &{%s};\n", chain, released[chain]
       }
     }' "$chain_file" > "$build/scan_probes.svh"

{
  echo "+define+FUNCTIONAL"
  echo "+incdir+$build"
  echo "$netlist"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "-v $cells/sg13g2_udp.v"
  echo "$root/tb/scan_shift_tb.sv"
} > "$build/files.f"

cd "$build"
start=$(date +%s)
poppy sim -f files.f --top scan_shift_tb -nospecify -timescale 1ns/1ps --threads 4 $chain_args "$@" > scan_sim.log 2>&1
status=$?
echo "scan-sim: simulator exit $status after $(( $(date +%s) - start )) s, log $build/scan_sim.log"
grep -i -E "^SCAN|error" scan_sim.log | head -60
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" scan_sim.log; then
  grep -q "^SCAN" scan_sim.log || tail -20 scan_sim.log
  echo "FAIL scan-sim"
  exit 1
fi
echo "PASS scan-sim"
