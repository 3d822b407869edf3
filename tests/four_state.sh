#!/bin/sh
# ===========================================================================
# four_state.sh : control outputs known after reset, from unknown and random starts
# ===========================================================================
#
# SIM is the command of a four-state bench run, to which plusargs are added.
# SIM_RANDOM_START holds the options that start the block's registers at
# random values, with %s for the seed. Both are set in tools/.

set -u

OUT=${OUT:-build/four_state}
failed=0

if [ -z "${SIM:-}" ] || [ -z "${SIM_RANDOM_START:-}" ]; then
    echo "FAIL  SIM and SIM_RANDOM_START must be set"
    exit 1
fi
case "$SIM_RANDOM_START" in
    *%s*) ;;
    *)
        echo "FAIL  SIM_RANDOM_START has no %s for the seed"
        exit 1
        ;;
esac
mkdir -p "$OUT"

# run NAME OPTIONS...: one bench run, its output kept in OUT/NAME.log
run() {
    name=$1
    shift
    $SIM "$@" +period_ns=0.694 > "$OUT/$name.log" 2>&1
}

# random_start SEED: the random-start options for one seed
random_start() {
    echo "$SIM_RANDOM_START" | sed "s/%s/$1/"
}

# passes when the run ended by itself with BENCH PASS as its last bench line
expect_pass() {
    name=$1
    summary=$(grep '^test ' "$OUT/$name.log" | tail -1)
    verdict=$(grep '^BENCH ' "$OUT/$name.log" | tail -1)
    if [ -n "$summary" ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'unknown' "$OUT/$name.log"; then
        echo "PASS  $name: $summary"
    else
        echo "FAIL  $name: ${verdict:-no verdict} $(grep -m 1 '^ERROR' "$OUT/$name.log")"
        failed=1
    fi
}

# the negative run must be caught by the unknown-output check
expect_unknown() {
    name=$1
    if grep -q 'unknown control output' "$OUT/$name.log"; then
        echo "PASS  $name: caught, $(grep -m 1 'unknown control output' "$OUT/$name.log")"
    else
        echo "FAIL  $name: a start without reset was not caught"
        failed=1
    fi
}

# every register unknown at the start, resets at their minimum lengths together
run unknown_start +test=edge_ready
expect_pass unknown_start

# the block's registers drawn at random
run random_start_1 $(random_start 1) +test=registers
expect_pass random_start_1
run random_start_2 $(random_start 2) +test=edge_ready
expect_pass random_start_2

# Negative run: the resets rise at the first falling edge, before any
# register has been cleared.
run no_reset +test=edge_ready +reset_cycles=0 +watchdog_cycles=40000
expect_unknown no_reset

if [ $failed -eq 0 ]; then
    echo "four-state: PASS"
else
    echo "four-state: FAIL"
fi
exit $failed
