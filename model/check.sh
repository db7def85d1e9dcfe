#!/bin/sh
set -u

# name, model, "pass" or the message of the assertion that must fail, settings
name=$1
model=$2
expect=$3
shift 3

build=${BUILD:-/var/cache/whitethroat/model}
threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}
deadlock=${DEADLOCK:-stuttering}
mkdir -p "$build"

# generate
source="$build/$name.m"
cp "$model" "$source" || exit 1
for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$source"
    if ! grep -q "^  $key: $value;" "$source"; then
        echo "$name: FAIL, constant $key not found in $model"
        exit 1
    fi
done

# compile
if ! rumur --quiet --threads "$threads" --value-type int16_t \
        --deadlock-detection "$deadlock" --output "$build/$name.c" "$source"; then
    echo "$name: FAIL, rumur could not generate the verifier"
    exit 1
fi
if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "$name: FAIL, the verifier did not compile"
    exit 1
fi

# run
log="$build/$name.log"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -n 1)
found=$(grep -A 2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, no result within $limit s (log $log)"
    exit 1
fi
if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
        echo "$name: PASS, $states, ${seconds} s"
        exit 0
    fi
    echo "$name: FAIL, ${found:-exit status $status} (log $log)"
    exit 1
fi
if [ "$status" -ne 0 ] && printf '%s\n' "$found" | grep -qF "$expect"; then
    echo "$name: PASS, fails as expected: $expect ($states)"
    exit 0
fi
echo "$name: FAIL, expected \"$expect\", got ${found:-exit status $status} (log $log)"
exit 1
