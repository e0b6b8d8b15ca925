#!/bin/sh
set -e

poppy sim -f tests/unit/trk_bfly.f --top trk_bfly_tb

run_case() {
    name=$1
    units=$2
    shift 2
    folder=build/engine/$name
    python3 tests/unit/engine_case.py make "$folder" "$@"
    poppy sim -f tests/unit/trk_engine.f -DN_BFLY="$units" --top trk_engine_tb -nospecify +case="$folder"
    python3 tests/unit/engine_case.py check "$folder"
}

run_case middle 2 --seed 1 --strip 3 --dy 2.4 --dx -5.3
run_case first 2 --seed 2 --strip 0 --dy -3.0 --dx 7.6
run_case last 2 --seed 3 --strip 7 --dy 6.5 --dx 21.2
run_case edge 2 --seed 4 --strip 5 --dy 1.0 --dx 33.0
run_case single 1 --seed 5 --strip 2 --dy -7.7 --dx -12.1
