#!/usr/bin/env bash
# Writer, scheduler and context store unit tests: lint, elaboration, simulation, negative runs
# Usage: tests/unit/run_sched.sh [--faults]
#   --faults also runs the scheduler bench against copies of the RTL with known faults and expects each to fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${WORK:-$(mktemp -d)}
mkdir -p "$work"
jobs=${JOBS:-2}
tables=rtl/edpcch_tables_pkg.sv
sched_files=("$tables" rtl/lc_jump.sv rtl/ctx_store.sv rtl/job_sched.sv)
sched_runs=(regs ready edf restage drop commit hold case2 resync between startchip flushopen idlestart fast random:1 random:2 random:3)
passed=0
failed=0

step() {
  echo "run_sched: $*"
}

check() {
  local name=$1
  shift
  if "$@" >"$work/$name.log" 2>&1; then
    step "$name passed"
    passed=$((passed + 1))
  else
    step "$name FAILED, see $work/$name.log"
    tail -n 20 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# a run passes only on its own BENCH PASS line
bench() {
  local output
  local status
  output=$("$@" 2>&1)
  status=$?
  echo "$output"
  [ "$status" -eq 0 ] && grep -q "^BENCH PASS" <<<"$output"
}

# a broken design must make the bench fail with the named message
negative() {
  local name=$1
  local message=$2
  shift 2
  if "$@" >"$work/$name.log" 2>&1 && grep -q "^BENCH PASS" "$work/$name.log"; then
    step "$name FAILED: the broken design passed"
    failed=$((failed + 1))
  elif grep -q "$message" "$work/$name.log"; then
    step "$name passed: the bench reported '$message'"
    passed=$((passed + 1))
  else
    step "$name FAILED: no '$message' in the log"
    tail -n 20 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

for file in "$tables" rtl/lc_jump.sv rtl/buf_writer.sv rtl/ctx_store.sv rtl/job_sched.sv \
  tests/unit/buf_writer_tb.sv tests/unit/sched_tb.sv; do
  if [ ! -f "$file" ]; then
    step "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Lint
printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*edpcch_tables_pkg.sv"\n' >"$work/lint.vlt"
step "lint"
check lint_buf_writer verilator --lint-only -Wall rtl/buf_writer.sv --top-module buf_writer
check lint_ctx_store verilator --lint-only -Wall rtl/ctx_store.sv --top-module ctx_store
check lint_job_sched verilator --lint-only -Wall "$work/lint.vlt" "$tables" rtl/lc_jump.sv rtl/job_sched.sv \
  --top-module job_sched

# Elaborate with the open synthesis front end
step "elaboration"
check slang_buf_writer yosys -q -p "read_slang rtl/buf_writer.sv --top buf_writer; proc; check -assert"
check slang_ctx_store yosys -q -p "read_slang rtl/ctx_store.sv --top ctx_store; proc; check -assert"
check slang_job_sched yosys -q -p "read_slang $tables rtl/lc_jump.sv rtl/job_sched.sv --top job_sched; proc; check -assert"

# Writer testbench
step "building the writer testbench"
check build_buf_writer verilator --binary --timing -j "$jobs" -Wno-fatal --top-module buf_writer_tb \
  -Mdir "$work/buf_writer" tests/unit/buf_writer_tb.sv rtl/buf_writer.sv
step "writer testbench"
check sim_buf_writer bench "$work/buf_writer/Vbuf_writer_tb"
grep -h "^checked" "$work/sim_buf_writer.log" || true

# Scheduler testbench
step "building the scheduler testbench"
check build_sched verilator --binary --timing -j "$jobs" -Wno-fatal --top-module sched_tb \
  -Mdir "$work/sched" "${sched_files[@]}" tests/unit/sched_tb.sv
for run in "${sched_runs[@]}"; do
  test=${run%%:*}
  seed=1
  [[ $run == *:* ]] && seed=${run#*:}
  name=${run/:/_}
  step "scheduler test $run"
  check "sim_sched_$name" bench "$work/sched/Vsched_tb" "+test=$test" "+seed=$seed"
  grep -h "^$test:" "$work/sim_sched_$name.log" | tail -n 1 || true
done

# Four-state runs, when the project's four-state simulator command is given in SIM4
if [ -n "${SIM4:-}" ]; then
  step "four-state writer testbench"
  check sim4_buf_writer bench $SIM4 rtl/buf_writer.sv tests/unit/buf_writer_tb.sv --top-module buf_writer_tb
  for run in "${sched_runs[@]}"; do
    test=${run%%:*}
    seed=1
    [[ $run == *:* ]] && seed=${run#*:}
    name=${run/:/_}
    step "four-state scheduler test $run"
    check "sim4_sched_$name" bench $SIM4 "${sched_files[@]}" tests/unit/sched_tb.sv --top-module sched_tb \
      "+test=$test" "+seed=$seed"
  done
else
  step "four-state runs not requested: SIM4 is not set"
fi

# Negative runs on broken copies of the design
step "negative run: writer that keeps an odd index at a frame start"
mkdir -p "$work/bad"
sed 's/assign skip_word *= start \& bi_q\[0\];/assign skip_word = 1'"'"'b0;/' rtl/buf_writer.sv >"$work/bad/buf_writer.sv"
if cmp -s rtl/buf_writer.sv "$work/bad/buf_writer.sv"; then
  step "negative writer edit did not apply"
  failed=$((failed + 1))
else
  verilator --binary --timing -j "$jobs" -Wno-fatal --top-module buf_writer_tb -Mdir "$work/bad/buf_writer" \
    tests/unit/buf_writer_tb.sv "$work/bad/buf_writer.sv" >"$work/bad_build_buf_writer.log" 2>&1
  negative neg_buf_writer "FAIL chip event" "$work/bad/buf_writer/Vbuf_writer_tb"
fi

step "negative run: scheduler that gives equal deadlines to the higher user"
sed 's/assign e2_take_b   = e1_has_b \& (~e1_has_a | older(e1_key_b, e1_key_a));/assign e2_take_b   = e1_has_b \& (~e1_has_a | ~older(e1_key_a, e1_key_b));/' \
  rtl/job_sched.sv >"$work/bad/job_sched.sv"
if cmp -s rtl/job_sched.sv "$work/bad/job_sched.sv"; then
  step "negative scheduler edit did not apply"
  failed=$((failed + 1))
else
  verilator --binary --timing -j "$jobs" -Wno-fatal --top-module sched_tb -Mdir "$work/bad/sched" \
    "$tables" rtl/lc_jump.sv rtl/ctx_store.sv "$work/bad/job_sched.sv" tests/unit/sched_tb.sv \
    >"$work/bad_build_sched.log" 2>&1
  negative neg_sched_edf "went to user 2 path 0, expected user 1 path 1" "$work/bad/sched/Vsched_tb" +test=edf
fi

# copy the scheduler with one exact edit, read from $old and $new, and expect the named run to fail with the message
fault() {
  local name=$1
  local test=$2
  local message=$3
  mkdir -p "$work/faults/$name"
  if ! OLD=$old NEW=$new python3 - "$work/faults/$name/job_sched.sv" >"$work/fault_${name}_edit.log" 2>&1 <<'PY'
import os
import sys
text = open("rtl/job_sched.sv").read()
assert text.count(os.environ["OLD"]) == 1, "the edit does not match the scheduler exactly once"
open(sys.argv[1], "w").write(text.replace(os.environ["OLD"], os.environ["NEW"]))
PY
  then
    step "fault edit of rtl/job_sched.sv for $name did not apply, see $work/fault_${name}_edit.log"
    failed=$((failed + 1))
  elif verilator --binary --timing -j "$jobs" -Wno-fatal --top-module sched_tb -Mdir "$work/faults/$name/sched" \
    "$tables" rtl/lc_jump.sv rtl/ctx_store.sv "$work/faults/$name/job_sched.sv" tests/unit/sched_tb.sv \
    >"$work/fault_build_$name.log" 2>&1; then
    negative "fault_sched_$name" "$message" "$work/faults/$name/sched/Vsched_tb" "+test=$test"
  else
    step "fault build for $name failed, see $work/fault_build_$name.log"
    failed=$((failed + 1))
  fi
}

# Known faults, with --faults
if [ "${1:-}" = --faults ]; then
  step "fault run: context copy refreshed in every scan round instead of at each ready event"
  old=$(cat <<'EOF'
      if (ev_live && ev_user == UW'(u)) begin
        copy_code[u] <= act_code[u];
        copy_np[u]   <= act_np[u];
EOF
)
  new=$(cat <<'EOF'
      if (!ev_live && ev_user == UW'(u)) begin
        copy_code[u] <= act_code[u];
      end
      if (ev_live && ev_user == UW'(u)) begin
        copy_np[u]   <= act_np[u];
EOF
)
  fault copy hold "wrong long-code start (code 0b0b0b, model 0a0a0a)"

  step "fault run: a commit of a user whose paths wait between subframes is applied as if no path ran"
  old=$(cat <<'EOF'
          if ((covered[u] && round_end && !(|run[u])) || closing[u]) begin
EOF
)
  new=$(cat <<'EOF'
          if ((covered[u] && round_end && &(~run[u] | at_last_slot[u])) || closing[u]) begin
EOF
)
  fault between between "user 0 applied while running, before the last slot-2 ready event of its subframe"

  step "fault run: K chosen from the frame chip at the application instead of the event's"
  old=$(cat <<'EOF'
    k1_fc       <= walk_active ? flush_fc : armed_fc[apply_user];
EOF
)
  new=$(cat <<'EOF'
    k1_fc       <= fc_last;
EOF
)
  fault startchip startchip "first latch for subframe 1 after the synchronisation, expected 0"

  step "fault run: flush at the end of the current scan round, before that round's chips are scanned"
  old=$(cat <<'EOF'
  assign flush         = drain_round & ~walk_active & (scan_count == RW'(ROUND - 1));
EOF
)
  new=$(cat <<'EOF'
  assign flush         = (drain | flush_request) & ~walk_active & (scan_count == RW'(ROUND - 1));
EOF
)
  fault flushopen flushopen "resync 1 chips after the ready chip: no latch of user 15 subframe 1 before the combiner resync"
fi

echo "run_sched: logs in $work"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
