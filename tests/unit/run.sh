#!/bin/sh
set -e
# The simulator command comes from make (UNIT_SIM in the tools' make include).
: "${SIM:?SIM is not set: run the unit benches through make unit}"

$SIM -f tests/unit/trk_bfly.f --top trk_bfly_tb
for unit in regs pix_if fit mbist ctrl reset_sync; do
    $SIM -f tests/unit/trk_$unit.f --top trk_${unit}_tb
done

python3 tests/unit/peak_vectors.py build/peak/vectors.hex
$SIM -f tests/unit/trk_peak.f --top trk_peak_tb -nospecify +vectors=build/peak/vectors.hex

run_case() {
    name=$1
    units=$2
    options=$3
    shift 3
    folder=build/engine/$name
    python3 tests/unit/engine_case.py make "$folder" "$@"
    $SIM -f tests/unit/trk_engine.f -DN_BFLY="$units" --top trk_engine_tb -nospecify +case="$folder" $options
    python3 tests/unit/engine_case.py check "$folder"
}

run_case middle 2 "+stop +bist" --seed 1 --strips 3,4 --weak 4 --dy 2.4 --dx -5.3
run_case first 2 "" --seed 2 --strips 0 --dy -3.0 --dx 7.6
run_case last 2 "" --seed 3 --strips 7 --dy 6.5 --dx 21.2
run_case edge 2 "" --seed 4 --strips 5 --dy 1.0 --dx 33.0
run_case saturate_y 2 "" --seed 1 --strips 1 --dy 4.5 --dx -32.4
run_case saturate_x 2 "" --seed 4 --strips 4 --dy -1.5 --dx 17.5
run_case origin 2 "" --seed 1 --strips 1 --dy 0.2 --dx 0.3
run_case flat 2 "" --strips 2 --flat
run_case single 1 "+stop" --seed 5 --strips 2,6 --dy -7.7 --dx -12.1
