#!/bin/bash
# Checks of the hand-off views, and their self-test on planted faults

set -u
action=$1
build=$2
work=$3
mkdir -p "$work" || exit 1

# Shows a log's result lines, at most 40
show() {
    grep -E "$2" "$1" | head -n 40
}

# LEF abstract against the DEF: lef def log
check_lef() {
    python3 flow/handoff/check_lef.py "$1" "$2" > "$3" 2>&1
    local status=$?
    show "$3" '^(FAIL|size|signal|through|obstructions|VDD|VSS|check_lef)'
    return $status
}

# Liberty against flat timing: build folder, work folder, corners
check_liberty() {
    local from=$1 into=$2
    shift 2
    mkdir -p "$into"
    python3 flow/handoff/wrapper.py "$from/final/$TOP.v" "$TOP" "${TOP}_chip" "$into/wrapper.v" > "$into/wrapper.log" 2>&1 ||
        { cat "$into/wrapper.log"; echo "check_liberty: FAILED"; return 1; }
    local corner view
    for corner in "$@"; do
        mkdir -p "$into/$corner"
        for view in liberty flat; do
            rm -f "$into/$corner/$view.tsv"
            HANDOFF_VIEW=$view HANDOFF_CORNER=$corner OUT_DIR=$from HANDOFF_RESULT="$into/$corner/$view.tsv" \
                HANDOFF_WRAPPER="$into/wrapper.v" HANDOFF_SDC=tests/cases/handoff/chip_side.sdc \
                $ROUTER flow/handoff/port_timing.tcl > "$into/$corner/$view.log" 2>&1 ||
                { echo "FAIL: the $view session at $corner stopped:"; tail -n 3 "$into/$corner/$view.log"; }
        done
    done
    python3 flow/handoff/compare_timing.py --tolerance "$TOLERANCE" "$into" "$@" > "$into/compare.txt" 2>&1
    local status=$?
    head -n 60 "$into/compare.txt"
    [ "$(wc -l < "$into/compare.txt")" -gt 60 ] && echo "... (all of it in $into/compare.txt)"
    return $status
}

# Hand-off constraints in a fresh session: build folder, mode, constraints, log
check_sdc() {
    HANDOFF_MODE=$2 HANDOFF_SDC=$3 OUT_DIR=$1 HANDOFF_CORNERS="$SDC_CORNERS" \
        $ROUTER flow/handoff/check_sdc.tcl > "$4" 2>&1
    local status=$?
    show "$4" '^(FAIL|[a-z]+: |check_sdc)'
    if ! grep -q "^check_sdc $2: passed" "$4"; then
        status=1
        grep -q "^check_sdc" "$4" || { echo "FAIL: $2: the session stopped:"; tail -n 3 "$4"; }
    fi
    return $status
}

if [ "$action" = check ]; then
    failed=""
    echo "== LEF abstract"
    check_lef "$build/final/$TOP.lef" "$build/6_2_final.def" "$work/lef.log" || failed="$failed lef"
    echo "== Liberty against flat timing"
    check_liberty "$build" "$work/liberty" $CORNERS || failed="$failed liberty"
    echo "== hand-off constraints"
    for mode in $MODES; do
        check_sdc "$build" "$mode" "$build/final/${TOP}_$mode.sdc" "$work/sdc_$mode.log" || failed="$failed sdc_$mode"
    done
    if [ -n "$failed" ]; then echo "view_checks: failed:$failed"; exit 1; fi
    echo "view_checks: passed"
    exit 0
fi

[ "$action" = selftest ] || { echo "usage: view_checks.sh check|selftest BUILD WORK"; exit 2; }

# Each planted fault must make its check fail with the message that names it;
# a base that the faults start from must pass.
failed=""
expect_pass() {
    if [ "$2" -ne 0 ]; then echo "SELFTEST FAIL: $1 does not pass, so the faults below prove little"; failed="$failed $1"; fi
}
expect_fault() {
    if [ "$2" -eq 0 ]; then
        echo "SELFTEST FAIL: $1 passed"; failed="$failed $1"
    elif ! grep -qE "$4" "$3"; then
        echo "SELFTEST FAIL: $1 failed without the message /$4/"; failed="$failed $1"
    else
        echo "selftest $1: failed as planted"
    fi
}

echo "== LEF faults"
mkdir -p "$work/lef"
python3 flow/handoff/bad_views.py lef_base "$build/final/$TOP.lef" "$build/6_2_final.def" "$work/lef" || exit 1
check_lef "$work/lef/base.lef" "$work/lef/base.def" "$work/lef/base.log"
expect_pass "lef base" $?
python3 flow/handoff/bad_views.py lef "$work/lef/base.lef" "$work/lef" || exit 1
for fault in "edge:render_valid touches south edge" "swap:bus_out_data\[3\] .* do not face" \
             "obstruction:wires on M5, but the LEF has no obstruction" "supply:VDD has no shape on M9" \
             "garbled:cannot read:  *RECT"; do
    name=${fault%%:*}
    check_lef "$work/lef/$name.lef" "$work/lef/base.def" "$work/lef/$name.log"
    expect_fault "lef $name" $? "$work/lef/$name.log" "${fault#*:}"
done

# The Liberty fault goes into a model written afresh, since the base must pass
echo "== Liberty faults"
corner=${CORNERS%% *}
for variant in base fault gap; do
    mkdir -p "$work/liberty_$variant/final"
    ln -sf "$(realpath "$build/final/$TOP.v")" "$(realpath "$build/final/${TOP}_$corner.spef")" "$work/liberty_$variant/final/"
done
HANDOFF_CORNER=$corner OUT_DIR=$build HANDOFF_MODEL="$work/liberty_base/final/${TOP}_$corner.lib" \
    $ROUTER flow/handoff/fresh_model.tcl > "$work/liberty_base/model.log" 2>&1 ||
    { echo "SELFTEST FAIL: no fresh model:"; tail -n 5 "$work/liberty_base/model.log"; exit 1; }
check_liberty "$work/liberty_base" "$work/liberty_base/check" "$corner" > "$work/liberty_base/check.log" 2>&1
expect_pass "liberty base" $?
show "$work/liberty_base/check.log" '^(FAIL|SS|TT|FF|check_liberty)'
python3 flow/handoff/bad_views.py liberty "$work/liberty_base/final/${TOP}_$corner.lib" \
    "$work/liberty_fault/final/${TOP}_$corner.lib" --port render_valid --shift 20 || exit 1
check_liberty "$work/liberty_fault" "$work/liberty_fault/check" "$corner" > "$work/liberty_fault/check.log" 2>&1
expect_fault "liberty arc" $? "$work/liberty_fault/check.log" "^$corner +render_valid +input_setup"
show "$work/liberty_fault/check.log" '^(FAIL|SS |TT |FF |corner|check_liberty)'
python3 flow/handoff/bad_views.py liberty "$work/liberty_base/final/${TOP}_$corner.lib" \
    "$work/liberty_gap/final/${TOP}_$corner.lib" --port render_valid --drop || exit 1
check_liberty "$work/liberty_gap" "$work/liberty_gap/check" "$corner" > "$work/liberty_gap/check.log" 2>&1
expect_fault "liberty gap" $? "$work/liberty_gap/check.log" "render_valid input_setup: no figure from the Liberty session"
show "$work/liberty_gap/check.log" '^(FAIL|check_liberty)'

echo "== constraint faults"
mkdir -p "$work/sdc"
check_sdc "$build" func "$build/final/${TOP}_func.sdc" "$work/sdc/base.log"
expect_pass "sdc base" $?
python3 flow/handoff/bad_views.py sdc "$build/final/${TOP}_func.sdc" "$work/sdc" --port render_valid || exit 1
for fault in "misnamed:render_valid_misnamed' not found" "unconstrained:unconstrained endpoint"; do
    name=${fault%%:*}
    check_sdc "$build" func "$work/sdc/$name.sdc" "$work/sdc/$name.log"
    expect_fault "sdc $name" $? "$work/sdc/$name.log" "${fault#*:}"
done

if [ -n "$failed" ]; then echo "view_checks_selftest: failed:$failed"; exit 1; fi
echo "view_checks_selftest: passed"
