#!/usr/bin/env bash
# Place and route on one seed
set -euo pipefail

seed=${1:?seed}
out=build/pnr/seed${seed}
mkdir -p "$out" && rm -f "$out/routed.config" "$out/mht_top.config"

# place and route on the committed pin plan and floorplan
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json build/synth/mht_top.json \
  --lpf constraints/mht_top.lpf \
  --placer static \
  --pre-place flow/floorplan.py \
  --seed "$seed" \
  --threads 1 \
  --report "$out/report.json" \
  --write "$out/placed.json" \
  --sdf "$out/placed.sdf" \
  --textcfg "$out/routed.config" \
  --log "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1 || status=$?
echo "$status" > "$out/exit_code"
echo "pnr seed $seed: nextpnr exit code $status"
grep -E "^floorplan: (region|ERROR|[0-9]+ packed)" "$out/nextpnr.out" | sed "s/^/pnr seed $seed: /" || true

# set the VCCIO of the input-only banks, which nextpnr leaves out
if [ -f "$out/routed.config" ]; then
  python3 scripts/bank_vccio.py constraints/mht_top.lpf "$out/routed.config" "$out/mht_top.config" \
    > "$out/bank_vccio.log" 2>&1 || { cat "$out/bank_vccio.log"; echo "pnr seed $seed: bank VCCIO failed"; exit 1; }
  grep -E "^\| [0-9]" "$out/bank_vccio.log" | sed "s/^/pnr seed $seed: /"
fi
exit 0
