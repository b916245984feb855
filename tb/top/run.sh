#!/usr/bin/env bash
# Top-level testbench runner
set -euo pipefail

usage() {
  cat <<'EOF'
usage: tb/top/run.sh [options] [+plusarg ...]

  --case NAME        case from tests/cases (repeat for several, or --all-cases)
  --all-cases        every case in tests/cases, scenario "case"
  --scenario NAME    case, reset_core, reset_tx, reset_capture, relock, tx_phase, bcr_error,
                     sdram_bringup, arrival, align_change, align_live, align_live_edge, align_reread,
                     orbit_live, orbit_live_early, orbit_live_cut, orbit_live_longer, restart_core,
                     restart_relock, restart_power, playback_silent, board_reset, ring_start, long
  --suite            every case, then every scenario except long
  --first-bunch N    run a copy of the case with settings.first_bunch = N
  --warm-up N        run a copy of the case with N warm-up events (0 keeps the case's)
  --repeat N         run a copy of the case with its events repeated N times
  --flip-expected    flip record bit 23 of the first case record in a copy of expected.hex
  --flip-bit N       the same with record bit N
  --icarus           short four-state run in Icarus (smoke, the first 150 us)
  --coverage         Verilator line coverage, written to build/tb_top/coverage.dat
  --netlist FILE     simulate FILE (yosys write_verilog of synth_ecp5) instead of rtl/
  --dut FILE         file list that replaces rtl/files.f (paths relative to the repository)
  --jobs N           simulations run in parallel (default 1)
EOF
}

cd "$(dirname "$0")/../.."
out=build/tb_top
mkdir -p "$out/cases" "$out/logs"

cases=()
scenarios=()
simulator=verilator
coverage=0
netlist=""
dut_list=""
first_bunch=""
warm_up=""
repeat=""
flip=0
flip_bit=23
jobs=1
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --case) cases+=("$2"); shift 2 ;;
    --all-cases) for f in tests/cases/*.json; do cases+=("$(basename "$f" .json)"); done; shift ;;
    --scenario) scenarios+=("$2"); shift 2 ;;
    --suite) suite=1; shift ;;
    --first-bunch) first_bunch=$2; shift 2 ;;
    --warm-up) warm_up=$2; shift 2 ;;
    --repeat) repeat=$2; shift 2 ;;
    --flip-expected) flip=1; shift ;;
    --flip-bit) flip=1; flip_bit=$2; shift 2 ;;
    --icarus) simulator=icarus; shift ;;
    --coverage) coverage=1; shift ;;
    --netlist) netlist=$2; shift 2 ;;
    --dut) dut_list=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    -h|--help) usage; exit 0 ;;
    *) echo "run.sh: unknown option $1" >&2; usage >&2; exit 2 ;;
  esac
done

# Build the list of runs as "case scenario first_bunch warm_up repeat changes". The
# receivers need about 130 us to lock, so the cases get 100 warm-up events
# instead of 12. The scenarios run random with 95 warm-up events and
# first_bunch 2540, so that the links start right after the first BCR and 16
# case events precede the next orbit BCR. A link that retrains needs about 90
# events again, so relock and reset_capture repeat the events four times.
# The SDRAM bring-up runs smoke once on a short and once on a long board, and
# the full-length run takes the generated case long. The restarts run random
# at ORBIT_LENGTH 1000, from first_bunch 84 so that the links again start
# right after the first BCR, and the power-ups with the case's own 12 warm-up
# events, because the links lock before the first BCR. align_live,
# align_live_edge and align_reread run the same copy of random with its events
# repeated twice. orbit_live, orbit_live_early and orbit_live_cut run random at ORBIT_LENGTH 1000 from
# first_bunch 567, so that case event 6 has bunch 951 and the machine's orbit
# of 960 starts at its column 49. orbit_live_longer runs random at
# ORBIT_LENGTH 960 from first_bunch 15, so that case event 14 has bunch 911
# and the orbit of 1000 starts at its column 49.
# playback_silent plays smoke events 2 to 4, whose playback memory takes 20
# SPI writes, and ring_start moves smoke to first_bunch 2872 so that the links
# start with the first BCR and records are sent before the SDRAM is ready.
scenario_run() {
  local r=1
  case "$1" in
    relock*|reset_capture) r=4 ;;
    arrival) r=5 ;;
    align_change|board_reset) r=4 ;;
    restart_core)
      echo "${cases[0]:-random} $1 ${first_bunch:-84} ${warm_up:-95} ${repeat:-4} orbit_length=1000"
      return ;;
    restart_relock)
      echo "${cases[0]:-random} restart_relock_80 ${first_bunch:-84} ${warm_up:-95} ${repeat:-4} orbit_length=1000"
      echo "${cases[0]:-random} restart_relock_320 ${first_bunch:-84} ${warm_up:-95} ${repeat:-4} orbit_length=1000"
      return ;;
    restart_power)
      echo "${cases[0]:-random} $1 ${first_bunch:-772} ${warm_up:-0} ${repeat:-7} orbit_length=1000"
      return ;;
    align_live|align_live_edge|align_reread)
      echo "${cases[0]:-random} $1 ${first_bunch:-84} ${warm_up:-95} ${repeat:-2} orbit_length=1000"
      return ;;
    orbit_live|orbit_live_early|orbit_live_cut)
      echo "${cases[0]:-random} $1 ${first_bunch:-567} ${warm_up:-95} ${repeat:-2} orbit_length=1000,orbit_change=6:49:960"
      return ;;
    orbit_live_longer)
      echo "${cases[0]:-random} $1 ${first_bunch:-15} ${warm_up:-95} ${repeat:-2} orbit_length=960,orbit_change=14:49:1000"
      return ;;
    playback_silent)
      echo "${cases[0]:-smoke} $1 ${first_bunch:--} ${warm_up:-0} ${repeat:-1} playback=1,events=2:5"
      return ;;
    ring_start)
      echo "${cases[0]:-smoke} $1 ${first_bunch:-2872} ${warm_up:-100} ${repeat:-1}"
      return ;;
    sdram_bringup)
      echo "${cases[0]:-smoke} sdram_bringup_500 ${first_bunch:--} ${warm_up:-100} ${repeat:-1}"
      echo "${cases[0]:-smoke} sdram_bringup_3000 ${first_bunch:--} ${warm_up:-100} ${repeat:-1}"
      return ;;
    long)
      echo "long long ${first_bunch:--} ${warm_up:-100} ${repeat:-1}"
      return ;;
  esac
  echo "${cases[0]:-random} $1 ${first_bunch:-2540} ${warm_up:-95} ${repeat:-$r}"
}
runs=()
if [ "${suite:-0}" = 1 ]; then
  for f in tests/cases/*.json; do runs+=("$(basename "$f" .json) case - ${warm_up:-100} 1"); done
  for s in reset_core reset_tx reset_capture relock relock_slipped tx_phase bcr_error sdram_bringup arrival \
           align_change align_live align_live_edge align_reread orbit_live orbit_live_early orbit_live_cut \
           orbit_live_longer restart_core restart_relock restart_power playback_silent board_reset ring_start; do
    while read -r line; do runs+=("$line"); done < <(scenario_run "$s")
  done
elif [ "$simulator" = icarus ]; then
  runs+=("${cases[0]:-smoke} ${scenarios[0]:-case} ${first_bunch:--} ${warm_up:-100} ${repeat:-1}")
else
  [ ${#scenarios[@]} -eq 0 ] && scenarios=(case)
  for s in "${scenarios[@]}"; do
    if [ "$s" = case ]; then
      [ ${#cases[@]} -eq 0 ] && cases=(smoke)
      for c in "${cases[@]}"; do runs+=("$c case ${first_bunch:--} ${warm_up:-100} ${repeat:-1}"); done
    else
      while read -r line; do runs+=("$line"); done < <(scenario_run "$s")
    fi
  done
fi

# Source lists
sources=()
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "run.sh: no netlist $netlist" >&2; exit 1; }
  mkdir -p build/netlist

  # Write a synthesis JSON out as Verilog, once per JSON
  if [[ "$netlist" == *.json ]]; then
    verilog=build/netlist/$(basename "$netlist" .json).v
    if [ ! -f "$verilog" ] || [ "$netlist" -nt "$verilog" ]; then
      echo "run.sh: writing $verilog from $netlist"
      rm -f "$verilog"
      if ! yosys -q -p "read_json $netlist; write_verilog -noattr $verilog.partial" \
           > build/netlist/write_verilog.log 2>&1 || ! mv "$verilog.partial" "$verilog"; then
        tail -20 build/netlist/write_verilog.log
        echo "run.sh: yosys could not write $verilog" >&2
        exit 1
      fi
    fi
    netlist=$verilog
  fi
  sources+=("$netlist")

  # Take the cell library from where yosys installed it
  library=/usr/local/share/yosys/ecp5/cells_sim.v
  [ -f "$library" ] || library=/usr/local/share/yosys/lattice/cells_sim_ecp5.v
  [ -f "$library" ] || { echo "run.sh: no yosys ECP5 cell library" >&2; exit 1; }
  [ -f /usr/local/share/yosys/simcells.v ] || { echo "run.sh: no yosys simcells.v" >&2; exit 1; }
  include_dirs=(-I"$(dirname "$library")")
else
  list=${dut_list:-rtl/files.f}
  [ -f "$list" ] || { echo "run.sh: no file list $list" >&2; exit 1; }
  base=$(dirname "$list")
  [ "$list" = rtl/files.f ] || base=.
  while read -r name; do
    case "$name" in ''|'#'*|'//'*) continue ;; esac
    [ -f "$base/$name" ] || { echo "run.sh: $list names $base/$name, which does not exist" >&2; exit 1; }
    sources+=("$base/$name")
  done < "$list"
  include_dirs=(-Irtl)
fi
primitives=(sim/primitives/*.sv)
for p in "${primitives[@]}"; do
  [ -f "$p" ] || { echo "run.sh: no primitive models in sim/primitives" >&2; exit 1; }
done
# For a netlist, drop the blackbox cells of the yosys library, take the
# primitive models for the cells it lacks, and refuse cells with no model
if [ -n "$netlist" ]; then
  if ! kept=$(python3 - "$netlist" "$library" build/netlist/cells_sim.v "${primitives[@]}" <<'EOF'
import pathlib, re, sys
netlist = pathlib.Path(sys.argv[1]).read_text()
library = pathlib.Path(sys.argv[2]).parent
primitives = [pathlib.Path(p) for p in sys.argv[4:]]
internal = (library.parent / "simcells.v").read_text()
pattern = re.compile(r"(\(\*\s*blackbox\s*\*\)\s*)?\bmodule\s+\\?([A-Za-z_$][\w$]*)(.*?)\bendmodule\b", re.S)
text = pathlib.Path(sys.argv[2]).read_text()
modelled = set()
def keep(match):
    if match.group(1):
        return ""
    modelled.add(match.group(2))
    return match.group(0)
# Keep one include of each file, because common_sim.vh already includes
# cells_ff.vh and cells_io.vh and Icarus refuses the second definitions
nested = set()
for name in re.findall(r'^\s*`include\s+"([^"]+)"', text, re.M):
    if (library / name).exists():
        nested.update(re.findall(r'`include\s+"([^"]+)"', (library / name).read_text()))
text = re.sub(r'^\s*`include\s+"([^"]+)"\s*$', lambda m: "" if m.group(1) in nested else m.group(0), text, flags=re.M)
text = pattern.sub(keep, text)
# Take TRELLIS_IO from the primitive models, because the library's tristate
# model is not accepted by Verilator at the top of a netlist
common = (library / "common_sim.vh").read_text()
common = re.sub(r"\bmodule\s+TRELLIS_IO\b.*?\bendmodule\b", "", common, flags=re.S)
text = re.sub(r'^\s*`include\s+"common_sim.vh"\s*$', lambda m: common, text, flags=re.M)
text = re.sub(r"\bmodule\s+TRELLIS_IO\b.*?\bendmodule\b", "", text, flags=re.S)
pathlib.Path(sys.argv[3]).write_text(text)
for path in library.glob("*.vh"):
    modelled.update(m.group(2) for m in pattern.finditer(path.read_text()) if not m.group(1))
modelled.update(re.findall(r"^\s*module\s+\\([\w$]+)", internal, re.M))
preferred = {"TRELLIS_IO"}
for path in primitives:
    if path.stem not in modelled or path.stem in preferred:
        modelled.add(path.stem)
        print(path)
defined = set(re.findall(r"^\s*module\s+\\?([\w$]+)", netlist, re.M))
used = set(re.findall(r"^\s+\\?([A-Z$][\w$]*)\s+(?:#\(|[\\\w$.\[\]]+\s*\()", netlist, re.M))
missing = sorted(used - modelled - defined)
if missing:
    print("run.sh: the netlist uses cells with no simulation model: " + " ".join(missing), file=sys.stderr)
    sys.exit(1)
EOF
  ); then
    exit 1
  fi
  read -r -a primitives <<< "$(echo $kept)"
  sources+=(build/netlist/cells_sim.v /usr/local/share/yosys/simcells.v)
fi
[ -f sim/sdram/sdram_model.sv ] || { echo "run.sh: no SDRAM model sim/sdram/sdram_model.sv" >&2; exit 1; }
bench=(tb/top/spi_host.sv tb/top/link_source.sv tb/top/output_monitor.sv sim/sdram/sdram_model.sv
       "${primitives[@]}")
[ "$simulator" = verilator ] && bench+=(tb/top/divider_knob.sv)
bench+=(tb/top/tb_top.sv)

# Build once per set of sources and options
variant=$simulator
[ "$coverage" = 1 ] && variant=$variant-coverage
[ -n "$netlist" ] && variant=$variant-netlist
[ -n "$dut_list" ] && variant=$variant-$(basename "$dut_list" .f)
build=$out/$variant
[ -n "$netlist" ] && build=build/netlist/$variant
mkdir -p "$build"
printf '`timescale 1ps/1ps\n' > "$build/timescale.sv"
stamp=$(cat "${sources[@]}" "${bench[@]}" tb/top/main.cpp "$0" | sha256sum | cut -d' ' -f1)

# Let one run.sh at a time build
exec 9> "$build/lock"
flock 9

if [ "$simulator" = verilator ]; then
  binary=$build/obj/Vtb_top
  if [ -x "$binary" ] && [ "$(cat "$build/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "run.sh: reusing $binary"
  else
    echo "run.sh: building $binary"
    flags=(--cc --exe --build --timing -j 2 --top-module tb_top --timescale 1ps/1ps -Mdir "$build/obj"
           -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-INITIALDLY -Wno-ZERODLY -CFLAGS -DVL_USER_FINISH
           "${include_dirs[@]}")
    [ "$coverage" = 1 ] && flags+=(--coverage-line)
    # Compile a netlist at -O1 on four jobs to keep its C++ build short
    if [ -n "$netlist" ]; then
      for i in "${!flags[@]}"; do [ "${flags[$i]}" = -j ] && flags[$((i + 1))]=4; done
      flags+=(--x-assign fast -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1)
    fi
    if ! verilator "${flags[@]}" "${sources[@]}" "${bench[@]}" tb/top/main.cpp > "$build/build.log" 2>&1; then
      tail -40 "$build/build.log"
      echo "run.sh: Verilator build failed, see $build/build.log" >&2
      exit 1
    fi
    echo "$stamp" > "$build/stamp"
  fi
else
  binary=$build/tb_top.vvp
  if [ -f "$binary" ] && [ "$(cat "$build/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "run.sh: reusing $binary"
  else
    echo "run.sh: building $binary"
    if ! iverilog -g2012 -o "$binary" -s tb_top "${include_dirs[@]}" "$build/timescale.sv" "${sources[@]}" \
         "${bench[@]}" > "$build/build.log" 2>&1; then
      tail -40 "$build/build.log"
      echo "run.sh: Icarus build failed, see $build/build.log" >&2
      exit 1
    fi
    echo "$stamp" > "$build/stamp"
  fi
fi
flock -u 9

# Write the model's files for one run and print their directory. The changes
# are comma-separated settings (key=value), events=A:B keeps case events
# A to B - 1, and orbit_change=E:C:L starts an orbit of L BC at column C of
# case event E.
prepare_case() {
  local name=$1 bunch=$2 warm_up=$3 repeat=$4 changes=${5:--} json=tests/cases/$1.json dir variant=$1
  exec 8> "$out/cases.lock"
  flock 8

  # The full-length case is drawn by the generator at run time, not kept in tests/cases
  if [ "$name" = long ]; then
    json=$out/generated/long.json
    mkdir -p "$out/generated"
    if [ ! -f "$json" ] || [ tests/cases/generate.py -nt "$json" ]; then
      python3 tests/cases/generate.py --long "$json" >&2 || { echo "run.sh: the generator failed" >&2; return 1; }
    fi
  fi
  [ -f "$json" ] || { echo "run.sh: no case $json" >&2; return 1; }
  [ "$bunch" != - ] && variant=${variant}_bunch$bunch
  [ "$warm_up" != 0 ] && variant=${variant}_warm$warm_up
  [ "$repeat" != 1 ] && variant=${variant}_repeat$repeat
  [ "$changes" != - ] && variant=${variant}_$(echo "$changes" | tr ',:' '_-' | tr -d '=')
  dir=$out/cases/$variant
  mkdir -p "$dir"
  if [ "$variant" != "$name" ]; then
    python3 - "$json" "$dir/case.json" "$bunch" "$warm_up" "$variant" "$repeat" "$changes" <<'EOF' || { echo "run.sh: cannot write the case copy $dir/case.json" >&2; return 1; }
import json, sys
case = json.load(open(sys.argv[1]))
settings = case.setdefault("settings", {})
if sys.argv[3] != "-":
    settings["first_bunch"] = int(sys.argv[3])
if sys.argv[4] != "0":
    settings["warm_up"] = int(sys.argv[4])
case["name"] = sys.argv[5]
for change in sys.argv[7].split(",") if sys.argv[7] != "-" else []:
    key, _, value = change.partition("=")
    if key == "events":
        first, _, last = value.partition(":")
        case["events"] = case["events"][int(first):int(last)]
    elif key in ("orbit_length", "playback"):
        settings[key] = int(value)
    elif key == "orbit_change":
        event, column, length = (int(part) for part in value.split(":"))
        settings[key] = dict(event=event, column=column, length=length)
    else:
        sys.exit(f"run.sh: unknown case change {change}")
case["events"] = case["events"] * int(sys.argv[6])
json.dump(case, open(sys.argv[2], "w"), indent=1)
EOF
    json=$dir/case.json
  fi
  PYTHONPATH=model python3 -m mhtmodel.stimulus "$json" "$dir" > "$dir.model.log" 2>&1 || {
    cat "$dir.model.log" >&2
    echo "run.sh: the model failed on $json" >&2
    return 1
  }
  if [ "$flip" = 1 ]; then
    mkdir -p "$dir-flipped"
    cp "$dir"/* "$dir-flipped/"
    python3 - "$dir-flipped/expected.hex" "$flip_bit" <<'EOF'
import sys
path, bit = sys.argv[1], int(sys.argv[2])
if not 0 <= bit < 432:
    sys.exit(f"run.sh: record bit {bit} is outside the 432 bits")
lines = open(path).read().splitlines()
for n, line in enumerate(lines):
    bunch, index, record = line.split()
    if index != "-1":
        value = int(record, 16) ^ (1 << bit)
        lines[n] = f"{bunch} {index} {value:0108x}"
        print(f"flipped record bit {bit} of event {index} (bunch {bunch})", file=sys.stderr)
        break
open(path, "w").write("\n".join(lines) + "\n")
EOF
    dir=$dir-flipped
  fi
  echo "$dir"
}

# Run one simulation and judge it from its exit code and summary line
run_one() {
  local name=$1 scenario=$2 bunch=$3 warm_up=$4 repeat=$5 changes=${6:--} dir log args status summary started
  dir=$(prepare_case "$name" "$bunch" "$warm_up" "$repeat" "$changes") || return 1
  args=(+case_dir="$dir")
  case "$scenario" in
    relock_slipped) args+=(+scenario=relock +divider_slip=1) ;;
    sdram_bringup_500) args+=(+scenario=sdram_bringup +board_delay_ps=500 +default_capture=fail) ;;
    sdram_bringup_3000) args+=(+scenario=sdram_bringup +board_delay_ps=3000 +default_capture=pass) ;;
    arrival) args+=(+scenario=arrival +align_delay=20) ;;
    align_live_edge) args+=(+scenario=align_live +back_column=61 +forward_column=24) ;;
    orbit_live_early) args+=(+scenario=orbit_live +orbit_launch=-10) ;;
    orbit_live_cut) args+=(+scenario=orbit_live +orbit_launch=-22) ;;
    orbit_live_longer) args+=(+scenario=orbit_live +align_delay=48 +orbit_launch=0) ;;
    playback_silent) args+=(+scenario=playback_silent +playback_sparse) ;;
    restart_core) args+=(+scenario=restart_core +restart_holds=168,1200,400 +restart_phases=40,100,500) ;;
    restart_relock_80) args+=(+scenario=restart_relock +restart_losses=80 +restart_phases=980) ;;
    restart_relock_320) args+=(+scenario=restart_relock +restart_losses=320 +restart_phases=0) ;;
    restart_power) args+=(+scenario=restart_power +restart_phases=0,20) ;;
    *) args+=(+scenario="$scenario") ;;
  esac
  [ "$simulator" = icarus ] && args+=(+xcheck +quick +stop_us=150)
  log=$out/logs/$(basename "$dir")-$scenario-$variant
  [ ${#plusargs[@]} -gt 0 ] && log=$log-$(echo "${plusargs[*]}" | sha1sum | cut -c1-6)
  log=$log.log
  mkdir -p "$out/logs"
  echo "run.sh: $name ($scenario) -> $log"
  started=$SECONDS
  status=0
  if [ "$simulator" = verilator ]; then
    local coverage_args=()
    [ "$coverage" = 1 ] && coverage_args=(+verilator+coverage+file+"$out/coverage-$(basename "$dir")-$scenario.dat")
    "$binary" "${plusargs[@]}" "${args[@]}" "${coverage_args[@]}" > "$log" 2>&1 || status=$?
  else
    vvp -n "$binary" "${plusargs[@]}" "${args[@]}" > "$log" 2>&1 || status=$?
  fi
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
  if [ "$status" -ne 0 ] || [ -z "$summary" ] || ! [[ "$summary" =~ \ 0\ failed$ ]]; then
    grep -E 'FAIL|Error|error|FATAL|Fatal' "$log" | head -20 || true
    echo "run.sh: FAILED $name ($scenario): ${summary:-no summary line}, exit code $status, $((SECONDS - started)) s"
    return 1
  fi
  echo "run.sh: passed $name ($scenario): $summary, $((SECONDS - started)) s"
}

[ "$coverage" = 1 ] && rm -f "$out"/coverage-*.dat "$out/coverage.dat"
failures=0
# Each parallel run writes its exit code to a file. Polling with jobs lets bash forget a finished
# job, and wait on its pid then fails although the run passed. A missing file is a failure.
statuses=$(mktemp -d "$out/status.XXXXXX")
index=0
for run in "${runs[@]}"; do
  set -- $run
  index=$((index + 1))
  if [ "$jobs" -gt 1 ]; then
    ( status=0; run_one "$1" "$2" "$3" "$4" "$5" "${6:--}" || status=$?; echo "$status" > "$statuses/$index" ) &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
  else
    run_one "$1" "$2" "$3" "$4" "$5" "${6:--}" || failures=$((failures + 1))
  fi
done
wait
if [ "$jobs" -gt 1 ]; then
  for number in $(seq "$index"); do
    if [ "$(cat "$statuses/$number" 2>/dev/null)" != 0 ]; then
      failures=$((failures + 1))
    fi
  done
fi
rm -rf "$statuses"

# Merge the coverage of this invocation's runs
if [ "$coverage" = 1 ]; then
  if ls "$out"/coverage-*.dat > /dev/null 2>&1 &&
     verilator_coverage --write "$out/coverage.dat" "$out"/coverage-*.dat > /dev/null; then
    echo "run.sh: line coverage in $out/coverage.dat"
  else
    echo "run.sh: no coverage data was written" >&2
    failures=$((failures + 1))
  fi
fi

echo "run.sh: ${#runs[@]} runs, $failures failed"
[ "$failures" -eq 0 ]
