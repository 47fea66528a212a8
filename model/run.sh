#!/bin/sh
# Protocol model checks

set -eu

model_dir=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$model_dir/../build/model}
threads=2
limit=300
passes=0
failures=0
options=
mkdir -p "$out"

if ! command -v rumur >/dev/null 2>&1; then
    echo "model: rumur not found, install the Debian package rumur" >&2
    exit 1
fi
for tool in "${CC:-cc}" timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "model: $tool not found" >&2
        exit 1
    fi
done

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the property that must fail.
check() {
    name=$1
    model=$2
    expect=$3
    shift 3
    source=$out/$name.m
    cp "$model_dir/$model.m" "$source"

    # set constants for a seeded fault
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $constant: " "$source"; then
            echo "model: $name: no constant $constant in $model.m" >&2
            exit 1
        fi
        sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
    done

    # build the verifier
    rumur --quiet --threads "$threads" $options --output "$out/$name.c" "$source"
    "${CC:-cc}" -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

    # run it
    start=$(date +%s)
    status=0
    timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)

    if [ "$status" -eq 124 ]; then
        result="FAIL, ran past $limit s"
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
            result="pass"
        else
            result="FAIL, $(grep -m 1 -E 'failed|violated|deadlock|undefined|not hit' "$out/$name.log" | sed 's/^[[:space:]]*//')"
        fi
    elif [ "$status" -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
        result="pass, seeded fault caught by \"$expect\""
    else
        result="FAIL, expected \"$expect\""
    fi

    case $result in
        FAIL*) failures=$((failures + 1)) ;;
        *) passes=$((passes + 1)) ;;
    esac
    echo "model: $name: $result (${states:-0} states, $seconds s)"
}

echo "model: register port handshake"
check cfg_handshake cfg_handshake pass
check cfg_first_reset_scheme cfg_handshake "no partial write" DESIGN=1
check cfg_host_keeps_request cfg_handshake "access performed twice" HOST_DROPS_REQUEST=false
check cfg_first_reset_table cfg_handshake "cfg_ack rose before the access took effect" LOST_ACK_ALLOWED=false
check cfg_short_cfg_reset cfg_handshake "access performed again after its acknowledge" MIN_CFG_EDGES=1
check cfg_short_core_reset cfg_handshake "held request reloaded" MIN_CORE_EDGES=2

# Deadlock detection would stop this run before the liveness property fails.
options="--deadlock-detection off"
check cfg_done_stuck cfg_handshake "liveness property" DONE_RELEASE=false
options=

echo "model: matcher replay"
check replay replay pass
check replay_no_cooling replay "no foreign hit of a replaying entry's home" COOLING=false
check replay_creation_slot_seen replay "entry compared live in its creation slot" CREATION_SLOT_HIDDEN=false
check replay_no_joined_bit replay "hit joined two entries" JOINED_BIT=false
check replay_no_own_refusal replay "own hit joined on replay" OWN_REFUSAL=false
check replay_armed_by_writes replay "hit missed an entry created after it passed live" ARM_ON_ISSUE=false
check replay_late_write replay "replay read an unwritten word" WRITE_DELAY=4

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
