#!/usr/bin/env bash
# ============================================================================
# equivalence.sh       Netlist of one level against its RTL
# ============================================================================
set -euo pipefail

level=$EQ_LEVEL
netlist=$EQ_NETLIST
stages=$EQ_STAGES

# eqcheck refuses a path through a symbolic link (build is one) and inputs in
# its working folder, so it runs in the real folder with its inputs in in/.
mkdir -p "$EQ_RUN/in"
run=$(realpath "$EQ_RUN")
rm -rf "$run/in"/* "$run/job.yaml" "$run/report.json" "$run/eqcheck.log" "$run/result.txt"

for file in "$netlist" "$stages/hints.lec"; do
  if [ ! -f "$file" ]; then
    echo "equivalence: $file is missing (the stages come with synthesis)"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
reference_options=()
for lib in $EQ_LIBERTY; do reference_options+=(--lib "$lib"); done
for box in $EQ_BOXES; do reference_options+=(--blackbox "$box"); done
for port in $EQ_REMOVED_PORTS; do reference_options+=(--remove-port "$port"); done

gatesyn ref --top "$level" "${reference_options[@]}" \
  --findings "$run/in/ref.findings" -o "$run/in/ref.v" $EQ_SOURCES

# ----------------------------------------------------------------------------
# Netlist copy and hints
# ----------------------------------------------------------------------------
# A port taken off the reference becomes a plain wire in the copy, so that
# its driver stays and only the port is gone.
EQ_REMOVED_PORTS=$EQ_REMOVED_PORTS perl -0pe '
  for my $port (split " ", $ENV{EQ_REMOVED_PORTS}) {
    s{^(\s*)output(\s+\[\d+:\d+\])?\s+\Q$port\E\s*;}{$1wire$2 $port;}m or next;
    s{(\bmodule\s+\S+\s*\()(.*?)(\);)}{
      my ($open, $list, $close) = ($1, $2, $3);
      $list =~ s/\s*,\s*\Q$port\E\s*$//s or $list =~ s/\b\Q$port\E\s*,\s*//s;
      "$open$list$close"
    }se;
  }' "$netlist" > "$run/in/net.v"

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

cp -rl "$stages" "$run/in/stages" 2>/dev/null || cp -r "$stages" "$run/in/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
quoted() { local word; for word in "$@"; do printf "'%s'\n" "$word"; done | paste -sd, | sed 's/,/, /g'; }
constants=$(for pair in $EQ_CONSTANTS; do echo "${pair%%=*}: ${pair#*=}"; done | paste -sd, | sed 's/,/, /g')

cat > "$run/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$(quoted $EQ_LIBERTY)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted $EQ_CLOCKS)]
constants: {$constants}
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: $EQ_BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# The control rule can't be kept with several clocks. Glitches and clock
# crossings then go unchecked by this proof.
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
# only when the difference is found (exit 1).
if [ "$status" -ne "$expected" ]; then
  echo "equivalence: expected exit $expected, see $run/eqcheck.log"
  exit 1
fi
