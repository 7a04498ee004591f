#!/usr/bin/env bash
set -u

checks=$1
build=$2
shift 2
logs="$*"
reasons=$build/units/reasons.txt
summary=${TB_SUMMARY:-$build/summary.txt}

verdict() {
  local name=$1
  local line
  line=$(cat $logs 2>/dev/null | grep -m1 -E "^(PASS|FAIL) $name:")
  if [ -n "$line" ]; then
    echo "$line"
    cat $logs 2>/dev/null | awk -v head="$line" '$0 == head {show = 1; next} show && /^     / {print; next} {show = 0}'
  elif [ -s "$reasons" ] && grep -q '^host ' "$reasons"; then
    echo "FAIL $name: not run, the top does not elaborate: $(sed -n 's/^host //p' "$reasons")"
  else
    echo "FAIL $name: no verdict, the run stopped before reporting (see its log)"
  fi
}

{
  awk '!/^#/ && NF >= 2 {print $1}' "$checks"
  echo testbench
} | while read -r name; do verdict "$name"; done > "$summary"

cat "$summary"
if [ -s "$reasons" ]; then
  sed 's/^/unit left out: /' "$reasons"
fi
passed=$(grep -c '^PASS' "$summary")
failed=$(grep -c '^FAIL' "$summary")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
