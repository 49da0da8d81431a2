# Sourced by the assertion checks. build_copy NAME FAULT copies $source/rtl into $work/NAME, applies the
# fault patch if one is named, and builds the bench there with the open simulator.
build_copy() {
  local name=$1 fault=$2
  local copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$source/rtl" "$copy/rtl"
  if [ -n "$fault" ] && ! patch -p1 -d "$copy" --fuzz=0 --quiet < "$fault" > "$copy/patch.log" 2>&1; then
    echo "$name: the fault does not apply, see $copy/patch.log"
    return 1
  fi
  local sources=("$copy/rtl/pnc_pkg.sv")
  sources+=($(ls "$copy"/rtl/*.sv | grep -v '/pnc_pkg\.sv$'))
  sources+=("$source/tb/pnc_fault_pkg.sv" "$source"/tb/models/*.sv "$source/tb/pnc_tb.sv")
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -I"$source/tb" --top-module pnc_tb -Mdir "$copy/obj" \
      "${sources[@]}" > "$copy/build.log" 2>&1; then
    echo "$name: the bench does not build, see $copy/build.log"
    return 1
  fi
}

# clean_run LABEL LOG STATUS passes when the run exited 0, ended on BENCH PASS and fired no check.
clean_run() {
  local label=$1 log=$2 status=$3
  if [ ! -s "$log" ]; then
    echo "$label: no log"
    return 1
  fi
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$(cat "$status")" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|Assertion failed' "$log"; then
    echo "$label: fails, see $log"
    grep -m 3 'Error\|BENCH FAIL' "$log"
    return 1
  fi
  echo "$label: passes"
}
