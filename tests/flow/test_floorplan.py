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
    assert "| sorter | X40..49 Y40..49 | 220 | 184/720 | 72/720 | 26% | 0 free | 0 free |" in result.stdout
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


def place(netlist, table, out):
    # The flow test design has no pad cell of its own, and nextpnr names the pad of a port after
    # the port with a suffix, so its pad registers are turned off.
    out.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, FLOORPLAN=str(table), FLOORPLAN_NETLIST=str(netlist), FLOORPLAN_PADS="")
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--threads", "1",
               "--json", str(netlist), "--lpf", str(DESIGN / "flow_case.lpf"), "--placer", "static",
               "--pre-place", "flow/floorplan.py", "--no-route", "--write", str(out / "placed.json"),
               "--log", str(out / "nextpnr.log")]
    print("running " + " ".join(command))
    return subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)


def test_nextpnr_keeps_cells_in_their_regions(netlist, tmp_path):
    result = place(netlist, CASES / "regions.csv", tmp_path)
    log = (tmp_path / "nextpnr.log").read_text()
    assert result.returncode == 0, log[-3000:]
    assert re.search(r"floorplan: region sorter: \d+ cells bound to X40..49 Y40..49", result.stdout + log)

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

