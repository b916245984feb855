"""Crossing report tests."""

import importlib.util
import json
import re
import shutil
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "flow" / "crossing"
BOUNDS = ROOT / "tests" / "cases" / "flow" / "crossings.csv"
RESET = ROOT / "tests" / "cases" / "flow" / "reset"
COMMITTED = ROOT / "constraints" / "crossings.csv"
BUDGET = ROOT / "doc" / "timing_budget.rst"


def copy_case(tmp_path):
    target = tmp_path / "case"
    shutil.copytree(CASE, target)
    return target


def report(run_script, case, bounds=BOUNDS):
    return run_script("crossing_report.py", case / "placed.json", "--bounds", bounds,
                      "--netlist", case / "netlist.json", "--json", case / "crossings.json")


def test_case_passes(run_script, tmp_path):
    case = copy_case(tmp_path)
    result = report(run_script, case)
    assert result.returncode == 0
    assert re.search(r"\d+ crossings, 0 failing", result.stdout)
    data = json.loads((case / "crossings.json").read_text())
    pairs = {(row["from"], row["to"]) for row in data["crossings"]}
    assert ("clk_tx", "clk_core (fall)") in pairs
    assert ("pin:bcr", "clk_core") in pairs
    assert data["rams"][0]["write"] == "clk_capture"


def test_synchronizers_are_listed(run_script, tmp_path):
    result = report(run_script, copy_case(tmp_path))
    assert "| gen_link[0].locked_synchronizer.stage[0] | clk_capture | clk_core | data |" in result.stdout
    assert "control.request_synchronizer.stage[0] | spi_sck | clk_core" in result.stdout


def test_document_minimum_fails(run_script, tmp_path):
    # the clocking document asks 0.6 ns, which direct routes in this case do not reach
    bounds = tmp_path / "bounds.csv"
    bounds.write_text(BOUNDS.read_text().replace(",0.2,", ",0.6,"))
    result = report(run_script, copy_case(tmp_path), bounds)
    assert result.returncode == 1
    assert re.search(r"\| tx_toggle \| fall_sample \|.*min 0\.\d+ ns below 0\.60 ns", result.stdout)


def test_planted_long_route_fails(run_script, tmp_path):
    case = copy_case(tmp_path)
    sdf = case / "placed.sdf"
    lines = sdf.read_text().splitlines()
    index = next(i for i, line in enumerate(lines)
                 if "INTERCONNECT" in line and re.search(r" transmitter\.word_TRELLIS_FF_Q_3/(M|DI) ", line))
    lines[index] = re.sub(r"\(\d+:\d+:\d+\) \(\d+:\d+:\d+\)", "(9000:9000:9000) (9000:9000:9000)", lines[index])
    sdf.write_text("\n".join(lines) + "\n")
    result = report(run_script, case)
    assert result.returncode == 1
    assert re.search(r"max 9\.\d+ ns above 6\.80 ns", result.stdout)


def test_uncovered_crossing_fails(run_script, tmp_path):
    bounds = tmp_path / "bounds.csv"
    bounds.write_text("".join(line for line in BOUNDS.read_text().splitlines(True) if "pin:bcr" not in line))
    result = report(run_script, copy_case(tmp_path), bounds)
    assert result.returncode == 1
    assert re.search(r"\| bcr\$tr_io \| bcr_sample \|.*\| not covered \|", result.stdout)


def test_uncovered_reset_fails(run_script, tmp_path):
    bounds = tmp_path / "bounds.csv"
    bounds.write_text(BOUNDS.read_text().replace("pll_lock,*,", "clk_core,*,"))
    result = report(run_script, copy_case(tmp_path), bounds)
    assert result.returncode == 1
    assert re.search(r"\| pll\.LOCK \| core_reset\.stage\[0\] \|.*\| not covered \|", result.stdout)


def test_second_flop_on_other_clock_fails(run_script, tmp_path):
    case = copy_case(tmp_path)
    placed = case / "placed.json"
    data = json.loads(placed.read_text())
    cells = data["modules"]["top"]["cells"]
    capture = next(cell["connections"]["CLK"] for name, cell in cells.items()
                   if cell["type"] == "TRELLIS_FF" and name.startswith("gen_link[0].receiver.orbit_held"))
    second = next(name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
                  and cell["connections"].get("M", cell["connections"].get("DI")) ==
                  cells["control.request_synchronizer.stage_TRELLIS_FF_Q"]["connections"]["Q"])
    cells[second]["connections"]["CLK"] = capture
    placed.write_text(json.dumps(data))
    result = report(run_script, case)
    assert result.returncode == 1
    assert "second flop" in result.stdout and "is on clk_capture" in result.stdout


def test_logic_before_synchronizer_fails(run_script, tmp_path):
    bounds = tmp_path / "bounds.csv"
    lines = BOUNDS.read_text().splitlines(True)
    lines.insert(2, "clk_core,spi_sck,control.read_shift*,none,25,synchronizer\n")
    bounds.write_text("".join(lines))
    result = report(run_script, copy_case(tmp_path), bounds)
    assert result.returncode == 1
    assert "synchronizer input passes through logic" in result.stdout
    assert "not a second flop" in result.stdout


def test_missing_sdf_fails(run_script, tmp_path):
    case = copy_case(tmp_path)
    (case / "placed.sdf").unlink()
    result = report(run_script, case)
    assert result.returncode == 2
    assert "--sdf" in result.stderr


def test_mismatched_sdf_fails(run_script, tmp_path):
    case = copy_case(tmp_path)
    sdf = case / "placed.sdf"
    sdf.write_text(sdf.read_text().replace("(INSTANCE bcr_sample_TRELLIS_FF_Q)", "(INSTANCE bcr_sample_other)"))
    result = report(run_script, case)
    assert result.returncode == 2
    assert "do not match" in result.stderr


def test_bad_method_fails(run_script, tmp_path):
    bounds = tmp_path / "bounds.csv"
    bounds.write_text(BOUNDS.read_text().replace(",bounded", ",guessed", 1))
    result = report(run_script, copy_case(tmp_path), bounds)
    assert result.returncode == 2
    assert "method 'guessed'" in result.stderr


def load_report():
    spec = importlib.util.spec_from_file_location("crossing_report", ROOT / "scripts" / "crossing_report.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_committed_bounds_parse():
    rows = load_report().read_bounds(COMMITTED)
    pairs = {(row["from_clock"], row["to_clock"]) for row in rows}
    for pair in [("clk_capture", "clk_core"), ("clk_core", "clk_capture"), ("pin:bcr", "clk_core"),
                 ("clk_core", "clk_tx"), ("clk_tx", "clk_core"), ("spi_sck", "clk_core"), ("clk_core", "spi_sck")]:
        assert pair in pairs


def test_clock_arrival_is_reported(run_script, tmp_path):
    # nextpnr writes no routed clock arrival, so every global clock pin reads 0 ns
    case = copy_case(tmp_path)
    result = report(run_script, case)
    assert re.search(r"clock arrival: \d+ clock pins on global buffers, 0\.00 to 0\.00 ns in the SDF, "
                     r"no delay arcs for CLKDIVF, ECLKSYNCB, EHXPLLL", result.stdout)
    data = json.loads((case / "crossings.json").read_text())
    assert data["clock_arrival"]["max"] == 0.0


def test_clock_arrival_follows_the_sdf(run_script, tmp_path):
    case = copy_case(tmp_path)
    sdf = case / "placed.sdf"
    text = sdf.read_text()
    planted = re.sub(r"(\(INTERCONNECT \\\$gbuf\\\$clk_tx/CLKO \S+/CLK) \(0:0:0\) \(0:0:0\)",
                     r"\1 (700:700:700) (700:700:700)", text, count=1)
    assert planted != text
    sdf.write_text(planted)
    result = report(run_script, case)
    assert "0.00 to 0.70 ns in the SDF" in result.stdout


def test_sdf_without_clock_pins_fails(run_script, tmp_path):
    case = copy_case(tmp_path)
    sdf = case / "placed.sdf"
    lines = [line for line in sdf.read_text().splitlines() if not re.search(r"gbuf\S*/CLKO ", line)]
    sdf.write_text("\n".join(lines) + "\n")
    result = report(run_script, case)
    assert result.returncode == 2
    assert "no delay from a global buffer to a clock pin" in result.stderr


def reset_report(run_script, case, netlist=None):
    # the reset designs cross no clock domain and have no bcr pin
    return run_script("crossing_report.py", case / "placed.json", "--bounds", RESET / "crossings.csv", "--pins", "",
                      "--netlist", netlist or case / "netlist.json")


def reset_rows(stdout):
    lines = stdout.splitlines()
    start = lines.index("| Reset | Clock | Destination | Pin | Problem |") + 2
    rows = []
    for line in lines[start:]:
        if not line.startswith("|"):
            break
        rows.append([cell.strip() for cell in line.strip("|").split("|")])
    return rows


def test_case_traces_its_resets(run_script, tmp_path):
    case = copy_case(tmp_path)
    result = report(run_script, case)
    assert result.returncode == 0
    assert "reset assertion: 6 asynchronously asserted registers traced, 0 failing" in result.stdout
    data = json.loads((case / "crossings.json").read_text())
    assert data["resets"] == {"checked": 6, "skipped": {}, "rows": []}


def test_held_enable_fails(run_script):
    result = reset_report(run_script, RESET / "enable")
    assert result.returncode == 1
    assert "0 crossings, 0 failing" in result.stdout
    rows = reset_rows(result.stdout)
    assert sorted(rows) == [["rst_core", "clk_core", f"setting[{bit}]", "CE", "held by the reset"] for bit in range(8)]
    assert re.search(r"reset assertion: 2 asynchronously asserted registers traced, "
                     r"not traced 4 on spi_sck \(the clock runs only inside a frame\), 8 failing", result.stdout)


def test_clocked_reset_passes(run_script):
    # the same design with the core reset asserted on the clock
    result = reset_report(run_script, RESET / "clocked")
    assert result.returncode == 0
    assert reset_rows(result.stdout) == []
    assert re.search(r"reset assertion: 2 asynchronously asserted registers traced, "
                     r"not traced 4 on spi_sck \(the clock runs only inside a frame\), 0 failing", result.stdout)


def test_clear_through_data_passes(run_script):
    result = reset_report(run_script, RESET / "clear")
    assert result.returncode == 0
    assert reset_rows(result.stdout) == []
    assert "reset assertion: 10 asynchronously asserted registers traced, 0 failing" in result.stdout


def test_data_not_cleared_fails(run_script, tmp_path):
    # turn each LUT behind the core reset into a parity, so the reset no longer fixes the data
    netlist = RESET / "clear" / "netlist.json"
    data = json.loads(netlist.read_text())
    cells = next(iter(data["modules"].values()))["cells"]
    reset = next(cell["connections"]["Q"][0] for name, cell in cells.items()
                 if name.startswith("core_reset.") and cell["connections"]["DI"] != ["0"])
    planted = [cell for cell in cells.values() if cell["type"] == "LUT4"
               and any(cell["connections"][port] == [reset] for port in "ABCD")]
    for cell in planted:
        cell["parameters"]["INIT"] = "0110100110010110"
    print(f"planted a parity in {len(planted)} LUTs")
    assert planted
    changed = tmp_path / "netlist.json"
    changed.write_text(json.dumps(data))
    result = reset_report(run_script, RESET / "clear", changed)
    assert result.returncode == 1
    rows = reset_rows(result.stdout)
    assert sorted(row[2:] for row in rows) == [[f"shift[{bit}]", "DI", "not cleared by the reset"] for bit in range(8)]


def test_ebr_write_enable_fails(run_script):
    result = reset_report(run_script, RESET / "ebr")
    assert result.returncode == 1
    rows = reset_rows(result.stdout)
    assert ["clk_core", "memory.0.0", "WEA", "reaches a DP16KD input"] in [row[1:] for row in rows]
    assert all(row[4] == "reaches a DP16KD input" for row in rows)


def strip_modes(cells):
    for cell in cells.values():
        cell.get("parameters", {}).pop("SRMODE", None)


def strip_parameters(cells):
    name = next(name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF")
    cells[name].pop("parameters")


def strip_luts(cells):
    for name in [name for name, cell in cells.items() if cell["type"] == "LUT4"]:
        del cells[name]


@pytest.mark.parametrize("strip", [strip_modes, strip_parameters, strip_luts], ids=["modes", "parameters", "luts"])
def test_cut_netlist_fails(run_script, tmp_path, strip):
    case = copy_case(tmp_path)
    netlist = case / "netlist.json"
    data = json.loads(netlist.read_text())
    strip(next(iter(data["modules"].values()))["cells"])
    netlist.write_text(json.dumps(data))
    result = report(run_script, case)
    assert result.returncode == 2
    assert "the reset check needs the whole synthesized netlist" in result.stderr


def budget_route(text):
    # the route figure of the section Bunch counter reset in External interface timing
    lines = text.splitlines()
    headings = [index for index in range(len(lines) - 1) if lines[index].strip()
                and re.fullmatch(r"([-=~^])\1{2,}", lines[index + 1].strip())]
    start = next((index for index in headings if lines[index].strip() == "Bunch counter reset"), None)
    assert start is not None, "External interface timing has no section Bunch counter reset"
    end = next((index for index in headings if index > start), len(lines))
    rows = [line for line in lines[start + 2:end] if line.startswith("Route from the pin to the register")]
    assert len(rows) == 1, f"section Bunch counter reset has {len(rows)} rows for the route from the pin"
    match = re.match(r"Route from the pin to the register\s+below (\d+(?:\.\d+)?) ns(\s|$)", rows[0])
    assert match, f"unparsed route row: {rows[0]}"
    return float(match.group(1))


def loose_spi_rows(rows):
    # bounded rows between spi_sck and clk_core whose destination names no register
    loose = []
    for row in rows:
        pair = (row["from_clock"], row["to_clock"])
        between = any(all(side in ("*", clock) for side, clock in zip(pair, order))
                      for order in (("spi_sck", "clk_core"), ("clk_core", "spi_sck")))
        last = row["destination"].split(".")[-1]
        if row["method"] == "bounded" and between and not re.search(r"[A-Za-z0-9_]", last):
            loose.append(row)
    return loose


def test_budget_route_is_read():
    text = BUDGET.read_text()
    assert budget_route(text) > 0

    # break the section, the row and its figure in turn
    with pytest.raises(AssertionError, match="no section"):
        budget_route(text.replace("Bunch counter reset\n---", "Bunch reset\n---"))
    with pytest.raises(AssertionError, match="0 rows"):
        budget_route(text.replace("Route from the pin to the register", "Route to the register"))
    unparsed = re.sub(r"(Route from the pin to the register\s+)below \S+ ns", r"\1about two ns", text)
    assert unparsed != text
    with pytest.raises(AssertionError, match="unparsed"):
        budget_route(unparsed)


def test_loose_spi_rows_are_found():
    rows = [{"from_clock": start, "to_clock": end, "destination": destination, "method": method}
            for start, end, destination, method in [
                ("spi_sck", "clk_core", "control.*", "bounded"),
                ("clk_core", "spi_sck", "*", "bounded"),
                ("*", "spi_sck", "control.handshake.*", "bounded"),
                ("spi_sck", "clk_core", "control.*synchronizer.stage*", "synchronizer"),
                ("spi_sck", "clk_core", "control.register_handshake.payload*", "bounded"),
                ("clk_core", "clk_tx", "transmitter.*", "bounded")]]
    assert [row["destination"] for row in loose_spi_rows(rows)] == ["control.*", "*", "control.handshake.*"]


def test_committed_bcr_bound_follows_the_budget():
    route = budget_route(BUDGET.read_text())
    print(f"budget route from the bcr pin below {route} ns")
    rows = [row for row in load_report().read_bounds(COMMITTED) if row["from_clock"] == "pin:bcr"]
    assert rows, "no pin:bcr row"
    for row in rows:
        assert row["max_ns"] == route, (f"pin:bcr row {row['row']} bounds the route at {row['max_ns']} ns, "
                                        f"External interface timing (Bunch counter reset) at {route} ns")


def test_committed_spi_bounds_name_registers():
    loose = loose_spi_rows(load_report().read_bounds(COMMITTED))
    assert not loose, "bounded rows between spi_sck and clk_core without registers: " + ", ".join(
        f"row {row['row']} {row['from_clock']},{row['to_clock']},{row['destination']}" for row in loose)
