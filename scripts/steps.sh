passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== ${name}"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

summary() {
  for name in "${failures[@]}"; do
    echo "failed: ${name}"
  done
  echo "${passed} passed, ${failed} failed"
  [ "${failed}" -eq 0 ]
}
