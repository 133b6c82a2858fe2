#!/usr/bin/env bash
# Runs one group of tb/top/tests.txt on the built testbenches and prints "N passed, M failed, K known".
set -u
group=$1
build=$2
jobs=${3:-4}
seed=${SEED:-1}
list=${TESTS:-tb/top/tests.txt}
known=${KNOWN:-tb/top/known_misses.txt}
out=$build/logs-$group
mkdir -p "$out"
rm -f "$out"/*.log

# Every known miss must carry a reason
status=0
while read -r name reason; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  if [[ -z "$reason" ]]; then
    echo "$known: $name has no reason"
    status=1
  fi
done < "$known"
[[ $status == 0 ]] || exit 1

# JOBS
jobfile=$out/jobs
: > "$jobfile"
while read -r -a fields; do
  [[ ${#fields[@]} -lt 3 || ${fields[0]} == \#* ]] && continue
  test=${fields[0]}
  last=$(( ${#fields[@]} - 1 ))
  [[ ${fields[$last]} == "$group" ]] || continue
  for (( i = 1; i < last; i++ )); do
    echo "${fields[$i]} $test" >> "$jobfile"
  done
done < "$list"
if [[ ! -s $jobfile ]]; then
  echo "no tests in group $group"
  exit 1
fi

run_one() {
  local variant=$1 spec=$2 build=$3 out=$4 seed=$5
  local test=${spec%%/*} plant="" store=()
  [[ $spec == */plant=* ]] && plant=${spec#*/plant=}
  # A context-error row names its store as ecc/store=S
  if [[ $spec == */store=* ]]; then
    local name=${spec#*/store=}
    store=(+ecc_store="${name%%/*}")
  fi
  local binary=$build/$variant/Vtb_top
  local log=$out/$variant-${spec//\//-}.log
  local start=$SECONDS

  # RATE PROFILES
  # A rate row names its profile as test/mix=M/rt=R/chains=C/load=L/us=W, and seed=S runs it
  # on a seed of its own rather than the suite's. The wall-clock
  # limit allows 4 us of simulated time a second: the usual is 24, and beside eight place
  # and route runs the long rows of the release run of 48fdcd5 got about a fifth of a core.
  local profile=() limit=900
  if [[ $spec == rate_*/* && $spec != */plant=* ]]; then
    local mix=uniform rt=0 chains=short load=full us=200 field
    IFS=/ read -r -a fields <<< "${spec#*/}"
    for field in "${fields[@]}"; do
      case ${field%%=*} in
        mix)    mix=${field#*=} ;;
        rt)     rt=${field#*=} ;;
        chains) chains=${field#*=} ;;
        load)   load=${field#*=} ;;
        us)     us=${field#*=} ;;
        seed)   seed=${field#*=} ;;
        *)      echo "rate row $spec: unknown field $field" > "$log"; echo "$variant:$spec 0" >> "$out/done"; return ;;
      esac
    done
    local name="$mix-$chains-$load-rt$rt-us$us"
    [[ $spec == */seed=* ]] && name+="-seed$seed"
    profile=(+rate_name="$name" +rate_mix="$mix" +rate_rt_us="$rt" +rate_chains="$chains"
             +rate_load="$load" +rate_us="$us" +timeout_us=$(( us + 6000 )))
    limit=$(( 900 + us / 4 ))
  fi

  if [[ ! -x $binary ]]; then
    echo "testbench binary $binary missing" > "$log"
  else
    local coverage=()
    [[ -n ${COVERAGE:-} ]] && coverage=(+verilator+coverage+file+"${log%.log}.dat")
    timeout "$limit" "$binary" +test="$test" +seed="$seed" +plant="$plant" +rate_dir="$build" "${profile[@]}" "${store[@]}" \
      "${coverage[@]}" > "$log" 2>&1
    echo "exit code $?" >> "$log"
  fi
  echo "$variant:$spec $(( SECONDS - start ))" >> "$out/done"
}
export -f run_one
: > "$out/done"
xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1" "'"$build"'" "'"$out"'" "'"$seed"'"' < "$jobfile"

# RESULTS
passed=0
failed=0
known_count=0
while read -r variant spec; do
  log=$out/$variant-${spec//\//-}.log
  name=$variant:$spec
  detail=""
  seconds=$(awk -v n="$name" '$1 == n { print $2 }' "$out/done")
  if [[ $spec == */plant=* ]]; then
    # A planted fault must make the test fail with the matching message
    case ${spec#*/plant=} in
      record)   expected="refused a back-end record" ;;
      outbound) expected="refused an outbound IU" ;;
      crc)      expected="bad frame from the engine" ;;
      order)    expected="dispatched ahead of OX_ID" ;;
      xoff)     expected="after our XOFF reached it" ;;
      counter)  expected="counter busy status" ;;
      tap)      expected="credit ahead of its dispatch" ;;
      hold)     expected="executed while held" ;;
      skew)     expected="lanes change inside the transmit valid window" ;;
      fifo)     expected="delivered to the slice before it" ;;
      admit)    expected="whose FIRST command arrived earlier on slice" ;;
      sense)    expected="ST_CONTEXT for OX_ID .* with sense" ;;
      code)     expected="which the channel never aborted" ;;
      k)        expected="ST_CONTEXT for OX_ID .* with k [0-9]*, its last CCW completed with CS_OK" ;;
      early)    expected="before the sweep can reach it" ;;
      level_late) expected="presented while the engine's front level is low" ;;
      *)        expected="no such plant" ;;
    esac
    if grep -q ": FAIL" "$log" && grep -q "$expected" "$log"; then result=PASS; else result=FAIL; fi
  elif grep -q "^TEST .*: PASS" "$log"; then
    result=PASS
  else
    result=FAIL
  fi
  if grep -q "^$name[[:space:]]" "$known"; then
    if [[ $result == FAIL ]]; then result=KNOWN; else detail="listed as a known miss but passes"; fi
  fi
  case $result in
    PASS)  passed=$(( passed + 1 )) ;;
    FAIL)  failed=$(( failed + 1 )) ;;
    KNOWN) known_count=$(( known_count + 1 )) ;;
  esac
  [[ -n ${detail:-} ]] || detail=$(grep -m1 -E "ERROR|^TEST " "$log" | cut -c1-160)
  printf "%-6s %-32s %5ss  %s\n" "$result" "$name" "${seconds:-?}" "$detail"
done < "$jobfile"
echo "$passed passed, $failed failed, $known_count known"
[[ $failed == 0 ]]
