#!/bin/sh
set -e

name=$1
build=${MODEL_BUILD:-build/model}
mkdir -p "$build"

command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

rumur --quiet --threads 2 --deadlock-detection stuck --output "$build/$name.c" "model/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# the verifier exits nonzero on any error or uncovered case, and a run past five minutes fails
status=0
start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
end=$(date +%s)

grep -E 'states, .* rules fired|error\(s\) found|No error found|not hit' "$build/$name.log" || true
echo "$name: exit $status after $((end - start)) s, log in $build/$name.log"
exit $status
