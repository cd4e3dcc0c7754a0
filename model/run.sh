#!/bin/sh
# =============================================================================
# run.sh : check the protocol models with rumur
# =============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
threads=4
limit=300
mkdir -p "$out" || exit 1

for tool in rumur cc timeout sed grep; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found (apt-get install rumur gcc)"
    exit 1
  fi
done

passed=0
failed=0

# -----------------------------------------------------------------------------
# check NAME MODEL DEADLOCK RULE EXPECT
#   RULE empty: the model as written must find no error.
#   RULE set:   the model with that rule false must fail with EXPECT.
# -----------------------------------------------------------------------------
check() {
  name=$1
  model=$2
  deadlock=$3
  rule=$4
  expect=$5
  source=$out/$name.m
  log=$out/$name.log

  if [ -z "$rule" ]; then
    cp "$here/$model" "$source"
  else
    sed "s/^\( *$rule *: *\)true;/\1false;/" "$here/$model" > "$source"
    if ! grep -q "^ *$rule *: *false;" "$source"; then
      echo "FAIL $name: rule $rule not found in $model"
      failed=$((failed + 1))
      return
    fi
  fi

  if ! rumur --quiet --threads $threads --deadlock-detection "$deadlock" \
       --set-capacity 2000000000 --output "$out/$name.c" "$source" > "$log" 2>&1; then
    echo "FAIL $name: rumur could not translate the model (see $log)"
    failed=$((failed + 1))
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" >> "$log" 2>&1; then
    echo "FAIL $name: the verifier did not compile (see $log)"
    failed=$((failed + 1))
    return
  fi

  start=$(date +%s)
  timeout $limit "$out/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1)

  if [ $status -eq 124 ]; then
    echo "FAIL $name: ran past $limit s"
    failed=$((failed + 1))
  elif [ -z "$rule" ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$states" ]; then
      echo "PASS $name: no error, $states in $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: $(grep -m1 -A2 'error trace for the error\|liveness property' "$log" | tr -s '\t\n' '  ')"
      failed=$((failed + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -q "$expect" "$log"; then
      echo "PASS $name: without $rule, \"$expect\" in $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: without $rule the model did not report \"$expect\" (see $log)"
      failed=$((failed + 1))
    fi
  fi
}

# -----------------------------------------------------------------------------
# Message model
# -----------------------------------------------------------------------------
m=l2p_messages.m
check messages                $m stuck "" ""
check messages_pin_limit      $m stuck PIN_LIMIT          "out-of-range value"
check messages_crc_segment    $m stuck CRC_COVERS_SEGMENT "fill installed another segment"
check messages_ring_drain     $m stuck WAIT_RING_DRAIN    "fetch before the segment's frame left"
check messages_merge          $m stuck MERGE_AFTER_INSTALL "overtook a queued request"
check messages_prefetch       $m stuck PREFETCH_YIELDS    "liveness property"
check messages_frame_discard  $m stuck FRAME_DISCARD      "fill reader out of step"
check messages_fill_settle    $m stuck FILL_SETTLE        "fill reader out of step"
check messages_phy_drop       $m stuck PHY_DROP_LOW       "fill reader out of step"

# -----------------------------------------------------------------------------
# Stage-1 pipeline model
# -----------------------------------------------------------------------------
s=l2p_stage1.m
check stage1                  $s stuttering "" ""
check stage1_same_word_hold   $s stuttering SAME_WORD_HOLD      "lookup overtook an older update"
check stage1_replay_first     $s stuttering REPLAY_FIRST        "deadlock"
check stage1_victim_hit       $s stuttering VICTIM_NOT_HIT      "victim is pinned"
check stage1_victim_queued    $s stuttering VICTIM_NOT_QUEUED   "bank read of a slot that was given away"
check stage1_victim_held      $s stuttering VICTIM_NOT_HELD     "flash received an old copy"

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
