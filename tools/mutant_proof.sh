#!/bin/bash
# Mutants proved equal to the RTL after reset, or shown different. Each case applies its
# substitution to one module, synthesizes the result and compares the netlist with the
# unchanged module from the end of a one-cycle reset onwards.
set -u
cases=$1
out=$2
libs=$3
threads=${4:-4}

rm -rf "$out"
mkdir -p "$out"
status=0
count=0

while read -r name source top reset expected substitution; do
  case "$name" in ''|'#'*) continue ;; esac
  count=$((count + 1))
  dir=$out/$name
  mkdir -p "$dir/in/golden" "$dir/in/net"
  cp "$source" "$dir/golden.sv"
  sed "$substitution" "$source" > "$dir/mutant.sv"
  if cmp -s "$dir/golden.sv" "$dir/mutant.sv"; then
    echo "mutant-proof: FAIL $name, the substitution changes nothing in $source"
    status=1
    continue
  fi

  lib_args=()
  for lib in $libs; do
    lib_args+=(--lib "$lib")
  done
  if ! gatesyn ref --top "$top" -o "$dir/in/golden/ref.v" "$dir/golden.sv" > "$dir/ref.log" 2>&1; then
    echo "mutant-proof: FAIL $name, no reference (log $dir/ref.log)"
    status=1
    continue
  fi
  if ! gatesyn --top "$top" "${lib_args[@]}" --threads "$threads" --same-polarity \
      -o "$dir/in/net/mutant.v" "$dir/mutant.sv" > "$dir/synth.log" 2>&1; then
    echo "mutant-proof: FAIL $name, synthesis of the mutant stopped (log $dir/synth.log)"
    status=1
    continue
  fi
  if ! grep -q 'PROOF-001.*proved' "$dir/synth.log"; then
    echo "mutant-proof: FAIL $name, synthesis did not prove its netlist equal to the mutant"
    status=1
    continue
  fi

  reset_name=${reset%=*}
  reset_value=${reset#*=}
  {
    echo "input_paths:"
    echo "  - ['in/golden/ref.v', 'in/golden/ref.v.boxes']"
    echo "  - ['in/net/mutant.v', 'in/golden/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " $libs | sed 's/, $//')"
    echo "mode: reset"
    echo "reset: {$reset_name: $reset_value}"
    echo "reset_cycles: 1"
    echo "coarse_cells: true"
    echo "golden_x: free"
    echo "clock: ['clk']"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "budget_wall_s: 600"
  } > "$dir/job.yaml"

  verdict=0
  (cd "$(realpath "$dir")" && eqcheck --config job.yaml > run.log 2>&1) || verdict=$?
  line=$(grep -o 'Verdict: .*' "$dir/run.log" | tail -n 1 | cut -c1-100)
  case "$expected:$verdict" in
    equivalent:0|different:1)
      echo "mutant-proof: PASS $name, $expected (${line:-no verdict line})" ;;
    *)
      echo "mutant-proof: FAIL $name, expected $expected, exit $verdict (${line:-no verdict line})"
      status=1 ;;
  esac
done < "$cases"

if [ "$count" -eq 0 ]; then
  echo "mutant-proof: FAIL, no case in $cases"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "mutant-proof: FAIL"
  exit 1
fi
echo "mutant-proof: PASS, $count cases"
