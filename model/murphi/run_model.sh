#!/bin/sh
# ---------------------------------------------------------------
# run_model.sh: build and run one rumur model variant
# ---------------------------------------------------------------

set -eu

if [ $# -lt 4 ]; then
    echo "usage: run_model.sh NAME SOURCE EXPECT THREADS [CONSTANT=VALUE ...]" >&2
    exit 2
fi

name=$1
source=$2
expect=$3
threads=$4
shift 4

build=${MODEL_BUILD:-build/model}
limit=${MODEL_TIME_LIMIT:-300}
rumur=${RUMUR:-rumur}
compiler=${MODEL_CC:-cc}

# Variant source
out=$build/$name
rm -rf "$out"
mkdir -p "$out"
cp "$source" "$out/$name.m"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -Eq "^  $constant +: " "$out/$name.m"; then
        echo "FAIL $name: no constant $constant in $source"
        exit 1
    fi
    sed -i -E "s/^(  $constant +: )[^;]+;/\1$value;/" "$out/$name.m"
    if ! grep -Eq "^  $constant +: $value;" "$out/$name.m"; then
        echo "FAIL $name: could not set $constant to $value"
        exit 1
    fi
done

# Verifier
"$rumur" --threads "$threads" --output "$out/$name.c" "$out/$name.m"
"$compiler" -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# Run under the time limit
start=$(date +%s)
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n -E 's/^[[:space:]]*([0-9]+) states, .*/\1/p' "$out/$name.log")

# The verifier exits 1 on an error it found, 124 means the time limit ran out.
if [ "$status" -eq 124 ] || [ -z "$states" ]; then
    echo "FAIL $name: no verdict after $seconds s (exit $status), see $out/$name.log"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
        message=$(grep -m1 -A2 "error trace for" "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
        echo "FAIL $name: $message ($states states, $seconds s)"
        exit 1
    fi
    echo "PASS $name: $states states, $seconds s"
else
    if [ "$status" -ne 1 ] || ! grep -q "$expect" "$out/$name.log"; then
        echo "FAIL $name: expected a counterexample ending in \"$expect\" (exit $status, $states states)"
        exit 1
    fi
    steps=$(grep -c '^Rule' "$out/$name.log" || true)
    echo "PASS $name: fails as expected after $steps steps, \"$expect\""
fi
