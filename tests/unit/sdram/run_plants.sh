#!/usr/bin/env bash
# usage: run_plants.sh TABLE BUILD_DIR BINARY VERILATOR_ARGUMENTS... -- RTL... -- BENCH...
# CLEAN_BINARY is run first on the unchanged RTL, and a check that fails
# there cannot show a plant. CLEAN_LOG instead names the log of that run made
# beforehand. BENCH_ARGS go to every run.
set -u

table=$1
build=$2
binary=$3
shift 3
verilator_arguments=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do verilator_arguments+=("$1"); shift; done
shift
rtl=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do rtl+=("$1"); shift; done
shift
bench=("$@")

if [ ! -s "$table" ]; then
  echo "FAIL missing plant table $table"
  exit 1
fi

status=0
count=0
caught=0
mkdir -p "$build"
clean_log=$build/clean.log
if [ -n "${CLEAN_LOG:-}" ]; then
  if [ ! -s "$CLEAN_LOG" ]; then
    echo "FAIL no clean log $CLEAN_LOG"
    exit 1
  fi
  cp "$CLEAN_LOG" "$clean_log"
elif [ -z "${CLEAN_BINARY:-}" ] || [ ! -x "$CLEAN_BINARY" ]; then
  echo "FAIL no clean testbench binary given"
  exit 1
else
  timeout 600 "$CLEAN_BINARY" ${BENCH_ARGS:-} > "$clean_log" 2>&1
fi
while IFS=$'\t' read -r name checks file pattern replacement description; do
  case "$name" in ''|'#'*) continue ;; esac
  if [ -n "${PLANTS:-}" ] && ! grep -qw -- "$name" <<< "$PLANTS"; then continue; fi
  count=$((count + 1))
  dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  # \n in a pattern or replacement stands for a line break
  copy=$dir/$(basename "$file")
  if ! PATTERN=$pattern REPLACEMENT=$replacement perl -0pe '
      BEGIN { ($p, $r) = ($ENV{PATTERN}, $ENV{REPLACEMENT}); s/\\n/\n/g for $p, $r; $n = 0 }
      $n += s/\Q$p\E/$r/g;
      END { exit($n == 1 ? 0 : 3) }' "$file" > "$copy"; then
    echo "FAIL $name: pattern not found exactly once in $file"
    status=1
    continue
  fi

  planted=()
  for source in "${rtl[@]}"; do
    if [ "$source" = "$file" ]; then planted+=("$copy"); else planted+=("$source"); fi
  done
  if ! verilator "${verilator_arguments[@]}" -Mdir "$dir/obj" "${planted[@]}" "${bench[@]}" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: does not build, see $dir/build.log"
    status=1
    continue
  fi

  unusable=""
  for check in ${checks//,/ }; do
    grep -q "^FAIL $check:" "$clean_log" && unusable="$unusable $check"
  done
  if [ -n "$unusable" ]; then
    echo "FAIL $name: fails on the unchanged RTL too:$unusable"
    status=1
    continue
  fi

  timeout 600 "$dir/obj/$binary" ${BENCH_ARGS:-} > "$dir/run.log" 2>&1
  rc=$?
  if [ $rc -eq 0 ]; then
    echo "FAIL $name: the bench passed ($description)"
    status=1
    continue
  fi
  missed=""
  for check in ${checks//,/ }; do
    grep -q "^FAIL $check:" "$dir/run.log" || missed="$missed $check"
  done
  if [ -n "$missed" ]; then
    echo "FAIL $name: not failed:$missed (exit $rc), first: $(grep -m1 '^FAIL ' "$dir/run.log")"
    status=1
  else
    caught=$((caught + 1))
    first=${checks%%,*}
    echo "caught $name: $(grep -m1 "^FAIL $first:" "$dir/run.log")"
  fi
done < "$table"

if [ -n "${PLANTS:-}" ] && [ $count -ne $(wc -w <<< "$PLANTS") ]; then
  echo "FAIL $count rows found for the $(wc -w <<< "$PLANTS") names in PLANTS"
  status=1
fi
if [ $count -lt 4 ] && [ -z "${PLANTS:-}" ]; then
  echo "FAIL only $count plants in $table"
  status=1
fi
echo "$caught of $count planted faults caught"
exit $status
