#!/usr/bin/env bash
# usage: scripts/xcheck.sh OUT_DIR NAME COMMAND [NAME COMMAND ...]
set -u

out_dir=$1
shift
mkdir -p "$out_dir"
seconds_limit=${XCHECK_SECONDS:-900}

failed=0
unknown=0
runs=0
while [ $# -ge 2 ]; do
  name=$1
  command=$2
  shift 2
  runs=$((runs + 1))
  log=$out_dir/$name.log

  if [ -z "${command// }" ]; then
    echo "$name: no simulator command"
    failed=$((failed + 1))
    continue
  fi

  start=$SECONDS
  status=0
  timeout "$seconds_limit" bash -c "$command" > "$log" 2>&1 || status=$?
  seconds=$((SECONDS - start))

  verdict=$(grep -E '^XCHECK (PASS|FAIL) ' "$log" | tail -1)
  case "$verdict" in
    "XCHECK PASS "*)
      if [ "$status" -ne 0 ]; then
        echo "$name: the simulator ended with exit $status after its verdict, $seconds s"
        failed=$((failed + 1))
      else
        echo "$name: ${verdict#XCHECK PASS }, $seconds s"
      fi
      ;;
    "XCHECK FAIL "*)
      grep -E '^ERROR' "$log" | head -3
      echo "$name: ${verdict#XCHECK FAIL }, $seconds s"
      samples=${verdict#XCHECK FAIL }
      unknown=$((unknown + ${samples%% *}))
      failed=$((failed + 1))
      ;;
    *)
      tail -5 "$log"
      echo "$name: no verdict (exit $status, $seconds s), see $log"
      failed=$((failed + 1))
      ;;
  esac
done

if [ $# -ne 0 ] || [ "$runs" -eq 0 ]; then
  echo "usage: $0 OUT_DIR NAME COMMAND [NAME COMMAND ...]"
  failed=$((failed + 1))
fi

if [ "$failed" -eq 0 ]; then
  echo "OWN xcheck PASS 0 unknown"
else
  echo "OWN xcheck FAIL $unknown unknown"
  exit 1
fi
