#!/usr/bin/env bash
# Link receiver unit test in Verilator and Icarus

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/link_rx"
here="$root/tb/unit/link_rx"
mkdir -p "$out"
cd "$root" || exit 1

rtl=(rtl/mht_pkg.sv rtl/cdc_bit_sync.sv rtl/cdc_handshake_sender.sv rtl/cdc_handshake_receiver.sv
     rtl/link_phase.sv rtl/link_frame.sv rtl/link_buffer.sv rtl/link_arrival.sv rtl/link_rx.sv)
primitives=(sim/primitives/DELAYF.sv sim/primitives/IDDRX1F.sv)
simulators=(verilator icarus)
rtl_override=""
reference=""
defines=()

# Options: --only verilator|icarus, --rtl-dir DIR (a modified copy of the link files),
# --lockstep COMMIT (compare every cycle with the link files of COMMIT)
while [ $# -gt 0 ]; do
    case $1 in
        --only) simulators=("$2"); shift 2 ;;
        --rtl-dir) rtl_override=$2; shift 2 ;;
        --lockstep) reference=$2; shift 2 ;;
        *) echo "run.sh: unknown option $1"; exit 2 ;;
    esac
done
if [ -n "$rtl_override" ]; then
    for i in "${!rtl[@]}"; do
        name=$(basename "${rtl[$i]}")
        if [ -f "$rtl_override/$name" ]; then rtl[$i]="$rtl_override/$name"; fi
    done
fi

passed=0
failed=0

# take the reference receiver under its own module names
if [ -n "$reference" ]; then
    out="$out/lockstep"
    mkdir -p "$out"
    echo "link_rx: reference receiver from $reference"
    for name in link_phase link_frame link_buffer link_arrival link_rx; do
        if ! git show "$reference:rtl/$name.sv" > "$out/${name}_reference.sv"; then
            echo "FAIL no rtl/$name.sv at $reference"
            echo "0 passed, 1 failed"
            exit 1
        fi
        sed -i -E 's/\b(link_(phase|frame|buffer|arrival|rx))\b/\1_reference/g' "$out/${name}_reference.sv"
        rtl+=("$out/${name}_reference.sv")
    done
    defines=(+define+LOCKSTEP)
fi

# every input must exist
for file in "${rtl[@]}" "${primitives[@]}" "$here/tb_link_rx.sv" "$here/make_case.py"; do
    if [ ! -f "$file" ]; then
        echo "FAIL missing $file"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# stimulus from the model
echo "link_rx: writing the case and running the model"
if ! python3 "$here/make_case.py" "$out/case" ||
   ! PYTHONPATH="$root/model" python3 -m mhtmodel.stimulus "$out/case/case.json" "$out/case" > "$out/case/model.log"; then
    echo "FAIL model stimulus"
    echo "0 passed, 1 failed"
    exit 1
fi

# Judge one run: the exit code and the closing line must both say pass.
judge() {
    local name=$1 status=$2 log=$3
    local summary
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
    if [ "$status" -eq 0 ] && [ -n "$summary" ] && [ "${summary#* passed, }" = "0 failed" ]; then
        echo "PASS  $name ($summary)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (exit $status, ${summary:-no summary line}), see $log"
        grep -E "^FAIL" "$log" | head -5
        failed=$((failed + 1))
    fi
}

# Scenario 1 places lines half a bit from the frame line's sample, scenario 2 draws
# the skews and the link phase at random.
for simulator in "${simulators[@]}"; do
    echo "link_rx: building in $simulator"
    status=0
    case $simulator in
        verilator)
            timeout 1200 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
                --top-module tb_link_rx -Mdir "$out/verilator" -o tb_link_rx "${defines[@]}" \
                "${rtl[@]}" "${primitives[@]}" "$here/tb_link_rx.sv" > "$out/verilator_build.log" 2>&1 || status=$?
            scenarios=(1 2)
            ;;
        icarus)
            timeout 600 iverilog -g2012 -o "$out/tb_link_rx.vvp" -s tb_link_rx "${defines[@]/+define+/-D}" \
                "${rtl[@]}" "${primitives[@]}" "$here/tb_link_rx.sv" > "$out/icarus_build.log" 2>&1 || status=$?
            scenarios=(1)
            ;;
        *)
            echo "FAIL  unknown simulator $simulator"
            failed=$((failed + 1))
            continue
            ;;
    esac
    if [ "$status" -ne 0 ]; then
        echo "FAIL  $simulator build (exit $status), see $out/${simulator}_build.log"
        failed=$((failed + 1))
        continue
    fi

    for scenario in "${scenarios[@]}"; do
        log="$out/${simulator}_scenario$scenario.log"
        echo "link_rx: running scenario $scenario in $simulator"
        status=0
        if [ "$simulator" = verilator ]; then
            timeout 1800 "$out/verilator/tb_link_rx" +case="$out/case" +scenario="$scenario" > "$log" 2>&1 || status=$?
        else
            timeout 3600 vvp -n "$out/tb_link_rx.vvp" +case="$out/case" +scenario="$scenario" > "$log" 2>&1 || status=$?
        fi
        judge "$simulator scenario $scenario" "$status" "$log"
    done
done

# Run the phase loop and the framing beside their reference copies on random lines and on
# the case's words with bit errors and slips.
if [ -n "$reference" ]; then
    phase_file=""
    frame_file=""
    for file in "${rtl[@]}"; do
        case $(basename "$file") in
            link_phase.sv) phase_file=$file ;;
            link_frame.sv) frame_file=$file ;;
        esac
    done
    log="$out/unit_lockstep.log"
    echo "link_rx: building the phase loop and framing beside the reference"
    status=0
    timeout 1200 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
        --top-module tb_link_lockstep -Mdir "$out/unit_lockstep" -o tb_link_lockstep \
        "$phase_file" "$frame_file" "$out/link_phase_reference.sv" "$out/link_frame_reference.sv" \
        "${primitives[@]}" "$here/tb_link_lockstep.sv" > "$out/unit_lockstep_build.log" 2>&1 || status=$?
    if [ "$status" -ne 0 ]; then
        echo "FAIL  lockstep build (exit $status), see $out/unit_lockstep_build.log"
        failed=$((failed + 1))
    else
        echo "link_rx: running the phase loop and framing beside the reference"
        timeout 1800 "$out/unit_lockstep/tb_link_lockstep" +case="$out/case" > "$log" 2>&1 || status=$?
        grep -E "cycles:" "$log"
        judge "phase loop and framing lockstep" "$status" "$log"
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
