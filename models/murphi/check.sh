#!/bin/bash
# usage: check.sh MODEL NAME EXPECT [CONSTANT=VALUE ...] [s/SED/EXPR/ ...]
# EXPECT is "pass", or the text that the first error must contain.
set -u
model=$1
name=$2
expect=$3
shift 3
out=${MODEL_DIR:?}/$name
threads=${MODEL_THREADS:-3}
limit=${MODEL_LIMIT:-300}

# CONFIGURE
cp "$model" "$out.m"
for change in "$@"; do
  case "$change" in
    s/*)
      before=$(md5sum < "$out.m")
      sed -i -e "$change" "$out.m"
      if [ "$(md5sum < "$out.m")" = "$before" ]; then
        echo "model $name: FAIL, edit '$change' matched nothing"
        exit 1
      fi ;;
    *=*)
      constant=${change%%=*}
      value=${change#*=}
      if ! grep -q "^  $constant:" "$out.m"; then
        echo "model $name: FAIL, no constant $constant"
        exit 1
      fi
      sed -i -e "s/^  $constant:[^;]*;/  $constant: $value;/" "$out.m" ;;
    *)
      echo "model $name: FAIL, cannot read '$change'"
      exit 1 ;;
  esac
done

# GENERATE AND BUILD
if ! rumur --deadlock-detection off --pack-state off --threads "$threads" "$out.m" -o "$out.c" > "$out.gen" 2>&1; then
  echo "model $name: FAIL, rumur rejected the model"
  tail -5 "$out.gen"
  exit 1
fi
if ! cc -std=c11 -O2 -mcx16 "$out.c" -o "$out" -lpthread > "$out.cc" 2>&1; then
  echo "model $name: FAIL, the verifier does not compile"
  tail -5 "$out.cc"
  exit 1
fi

# RUN
start=$(date +%s)
timeout "$limit" "$out" > "$out.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo "[0-9]+ states, [0-9]+ rules fired" "$out.out" | tail -1)
first=$(awk '/error trace for the error:/ { found = 1; next }
            found && NF { sub(/^[ \t]+/, ""); print; exit }
            /liveness property .* violated/ { sub(/^[ \t]+/, ""); print; exit }' "$out.out")
uncovered=$(grep -m1 -E '^[[:space:]]*cover ".*" not hit' "$out.out" | sed -e 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "model $name: FAIL, still running after ${limit} s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$out.out"; then
    echo "model $name: pass, $states in $seconds s"
    exit 0
  fi
  echo "model $name: FAIL, ${first:-$uncovered}"
  exit 1
fi
if [ $status -ne 0 ] && grep -q "1 error(s) found" "$out.out" && grep -qF "$expect" <<< "$first"; then
  echo "model $name: pass, planted fault caught ($expect) in $seconds s"
  exit 0
fi
echo "model $name: FAIL, expected '$expect', got '${first:-no error}'"
exit 1
