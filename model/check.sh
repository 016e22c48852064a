#!/bin/bash
# usage: check.sh pass|fail OUT_DIR RUN MODEL [NAME=VALUE ...]
set -u
expect=$1
out=$2
run=$3
model=$4
shift 4

command -v rumur > /dev/null || { echo "$run: rumur is not installed (apt-get install rumur)"; exit 1; }
command -v cc > /dev/null || { echo "$run: no C compiler"; exit 1; }

# constants of this run
mkdir -p "$out"
source=$out/$run.m
cp "$(dirname "$0")/$model.m" "$source" || exit 1
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $name: [0-9]*;/  $name: $value;/" "$source"
  grep -q "^  $name: $value;" "$source" || { echo "$run: no constant $name in $model.m"; exit 1; }
done

# verifier
rumur --quiet --threads "${MODEL_THREADS:-4}" --deadlock-detection off --output "$out/$run.c" "$source" || exit 1
cc -O2 -mcx16 -o "$out/$run" "$out/$run.c" -lpthread || exit 1

start=$(date +%s)
timeout 300 "$out/$run" > "$out/$run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$run.log" | tail -1)

# verdict
if [ $status -eq 124 ]; then
  echo "$run: time-out after 300 s"
  exit 1
elif [ $status -eq 0 ] && grep -q "No error found" "$out/$run.log"; then
  result=pass
elif [ $status -eq 1 ] && grep -Eq "error trace for the error|liveness property .* violated" "$out/$run.log"; then
  error=$(grep -A2 -E "error trace for the error|liveness property .* violated" "$out/$run.log" \
    | grep -Eo 'Assertion failed: .*|invariant ".*" failed|liveness property ".*" violated' | head -1 \
    | sed 's/Assertion failed: [^ ]*: /assertion /')
  result="fail ($error)"
else
  echo "$run: verifier ended with status $status, see $out/$run.log"
  exit 1
fi
echo "$run: $result, ${states:-no state count}, $seconds s"

case $expect:$result in
  pass:pass | fail:fail*) exit 0 ;;
  *) echo "$run: expected $expect"; exit 1 ;;
esac
