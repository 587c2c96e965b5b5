# Step runner shared by the CI and sign-off scripts: every step runs, each
# with its own log, and the count comes last.
passed=0
failed=0
failed_steps=""

step() {
  local name=$1
  shift
  local log=$step_logs/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

finish() {
  echo "$1:$failed_steps"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
