#!/usr/bin/env bash
# Out-of-context timing of one unit
set -u

unit=${1:?unit}
seeds=${OOC_SEEDS:-1 2}
out=build/ooc/$unit
mkdir -p "$out"

# look up the unit
line=$(grep "^$unit," flow/ooc/units.csv) || { echo "ooc $unit: not in flow/ooc/units.csv"; exit 1; }
IFS=, read -r _ top parameters sources cells clocks regions <<< "$line"

# read every RTL file so that the unit picks up whatever it instantiates
rtl=$(sed 's|^|rtl/|' rtl/files.f | tr '\n' ' ')
overrides=""
for parameter in $parameters; do
  overrides="$overrides -G $parameter"
done

# keep the ECP5 cells as black boxes, unless the unit brings fabric stand-ins
library=""
if [ "$cells" = blackbox ]; then
  library="--empty-blackboxes $(yosys-config --datdir)/lattice/cells_bb_ecp5.v"
fi

# synthesize the unit alone
echo "ooc $unit: synthesis of $top"
if ! python3 scripts/stage.py "ooc-$unit-synth" --inputs $rtl $sources rtl/mem/*.hex \
     --outputs "$out/$unit.json" -- \
     yosys -q -l "$out/synth.log" -p "read_slang $library $rtl $sources --top $top $overrides
       hierarchy -check -top $top
       synth_ecp5 -nowidelut -top $top -json $out/$unit.json
       tee -q -o $out/utilization.txt stat"; then
  echo "ooc $unit: synthesis failed, see $out/synth.log"
  rm -rf "$out"/seed*
  exit 1
fi
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$" "$out/utilization.txt"

# constrain each clock of the unit
: > "$out/clocks.py"
for clock in $clocks; do
  echo "ctx.addClock(\"${clock%=*}\", ${clock#*=})" >> "$out/clocks.py"
done

# take the unit's regions from the full device's floorplan
# The lanes block holds 80 of the 81 multipliers, and the full device fixes them on the sites
# beside each engine's lanes. Left free, the placer spreads them and the lanes' logic over the
# die, so the block would be timed on a placement that the device never has.
pre_place=""
if [ -n "$regions" ]; then
  head -2 flow/floorplan.csv > "$out/floorplan.csv"
  for region in $regions; do
    grep "^${region//\*/[^,]*}," flow/floorplan.csv >> "$out/floorplan.csv" || true
  done
  if [ "$(wc -l < "$out/floorplan.csv")" -le 2 ]; then
    echo "ooc $unit: no floorplan region matches $regions"
    exit 1
  fi
  pre_place="--pre-place flow/floorplan.py"
fi

# place and route every seed side by side
# nextpnr exits with 1 when a clock misses, so the stage succeeds once the report exists
# and the exit code is kept for the summary.
for seed in $seeds; do
  run=$out/seed$seed
  mkdir -p "$run"
  echo "ooc $unit: place and route, seed $seed"
  python3 scripts/stage.py "ooc-$unit-seed$seed" --inputs "$out/$unit.json" "$out/clocks.py" \
    $([ -n "$pre_place" ] && echo "$out/floorplan.csv flow/floorplan.py scripts/floorplan.py") \
    --outputs "$run/report.json" "$run/exit_code" -- \
    bash -c "rm -f $run/report.json $run/exit_code
      FLOORPLAN=$out/floorplan.csv FLOORPLAN_NETLIST=$out/$unit.json \
      nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --threads 1 \
        --seed $seed --json $out/$unit.json --pre-pack $out/clocks.py $pre_place \
        --report $run/report.json --log $run/nextpnr.log > /dev/null 2>&1
      echo \$? > $run/exit_code
      test -s $run/report.json" &
done
wait
for seed in $seeds; do
  echo "ooc $unit seed $seed: nextpnr exit code $(cat "$out/seed$seed/exit_code" 2>/dev/null || echo none)"
done
exit 0
