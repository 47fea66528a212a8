#!/bin/sh
# Spare report on small layouts

set -u
here=$(cd "$(dirname "$0")" && pwd)
report_script="$here/../../scripts/spare_report.py"
work=${1:-$(mktemp -d)}
mkdir -p "$work"
echo "spare-test: files in $work"

# Write the LEF. Cell sizes are those of the sky130_fd_sc_hd library LEF, and
# the SRAM size that of sky130_sram_1kbyte_1rw1r_32x256_8.
lef="$work/cells.lef"
{
    echo 'VERSION 5.8 ;'
    echo 'SITE unithd'
    echo '  CLASS CORE ;'
    echo '  SIZE 0.46 BY 2.72 ;'
    echo 'END unithd'
    for cell in inv_2:1.38 a21o_1:2.76 buf_8:5.52 sdfrtp_1:11.5 sdfxtp_1:9.66 conb_1:1.38 tapvpwrvgnd_1:0.46 decap_4:1.84; do
        name=sky130_fd_sc_hd__${cell%%:*}
        printf 'MACRO %s\n  CLASS CORE ;\n  SIZE %s BY 2.72 ;\n  PIN A\n    PORT\n    END\n  END A\n  OBS\n  END\nEND %s\n' \
            "$name" "${cell#*:}" "$name"
    done
    printf 'MACRO sky130_sram_1kbyte_1rw1r_32x256_8\n  CLASS BLOCK ;\n  SIZE 479.78 BY 397.5 ;\nEND sky130_sram_1kbyte_1rw1r_32x256_8\n'
    echo 'END LIBRARY'
} > "$lef"

# Components of the good layout, one per line
cat > "$work/good.txt" <<'EOF'
    - u_chainer.u_head0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 500000 500000 ) N ;
    - u_matcher.hit_valid$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 300080 299200 ) FS ;
    - u_regs.held_rdata\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 455170 699040 ) N ;
    - u_regs.held_rdata\[1\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 455170 701760 ) FS ;
    - u_regs.held_rdata\[2\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 455170 704480 ) N ;
    - u_regs.cfg_chan_window\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 200100 598400 ) N ;
    - _1000_ sky130_fd_sc_hd__inv_2 + PLACED ( 310200 299200 ) FS ;
    - _1001_ sky130_fd_sc_hd__a21o_1 + SOURCE TIMING + PLACED ( 312040 299200 ) FS + WEIGHT 1 ;
    - TAP_TAPCELL_ROW_0_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 305060 296480 ) N ;
    - FILLER_0_0 sky130_fd_sc_hd__decap_4 + SOURCE DIST + PLACED ( 305520 296480 ) N ;
    - spare_m_000_a21o_1 sky130_fd_sc_hd__a21o_1 + SOURCE DIST + FIXED ( 290000 304640 ) FS ;
    - spare_m_tie0 sky130_fd_sc_hd__conb_1 + SOURCE DIST + FIXED ( 293220 304640 ) FS ;
    - spare_m_001_sdfrtp_1 sky130_fd_sc_hd__sdfrtp_1 + SOURCE DIST + FIXED ( 295060 304640 ) FS ;
    - spare_g1_2_000_inv_2 sky130_fd_sc_hd__inv_2 + SOURCE DIST + FIXED ( 460000 160480 ) N ;
    - spare_g1_2_tie0 sky130_fd_sc_hd__conb_1 + SOURCE DIST + FIXED ( 461840 160480 ) N ;
EOF

# Write a DEF around a list of components: components file, DEF
make_def() {
    {
        printf 'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN spare_test ;\n'
        printf 'UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1020000 1020000 ) ;\n'
        awk 'BEGIN { for (row = 0; row < 367; row++)
            printf "ROW ROW_%d unithd 10120 %d %s DO 2174 BY 1 STEP 460 0 ;\n", row, 10880 + 2720 * row, row % 2 ? "FS" : "N" }'
        echo "COMPONENTS $(grep -c '^    - ' "$1") ;"
        cat "$1"
        printf 'END COMPONENTS\nEND DESIGN\n'
    } > "$2"
}

failures=0

# Run one case: name, components file, expected status, pattern in the output
run_case() {
    make_def "$2" "$work/$1.def"
    python3 "$report_script" --def "$work/$1.def" --lef "$lef" --out "$work/$1.rpt" > "$work/$1.log" 2>&1
    status=$?
    if [ "$status" -ne "$3" ]; then
        echo "FAIL: $1: exit status $status, expected $3"
        tail -5 "$work/$1.log"
        failures=$((failures + 1))
    elif ! grep -q -- "$4" "$work/$1.log"; then
        echo "FAIL: $1: exit status $status, but no '$4' in $work/$1.log"
        failures=$((failures + 1))
    else
        echo "pass: $1: exit status $status, '$4' printed"
    fi
}

# Check the good layout and its report
run_case good "$work/good.txt" 0 "spares: PASS$"
for section in Islands Totals "Cell types by island" "Cell types" "Spare cells" "Local density" Result; do
    if ! grep -qx "$section" "$work/good.rpt" 2>/dev/null; then
        echo "FAIL: good: the report has no section $section"
        failures=$((failures + 1))
    fi
done
# The read-data window reaches 10 um into the SRAM, so 1000 um2 of it is left out
if grep -q '^read-data registers  *100 .* 1000\.0 .*PASS$' "$work/good.rpt" 2>/dev/null; then
    echo "pass: good: the SRAM area inside the read-data window is 1000.0 um2"
else
    echo "FAIL: good: the read-data window does not leave out 1000.0 um2 of SRAM"
    failures=$((failures + 1))
fi

# Leave one spare cell placed but not locked
sed 's/\(spare_m_001_sdfrtp_1 .*\) FIXED /\1 PLACED /' "$work/good.txt" > "$work/unlocked.txt"
run_case unlocked "$work/unlocked.txt" 1 "not locked.*spare_m_001_sdfrtp_1 PLACED"

# Give a spare cell a name that calls for another cell
sed 's/spare_m_000_a21o_1 sky130_fd_sc_hd__a21o_1/spare_m_000_a21o_1 sky130_fd_sc_hd__inv_2/' "$work/good.txt" > "$work/misnamed.txt"
run_case misnamed "$work/misnamed.txt" 1 "spare_m_000_a21o_1 is a sky130_fd_sc_hd__inv_2, not the cell its name gives"

# Crowd the 100 um window around the matcher register with buffers
{
    cat "$work/good.txt"
    awk 'BEGIN { for (row = 0; row < 36; row++) for (column = 0; column < 16; column++)
        printf "    - crowd_%d_%d sky130_fd_sc_hd__buf_8 + PLACED ( %d %d ) N ;\n", row, column,
            254000 + 5520 * column, 253120 + 2720 * row }'
} > "$work/crowded.txt"
run_case crowded "$work/crowded.txt" 1 "FAIL: 100 um window at the matcher input register"

# Drop every spare cell
grep -v ' spare_' "$work/good.txt" > "$work/no_spares.txt"
run_case no_spares "$work/no_spares.txt" 2 "no spare cells"

# Use a cell that the LEF does not hold
sed 's/_1000_ sky130_fd_sc_hd__inv_2/_1000_ sky130_fd_sc_hd__nand2_1/' "$work/good.txt" > "$work/unknown_cell.txt"
run_case unknown_cell "$work/unknown_cell.txt" 2 "not in the LEF: sky130_fd_sc_hd__nand2_1"

# Drop the matcher register
grep -v 'u_matcher.hit_valid' "$work/good.txt" > "$work/no_matcher.txt"
run_case no_matcher "$work/no_matcher.txt" 2 "no placed instance u_matcher.hit_valid"

# Break a placement
sed 's/\(_1000_ .*\) ( 310200 299200 ) FS/\1 ( 310200 ) FS/' "$work/good.txt" > "$work/broken.txt"
run_case broken "$work/broken.txt" 2 "unreadable placement of _1000_"

# Hold the islands to a trial netlist: island m holds one a21o_1, which is
# twice a trial count of 0 only
trial_case() {
    make_def "$work/good.txt" "$work/$1.def"
    python3 "$report_script" --def "$work/$1.def" --lef "$lef" --trial "$2" --out "$work/$1.rpt" > "$work/$1.log" 2>&1
    status=$?
    if [ "$status" -eq "$3" ] && grep -q -- "$4" "$work/$1.log"; then
        echo "pass: $1: exit status $status, '$4' printed"
    else
        echo "FAIL: $1: exit status $status, expected $3 and '$4'"
        tail -5 "$work/$1.log"
        failures=$((failures + 1))
    fi
}
printf 'module trial_matcher ();\n    sky130_fd_sc_hd__inv_2 u_spare_free (.A(a), .Y(b));\nendmodule\n' > "$work/trial_none.v"
trial_case trial_missing "$work/trial_none.v" 1 "island m holds 0 inv_2, under twice the trial's 1"
printf 'module trial_matcher ();\nendmodule\nmodule trial_read ();\n    sky130_fd_sc_hd__inv_2 u_a (.A(a), .Y(b));\nendmodule\n' > "$work/trial_no_island.v"
trial_case trial_no_island "$work/trial_no_island.v" 1 "no island of the trial module trial_read"
printf 'module trial_matcher ();\n    genvar n;\n    generate\n        for (n = 0; n < 1; n = n + 1) begin : g_bit\n            sky130_fd_sc_hd__sdfrtp_1 u_flop (.CLK(c));\n        end\n    endgenerate\nendmodule\n' > "$work/trial_loop.v"
trial_case trial_loop "$work/trial_loop.v" 1 "island m holds 1 sdfrtp_1, under twice the trial's 1"

# Cut the DEF short, with the report of an earlier run in place
make_def "$work/good.txt" "$work/cut.def"
cp "$work/good.rpt" "$work/cut.rpt"
head -n 380 "$work/cut.def" > "$work/cut_short.def"
python3 "$report_script" --def "$work/cut_short.def" --lef "$lef" --out "$work/cut.rpt" > "$work/cut.log" 2>&1
status=$?
if [ "$status" -eq 2 ] && grep -q "no COMPONENTS section" "$work/cut.log" && [ ! -e "$work/cut.rpt" ]; then
    echo "pass: cut: exit status 2, no report written"
else
    echo "FAIL: cut: exit status $status, expected 2 and no report"
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "spare-test: FAIL, $failures failures"
    exit 1
fi
echo "spare-test: PASS"
