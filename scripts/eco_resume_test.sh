#!/usr/bin/env bash
# Repair stage rounds: a stopped stage starts again at its first round without a mark
# Usage: scripts/eco_resume_test.sh [round rules]   (default flow/common/eco.mk)
# Runs the stage's rules on a stand-in level (tests/cases/eco_resume) whose
# flow sessions only log their names, and fails unless:
#   1. a stage stopped in round r3 leaves marks for r1 and r2 and fails;
#   2. the next start runs only rounds r3 and r4 and passes;
#   3. with r2's mark taken away, a start runs r2, r3 and r4 again;
#   4. with the stage's settings changed, a start runs all four rounds.
set -euo pipefail
cd "$(dirname "$0")/.."
rules=${1:-flow/common/eco.mk}
case_dir=$PWD/tests/cases/eco_resume
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

stage() {  # $1 settings text, $2 stop point or empty; prints the sessions run
  rm -f "$work/sessions.txt"
  if make --no-print-directory -f "$case_dir/Makefile" -I "$PWD" ECO_RULES="$rules" CASE_DIR="$case_dir" \
      CASE_WORK="$work" ECO_SETTING="$1" STOP_AT="$2" stand-eco > "$work/make.log" 2>&1; then
    echo "passed"
  else
    echo "failed"
  fi
  # the rounds whose parasitics session ran, in order
  sed -n 's/^5_4_eco_parasitics_//p' "$work/sessions.txt" 2>/dev/null | tr '\n' ' '
  echo
}

expect() {  # $1 case, $2 expected verdict and rounds, $3 observed
  if [ "$2" = "$3" ]; then
    echo "PASS eco-resume $1: $(echo "$3" | tr '\n' ' ')"
  else
    echo "FAIL eco-resume $1: expected '$(echo "$2" | tr '\n' ' ')', got '$(echo "$3" | tr '\n' ' ')'"
    failures=$((failures + 1))
  fi
}

expect "stop in r3" "$(printf 'failed\nr1 r2 r3 ')" "$(stage one 5_4_eco_r3)"
marks=$( (cd "$work/stamps" && ls eco_r* 2>/dev/null || true) | sed "s/\..*//" | tr "\n" " ")
expect "marks after the stop" "eco_r1 eco_r2 " "$marks"
expect "start again" "$(printf 'passed\nr3 r4 ')" "$(stage one '')"
rm -f "$work"/stamps/eco_r2.* "$work"/stamps/eco.*
expect "r2 mark taken away" "$(printf 'passed\nr2 r3 r4 ')" "$(stage one '')"
expect "settings changed" "$(printf 'passed\nr1 r2 r3 r4 ')" "$(stage two '')"

if [ "$failures" -ne 0 ]; then
  echo "FAIL eco-resume: $failures of 5 cases failed with $rules"
  exit 1
fi
echo "PASS eco-resume: 5 of 5 cases with $rules"
