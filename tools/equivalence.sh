#!/usr/bin/env bash
# Proves the last netlist of the layout flow (scan stitched) equal to the RTL.
# Usage: tools/equivalence.sh NETLIST STAGES OUT RTL...
set -euo pipefail
netlist=$1
stages=$2
out=$(mkdir -p "$3" && realpath "$3")
shift 3

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs one level below.
rm -rf "$out/in"
mkdir -p "$out/in"
libs=()
for lib in $SLOW_LIBS; do libs+=(--lib "$(realpath "$lib")"); done

# REFERENCE
# The scan outputs are tied low in the RTL and driven by the chains in the netlist, so both sides
# lose them.
gatesyn ref --top "$TOP" "${libs[@]}" --remove-port scan_out --findings "$out/in/ref.found" \
    -o "$out/in/ref.v" "$@" > "$out/ref.log" 2>&1
python3 scripts/remove_ports.py "$netlist" "$out/in/net.v" scan_out
cp -r "$(realpath "$stages")" "$out/in/stages"

# JOB
# Scan shift is held off. With three clocks the glitch rule is off, so crossings stay unchecked
# here. A proof must end inside the wall budget; no answer is a failure.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo -n "liberty_files: ["
    sep=""
    for lib in $SLOW_LIBS; do echo -n "$sep'$(realpath "$lib")'"; sep=", "; done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'axil_clk', 'pix_clk']"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: 1500"
    echo "report_json: 'report.json'"
} > "$out/job.yaml"

cd "$out"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAIL (exit $status, see $out/eqcheck.log)"
    exit 1
fi
echo "equivalence: PASS"
