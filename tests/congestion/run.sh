#!/bin/sh
# Congestion map on a small layout

set -u
here=$(cd "$(dirname "$0")" && pwd)
map_script="$here/../../scripts/congestion_map.py"
work=${1:-$(mktemp -d)}
mkdir -p "$work"
echo "congestion test: files in $work"
failures=0

# Write the LEF: one cell and one block
lef="$work/cells.lef"
cat > "$lef" <<'END_LEF'
VERSION 5.8 ;
MACRO test_inv
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
  PIN A
    PORT
      CLASS CORE ;
      LAYER li1 ;
        RECT 0.1 0.1 0.3 0.3 ;
    END
  END A
END test_inv
MACRO test_ram
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
END test_ram
END LIBRARY
END_LEF

# Write the DEF. The die is 20 gcells of 10 um across, and the last column is
# 15 um wide. The rows give a core of 10 to 190 um. Each layer also has tracks
# across its preferred direction, at another pitch, which must not count.
# Capacity per gcell: met1 20 tracks x 0.5 = 10, met2 10 x 0.5 = 5,
# met3 8 x 0.75 = 6, met4 10 x 1 = 10 (9 in column 0). The block, turned to
# E, covers x 100-120 and y 100-140 um, that is 8 gcells.
make_def() {
    {
        printf 'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN congestion_test ;\n'
        printf 'UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 205000 200000 ) ;\n'
        awk 'BEGIN { for (row = 0; row < 9; row++)
            printf "ROW ROW_%d unithd 10000 %d N DO 360 BY 1 STEP 500 0 ;\n", row, 10000 + 20000 * row }'
        cat <<'END_TRACKS'
TRACKS X 250 DO 820 STEP 250 LAYER met1 ;
TRACKS Y 250 DO 400 STEP 500 LAYER met1 ;
TRACKS X 500 DO 205 STEP 1000 LAYER met2 ;
TRACKS Y 1000 DO 100 STEP 2000 LAYER met2 ;
TRACKS X 500 DO 410 STEP 500 LAYER met3 ;
TRACKS Y 625 DO 160 STEP 1250 LAYER met3 ;
TRACKS X 1000 DO 204 STEP 1000 LAYER met4 ;
TRACKS Y 2500 DO 40 STEP 5000 LAYER met4 ;
END_TRACKS
        printf 'COMPONENTS 3 ;\n'
        printf '    - u_ram test_ram + FIXED ( 100000 100000 ) E ;\n'
        printf '    - u_inv test_inv + PLACED ( 20000 20000 ) N ;\n'
        printf '    - u_buf test_inv\n      + PLACED ( 30000 20000 ) FS ;\n'
        printf 'END COMPONENTS\nEND DESIGN\n'
    } > "$1"
}
make_def "$work/good.def"

# Write the guides. On met3, gcell (5,5) holds three nets: n1 with two boxes
# over it, n2 and n3. On met2, gcell (2,2) holds six nets and (2,3) five.
# n10 crosses the block on met4 and leaves it into gcell (10,14).
guide="$work/good.guide"
{
    printf 'n1\n(\n20000 20000 30000 30000 li1\n50000 50000 60000 60000 met3\n30000 50000 80000 60000 met3\n)\n'
    printf 'n2\n(\n50000 50000 60000 60000 met3\n50000 50000 60000 60000 li1\n)\n'
    printf 'n3\n(\n50000 50000 60000 60000 met3\n)\n'
    for net in 4 5 6 7 8; do
        printf 'n%d\n(\n20000 20000 30000 40000 met2\n)\n' "$net"
    done
    printf 'n9\n(\n20000 20000 30000 30000 met2\n)\n'
    printf 'n10\n(\n100000 100000 120000 140000 met4\n100000 140000 110000 150000 met4\n)\n'
    printf 'n11\n(\n0 190000 205000 200000 met1\n190000 180000 205000 200000 met2\n)\n'
    printf 'n12\n(\n150000 150000 160000 160000 met1\n)\n'
    printf 'n13\n(\n150000 150000 160000 160000 met1\n)\n'
} > "$guide"

# Run the script: name, guide, DEF, LEF, further options
run_map() {
    name=$1
    guide_file=$2
    def_file=$3
    lef_file=$4
    shift 4
    python3 "$map_script" --guide "$guide_file" --def "$def_file" --lef "$lef_file" \
        --adjust "met1=0.5,met2=0.5,met3=0.25,met4=0" --out "$work/$name.rpt" --png "$work/$name.png" "$@" \
        > "$work/$name.log" 2>&1
}

# Check one pattern in a file: description, pattern, file
check() {
    if grep -Eq -- "$2" "$3" 2>/dev/null; then
        echo "pass: $1"
    else
        echo "FAIL: $1: no '$2' in $3"
        failures=$((failures + 1))
    fi
}

# Cut one layer's table out of the report: layer
table() {
    sed -n "/^$1 (/,/^hottest/p" "$work/good.rpt" > "$work/good_$1.txt"
}

# Run the good case
run_map good "$guide" "$work/good.def" "$lef" --region column=100,100,120,150
status=$?
if [ "$status" -ne 0 ]; then
    echo "FAIL: good: exit status $status"
    tail -5 "$work/good.log"
    failures=$((failures + 1))
else
    echo "pass: good: exit status 0"
fi
check "good: the gcell is 10 um and the grid 20 x 20" "gcell 10 um .*grid 20 x 20" "$work/good.log"
check "good: 2 li1 boxes counted and left out of the map" "li1 2 \(2 nets\)" "$work/good.rpt"
check "good: met4 has 9 to 10 tracks per gcell, and 8 net-gcells of n10 lie under the block" \
    "^met4 +vertical +1 um +0\.00 +9-10 +9\.00-10\.00 +8$" "$work/good.rpt"
table met3
check "good: met3 core has 324 - 8 = 316 gcells, 3 nets over capacity 6 give 50.0 %" \
    "^core +316 +0\.4 +0\.0 +50\.0 +0 +0$" "$work/good_met3.txt"
check "good: met3 hottest gcell is x 50-60 um, y 50-60 um" \
    "^hottest core gcell: 3 nets over capacity 6\.00 = 50\.0 % at x 50-60 um, y 50-60 um$" "$work/good_met3.txt"
table met2
check "good: met2 gcell (2,2) is at 120.0 %, one gcell over 100 % and two over 90 %" \
    "^core +316 +[0-9.]+ +0\.0 +120\.0 +1 +2$" "$work/good_met2.txt"
table met1
check "good: met1 two nets over capacity 10 give 20.0 %, the top row outside the core is left out" \
    "^core +316 +[0-9.]+ +0\.0 +20\.0 +0 +0$" "$work/good_met1.txt"
table met4
check "good: the block turned to E leaves 2 of the 10 gcells of region column, n10 gives 10.0 % there" \
    "^column +2 +5\.0 +10\.0 +10\.0 +0 +0$" "$work/good_met4.txt"
check "good: the report says the usage is an estimate" "^Usage is an estimate from the route guides" \
    "$work/good.rpt"

# Check the picture: size and the colour of a few gcells
if python3 - "$work/good.png" <<'END_PNG'
import struct
import sys
import zlib

data = open(sys.argv[1], "rb").read()
width, height = struct.unpack(">II", data[16:24])
chunks = []
position = 8
while position < len(data):
    length, kind = struct.unpack(">I4s", data[position:position + 8])
    if kind == b"IDAT":
        chunks.append(data[position + 8:position + 8 + length])
    position += 12 + length
raw = zlib.decompress(b"".join(chunks))
stride = 3 * width + 1
scale, border, size = 30, 2, 20


def pixel(x, y):
    return tuple(raw[y * stride + 1 + 3 * x:y * stride + 4 + 3 * x])


def gcell(panel, column, row):
    x = border + (panel % 2) * (size * scale + border) + column * scale + scale // 2
    y = border + (panel // 2) * (size * scale + border) + (size - 1 - row) * scale + scale // 2
    return pixel(x, y)


expected = [
    ("picture size", (width, height), (1206, 1206)),
    ("met2 gcell (2,2) over 100 % in magenta", gcell(1, 2, 2), (255, 0, 255)),
    ("met2 gcell (2,3) at 100 % in red", gcell(1, 2, 3), (220, 0, 0)),
    ("met3 gcell (5,5) at 50 % in green", gcell(2, 5, 5), (0, 180, 0)),
    ("met4 gcell (11,13) under the block in grey", gcell(3, 11, 13), (128, 128, 128)),
    ("met1 gcell (0,0) at 0 % in dark blue", gcell(0, 0, 0), (0, 0, 110)),
    ("border between the panels in black", pixel(border + size * scale, 100), (0, 0, 0)),
]
failed = 0
for description, found, wanted in expected:
    if found == wanted:
        print(f"pass: good: {description}")
    else:
        print(f"FAIL: good: {description}: {found}, expected {wanted}")
        failed += 1
sys.exit(1 if failed else 0)
END_PNG
then
    :
else
    failures=$((failures + 1))
fi

# Run a case that must fail, over the report of an earlier run: name, guide,
# DEF, LEF, message, further options
run_bad() {
    name=$1
    guide_file=$2
    def_file=$3
    lef_file=$4
    message=$5
    shift 5
    echo "earlier report" > "$work/$name.rpt"
    run_map "$name" "$guide_file" "$def_file" "$lef_file" "$@"
    status=$?
    if [ "$status" -eq 0 ]; then
        echo "FAIL: $name: exit status 0, expected a failure"
        failures=$((failures + 1))
    elif ! grep -Eq -- "$message" "$work/$name.log"; then
        echo "FAIL: $name: exit status $status, but no '$message' in $work/$name.log"
        tail -3 "$work/$name.log"
        failures=$((failures + 1))
    elif [ -e "$work/$name.rpt" ] || [ -e "$work/$name.png" ]; then
        echo "FAIL: $name: exit status $status, but a report or picture is left"
        failures=$((failures + 1))
    else
        echo "pass: $name: exit status $status, '$message' printed, no report or picture"
    fi
}

# Break one box line of n9
sed 's/^20000 20000 30000 30000 met2$/20000 20000 30000 met2/' "$guide" > "$work/bad.guide"
line=$(grep -n '^20000 20000 30000 met2$' "$work/bad.guide" | cut -d: -f1)
run_bad bad_line "$work/bad.guide" "$work/good.def" "$lef" \
    "ERROR: .*bad\.guide line $line does not parse \(expected x0 y0 x1 y1 LAYER\): '20000 20000 30000 met2'"

# Shift a box off the gcell grid
sed 's/^30000 50000 80000 60000 met3$/35000 50000 80000 60000 met3/' "$guide" > "$work/off_grid.guide"
run_bad off_grid "$work/off_grid.guide" "$work/good.def" "$lef" "box 35000 50000 80000 60000 of net n1 is off the grid"

# Drop the met3 tracks of the preferred direction
grep -v 'TRACKS Y .* met3' "$work/good.def" > "$work/no_tracks.def"
run_bad no_tracks "$guide" "$work/no_tracks.def" "$lef" "has no TRACKS Y for met3, which routes horizontal"

# Drop the block from the LEF
sed '/^MACRO test_ram/,/^END test_ram/d' "$lef" > "$work/no_ram.lef"
run_bad no_ram "$guide" "$work/good.def" "$work/no_ram.lef" \
    "no LEF holds 1 master\(s\) used in .*, such as test_ram of u_ram"

# Reach outside the die
run_bad outside "$guide" "$work/good.def" "$lef" "region far \(150,150,250,190 um\) reaches outside the die" \
    --region far=150,150,250,190

# Name a guide that is not there
run_bad missing "$work/none.guide" "$work/good.def" "$lef" "missing input .*none\.guide"

if [ "$failures" -ne 0 ]; then
    echo "congestion test: FAIL, $failures failures"
    exit 1
fi
echo "congestion test: PASS"
