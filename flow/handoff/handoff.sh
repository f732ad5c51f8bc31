#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

openroad=${OPENROAD:-openroad -no_init -threads 4 -exit}
klayout=${KLAYOUT:-klayout -zz}
slice=mlse_slice
top=parakeet_mlse
out=build/handoff
ir=build/checks/ir_instances

rm -rf "$out"
mkdir -p "$out/logs"
summary=$out/logs/summary.txt
: > "$summary"
declare -A made_from

step() {
    local name=$1
    shift
    if "$@" > "$out/logs/$name.log" 2>&1; then
        echo "PASS $name" | tee -a "$summary"
    else
        grep -E '^FAIL|^missing|differs from' "$out/logs/$name.log" | head -n 12
        echo "FAIL $name, see $out/logs/$name.log" | tee -a "$summary"
    fi
}

# copy from, to
copy() {
    if [[ ! -f $1 ]]; then
        echo "missing $1"
        return 1
    fi
    mkdir -p "$(dirname "$out/$2")"
    cp -p "$1" "$out/$2"
    made_from[$2]=$1
    echo "$1 -> $2"
}

# the run: the routed views must be those that the sign-off command read, and the checkout the one it ran on
run() {
    local failed=0 level report path hash
    if [[ ! -f build/signoff_all/summary.txt ]]; then
        echo "missing build/signoff_all/summary.txt, so the outputs are not those of one make signoff run"
        failed=1
    fi
    for level in $slice $top; do
        report=build/signoff/$level/report.json
        if [[ ! -f $report ]]; then
            echo "missing $report"
            failed=1
            continue
        fi
        echo "$level: sign-off verdict $(jq -r .verdict "$report")"
        while IFS=$'\t' read -r path hash; do
            if [[ ! -f $path ]]; then
                echo "missing $path, read by the sign-off run of $level"
                failed=1
            elif [[ $(sha256sum < "$path" | cut -c1-64) != "$hash" ]]; then
                echo "$path differs from the file that the sign-off run of $level read"
                failed=1
            fi
        done < <(jq -r '.inputs | to_entries[] | "\(.key)\t\(.value)"' "$report")
    done
    return $failed
}

gds() {
    local failed=0 level
    copy build/$top/6_final.gds gds/$top.gds || failed=1
    copy build/$slice/6_final.gds gds/$slice.gds || failed=1
    for level in $top $slice; do
        [[ -f $out/gds/$level.gds ]] || continue
        $klayout -rd gds="$out/gds/$level.gds" -rd level=$level -r flow/handoff/gds_cells.py || failed=1
    done
    return $failed
}

abstracts() {
    local failed=0 level
    for level in $top $slice; do
        LEVEL=$level OUT=$out/lef/$level.lef $openroad flow/handoff/abstract.tcl || failed=1
        made_from[lef/$level.lef]="build/$level/$level.lef, flow/handoff/abstract.tcl"
    done
    return $failed
}

views() {
    local failed=0 level corner
    for level in $top $slice; do
        for corner in SS TT FF; do
            copy build/$level/${level}_$corner.lib lib/${level}_$corner.lib || failed=1
            # the block's early twin, read with read_liberty -min beside the model
            if [ "$level" = "$top" ]; then
                copy build/$level/${level}_${corner}_min.lib lib/${level}_${corner}_min.lib || failed=1
            fi
            copy build/$level/6_final_$corner.spef spef/${level}_$corner.spef || failed=1
        done
        copy build/$level/6_final.v netlist/$level.v || failed=1
    done
    return $failed
}

# the block's constraints, resolved on the routed database, one session a mode
constraints() {
    local failed=0 mode
    for mode in func scan_shift; do
        LEVEL=$top MODE=$mode OUT=$out/sdc/$top.$mode.sdc $openroad flow/handoff/sdc.tcl || failed=1
        made_from[sdc/$top.$mode.sdc]="constraints/$top.$mode.sdc, build/$top/6_final.odb, flow/handoff/sdc.tcl"
    done
    return $failed
}

# IR maps and table of the project's per-instance check, which make signoff runs after both levels' sign-off
ir_maps() {
    local failed=0 file
    for file in ${slice}_VDD.png ${slice}_VSS.png ${top}_VDD.png ${top}_VSS.png flat_VDD.png flat_VSS.png ir_instances.csv; do
        copy $ir/$file ir/$file || { failed=1; continue; }
        if [[ $ir/$file -ot build/$top/6_final.odb ]]; then
            echo "$ir/$file is older than build/$top/6_final.odb, so it differs from this run"
            failed=1
        fi
    done
    return $failed
}

pin_order() {
    LEVEL=$top OUT=$out/pin_order.tsv $openroad flow/handoff/pin_order.tcl
    local status=$?
    made_from[pin_order.tsv]="build/$top/6_final.odb, flow/handoff/pin_order.tcl"
    return $status
}

# every step runs, and the script fails at the end if any failed, so that one pass shows every gap
step run run
step gds gds
step abstracts abstracts
step views views
step constraints constraints
step ir_maps ir_maps
step pin_order pin_order

# manifest of every file in the folder
stamp() {
    if [[ -f $1 ]]; then
        date -u -r "$1" '+of %Y-%m-%d %H:%M:%S UTC'
    else
        echo "missing"
    fi
}
changed=$(git status --porcelain --untracked-files=no | awk '{ print $2 }' | tr '\n' ' ')
untracked=$(git status --porcelain | grep -c '^??')
manifest=$out/MANIFEST.tsv
{
    echo "# $top hand-off, made by make handoff at $(date -u '+%Y-%m-%d %H:%M:%S UTC')"
    if [[ -z $changed && $untracked -eq 0 ]]; then
        echo "# commit	$(git rev-parse HEAD)	clean"
    else
        echo "# commit	$(git rev-parse HEAD)	dirty: changed ${changed:-none}; $untracked untracked"
    fi
    for level in $slice $top; do
        verdict=$(jq -r .verdict build/signoff/$level/report.json 2>/dev/null || echo missing)
        echo "# run	$level	6_final.odb $(stamp build/$level/6_final.odb), final stage stamp $(cat build/$level/final.stamp 2>/dev/null | cut -c1-16), sign-off verdict $verdict"
    done
    echo "# run	make signoff	build/signoff_all/summary.txt $(stamp build/signoff_all/summary.txt)"
    echo "# steps	$(sed -E 's/^(PASS|FAIL) ([^ ,]+).*/\2 \1/' "$summary" | paste -s -d ',' | sed 's/,/, /g')"
    echo "file	bytes	sha256	made from"
    find "$out" -type f ! -path "$manifest" -printf '%P\n' | LC_ALL=C sort | while read -r file; do
        echo "$file	$(stat -c %s "$out/$file")	$(sha256sum < "$out/$file" | cut -c1-64)	${made_from[$file]:-make handoff}"
    done
} > "$manifest"

failed=$(grep -c '^FAIL' "$summary")
echo "handoff: $(grep -c '^PASS' "$summary") steps passed, $failed failed, manifest in $manifest"
[[ $failed -eq 0 ]]
