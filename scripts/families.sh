#!/bin/sh
# Run one make target for each family of a list, at most two families at once
#
# Usage: families.sh TARGET LOGNAME "FAMILY ..." [MAKE ARGUMENTS ...]
# Each family's run writes BUILD/LOGNAME.log, where BUILD is the family's
# build folder (build for the product, build/NAME for the others), and its
# SIGNOFF and summary lines are echoed, marked with the family, when it ends.
# Every run goes to its end; the exit status is 1 if any run failed, or if
# the list names no family or an unknown one.
set -u

target=$1
logname=$2
families=$3
shift 3

if [ -z "$families" ]; then
    echo "families: no family given"
    exit 1
fi
for family in $families; do
    case $family in
        product|compact|fast) ;;
        *) echo "families: unknown family $family"; exit 1 ;;
    esac
done

log_of() {
    if [ "$1" = product ]; then echo "build/$logname.log"; else echo "build/$1/$logname.log"; fi
}

status=0
running=""
# Wait for the oldest running family and report it
# (its own names, so that the caller's loop variable stands)
reap() {
    set -- $running
    reaped=${1%%:*}
    reaped_pid=${1#*:}
    shift
    running="$*"
    if wait "$reaped_pid"; then result=passed; else result=failed; status=1; fi
    grep -E "^(SIGNOFF |[a-z-]+: .*(status|ended|failed|PASS|FAIL))" "$(log_of "$reaped")" | sed "s/^/$reaped: /"
    echo "families: $reaped $target $result, log in $(log_of "$reaped")"
}

for family in $families; do
    # Count the running families without touching the make arguments in $@
    if [ $(echo $running | wc -w) -ge 2 ]; then
        reap
    fi
    log=$(log_of "$family")
    mkdir -p "$(dirname "$log")"
    echo "families: $family $target started, log in $log"
    make --no-print-directory "$target" FAMILY="$family" "$@" > "$log" 2>&1 &
    running="$running $family:$!"
done
while [ -n "$(echo $running)" ]; do
    reap
done
exit $status
