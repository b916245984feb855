#!/usr/bin/env bash
# Planted faults that the top-level checks must catch
set -u
cd "$(dirname "$0")/../.."
work=build/tb_top/plant
passed=0
failed=0

# Plant one fault in a copy of the RTL and run the testbench on it with the given options. The
# run must end with a summary that counts a failed check, so a build failure is not a catch.
plant() {
  local name=$1 file=$2 original=$3 planted=$4 summary
  shift 4

  # plant only the faults named in TB_TOP_PLANTS, when it is set
  if [ -n "${TB_TOP_PLANTS:-}" ] && [[ " $TB_TOP_PLANTS " != *" $name "* ]]; then
    return
  fi

  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/rtl"
  if ! python3 - "$work/$name/rtl/$file" "$original" "$planted" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"fault not planted: the text occurs {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, new))
PY
  then
    echo "FAIL: $name could not be planted"
    failed=$((failed + 1))
    return
  fi
  sed "s#^\([A-Za-z0-9_]*\.sv\)\$#$work/$name/rtl/\1#" rtl/files.f > "$work/$name/$name.f"

  echo "== $name: run.sh $*"
  bash tb/top/run.sh --dut "$work/$name/$name.f" "$@" > "$work/$name/check.log" 2>&1
  summary=$(grep -E '^run.sh: FAILED .*: [0-9]+ passed, [1-9][0-9]* failed, exit code' "$work/$name/check.log" | head -1)
  if [ -n "$summary" ]; then
    grep -E ' FAIL ' "$work/$name/check.log" | head -3
    echo "caught: $summary"
    passed=$((passed + 1))
  else
    tail -5 "$work/$name/check.log"
    echo "FAIL: $name was not caught by a check, see $work/$name/check.log"
    failed=$((failed + 1))
  fi
}

# the abort of release 1.1, one cycle after the BCR sample
plant abort_one_cycle record_builder.sv \
  "if (rst_core || abort || (pass == 2'd0 && event_info.valid && event_info.complete)) begin" \
  "if (rst_core || bcr_error || (pass == 2'd0 && event_info.valid && event_info.complete)) begin" \
  --scenario bcr_error

# the local decode of release 1.1, which passes VERSION to the core
plant local_decode_four spi_slave.sv \
  "assign launch_local   = launch_address < 24'd16;" "assign launch_local   = launch_address < 24'd4;" \
  --case smoke

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
