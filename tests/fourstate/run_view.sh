#!/bin/sh
# usage: run_view.sh DIR TIMEOUT STIMULUS SETUP ETH PLAN SEED...
set -u
dir=$1
limit=$2
stimulus=$3
setup=$4
eth=$5
plan=$6
shift 6
status=0

fail() {
  echo "FAIL $*"
  status=1
}

summary() {
  log=$1
  code=$2
  line=$(grep -E '^(PASS|FAIL) fourstate ' "$log" | tail -1)
  if [ "$code" -eq 124 ]; then
    fail "$log: timed out after $limit s"
  elif [ -z "$line" ]; then
    fail "$log: exit $code without a summary line"
  elif [ "$code" -ne 0 ] || [ "${line%% *}" != PASS ]; then
    fail "$log: $line (exit $code)"
    grep '^FAIL  ' "$log" | head -5
  else
    echo "PASS $log: ${line#PASS fourstate }"
  fi
}

# four-state run
rm -f "$dir"/icarus-*.txt "$dir"/state.vcd
timeout "$limit" vvp -n "$dir/icarus.vvp" +stimulus="$stimulus" +setup="$setup" +eth="$eth" +plan="$plan" \
  +tx_dump="$dir/icarus-tx.txt" +core_dump="$dir/icarus-core.txt" +eth_dump="$dir/icarus-eth.txt" \
  +sdram_dump="$dir/icarus-sdram.txt" +vcd="$dir/state.vcd" > "$dir/icarus.log" 2>&1
summary "$dir/icarus.log" $?
grep -E '^ +(unknown samples|requests|channel 0 in run|channel 15 in run)' "$dir/icarus.log"

if "${PYTHON:-python3}" "$(dirname "$0")/x_state.py" "$dir/state.vcd" --list "$dir/unknown.txt" \
    --allowed "$(dirname "$0")/allowed_unknown.tsv" > "$dir/x_state.log" 2>&1; then
  cat "$dir/x_state.log"
else
  cat "$dir/x_state.log"
  fail "unknown state, see $dir/unknown.txt"
fi

# two-state runs and the comparison
for seed in "$@"; do
  run=$dir/verilator-$seed
  rm -f "$run"-*.txt
  timeout "$limit" "$dir/verilator/Vfourstate" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    +stimulus="$stimulus" +setup="$setup" +eth="$eth" +plan="$plan" +tx_dump="$run-tx.txt" \
    +core_dump="$run-core.txt" +eth_dump="$run-eth.txt" +sdram_dump="$run-sdram.txt" > "$run.log" 2>&1
  summary "$run.log" $?

  for kind in tx core eth sdram; do
    four=$dir/icarus-$kind.txt
    two=$run-$kind.txt
    if [ ! -s "$four" ] || [ ! -s "$two" ]; then
      fail "$kind dump missing or empty for seed $seed"
    elif cmp -s "$four" "$two"; then
      echo "PASS $kind dump of seed $seed identical, $(wc -l < "$two") cycles"
    else
      line=$(cmp "$four" "$two" 2>&1 | sed -n 's/.*line \([0-9]*\).*/\1/p')
      fail "$kind dump of seed $seed differs from the four-state dump: $(cmp "$four" "$two" 2>&1 | head -1)"
      [ -n "$line" ] && echo "      icarus    $(sed -n "${line}p" "$four" | cut -c1-150)" &&
        echo "      verilator $(sed -n "${line}p" "$two" | cut -c1-150)"
    fi
  done
done

exit $status
