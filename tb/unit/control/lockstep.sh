#!/usr/bin/env bash
# Register block against a reference commit
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
reference=${1:-b4dca92}
cycles=${LOCKSTEP_CYCLES:-400000}
build=$root/build/control/lockstep
mkdir -p "$build"

# take the reference copy under its own module name
echo "lockstep: register block of $reference as the reference"
if ! git -C "$root" show "$reference:rtl/register_block.sv" > "$build/reference.sv"; then
  echo "FAIL: no register block at $reference"
  echo "0 passed, 1 failed"
  exit 1
fi
sed -i 's/^module register_block /module register_block_reference /' "$build/reference.sv"
if ! grep -q "^module register_block_reference " "$build/reference.sv"; then
  echo "FAIL: reference module not renamed"
  echo "0 passed, 1 failed"
  exit 1
fi

# build and run
rtl="$root/rtl/mht_pkg.sv $root/rtl/cdc_bit_sync.sv $root/rtl/cdc_handshake_receiver.sv $root/rtl/register_block.sv"
echo "lockstep: building in verilator"
rm -rf "$build/obj"
if ! verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
     --top-module tb_register_lockstep --Mdir "$build/obj" -o tb_register_lockstep \
     $rtl "$build/reference.sv" "$here/tb_register_lockstep.sv" > "$build/build.log" 2>&1; then
  echo "FAIL: build, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "lockstep: running $cycles cycles"
status=0
"$build/obj/tb_register_lockstep" +cycles="$cycles" | tee "$build/run.log" || status=$?
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run.log" | tail -1)
[ "$status" -eq 0 ] && [ "${summary#* passed, }" = "0 failed" ]
