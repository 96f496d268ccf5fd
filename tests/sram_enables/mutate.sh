#!/bin/bash
# SRAM enable test on the design and on mutated copies, each of which it must fail
set -u
out=${1:?usage: mutate.sh BUILD_FOLDER}
make_command=${MAKE:-make}
# RTL folder of the design under test: the frozen one, or a patched copy
rtl_dir=${MUTATE_RTL_DIR:-rtl}
failed=0

# Copy of the design sources with one text replaced, which must occur exactly once
make_copy() {
    local name=$1 file=${2/#rtl\//$rtl_dir/} old=$3 new=$4
    local copy=$out/$name
    rm -rf "$copy"
    mkdir -p "$copy/tests/reset_x" "$copy/$(dirname "$rtl_dir")"
    cp -r "$rtl_dir" "$copy/$rtl_dir"
    # The SRAM models stay in the frozen folder, which a patched copy lacks
    if [ "$rtl_dir" != rtl ]; then
        mkdir -p "$copy/rtl"
        cp -r rtl/macros "$copy/rtl/"
    fi
    cp tests/reset_x/icg_model.sv "$copy/tests/reset_x/"
    python3 - "$copy/$file" "$old" "$new" <<'EOF' || return 1
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: the text to mutate occurs {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
EOF
}

run_test() {
    local name=$1 source=$2
    $make_command --no-print-directory sram_enables SRAM_ENABLES_SOURCE="$source" TEST_OUT="$out/$name" \
        > "$out/$name.log" 2>&1
}

mkdir -p "$out"
start=$(date +%s)

# Unmutated design
if run_test design .; then
    echo "PASS design: the test passes, $(grep -c '^PASS' "$out/design.log") PASS lines"
else
    echo "FAIL design: the test fails on the unmutated design, see $out/design.log"
    failed=1
fi

# Mutants: name, file, text, replacement
mutant() {
    local name=$1
    if ! make_copy "$@"; then
        echo "FAIL $name: mutant not applied"
        failed=1
        return
    fi
    if run_test "$name" "$out/$name"; then
        echo "FAIL $name: the test passes on the mutant"
        failed=1
    elif ! grep -q '^FAIL' "$out/$name.log"; then
        echo "FAIL $name: the test stopped without a FAIL line, see $out/$name.log"
        failed=1
    else
        echo "PASS $name: killed by $(grep -h '^sram_enables .*FAILED' "$out/$name.log" | cut -d: -f1)"
        grep -h -E '^(FAIL|  then)' "$out/$name"/sram_enables/*.log | sed 's/^/    /'
    fi
}

# The two survivors of the sign-off mutation check
mutant bank_read_valid rtl/ddc_weight_banks.sv \
    'valid_d <= {valid_d[DELAY-2:0], beat_valid};' \
    "valid_d <= {valid_d[DELAY-2:2], 1'b1, valid_d[0], beat_valid};"
mutant feature_ram1_write_now rtl/ddc_feat_buffer.sv \
    '.enable  (read_now | (write_now & write_ram)),' \
    ".enable  (read_now | (1'b1 & write_ram)),"

# One fault for each other part of the test: clock gate, bank write port,
# coefficient writes, counts per swath and the slot schedule
mutant clock_gate_open tests/reset_x/icg_model.sv \
    'assign GCLK = CLK & enable_latched;' \
    'assign GCLK = CLK;'
mutant bank_write_half rtl/ddc_ahb_slave.sv \
    'bank_half <= data_addr[2];' \
    'bank_half <= ~data_addr[2];'
mutant coef_write_entry rtl/ddc_scorer.sv \
    '.addr    (coef_read ? head_class_q : coef_wr_entry),' \
    ".addr    (coef_read ? head_class_q : coef_wr_entry ^ 8'd1),"
mutant meas_write_rows rtl/ddc_meas_delay.sv \
    'assign write_next = start_d2 & pair_done & pixel_render;' \
    'assign write_next = start_d2 & pair_done & pixel_render & pixel_read;'
mutant flush_slot_extra rtl/ddc_sequencer.sv \
    "(x_q == 9'd1) & y_is_h_plus_2;" \
    "(x_q == 9'd2) & y_is_h_plus_2;"

echo "sram_enables_mutants: $(( $(date +%s) - start )) s"
if [ $failed -ne 0 ]; then
    echo "sram_enables_mutants: FAILED"
    exit 1
fi
echo "sram_enables_mutants: passed"
