#!/bin/bash
# Build and run one Murphi model, or a copy with changed constants.
#
#   run_model.sh MODEL.m NAME pass [CONST=VALUE ...] [unreached:COVER ...]
#   run_model.sh MODEL.m NAME fail "expected message" [CONST=VALUE ...]
#
# "pass" needs a finished search with no error and every cover hit, but for
# the covers named as unreached, which a cut-down copy cannot reach. "fail"
# needs the search to stop on the expected message, which shows that the
# model catches the broken rule. Anything else, a time-out included, fails.

set -u

model=$1
name=$2
expect=$3
shift 3
message=""
if [ "$expect" = fail ]; then
  message=$1
  shift
elif [ "$expect" != pass ]; then
  echo "$name: unknown expectation '$expect'" >&2
  exit 2
fi

build=${MODEL_BUILD:-build/model}
rumur=${RUMUR:-rumur}
cc=${MODEL_CC:-gcc}
threads=${MODEL_THREADS:-1}
limit=${MODEL_TIMEOUT:-300}

fail() {
  echo "$name: FAIL: $*" >&2
  exit 1
}

command -v "$rumur" >/dev/null || fail "$rumur not found (Debian package rumur)"
command -v "$cc" >/dev/null || fail "$cc not found"
[ -f "$model" ] || fail "no model $model"
mkdir -p "$build" || fail "cannot make $build"

# constants of the copy
source_file=$build/$name.m
cp "$model" "$source_file" || fail "cannot copy $model"
unreached=()
for setting in "$@"; do
  if [ "${setting#unreached:}" != "$setting" ]; then
    [ "$expect" = pass ] || fail "unreached covers apply to pass runs only"
    cover=${setting#unreached:}
    grep -q -F "cover \"$cover\"" "$source_file" || fail "no cover '$cover' in $model"
    unreached+=("$cover")
    continue
  fi
  const=${setting%%=*}
  value=${setting#*=}
  matches=$(grep -c -E "^  $const: [^;]*;" "$source_file")
  [ "$matches" = 1 ] || fail "constant $const found $matches times"
  sed -i -E "s/^(  $const: )[^;]*;/\1$value;/" "$source_file" || fail "cannot set $const"
done

"$rumur" --threads "$threads" --pack-state off --output "$build/$name.c" "$source_file" \
  > "$build/$name.rumur.log" 2>&1 || fail "rumur failed, see $build/$name.rumur.log"
"$cc" -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  > "$build/$name.cc.log" 2>&1 || fail "compile failed, see $build/$name.cc.log"

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
log=$build/$name.log

[ $status -ne 124 ] || fail "time-out after $limit s"
[ $status -lt 128 ] || fail "verifier crashed with status $status"

states=$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" "$log" | awk '{print $1}')
[ -n "$states" ] || fail "no state count in $log"

if [ "$expect" = pass ]; then
  missed=$(grep -E "cover .* not hit" "$log")
  for cover in "${unreached[@]}"; do
    missed=$(printf '%s\n' "$missed" | grep -v -F "cover \"$cover\" not hit")
  done
  [ -z "$missed" ] || fail "case not reached: $missed"
  errors=$(grep -E "^[[:space:]]+[0-9]+ error\(s\) found" "$log" | awk '{print $1}')
  if [ ${#unreached[@]} -eq 0 ]; then
    [ $status -eq 0 ] || fail "verifier exit status $status, see $log"
    grep -q "No error found" "$log" || fail "no 'No error found' in $log"
  else
    # the verifier counts each cover not hit as an error
    [ "${errors:-0}" = "${#unreached[@]}" ] || fail "errors other than the unreached covers, see $log"
    grep -q -E "^(Error|Assertion|Invariant)|failed" "$log" && fail "a check failed, see $log"
  fi
  covers=$(grep -c -E "cover .* hit [0-9]+ times" "$log")
  echo "$name: pass, $states states, $seconds s, $covers covers hit, ${#unreached[@]} not reachable in this copy"
else
  [ $status -ne 0 ] || fail "the model did not catch the change (exit 0)"
  grep -q -F "$message" "$log" || fail "stopped without '$message', see $log"
  echo "$name: caught as expected ($message), $states states, $seconds s"
fi
