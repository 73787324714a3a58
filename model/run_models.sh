#!/usr/bin/env bash
# Model checks of the home node protocol and tracker pipeline (make model)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_OUT:-$root/build/model}
threads=${MODEL_THREADS:-2}

if ! command -v rumur >/dev/null 2>&1; then
  echo "run_models: rumur not found (install it with: apt-get install -y rumur)" >&2
  exit 1
fi
if ! command -v cc >/dev/null 2>&1; then
  echo "run_models: no C compiler (cc) found" >&2
  exit 1
fi
mkdir -p "$out"

# name | model | constant changes | expected result
# The design variants must pass. Each other variant turns one fix off and
# must fail with the named property or error.
variants=$(cat <<'EOF'
messages|hn_messages.m||pass
messages_4rq|hn_messages.m|REQUESTERS: 4;TIMEOUT_ENABLED: false;MEMORY_RESET_ENABLED: false|pass
messages_no_r3|hn_messages.m|MEMORY_RESET_ENABLED: false;FIX_R3: false|same-line requests run one at a time
messages_no_r4|hn_messages.m|TIMEOUT_ENABLED: false;FIX_R4: false|memory is right when no cache holds the line dirty
messages_no_r6|hn_messages.m|TIMEOUT_ENABLED: false;MEMORY_RESET_ENABLED: false;FIX_R6: false|forwarded beat for an entry that does not expect it
messages_no_r7|hn_messages.m|TIMEOUT_ENABLED: false;MEMORY_RESET_ENABLED: false;FIX_R7: false|same-line requests run one at a time
messages_no_c1|hn_messages.m|TIMEOUT_ENABLED: false;MEMORY_RESET_ENABLED: false;FIX_C1: false|memory is right when no cache holds the line dirty
messages_no_c2|hn_messages.m|TIMEOUT_ENABLED: false;MEMORY_RESET_ENABLED: false;FIX_C2: false|memory is right when no cache holds the line dirty
pipeline|hn_pipeline.m||pass
pipeline_no_r1|hn_pipeline.m|FIX_R1: false|an entry was taken twice
pipeline_no_r2a|hn_pipeline.m|FIX_R2A: false|the tracker drains once new requests stop
pipeline_no_r2b|hn_pipeline.m|FIX_R2B: false|quota holds, reservations included
pipeline_no_r8|hn_pipeline.m|FIX_R8: false|no request links behind a completed entry
pipeline_no_c3|hn_pipeline.m|FIX_C3: false|an entry was taken twice
EOF
)

summary=$out/summary.txt
printf '%-18s %-8s %12s %9s  %s\n' variant result states seconds property > "$summary"
failures=0

while IFS='|' read -r name model changes expected; do
  [ -z "$name" ] && continue
  source_file=$root/model/$model
  variant_file=$out/$name.m

  # Apply each "NAME: value" change to the constant of that name
  cp "$source_file" "$variant_file"
  IFS=';' read -ra edits <<< "$changes"
  for edit in "${edits[@]}"; do
    [ -z "$edit" ] && continue
    constant=${edit%%:*}
    value=${edit#*: }
    if ! grep -q "^  $constant: " "$variant_file"; then
      echo "run_models: $name: no constant $constant in $model" >&2
      exit 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$variant_file"
  done

  # One thread where a counterexample is expected, so that its trace repeats
  variant_threads=$threads
  [ "$expected" = pass ] || variant_threads=1

  if ! rumur --threads "$variant_threads" --deadlock-detection off \
       --output "$out/$name.c" "$variant_file" > "$out/$name.rumur.log" 2>&1; then
    echo "run_models: rumur failed on $name, see $out/$name.rumur.log" >&2
    exit 1
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
       > "$out/$name.cc.log" 2>&1; then
    echo "run_models: cc failed on $name, see $out/$name.cc.log" >&2
    exit 1
  fi

  start=$(date +%s.%N)
  timeout 900 "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)

  if [ "$status" -eq 124 ]; then
    result=TIMEOUT
    property="ran past 900 s"
  elif grep -q "No error found" "$out/$name.log"; then
    result=pass
    property=-
  elif grep -q "error(s) found" "$out/$name.log"; then
    result=fail
    property=$(grep -m1 -A2 "error trace for the error:\|liveness property" "$out/$name.log" \
               | grep -v "^--" | sed -n 's/^[[:space:]]*//p' | grep -v "^$" \
               | grep -v "error trace for" | head -1)
  else
    result=CRASH
    property="exit status $status"
  fi

  if [ "$expected" = pass ]; then
    ok=$([ "$result" = pass ] && echo yes || echo no)
  else
    ok=$([ "$result" = fail ] && [[ "$property" == *"$expected"* ]] && echo yes || echo no)
  fi
  [ "$ok" = yes ] || failures=$((failures + 1))
  mark=$([ "$ok" = yes ] && echo "" || echo "   UNEXPECTED, wanted: $expected")

  printf '%-18s %-8s %12s %9.1f  %s%s\n' "$name" "$result" "${states:-?}" "$seconds" \
         "$property" "$mark" >> "$summary"
  tail -1 "$summary"
done <<< "$variants"

echo
cat "$summary"
if [ "$failures" -ne 0 ]; then
  echo "MODELS FAIL: $failures variant(s) gave an unexpected result"
  exit 1
fi
echo "MODELS PASS"
