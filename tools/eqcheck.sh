#!/bin/bash
# Proves a netlist of the flow equal to the RTL of design.json (or DESIGN_JSON) with eqcheck,
# scan_en and test_mode held at 0 and scan_out left out on both sides.
# Passes only if eqcheck exits 0.
# Usage: tools/eqcheck.sh SOURCE   (the DEF of a layout stage, or a Verilog netlist)
# Environment: EQ_DIR, EQ_BUDGET (wall seconds of the search), THREADS,
# RTL_FILES and SYNTH_NETLIST as in the flow's synthesis, DESIGN_JSON.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source=${1:?usage: tools/eqcheck.sh SOURCE}
budget=${EQ_BUDGET:-420}
threads=${THREADS:-4}
python=${PYTHON:-python3}
synth_netlist=${SYNTH_NETLIST:-build/flow/synth/bifpn_neck.v}
rtl_files=${RTL_FILES:-rtl/bifpn_pkg.sv $(ls rtl/*.sv | grep -v '/bifpn_pkg\.sv$')}

# Every exit leaves a verdict line for the CI gate in $EQ_DIR/checks
checks_file=""
verdict() {
  [ -n "$checks_file" ] || return 0
  printf '%s netlist: %s\n%s equivalence\n' "$1" "$2" "$1" > "$checks_file"
}

fail() {
  echo "eqcheck: FAIL ($*)"
  verdict FAIL "$*"
  exit 1
}

[ -f "$source" ] || fail "no $source"
source=$(realpath "$source")

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "${EQ_DIR:-build/flow/eq}" || fail "cannot make ${EQ_DIR:-build/flow/eq}"
dir=$(realpath "${EQ_DIR:-build/flow/eq}")
checks_file=$dir/checks
rm -f "$checks_file"
rm -rf "$dir/in" "$dir/synth" "$dir"/*.log "$dir/report.json"
mkdir -p "$dir/in"

# Libraries, as synthesis reads them
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for name in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  libs+=("$kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib")
done
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || fail "no library $lib"
done

# Reference from the sources of design.json, or of DESIGN_JSON
design_json=${DESIGN_JSON:-design.json}
ref_files=$("$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
  || fail "cannot read $design_json"
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top bifpn_neck "${lib_flags[@]}" --remove-port scan_out \
  --findings "$dir/in/ref.findings" -o "$dir/in/ref.v" $ref_files > "$dir/ref.log" 2>&1 \
  || { tail -20 "$dir/ref.log"; fail "reference not written, see $dir/ref.log"; }

# Hints: the same synthesis run again with its inner stages kept
EQ_STEP=stages EQ_STAGES="$dir/in/st" THREADS=$threads \
  gatesyn tools/eqcheck.tcl "$dir/synth" $rtl_files > "$dir/stages.log" 2>&1 \
  || { tail -20 "$dir/stages.log"; fail "stages not written, see $dir/stages.log"; }
if ! cmp -s "$dir/synth/bifpn_neck.v" "$synth_netlist"; then
  echo "eqcheck: note: synthesis now gives another netlist than $synth_netlist, so the hints may guide less"
fi

# Candidate: the netlist, or one written from the DEF
case $source in
  *.def)
    EQ_STEP=netlist EQ_DEF="$source" EQ_NETLIST="$dir/candidate.v" THREADS=$threads \
      laypnr -exit tools/eqcheck.tcl > "$dir/netlist.log" 2>&1 \
      || { tail -20 "$dir/netlist.log"; fail "no netlist written from $source, see $dir/netlist.log"; }
    netlist=$dir/candidate.v ;;
  *)
    netlist=$source ;;
esac

# The scan outputs become inner wires of a copy
"$python" - "$netlist" "$dir/in/net.v" <<'EOF' || fail "scan_out not taken off $netlist"
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(";")
head, body = text[:head_end], text[head_end:]
head, ports = re.subn(r",\s*scan_out\b", "", head, count=1)
body, decls = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;",
                      lambda m: "wire " + (m.group(1) or "") + "scan_out;", body, count=1)
if ports != 1 or decls != 1:
    sys.exit("scan_out: %d in the port list, %d declared as output" % (ports, decls))
open(sys.argv[2], "w").write(head + body)
EOF

# Job
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'bifpn_neck'
verilog_design2_top: 'bifpn_neck'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'clk_reg']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/st']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eq.log
EOF

# Proof; the outer limit only catches a run that overstays its own budget
cd "$dir"
start=$(date +%s)
timeout $((2 * budget + 300)) eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -h "Verdict:" run.log | tail -1
if [ $status -ne 0 ]; then
  tail -8 run.log
  fail "$(basename "$source"): $(grep -h -o 'Verdict: [A-Z]*[^:]*' run.log | tail -1), exit $status after $seconds s"
fi
echo "eqcheck: PASS ($(basename "$source") equal to the RTL in $seconds s)"
verdict PASS "$(basename "$source") equal to the RTL in $seconds s"
