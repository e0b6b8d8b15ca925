#!/usr/bin/env bash
# Proves the netlist of a mutated RTL equal to the unmutated RTL at the block's ports.
# Usage: tools/mutant_equivalence.sh NETLIST STAGES OUT RTL...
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
gatesyn ref --top "$TOP" "${libs[@]}" --findings "$out/in/ref.found" -o "$out/in/ref.v" "$@" > "$out/ref.log" 2>&1
cp "$netlist" "$out/in/net.v"
cp -r "$(realpath "$stages")" "$out/in/stages"

# JOB
# Both designs start from the three resets held for four cycles, registers without a reset may
# take any value after it, and a clock gate stands for the enable of the registers behind it. The
# SRAMs are boxes compared at their pins, so a mutant that only adds reads of an SRAM is reported
# as different there. Scan shift is held off, as sign-off holds it for the mutants.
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
    echo "mode: reset"
    echo "reset: {rst_core_n: 0, axil_rst_n: 0, pix_rst_n: 0}"
    echo "reset_cycles: 4"
    echo "clock_gates: as_enables"
    echo "unset_registers: chosen_after_reset"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'axil_clk', 'pix_clk']"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "hints: ['in/stages']"
    echo "threads: ${EQUIVALENCE_THREADS:-4}"
    echo "budget_wall_s: ${EQUIVALENCE_WALL_S:-1500}"
    echo "max_reported_differences: 16"
    echo "trace_vcd: 'difference.vcd'"
    echo "report_json: 'report.json'"
} > "$out/job.yaml"

cd "$out"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -8 eqcheck.log
case $status in
    0) echo "mutant equivalence: EQUIVALENT" ;;
    1) echo "mutant equivalence: DIFFERENT (see $out/eqcheck.log and $out/difference.vcd)" ;;
    *) echo "mutant equivalence: NO ANSWER (exit $status, see $out/eqcheck.log)" ;;
esac
exit "$status"
