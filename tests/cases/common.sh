# Shared by the cases' run.sh scripts, which set case and scratch and start
# with failed=0. Each call runs a check and sets failed=1 on a wrong outcome.

# A check that must pass on the good input: expect_pass NAME COMMAND...
expect_pass() {
    local name=$1
    shift
    if "$@" > "$scratch/$name.log" 2>&1; then
        echo "$case/$name: good input passed ($(tail -1 "$scratch/$name.log" | tr -s ' '))"
    else
        echo "$case/$name: good input failed"
        tail -5 "$scratch/$name.log"
        failed=1
    fi
}

# A check that must fail with a message: expect_fail NAME REGEX COMMAND...
expect_fail() {
    local name=$1 message=$2 found
    shift 2
    if "$@" > "$scratch/$name.log" 2>&1; then
        echo "$case/$name: passed on its bad input"
        failed=1
    elif found=$(grep -m 1 -E "$message" "$scratch/$name.log"); then
        echo "$case/$name: failed as expected: $(echo "$found" | tr -s ' ')"
    else
        echo "$case/$name: failed without the expected message /$message/"
        tail -5 "$scratch/$name.log"
        failed=1
    fi
}

# A unit bench of the plane frame counters on the patched sources, and on a
# copy of them with a bad patch:
# counters_unit_case UNIT BAD-NAME PATCH REGEX
counters_unit_case() {
    local unit=$1 bad=$2 bad_patch=$3 message=$4
    expect_pass good make --no-print-directory counters-$unit COUNTERS_UNIT_OUT=$scratch/good
    cp -r ${BUILD:-build}/counters/src/rtl "$scratch/rtl"
    if ! patch -s -p1 -d "$scratch" < "$bad_patch"; then
        echo "$case: $bad_patch does not apply"
        failed=1
        return
    fi
    expect_fail "$bad" "$message" \
        make --no-print-directory counters-$unit COUNTERS_UNIT_RTL=$scratch/rtl COUNTERS_UNIT_OUT=$scratch/$bad
}
