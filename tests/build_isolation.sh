#!/usr/bin/env bash
# Release 1.0's database in build/layout must never be rebuilt by a layout elsewhere, by a release
# target run against another folder, or from RTL that is not release 1.0's. Run from a checkout
# whose build/layout holds at least the placed stages (make place), as CI's does.
set -u
project=$(pwd)
work=build/isolation
threads=${THREADS:-4}
faults=0

fault() {
    echo "FAIL $*"
    faults=$((faults + 1))
}

tree_hash() {
    (cd "$1" && find . -type f -print0 | sort -z | xargs -0 sha256sum | sha256sum | cut -c1-16)
}

# $1: log, $2: message that the refusal must print; the rest is the command
refused() {
    local log=$1 message=$2
    shift 2
    if "$@" > "$log" 2>&1; then
        fault "'$*' ran; it must refuse"
    elif ! grep -q -- "$message" "$log"; then
        fault "'$*' failed without '$message':"
        tail -5 "$log"
    else
        echo "refused as expected: $*"
    fi
}

test -f build/layout/6_placed.odb || { echo "FAIL no build/layout/6_placed.odb: make place first"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
before=$(tree_hash build/layout)

# LAYOUT ELSEWHERE
if make --no-print-directory place THREADS="$threads" BUILD=$work/layout > $work/place.log 2>&1; then
    test -f $work/layout/6_placed.odb || fault "make place BUILD=$work/layout wrote no $work/layout/6_placed.odb"
else
    fault "make place BUILD=$work/layout failed (see $work/place.log)"
fi
[ "$(tree_hash build/layout)" = "$before" ] || fault "make place BUILD=$work/layout changed build/layout"

# RELEASE TARGETS AGAINST ANOTHER FOLDER
for goal in eco eco-1.1 synth-1.1 release views; do
    refused $work/$goal.log "runs only with BUILD=build/layout" \
        make --no-print-directory -n $goal BUILD=$work/layout
done
refused $work/environment.log "comes from the environment" env BUILD=$work/layout make --no-print-directory -n place
refused $work/start.log "may not be set on make's command line" \
    make --no-print-directory -n eco-1.1 ECO_START=$work/layout/6_placed.odb
[ "$(tree_hash build/layout)" = "$before" ] || fault "a refused release target changed build/layout"

# OTHER RTL
# A copy of the checkout with its own build/layout: synthesis may not read the RTL of rtl/ in place
# of release 1.0's, and an edited rtl/ must stop the release database's stages.
copy=$work/copy
mkdir -p $copy/build
git ls-files -z | rsync -a --from0 --files-from=- ./ $copy/
cp -a build/layout $copy/build/layout
test -d build/rtl_1_0 && cp -a build/rtl_1_0 $copy/build/rtl_1_0
(
    cd $copy || exit 1
    start=$(tree_hash build/layout)
    rtl=$(python3 scripts/design_files.py design.json files)
    refused ../synth_rtl.log "is not it" make --no-print-directory place THREADS="$threads" FROZEN_RTL_FILES="$rtl"
    [ "$(tree_hash build/layout)" = "$start" ] || echo "FAIL synthesis of rtl/ changed the copy's build/layout"
    patch -s -p1 < eco/next_release_bypass.patch
    refused ../edited_rtl.log "is not the 1.0 RTL" make --no-print-directory place THREADS="$threads"
    [ "$(tree_hash build/layout)" = "$start" ] || echo "FAIL an edited rtl/ changed the copy's build/layout"
) > $work/copy.log 2>&1
cat $work/copy.log
faults=$((faults + $(grep -c "^FAIL" $work/copy.log)))
rm -rf $copy

echo "build isolation: $([ $faults -eq 0 ] && echo PASS || echo FAIL) ($faults faults)"
[ $faults -eq 0 ]
