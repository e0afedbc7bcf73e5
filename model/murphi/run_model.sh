#!/bin/sh
# Build and run one Murphi model: run_model.sh NAME MODEL OUTDIR EXPECT [EDIT [RUMUR_OPTION...]]
#
# EXPECT is "pass", or a line that the verifier must print when the edited
# model fails. EDIT is a sed expression that turns the checked model into a
# seeded or reduced variant.

set -u

name=$1
model=$2
outdir=$3
expect=$4
edit=${5:-}
shift 4
[ $# -gt 0 ] && shift

: "${RUMUR:=rumur}"
: "${CC:=cc}"
: "${THREADS:=2}"
: "${TIME_LIMIT:=300}"

fail() {
    echo "FAIL $name: $*"
    exit 1
}

command -v "$RUMUR" >/dev/null 2>&1 || fail "$RUMUR not found (make -C model/murphi tools installs it)"
[ -r "$model" ] || fail "no model $model"
mkdir -p "$outdir" || fail "cannot create $outdir"

source="$outdir/$name.m"
if [ -n "$edit" ]; then
    sed -e "$edit" "$model" > "$source" || fail "sed failed"
    cmp -s "$model" "$source" && fail "the edit '$edit' changed nothing"
else
    cp "$model" "$source" || fail "cannot copy $model"
fi

# The verifier's threads are fixed when it is generated.
"$RUMUR" --threads "$THREADS" --value-type int16_t --colour off "$@" \
    --output "$outdir/$name.c" "$source" > "$outdir/$name.rumur.log" 2>&1 \
    || fail "rumur failed, see $outdir/$name.rumur.log"
"$CC" -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread \
    > "$outdir/$name.cc.log" 2>&1 \
    || fail "the C compiler failed, see $outdir/$name.cc.log"

log="$outdir/$name.log"
start=$(date +%s)
timeout "$TIME_LIMIT" "$outdir/$name" > "$log" 2>&1 < /dev/null
status=$?
seconds=$(( $(date +%s) - start ))

[ $status -eq 124 ] && fail "no result within $TIME_LIMIT s"
summary=$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired\) in .*/\1/p' "$log" | tail -n 1)
[ -n "$summary" ] || fail "no state count in $log (exit $status)"

if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
        echo "PASS $name: $summary, $seconds s"
        exit 0
    fi
    first=$(grep -m 1 -A 2 "error trace for\|violated\|not hit" "$log" | tr -s ' \t\n' ' ')
    fail "$first ($summary, see $log)"
fi

if [ $status -ne 0 ] && grep -qF -- "$expect" "$log"; then
    echo "PASS $name fails as seeded: $expect ($summary, $seconds s)"
    exit 0
fi
fail "expected the failure '$expect', exit $status ($summary, see $log)"
