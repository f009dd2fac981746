#!/usr/bin/env bash
# Continuous integration checks of weaver_tldl. Every step runs, and the script fails if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
rm -rf "$OUT"
mkdir -p "$OUT"

passed=()
failed=()

# step NAME COMMAND...: runs the command with its output in build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed+=("$name")
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $OUT/$name.log:"
    tail -n 25 "$OUT/$name.log" | sed 's/^/   | /'
  fi
}

# signoff_step NAME ARGS...: a sign-off run as a step, judged by its last line
signoff_step() {
  local name=$1
  shift
  step "$name" signoff_verdict "$OUT/$name" "$@"
}

signoff_verdict() {
  local out=$1
  shift
  signoff run signoff/weaver_tldl.toml "$@" --out "$out" | tee "$out.txt"
  [ "${PIPESTATUS[0]}" -eq 0 ] && tail -n 1 "$out.txt" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL) "
}

release_unchanged() {
  make gds && sha256sum --check runs/weaver_tldl.sha256
}

for tool in signoff python3 make sha256sum; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    failed+=("tool-$tool")
  fi
done

# Models and scripts
step pytest python3 -m pytest -q tests

# Four-state reset check on the RTL
step reset_x make reset_x

# Function: lock, design, testbench and mutants on the RTL
signoff_step signoff_function --only lock,design,bench,mutants,coverage

# Short testbench runs on one more seed, and the reset test from two random starts
step sim_seeds make sim SIM_TOOLS=verilator SIM_SEEDS="3"
step sim_random_start make sim-random-start SIM_RANDOM_SEEDS="1 2"

# Crossings with synchronizer delay injected, and the same with a binary pointer, which must fail
step sim_inject make sim-inject INJECT_SEEDS="1 2 3"
step sim_inject_binary make sim-inject-binary INJECT_SEEDS="1 2 3"

# Layout at full size through detailed routing and the routed ECO
step flow make ci_flow

# The released layout is the file of release 1.5's record (runs/weaver_tldl.sha256): the
# speed grade's parameters change nothing in it
step release_unchanged release_unchanged

# The speed grade's sign-off configuration reads, with its locked limits (its layout is not built here)
step grade_config signoff validate signoff/weaver_tldl_1500.toml

# The bumps' feed points in the sign-off configuration belong to this layout
step check_bumps make check_bumps

# Equivalence of the routed netlist with the RTL, scan held off
step equiv_layout make equiv_layout EQUIV_NETLIST=build/pnr/final.v

# Constraints and taps on the placed design
signoff_step signoff_early --early build/pnr/place.def

# The routed design: legal placement and macros, connected supplies, routing and router DRC,
# slack and electrical rules, failing on any miss that signoff/pending doesn't list. The
# constraints are judged by the early run above; on the routed design their audit and the tree
# check take 25 minutes and are left to the whole run.
signoff_step signoff_layout --only placement,macros,grid,routing,parasitics,corners,slack,electrical

# Floorplan and scan targets on the placed design
step check_floorplan make check_floorplan

# Scan shift through every chain of the routed netlist
step scan_shift make scan_shift NETLIST=build/pnr/final.v

echo
echo "passed: ${passed[*]:-none}"
echo "failed: ${failed[*]:-none}"
echo "$(echo "${passed[@]}" | wc -w) passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
