# Step functions of the sign-off scripts, sourced by them. Each step's log
# goes to $log_dir.
passed=0
failed=0
names=()

step() {
    local name=$1
    shift
    local log=$log_dir/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -15 "$log" | sed 's/^/      /'
    fi
    grep -h '^SIGNOFF ' "$log" | tail -1 | sed 's/^/      /'
}

# For a check run on a bad input: the step passes only if the command fails
# with the check's own failure line.
fails_with() {
    local pattern=$1
    shift
    local output
    if output=$("$@" 2>&1); then
        echo "$output"
        echo "the check passed on a bad input"
        return 1
    fi
    echo "$output"
    grep -q -- "$pattern" <<< "$output"
}

# For a check whose bad input must change the result: the step passes only
# if the command succeeds and prints the expected line.
passes_with() {
    local text=$1
    shift
    local output
    output=$("$@" 2>&1) || { echo "$output"; return 1; }
    echo "$output"
    grep -qF -- "$text" <<< "$output"
}

# A check run in the background earlier, whose status was saved.
saved_result() {
  cat "$log_dir/$1_run.log"
  return "$(cat "$log_dir/$1_run.status" 2>/dev/null || echo 1)"
}

# A check started in the background earlier: its exit status and log.
wait_for() {
  local status=0
  wait "$1" || status=$?
  cat "$2"
  return $status
}

