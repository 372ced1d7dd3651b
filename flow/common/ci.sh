#!/bin/sh
set -u
mode=$1
dir=$2
shift 2
mkdir -p "$dir"

# A step that hangs is stopped and fails.
limit=${CI_STEP_SECONDS:-3600}

record() {
  echo "$1 $2 $3" >> "$dir/steps.txt"
  if [ "$2" = pass ]; then
    printf 'PASS  %-18s %5d s\n' "$1" "$3"
  else
    printf 'FAIL  %-18s %5d s  last lines of %s:\n' "$1" "$3" "$4"
    tail -n 15 "$4" | cut -c 1-200 | sed 's/^/      /'
  fi
}

case $mode in

# STEPS
# A sign-off run passes the step only when its last line gives PASS, OPEN or PARTIAL as the verdict.
step|signoff)
  name=$1
  shift
  log=$dir/$name.log
  if [ "$mode" = signoff ]; then
    set -- signoff run "$@"
  fi
  start=$(date +%s)
  status=pass
  timeout "$limit" "$@" > "$log" 2>&1
  code=$?
  if [ "$code" -eq 124 ]; then
    echo "ci.sh: stopped after $limit s" >> "$log"
  fi
  if [ "$code" -ne 0 ]; then
    echo "ci.sh: exit code $code" >> "$log"
    status=fail
  elif [ "$mode" = signoff ] && ! tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)( |$)'; then
    echo "ci.sh: the run ended without a verdict of PASS, OPEN or PARTIAL" >> "$log"
    status=fail
  fi
  record "$name" "$status" $(( $(date +%s) - start )) "$log"
  ;;

# A step started in the background is awaited by its name in the record.
await)
  name=$1
  waited=0
  while ! grep -q "^$name " "$dir/steps.txt" 2>/dev/null; do
    if [ "$waited" -ge "$limit" ]; then
      record "$name" fail "$waited" /dev/null
      exit 0
    fi
    sleep 10
    waited=$((waited + 10))
  done
  ;;

# TALLY
tally)
  if [ ! -s "$dir/steps.txt" ]; then
    echo "0 passed, 1 failed (no step was recorded)"
    exit 1
  fi
  # A failed step that signoff/pending lists under its own name is a listed miss: it is printed, not counted.
  passed=$(grep -c ' pass ' "$dir/steps.txt")
  failed=0
  for name in $(awk '$2 == "fail" { print $1 }' "$dir/steps.txt"); do
    if grep -q "^$name " signoff/pending; then
      echo "listed miss: $(grep "^$name " signoff/pending)"
    else
      failed=$((failed + 1))
    fi
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  ;;

*)
  echo "ci.sh: no mode $mode" >&2
  exit 2
  ;;
esac
