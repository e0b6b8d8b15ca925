#!/usr/bin/env bash
# Release 1.0's database in build/layout, release 1.2's in build/layout_1_2, release 2.0's in
# build/layout_2_0 and release 3.2's in build/layout_3_2 must never be rebuilt by a layout
# elsewhere or by a release target run against another folder, and releases 1.0, 1.2 and 2.0 never
# from RTL that is not their own. The copies build/rtl_3_0 and build/tb_3_1 are release folders
# too, and never come from an edited rtl/ or tb/. Run from a checkout whose four layout folders
# hold at least the placed stages (make place-1.0 place-1.2 place-2.0 place), as CI's do.
set -u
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

folders="build/layout build/layout_1_2 build/layout_2_0 build/layout_3_2"
for folder in $folders; do
    test -f $folder/6_placed.odb || { echo "FAIL no $folder/6_placed.odb: make place-1.0 place-1.2 place-2.0 place first"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
declare -A before
for folder in $folders; do before[$folder]=$(tree_hash $folder); done

unchanged() {
    for folder in $folders; do
        [ "$(tree_hash $folder)" = "${before[$folder]}" ] || fault "$1 changed $folder"
    done
}

# LAYOUT ELSEWHERE
if make --no-print-directory place THREADS="$threads" BUILD=$work/layout > $work/place.log 2>&1; then
    test -f $work/layout/6_placed.odb || fault "make place BUILD=$work/layout wrote no $work/layout/6_placed.odb"
else
    fault "make place BUILD=$work/layout failed (see $work/place.log)"
fi
unchanged "make place BUILD=$work/layout"

# RELEASE FOLDERS AS A LAYOUT FOLDER
for folder in build/layout build/layout_1_2 build/layout_2_0 build/eco_1_1 build/rtl_3_0 build/tb_3_1; do
    refused $work/release_folder.log "is a release folder" make --no-print-directory -n place BUILD=$folder
done

# RELEASE TARGETS AGAINST ANOTHER FOLDER
for goal in place-1.0 place-1.2 place-2.0 release-1.0 release-1.1 release-1.2 release-2.0 eco eco-1.1 synth-1.1 signoff \
    release views equivalence-routed pointer-bound; do
    refused $work/$goal.log "runs only with BUILD=build/layout_3_2" \
        make --no-print-directory -n $goal BUILD=$work/layout
done
refused $work/environment.log "comes from the environment" env BUILD=$work/layout make --no-print-directory -n place
refused $work/start.log "may not be set on make's command line" \
    make --no-print-directory -n eco-1.1 ECO_START=$work/layout/6_placed.odb
refused $work/rtl_1_1.log "may not be set on make's command line" \
    make --no-print-directory -n synth-1.1 RTL_1_1_FILES=rtl/trk_sync.sv
refused $work/rtl_1_2.log "may not be set on make's command line" \
    make --no-print-directory -n release-1.2 RTL_1_2_FILES=rtl/trk_sync.sv
refused $work/rtl_2_0.log "may not be set on make's command line" \
    make --no-print-directory -n release-2.0 RTL_2_0_FILES=rtl/trk_sync.sv
refused $work/rtl_3_0.log "may not be set on make's command line" \
    make --no-print-directory -n pointer-bound RTL_3_0_FILES=rtl/trk_sync.sv
unchanged "a refused release target"

# OTHER RTL
# A copy of the checkout with its own build/layout, build/layout_1_2 and build/layout_2_0: no
# release's synthesis may read the RTL of rtl/ in place of its own, and an edited rtl/ must stop
# the three releases' stages.
copy=$work/copy
mkdir -p $copy/build
git ls-files -z | rsync -a --from0 --files-from=- ./ $copy/
for folder in layout layout_1_2 layout_2_0 rtl_1_0 rtl_1_2 rtl_2_0; do
    test -d build/$folder && cp -a build/$folder $copy/build/$folder
done
(
    cd $copy || exit 1
    start=$(tree_hash build/layout)
    start_1_2=$(tree_hash build/layout_1_2)
    start_2_0=$(tree_hash build/layout_2_0)
    rtl=$(python3 scripts/design_files.py design.json files)
    refused ../synth_rtl.log "is not it" make --no-print-directory place-1.0 THREADS="$threads" FROZEN_RTL_FILES="$rtl"
    [ "$(tree_hash build/layout)" = "$start" ] || echo "FAIL synthesis of rtl/ changed the copy's build/layout"
    refused ../synth_rtl_1_2.log "is not it" make --no-print-directory place-1.2 THREADS="$threads" RTL_1_2_FILES="$rtl"
    [ "$(tree_hash build/layout_1_2)" = "$start_1_2" ] || echo "FAIL synthesis of rtl/ changed the copy's build/layout_1_2"
    refused ../synth_rtl_2_0.log "is not it" make --no-print-directory place-2.0 THREADS="$threads" RTL_2_0_FILES="$rtl"
    [ "$(tree_hash build/layout_2_0)" = "$start_2_0" ] || echo "FAIL synthesis of rtl/ changed the copy's build/layout_2_0"
    sed -i 's/^endmodule$/endmodule /' rtl/trk_sync.sv
    refused ../edited_rtl.log "is not the RTL of eco/rtl_1_0.sha256" make --no-print-directory place-1.0 THREADS="$threads"
    [ "$(tree_hash build/layout)" = "$start" ] || echo "FAIL an edited rtl/ changed the copy's build/layout"
    refused ../edited_rtl_1_2.log "is not the RTL of eco/rtl_1_2.sha256" make --no-print-directory place-1.2 THREADS="$threads"
    [ "$(tree_hash build/layout_1_2)" = "$start_1_2" ] || echo "FAIL an edited rtl/ changed the copy's build/layout_1_2"
    refused ../edited_rtl_2_0.log "is not the RTL of eco/rtl_2_0.sha256" make --no-print-directory place-2.0 THREADS="$threads"
    [ "$(tree_hash build/layout_2_0)" = "$start_2_0" ] || echo "FAIL an edited rtl/ changed the copy's build/layout_2_0"
    refused ../edited_rtl_3_0.log "is not the RTL of eco/rtl_3_0.sha256" make --no-print-directory rtl-3.0
    sed -i 's/^endmodule$/endmodule /' tb/gingham_trk_tb.sv
    refused ../edited_tb_3_1.log "is not that of eco/tb_3_1.sha256" make --no-print-directory tb-3.1
    [ ! -e build/rtl_3_0 ] && [ ! -e build/tb_3_1 ] || echo "FAIL an edited rtl/ or tb/ left a copy of release 3.0's RTL or the benches"
) > $work/copy.log 2>&1
cat $work/copy.log
faults=$((faults + $(grep -c "^FAIL" $work/copy.log)))
rm -rf $copy

echo "build isolation: $([ $faults -eq 0 ] && echo PASS || echo FAIL) ($faults faults)"
[ $faults -eq 0 ]
