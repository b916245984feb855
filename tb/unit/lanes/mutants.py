#!/usr/bin/env python3
# Planted bugs for the lane, sorter and sum testbenches

import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "lanes" / "mutants"

# unit, file, original text, planted text
MUTANTS = [
    ("calib_lane", "calib_lane.sv", "jet_in.energy < 14'd256", "jet_in.energy < 14'd255"),
    ("calib_lane", "calib_lane.sv", "constant_sum[31:22] - 10'd1", "constant_sum[31:22] - 10'd2"),
    ("calib_lane", "calib_lane.sv", "multiplier_p[X_PROJECTION][22:10]", "multiplier_p[X_PROJECTION][21:9]"),
    ("calib_lane", "calib_lane.sv", "odd_square_3 ? 32'(c2_3)", "1'b0 ? 32'(c2_3)"),
    ("calib_lane", "calib_lane.sv", ".REG_OUTPUT_CLK (\"CLK0\")", ".REG_OUTPUT_CLK (\"NONE\")"),
    ("ht_mht", "ht_mht.sv", "{1'b0, threshold[c]} - {1'b0, jet[k].energy}",
     "{1'b0, threshold[c]} - {1'b0, jet[k].energy} - 13'd1"),
    ("ht_mht", "ht_mht.sv", "{1'b0, central_threshold[c]} - {1'b0, jet[k].energy}",
     "{1'b0, central_threshold[c]} - {1'b0, jet[k].energy} - 13'd1"),
    ("ht_mht", "ht_mht.sv", "band_high[column_info.tag[0]] <= 6'd21 + 6'(column_info.central_band);",
     "band_high <= {2{6'd21 + 6'(column_info.central_band)}};"),
    ("ht_mht", "mht_cordic.sv", "localparam bit CARRY_SLOT = c == 0;", "localparam bit CARRY_SLOT = 1'b0;"),
    ("ht_mht", "ht_mht.sv", "14'd1", "14'd0"),
    ("jet_sorter", "jet_sorter.sv", "{1'b0, b_valid, b.energy, a.eta, a.phi} - {1'b0, a_valid, a.energy, b.eta, b.phi}",
     "{1'b0, b_valid, b.energy, b.eta, a.phi} - {1'b0, a_valid, a.energy, a.eta, b.phi}"),
    ("jet_sorter", "jet_sorter.sv", "count_sum[7] ? 7'd127", "count_sum[7] ? 7'd0"),
    ("jet_sorter", "jet_sorter.sv", "boundary_wait <= close_behind;", "boundary_wait <= 1'b0;"),
    ("jet_sorter", "jet_sorter.sv", "held_top[c] <= rst_core || group_token[c] ? '0 : merged_top[c];",
     "held_top[c] <= rst_core ? '0 : merged_top[c];"),
    ("jet_sorter", "jet_sorter.sv", "group[c+1][2] <= rst_core ? '0 : (k22 ? other[2] : own[2]);",
     "group[c+1][2] <= rst_core ? '0 : (k22 ? own[2] : other[2]);"),
    ("jet_sorter", "jet_sorter.sv", "if (group_token[CELLS-1] && !group_drop[CELLS-1]) begin",
     "if (group_token[CELLS-1]) begin"),
    ("ht_mht", "ht_mht.sv", "(close_2 && !drop_2) || (close_3 && !drop_3)", "close_2 || close_3"),
]


def main():
    missed = 0
    for number, (unit, name, original, planted) in enumerate(MUTANTS):
        rtl = BUILD / f"mutant_{number}" / "rtl"
        if rtl.parent.exists():
            shutil.rmtree(rtl.parent)
        shutil.copytree(ROOT / "rtl", rtl)
        text = (rtl / name).read_text()
        if text.count(original) != 1:
            print(f"mutant {number}: the line to change in {name} is gone")
            missed += 1
            continue
        (rtl / name).write_text(text.replace(original, planted))

        # Run the unit's testbench on the planted copy and expect it to fail
        environment = dict(os.environ, LANES_RTL=str(rtl), LANES_UNITS=unit, LANES_SIMULATORS="verilator",
                           LANES_BUILD=str(rtl.parent / "unit"))
        result = subprocess.run(["bash", str(HERE / "run.sh")], env=environment, capture_output=True, text=True)
        failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL cycle")]
        caught = result.returncode != 0 and len(failures) > 0
        verdict = "caught" if caught else "MISSED"
        missed += not caught
        print(f"mutant {number} ({unit}: {original!r} -> {planted!r}): {verdict}")
        for line in failures[:2]:
            print(f"    {line}")
    print(f"{len(MUTANTS) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
