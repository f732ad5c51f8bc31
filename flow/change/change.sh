#!/usr/bin/env bash
# make change CHANGE=NAME: the metal-only change eco/NAME on the released databases in build/
set -euo pipefail
cd "$(dirname "$0")/../.."

name=${1:?usage: change.sh NAME}
change=eco/$name
[ -f "$change/change.patch" ] || { echo "change: no $change/change.patch"; exit 1; }
openroad="openroad -no_init -threads ${CHANGE_THREADS:-4} -exit"
slice=mlse_slice
top=parakeet_mlse

# A change in the slice's RTL is a change at both levels: the top keeps its released base and takes the
# changed slice's views and GDS. CHANGE_LEVELS=mlse_slice stops after the slice.
if grep -qE '^\+\+\+ b/rtl/(slice/|common/|mlse_config\.vh)' "$change/change.patch"; then
    changed="$slice $top"
else
    changed=$top
fi
levels=${CHANGE_LEVELS:-$changed}
echo "change $name: levels $levels"

# the released databases, as make signoff of the release commit left them
for level in $levels; do
    for file in synth.v 6_final.odb 6_final.def 6_final.v 6_final.gds 6_final_SS.spef 6_final_FF.spef; do
        [ -f "build/$level/$file" ] || { echo "change: build/$level/$file is missing; run make signoff first"; exit 1; }
    done
done

# A copy of the committed project with the change applied, and one without it. A run of the top alone
# after the slice (CHANGE_LEVELS=parakeet_mlse) goes on in the copy that the slice's run left.
work=build/change/$name
copy=$work/copy
base=$work/base
if [ -z "${CHANGE_LEVELS:-}" ] || [ ! -d "$copy" ]; then
    rm -rf "$work"
    mkdir -p "$copy" "$base"
    git archive HEAD | tar -x -C "$copy"
    git archive HEAD | tar -x -C "$base"
    patch -p1 --no-backup-if-mismatch -d "$copy" < "$change/change.patch"
fi

for level in $slice $top; do
    mkdir -p "$copy/build/release/$level" "$copy/build/$level"
done
for level in $levels; do
    cp build/$level/{synth.v,6_final.odb,6_final.def,6_final.v,6_final.gds,6_final_SS.spef,6_final_FF.spef} \
        "$copy/build/release/$level/"
done
if [ "$changed" = "$top" ]; then
    cp build/$slice/{$slice.lef,${slice}_SS.lib,${slice}_TT.lib,${slice}_FF.lib,6_final.gds} "$copy/build/$slice/"
fi

macro_libs=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/{fakeram7_256x32,fakeram_256x64,fakeram7_128x64}.lib)
liberty=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_2*.lib* \
    | grep -v 250407)
asap7=$FLOW_HOME/platforms/asap7
stream_gds="$asap7/gds/asap7sc7p5t_28_L_220121a.gds $asap7/gds/asap7sc7p5t_28_R_220121a.gds $asap7/gds/asap7sc7p5t_28_SL_220121a.gds"
cells_lef="$asap7/lef/asap7_tech_1x_201209.lef $asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"

for level in $levels; do
    short=$([ $level = $slice ] && echo slice || echo top)
    log=$copy/build/$level/logs
    mkdir -p "$log"

    # Resynthesis of the changed RTL, and the logic that differs from the released netlist. Points are
    # compared on the netlists before technology mapping, which follow the RTL, since a small change
    # shifts abc's mapping far from it. Writing that netlist renames the run's own wires, so it comes
    # from separate runs.
    make -C "$copy" $short-synth
    compare=$copy/build/change/$level
    mkdir -p "$compare/old" "$compare/new"
    ( cd "$base" && LEVEL=$level SYNTH_OUT=build/generic GENERIC_OUT=build/generic/generic.v yosys -q -c flow/synth.tcl ) \
        > "$log/generic_old.log" 2>&1
    ( cd "$copy" && LEVEL=$level SYNTH_OUT=build/generic GENERIC_OUT=build/generic/generic.v yosys -q -c flow/synth.tcl ) \
        > "$log/generic_new.log" 2>&1
    cp "$base/build/generic/generic.v" "$compare/old/generic.v"
    cp "$copy/build/generic/generic.v" "$compare/new/generic.v"
    python3 flow/change/diff.py --old-generic "$compare/old/generic.v" --new-generic "$compare/new/generic.v" \
        --old "$copy/build/release/$level/synth.v" --final "$copy/build/release/$level/6_final.v" \
        --liberty $liberty $macro_libs --out "$compare" \
        > "$log/diff.log" 2>&1 || { tail -n 20 "$log/diff.log"; echo "change $name: $level diff failed"; exit 1; }
    cat "$copy/build/change/$level/differences.rpt"

    # the patch on the spares, hold repaired with spare delay cells, the changed nets routed
    (
        cd "$copy"
        LEVEL=$level BASE=build/release/$level/6_final.odb PATCH=build/change/$level/patch.json OUT=build/$level \
            SPEF_SS=build/release/$level/6_final_SS.spef SPEF_FF=build/release/$level/6_final_FF.spef \
            SLICE_VIEWS=build/$slice CHANGE=$name $openroad flow/change/apply.tcl
    ) > "$log/apply.log" 2>&1 || { tail -n 30 "$log/apply.log"; echo "change $name: $level apply failed"; exit 1; }
    cat "$copy/build/$level/change.rpt"

    # GDS, with the changed slice's inside the top's
    lefs=$cells_lef
    gds=$stream_gds
    if [ $level = $slice ]; then
        lefs="$lefs $asap7/lef/fakeram7_256x32.lef"
    else
        lefs="$lefs $asap7/lef/fakeram_256x64.lef $asap7/lef/fakeram7_128x64.lef build/$slice/$slice.lef"
        gds="$gds build/$slice/6_final.gds"
    fi
    (
        cd "$copy"
        $PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $asap7/KLayout/asap7.lyt \
            --output build/$level/klayout.lyt --lef-files $lefs --reference-dir build/$level
        GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$level -rd in_def=build/$level/6_final.def \
            -rd in_files="$gds" -rd seal_file= -rd out_file=build/$level/6_final.gds \
            -rd tech_file=build/$level/klayout.lyt -rd layer_map= -r $FLOW_HOME/util/def2stream.py
    ) > "$log/gds.log" 2>&1 || { tail -n 20 "$log/gds.log"; echo "change $name: $level GDS failed"; exit 1; }

    # the changed slice's timing views for the top, one session a corner
    if [ $level = $slice ]; then
        for corner in SS TT FF; do
            ( cd "$copy" && LEVEL=$level CORNER=$corner $openroad flow/final_views.tcl ) \
                > "$log/final_views_$corner.log" 2>&1 \
                || { tail -n 20 "$log/final_views_$corner.log"; echo "change $name: $level $corner views failed"; exit 1; }
        done
    fi
done
echo "change $name: done, databases in $copy/build; sign-off: cd $copy && signoff run eco/$name/LEVEL.toml"
