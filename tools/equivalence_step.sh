#!/usr/bin/env bash
# ============================================================================
# equivalence_step.sh  Final netlist against the level's placed netlist
# ============================================================================
set -euo pipefail

level=$EQ_LEVEL

# eqcheck refuses a path through a symbolic link (build is one) and inputs in
# its working folder, so it runs in the real folder with its inputs in in/.
mkdir -p "$EQ_RUN/in"
run=$(realpath "$EQ_RUN")
rm -rf "$run/in"/* "$run/job.yaml" "$run/report.json" "$run/eqcheck.log" "$run/result.txt"

for file in "$EQ_GOLDEN_NETLIST" "$EQ_NETLIST"; do
  if [ ! -f "$file" ]; then
    echo "equivalence: $file is missing"
    exit 1
  fi
done
cp "$EQ_GOLDEN_NETLIST" "$run/in/golden.v"
cp "$EQ_NETLIST" "$run/in/net.v"

# Fault run: the single-input cell that drives one output port is replaced
# by another (an inverter), and the check must then find a difference.
expected=0
if [ -n "${EQ_FAULT:-}" ]; then
  read -r fault_port fault_cell <<< "$EQ_FAULT"
  FAULT_PORT=$fault_port FAULT_CELL=$fault_cell perl -0pi -e '
    my $output = index($_, ".Y($ENV{FAULT_PORT}));");
    die "equivalence: no cell drives $ENV{FAULT_PORT}\n" if $output < 0;
    my $head = rindex($_, "\n", $output) + 1;
    $head = rindex($_, "\n", $head - 2) + 1 if substr($_, $head, $output - $head) =~ /^\s*$/;
    substr($_, $head, $output - $head) =~ s/^(\s*)\S+(\s+\S+\s*\(\.A\([^()]*\),\s*)$/$1$ENV{FAULT_CELL}$2/
      or die "equivalence: $ENV{FAULT_PORT} has no single-input driver\n";' "$run/in/net.v"
  expected=1
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# Both netlists hold the same registers under the same names, so they are
# paired one to one. The copies that the clock tree stage makes of a clock
# gate are taken as that gate.
quoted() { local word; for word in "$@"; do printf "'%s'\n" "$word"; done | paste -sd, | sed 's/,/, /g'; }
constants=$(for pair in $EQ_CONSTANTS; do echo "${pair%%=*}: ${pair#*=}"; done | paste -sd, | sed 's/,/, /g')

cat > "$run/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/net.v']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$(quoted $EQ_LIBERTY)]
registers: paired
cloned_gates: allow
clock: [$(quoted $EQ_CLOCKS)]
constants: {$constants}
threads: $EQ_THREADS
budget_wall_s: $EQ_BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

if [ "$(wc -w <<< "$EQ_CLOCKS")" -gt 1 ]; then
  echo "control_rule: off" >> "$run/job.yaml"
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
cd "$run"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -h -o 'Verdict: .*' eqcheck.log 2>/dev/null | tail -n 1 | cut -c1-160)
printf '%-16s exit %d in %d s (%s)\n' "$level" "$status" "$seconds" "${verdict:-no verdict}" | tee result.txt

# Only exit 0 is a pass; 2 (no answer) and above fail. A fault run passes
# only when the proof fails and names the faulted port. With copies of clock
# gates unpaired, a found difference ends as exit 2 (no answer) rather than 1.
if [ "$expected" -eq 0 ] && [ "$status" -ne 0 ]; then
  echo "equivalence: expected exit 0, see $run/eqcheck.log"
  exit 1
fi
if [ "$expected" -eq 1 ]; then
  if [ "$status" -eq 0 ] || ! grep -q -F "Verdict: " eqcheck.log \
     || ! grep 'Verdict: ' eqcheck.log | grep -q -F "$fault_port differs"; then
    echo "equivalence: the fault on $fault_port was not found, see $run/eqcheck.log"
    exit 1
  fi
fi
