# Case runner of the catches tests
# The test that sources this file sets scratch and defines run_case, which takes a case's name
# and its own arguments and runs the check on them.
failed=0
passed=0

# Run a case and expect a verdict and every given line of its output
expect() {
  local name=$1 verdict=$2
  shift 2
  local lines=()
  while [[ $1 != -- ]]; do
    lines+=("$1")
    shift
  done
  shift
  echo "case $name: expecting $verdict"
  run_case "$name" "$@" > "$scratch/$name.log" 2>&1
  local status=$?
  if [[ $verdict == pass && $status -ne 0 ]] || [[ $verdict == fail && $status -eq 0 ]]; then
    echo "  wrong verdict, exit $status"
    tail -5 "$scratch/$name.log"
    failed=$((failed + 1))
    return
  fi
  for line in "${lines[@]}"; do
    if ! grep -q -- "$line" "$scratch/$name.log"; then
      echo "  missing line: $line"
      failed=$((failed + 1))
      return
    fi
    echo "  $(grep -m1 -- "$line" "$scratch/$name.log")"
  done
  passed=$((passed + 1))
}

# Print the counts, and fail if any case went wrong
finish_cases() {
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 ]]
}
