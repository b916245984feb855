"""Floorplan tests."""

import json
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow" / "floorplan"
DESIGN = ROOT / "tests" / "cases" / "flow" / "design"
PAD_CASE = ROOT / "tests" / "cases" / "flow" / "pad_case"
PAD_TABLES = sorted(CASES.glob("pads_*.csv"))
BAD_TABLES = sorted(path for path in CASES.glob("*.csv")
                    if path.name not in ("regions.csv", "pads.csv", "chain_pads.csv") and path not in PAD_TABLES)
BEL = re.compile(r"^X(\d+)/Y(\d+)/")

sys.path.insert(0, str(ROOT / "scripts"))
import floorplan  # noqa: E402


def expectation(table):
    for line in table.read_text().splitlines():
        if line.startswith("# expect: "):
            return line[len("# expect: "):]
    raise AssertionError(f"{table.name} has no '# expect:' line")


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    # synthesize the flow test design, whose hierarchy follows mht_top
    out = tmp_path_factory.mktemp("floorplan")
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    json_path = out / "flow_case.json"
    print("synthesizing the flow test design")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang --empty-blackboxes {share}/lattice/cells_bb_ecp5.v {DESIGN / 'flow_case.sv'} "
                    f"--top flow_case; hierarchy -check -top flow_case; "
                    f"synth_ecp5 -top flow_case -nowidelut -json {json_path}"], check=True, timeout=300)
    return json_path


def test_regions_pass(run_script, netlist):
    result = run_script("floorplan.py", netlist, "--table", CASES / "regions.csv", "--pads", CASES / "pads.csv")
    assert result.returncode == 0
    assert "| sorter | X40..49 Y40..49 | 219 | 183/720 | 72/720 | 25% | 0 free | 0 free |" in result.stdout
    assert "| control | X50..60 Y2..9 | 86 | 23/704 | 61/704 | 9% | 0 free | 2 free |" in result.stdout
    assert "floorplan: pad bcr: bcr_sample (stage 0)" in result.stdout
    assert "floorplan: 1 pad registers beside 1 pads" in result.stdout
    assert "7 regions, 0 errors" in result.stdout


@pytest.mark.parametrize("table", BAD_TABLES, ids=[t.stem for t in BAD_TABLES])
def test_bad_table_is_caught(run_script, netlist, table):
    result = run_script("floorplan.py", netlist, "--table", table, "--pads", CASES / "pads.csv")
    assert result.returncode in (1, 2)
    assert expectation(table) in result.stdout + result.stderr


def test_missing_netlist_fails(run_script, tmp_path):
    result = run_script("floorplan.py", tmp_path / "absent.json")
    assert result.returncode == 2
    assert "missing" in result.stderr


def test_committed_table_reads():
    regions = floorplan.read_table(ROOT / "flow" / "floorplan.csv")
    names = [region.name for region in regions]
    assert names[0] == "output_word"
    assert {f"engine{n}" for n in range(4)} | {f"receiver{n}" for n in range(4)} <= set(names)
    sites = floorplan.tilegrid_sites(floorplan.TILEGRID_DEFAULT)
    for region in regions:
        assert any(floorplan.capacity(region.tiles(), sites).values()), region.name


def place(netlist, table, out, lpf=DESIGN / "flow_case.lpf", committed_pads=False):
    # The flow test design's pad register sits behind a top-level port, whose pad nextpnr names
    # after the port with a suffix. The pad case takes the committed table, as make pnr does.
    out.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, FLOORPLAN=str(table), FLOORPLAN_NETLIST=str(netlist),
                       FLOORPLAN_PADS=str(CASES / "pads.csv"))
    if committed_pads:
        del environment["FLOORPLAN_PADS"]
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--threads", "1",
               "--json", str(netlist), "--lpf", str(lpf), "--placer", "static",
               "--pre-place", "flow/floorplan.py", "--no-route", "--write", str(out / "placed.json"),
               "--log", str(out / "nextpnr.log")]
    print("running " + " ".join(command))
    return subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)


def test_nextpnr_keeps_cells_in_their_regions(netlist, tmp_path):
    result = place(netlist, CASES / "regions.csv", tmp_path)
    log = (tmp_path / "nextpnr.log").read_text()
    assert result.returncode == 0, log[-3000:]
    assert re.search(r"floorplan: region sorter: \d+ cells bound to X40..49 Y40..49", result.stdout + log)
    fixed = re.search(r"floorplan: pad register (\S+): (X\d+/Y\d+/\S+), stage 0 from bcr\n", result.stdout + log)
    assert fixed and "floorplan: 1 pad registers fixed beside 1 pads" in result.stdout + log
    placed_cells = next(iter(json.loads((tmp_path / "placed.json").read_text())["modules"].values()))["cells"]
    assert placed_cells[fixed[1]]["attributes"]["NEXTPNR_BEL"] == fixed[2]

    # check every bound cell against its rectangle
    regions = {region.name: region for region in floorplan.read_table(CASES / "regions.csv")}
    module = next(iter(json.loads((tmp_path / "placed.json").read_text())["modules"].values()))
    bound = sum(int(count) for count in re.findall(r"floorplan: region \w+: (\d+) cells bound", result.stdout))
    # nextpnr's annealer moves the cell it swaps with without testing that cell's region,
    # so a few cells may end outside
    checked, outside = 0, []
    for name, cell in module["cells"].items():
        region = regions.get(cell["attributes"].get("FLOORPLAN_REGION"))
        if region is None:
            continue
        x, y = map(int, BEL.match(cell["attributes"]["NEXTPNR_BEL"]).groups())
        checked += 1
        if not (region.x0 <= x <= region.x1 and region.y0 <= y <= region.y1):
            outside.append((name, x, y, region.name))
    print(f"{checked} bound cells, {len(outside)} outside their regions: {outside}")
    assert checked == bound > 500
    assert len(outside) <= 0.01 * checked


def test_nextpnr_stops_on_a_bad_table(netlist, tmp_path):
    result = place(netlist, CASES / "unmatched.csv", tmp_path)
    assert result.returncode != 0
    assert "region spare: pattern gen_engine[2].* matches no cell" in result.stdout + (tmp_path / "nextpnr.log").read_text()


# pad register table

READ_ERRORS = ["pads_header", "pads_extra_field", "pads_missing_field", "pads_no_pads", "pads_no_registers",
               "pads_no_rows"]
SDRAM_REGISTERS = ["control.recorder.controller.captured", "control.recorder.controller.rise_sample",
                   "control.recorder.controller.fall_sample", "control.recorder.controller.fall_held"]


def matches(row, name):
    return any(regex.match(name) for regex in row[0])


@pytest.mark.parametrize("name", READ_ERRORS)
def test_bad_pad_table_is_refused_on_reading(name):
    table = CASES / f"{name}.csv"
    with pytest.raises(floorplan.FloorplanError) as error:
        floorplan.read_pad_table(table)
    print(error.value)
    assert expectation(table) in str(error.value)


def test_missing_pad_table_is_refused(tmp_path):
    with pytest.raises(floorplan.FloorplanError, match="missing"):
        floorplan.read_pad_table(tmp_path / "absent.csv")


@pytest.mark.parametrize("table", PAD_TABLES, ids=[t.stem for t in PAD_TABLES])
def test_bad_pad_table_is_caught(run_script, netlist, table):
    result = run_script("floorplan.py", netlist, "--table", CASES / "regions.csv", "--pads", table)
    assert result.returncode == 2
    errors = [line for line in result.stderr.splitlines() if line.startswith("floorplan: ERROR:")]
    assert errors and expectation(table) in errors[0]


def test_pad_chain_on_the_flow_design(run_script, netlist):
    # Each bit of the SPI shift register adds a stage. shift[15] is unused, and payload[15] is stage 15.
    result = run_script("floorplan.py", netlist, "--table", CASES / "regions.csv", "--pads", CASES / "chain_pads.csv")
    assert result.returncode == 0
    assert "floorplan: pad bcr: bcr_sample (stage 0)" in result.stdout
    line = next(line for line in result.stdout.splitlines() if line.startswith("floorplan: pad spi_mosi: "))
    stages = sorted(re.findall(r"(control\.\w+) \(stage (\d+)\)", line), key=lambda entry: (int(entry[1]), entry[0]))
    expected = sorted([("control.shift", str(stage)) for stage in range(15)]
                      + [("control.payload", str(stage)) for stage in range(16)],
                      key=lambda entry: (int(entry[1]), entry[0]))
    assert stages == expected
    assert "floorplan: 32 pad registers beside 2 pads" in result.stdout
    assert "7 regions, 0 errors" in result.stdout


def test_pad_table_patterns():
    rows = floorplan.read_pad_table(CASES / "chain_pads.csv")
    assert [registers for _, registers in rows] == [["bcr_sample"], ["control.shift", "control.payload"]]
    assert len(rows[1][0]) == 2
    assert matches(rows[1], "spi_mosi") and matches(rows[1], "spi_mosx") and matches(rows[1], "spi_miso")
    assert not matches(rows[1], "spi_mos") and not matches(rows[1], "spi_mosii")

    # check that brackets are literal
    rows = floorplan.read_pad_table(CASES / "pads_brackets.csv")
    assert matches(rows[0], "spi_mos[i]") and not matches(rows[0], "spi_mosi")


def test_committed_pad_table():
    rows = floorplan.read_pad_table(ROOT / "flow" / "pad_registers.csv")
    assert len(rows) == 1
    assert rows[0][1] == SDRAM_REGISTERS
    for bit in range(16):
        assert matches(rows[0], f"sdram_pins.data_pin[{bit}].pad")
    for name in ["sdram_pins.data_pin0.pad", "sdram_pinsXdata_pin[0].pad", "sdram_pins.data_pin[0].pad$IOL",
                 "sdram_pins.data_pin[0].padX", "sdram_dq[0]"]:
        assert not matches(rows[0], name), name


def test_committed_pad_table_on_the_capture_chain():
    # build the capture chain of the recorder for each of the 16 bits
    rows = floorplan.read_pad_table(ROOT / "flow" / "pad_registers.csv")
    anchors, drivers, expected = {}, {}, {}
    for bit in range(16):
        pad = f"sdram_pins.data_pin[{bit}].pad"
        cells = {name: f"{name}_TRELLIS_FF_Q_{bit}" for name in SDRAM_REGISTERS}
        captured, rise, fall, held = (cells[name] for name in SDRAM_REGISTERS)
        anchors.update({cell: name for name, cell in cells.items()})
        drivers.update({captured: pad, rise: captured, fall: captured, held: fall})
        expected.update({captured: (pad, 0), rise: (pad, 1), fall: (pad, 1), held: (pad, 2)})
    reader = "control.recorder.controller.read_data_TRELLIS_FF_Q"
    anchors[reader] = "control.recorder.controller.read_data"
    drivers[reader] = "control.recorder.controller.rise_sample_TRELLIS_FF_Q_0"
    assert floorplan.pad_registers(rows, anchors, drivers) == expected


# pad registers from hand-made netlists

PIN = re.compile(r"^pins\.data_pin\[\d+\]\.pad$")
CHAIN = [([PIN], ["ctl.captured", "ctl.rise", "ctl.fall", "ctl.held"])]
CHAIN_ANCHORS = {"cap_0": "ctl.captured", "cap_1": "ctl.captured", "rise_0": "ctl.rise", "fall_0": "ctl.fall",
                 "held_0": "ctl.held", "count_0": "ctl.count"}
CHAIN_DRIVERS = {"cap_0": "pins.data_pin[0].pad", "cap_1": "pins.data_pin[1].pad", "rise_0": "cap_0",
                 "fall_0": "cap_0", "held_0": "fall_0", "count_0": "ctl.count_LUT4_Z"}


def test_pad_registers_count_stages_from_the_pad():
    chains = floorplan.pad_registers(CHAIN, CHAIN_ANCHORS, CHAIN_DRIVERS)
    assert chains == {"cap_0": ("pins.data_pin[0].pad", 0), "cap_1": ("pins.data_pin[1].pad", 0),
                      "rise_0": ("pins.data_pin[0].pad", 1), "fall_0": ("pins.data_pin[0].pad", 1),
                      "held_0": ("pins.data_pin[0].pad", 2)}


@pytest.mark.parametrize("case", ["no flip-flop", "no driver", "unlisted cell", "other row", "other pad", "loop"])
def test_pad_registers_refuse(case):
    rows, anchors, drivers = list(CHAIN), dict(CHAIN_ANCHORS), dict(CHAIN_DRIVERS)
    if case == "no flip-flop":
        rows = [([PIN], ["ctl.captured", "ctl.captured_late"])]
        name = "ctl.captured_late"
    elif case == "no driver":
        del drivers["held_0"]
        name = "held_0"
    elif case == "unlisted cell":
        drivers["rise_0"] = "ctl.mux_LUT4_Z"
        name = "ctl.mux_LUT4_Z"
    elif case == "other row":
        rows = [([PIN], ["ctl.captured"]), ([PIN], ["ctl.rise"])]
        name = "rise_0"
    elif case == "other pad":
        drivers["cap_1"] = "pins.clock_pin.pad"
        name = "pins.clock_pin.pad"
    else:
        anchors.update({"loop_0": "ctl.loop", "loop_1": "ctl.loop"})
        drivers.update({"loop_0": "loop_1", "loop_1": "loop_0"})
        rows = [([PIN], ["ctl.captured", "ctl.loop"])]
        name = "loop_"
    with pytest.raises(floorplan.FloorplanError) as error:
        floorplan.pad_registers(rows, anchors, drivers)
    print(f"{case}: {error.value}")
    assert name in str(error.value)


# pad register sites from hand-made tiles

def tiles(*positions, sites=8):
    return {(x, y): [f"X{x}/Y{y}/FF{index}" for index in range(sites)] for x, y in positions}


def test_two_pads_in_one_column_share_a_tile():
    chains = {"cap_1": ("pad_b", 0), "cap_0": ("pad_a", 0)}
    sites = floorplan.pad_sites(chains, {"pad_a": (10, 0), "pad_b": (10, 0)},
                                tiles((9, 2), (10, 2), (11, 2), (10, 3)), {"cap_0": "read", "cap_1": "read"})
    assert sites == {"cap_0": "X10/Y2/FF0", "cap_1": "X10/Y2/FF1"}


def test_second_control_set_goes_to_another_tile():
    # Registers go by stage, then by name. Ties at a distance of 2 go to the smaller |dx|, then the smaller x.
    chains = {"cap": ("pad", 0), "rise": ("pad", 1), "fall": ("pad", 1), "held": ("pad", 2)}
    control_sets = {"cap": "read", "rise": "core", "fall": "core inverted", "held": "core"}
    sites = floorplan.pad_sites(chains, {"pad": (10, 0)}, tiles((9, 1), (10, 1), (11, 1), (10, 2), (10, 3)),
                                control_sets)
    assert sites == {"cap": "X10/Y1/FF0", "fall": "X10/Y2/FF0", "rise": "X9/Y1/FF0", "held": "X9/Y1/FF1"}


def test_smaller_y_breaks_a_tie():
    chains = {"first": ("pad", 0), "second": ("pad", 0)}
    sites = floorplan.pad_sites(chains, {"pad": (0, 5)}, tiles((1, 4), (1, 5), (1, 6), (2, 5)),
                                {"first": "read", "second": "other"})
    assert sites == {"first": "X1/Y5/FF0", "second": "X1/Y4/FF0"}


def test_full_tile_spills_to_the_next():
    chains = {f"cap_{bit}": ("pad", 0) for bit in range(3)}
    sites = floorplan.pad_sites(chains, {"pad": (10, 0)}, tiles((10, 1), (10, 2), sites=2),
                                dict.fromkeys(chains, "read"))
    assert sites == {"cap_0": "X10/Y1/FF0", "cap_1": "X10/Y1/FF1", "cap_2": "X10/Y2/FF0"}


def test_stage_then_pad_location_orders_the_registers():
    # one site per tile, so the order decides who gets the nearer tile
    chains = {"a_late": ("pad_b", 1), "b_right": ("pad_c", 0), "c_left": ("pad_a", 0), "a_early": ("pad_b", 0)}
    pads = {"pad_a": (4, 0), "pad_b": (5, 0), "pad_c": (6, 0)}
    sites = floorplan.pad_sites(chains, pads, tiles((5, 2), (5, 3), (5, 4), (5, 5), sites=1),
                                dict.fromkeys(chains, "read"))
    assert sites == {"c_left": "X5/Y2/FF0", "a_early": "X5/Y3/FF0", "b_right": "X5/Y4/FF0", "a_late": "X5/Y5/FF0"}


def test_no_tile_left_fails():
    chains = {"cap": ("pad", 0), "rise": ("pad", 1)}
    with pytest.raises(floorplan.FloorplanError, match="rise"):
        floorplan.pad_sites(chains, {"pad": (10, 0)}, tiles((10, 1)), {"cap": "read", "rise": "core"})


# pad registers of the SDRAM read data in nextpnr

@pytest.fixture(scope="module")
def pad_case(tmp_path_factory):
    """Netlist of the pad register test design and an LPF with the SDRAM data pins of mht_top."""
    out = tmp_path_factory.mktemp("pad_case")
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    json_path = out / "pad_case.json"
    print("synthesizing the pad register test design")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang --empty-blackboxes {share}/lattice/cells_bb_ecp5.v {PAD_CASE / 'pad_case.sv'} "
                    f"--top pad_case; hierarchy -check -top pad_case; synth_ecp5 -top pad_case -json {json_path}"],
                   check=True, timeout=300)

    # take the data pins from the board constraints
    lines = [line for line in (ROOT / "constraints" / "mht_top.lpf").read_text().splitlines()
             if re.match(r'^(LOCATE COMP|IOBUF PORT) "sdram_dq\[\d+\]"', line)]
    assert len(lines) == 32, "constraints/mht_top.lpf has no LOCATE and IOBUF line of each SDRAM data pin"
    lines += ['LOCATE COMP "clk_read" SITE "P3";', 'LOCATE COMP "clk_core" SITE "P4";',
              'LOCATE COMP "parity" SITE "A11";',
              'FREQUENCY PORT "clk_read" 120 MHZ;', 'FREQUENCY PORT "clk_core" 120 MHZ;']
    lpf = out / "pad_case.lpf"
    lpf.write_text("\n".join(lines) + "\n")
    return json_path, lpf


def test_committed_pad_table_on_the_pad_case(run_script, pad_case):
    netlist, _ = pad_case
    result = run_script("floorplan.py", netlist, "--table", PAD_CASE / "regions.csv")
    assert result.returncode == 0
    for bit in range(16):
        assert (f"floorplan: pad sdram_pins.data_pin[{bit}].pad: control.recorder.controller.captured (stage 0), "
                "control.recorder.controller.fall_sample (stage 1), control.recorder.controller.rise_sample "
                "(stage 1), control.recorder.controller.fall_held (stage 2)") in result.stdout
    assert "floorplan: 64 pad registers beside 16 pads" in result.stdout


def test_nextpnr_fixes_pad_registers_beside_their_pads(pad_case, tmp_path):
    netlist, lpf = pad_case
    result = place(netlist, PAD_CASE / "regions.csv", tmp_path, lpf=lpf, committed_pads=True)
    log = (tmp_path / "nextpnr.log").read_text()
    assert result.returncode == 0, log[-3000:]
    assert "floorplan: 64 pad registers fixed beside 16 pads" in result.stdout
    fixed = {name: (bel, int(stage), pad) for name, bel, stage, pad in
             re.findall(r"floorplan: pad register (\S+): (\S+), stage (\d+) from (\S+)", result.stdout)}
    assert len(fixed) == 64

    # check that every fixed register stays on its site
    module = next(iter(json.loads((tmp_path / "placed.json").read_text())["modules"].values()))
    cells = module["cells"]
    for name, (bel, _, _) in fixed.items():
        assert cells[name]["attributes"]["NEXTPNR_BEL"] == bel, name

    # find the logic tiles nearest each pad
    def tile(bel):
        return tuple(map(int, BEL.match(bel).groups()))

    logic_tiles = [position for position, kinds in floorplan.tilegrid_sites(floorplan.TILEGRID_DEFAULT).items()
                   if kinds.get("ff")]
    by_pad_tile = {}
    for name, (bel, stage, pad) in sorted(fixed.items()):
        if stage:
            continue
        pad_x, pad_y = tile(cells[pad]["attributes"]["NEXTPNR_BEL"])
        nearest = min(abs(x - pad_x) + abs(y - pad_y) for x, y in logic_tiles)
        x, y = tile(bel)
        print(f"{name}: {bel}, {abs(x - pad_x) + abs(y - pad_y)} tiles from {pad} at X{pad_x}/Y{pad_y}")
        assert abs(x - pad_x) + abs(y - pad_y) == nearest, name
        by_pad_tile.setdefault((pad_x, pad_y), []).append((x, y))

    # capture registers of pads in one column share a tile
    shared = {position: placed for position, placed in by_pad_tile.items() if len(placed) > 1}
    assert shared, "no two SDRAM data pads share a column"
    for position, placed in shared.items():
        assert len(set(placed)) == 1, f"capture registers of the pads at {position} in several tiles"

    # check one clock and set/reset in each tile of a pad register
    for position in {tile(bel) for bel, _, _ in fixed.values()}:
        keys = {(tuple(cell["connections"].get("CLK", [])), cell["parameters"].get("CLKMUX"),
                 tuple(cell["connections"].get("LSR", [])), cell["parameters"].get("LSRMUX"))
                for cell in cells.values() if cell["type"] == "TRELLIS_FF"
                and tile(cell["attributes"]["NEXTPNR_BEL"]) == position}
        assert len(keys) == 1, position
