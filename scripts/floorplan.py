#!/usr/bin/env python3
"""Placement regions."""

import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "flow" / "floorplan.csv"
PAD_TABLE = ROOT / "flow" / "pad_registers.csv"
PAD_FIELDS = ["pads", "registers"]
TILEGRID_DEFAULT = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/tilegrid.json"
FIELDS = ["region", "cells", "x0", "y0", "x1", "y1"]
FILL_LIMIT = 0.75
AGREEMENT = 0.75
# Share of the logic tiles that the flip-flops of the regions may need, after control sets
TILE_LIMIT = 0.70
# flip-flops of one logic tile share their clock and set/reset, and those of one slice their enable
TILE_FFS, TILE_SLICES, SLICE_FFS = 8, 4, 2

# sites of each fabric tile, and what each cell takes
FABRIC = ("comb", "ff", "ramw")
PLC_SITES = {"comb": 8, "ff": 8, "ramw": 1}
NETLIST_USE = {"LUT4": {"comb": 1}, "CCU2C": {"comb": 2}, "TRELLIS_FF": {"ff": 1},
               "TRELLIS_DPR16X4": {"comb": 2, "ramw": 1}, "DP16KD": {"ebr": 1},
               "MULT18X18D": {"mult": 1}}
PACKED_USE = {"TRELLIS_COMB": {"comb": 1}, "TRELLIS_FF": {"ff": 1}, "TRELLIS_RAMW": {"ramw": 1},
              "DP16KD": {"ebr": 1}, "MULT18X18D": {"mult": 1}}
BEL_KIND = {"TRELLIS_COMB": "comb", "TRELLIS_FF": "ff", "TRELLIS_RAMW": "ramw", "DP16KD": "ebr",
            "MULT18X18D": "mult"}
BLOCKS = ("ebr", "mult")

# block RAM and multiplier sites in each nine-column group of their rows
EBR_OFFSETS = (0, 2, 4, 6)
MULT_OFFSETS = (0, 1, 4, 5)

# Yosys names mapped cells after one of their nets, so only storage keeps an RTL name
ANCHORS = {"TRELLIS_FF", "DP16KD", "MULT18X18D"}
LOGIC = {"LUT4", "CCU2C", "TRELLIS_DPR16X4"}
AUTONAME = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|TRELLIS_DPR16X4|DP16KD|MULT18X18D)_")
FREE = ""


class FloorplanError(Exception):
    pass


def log(message):
    print(f"floorplan: {message}", flush=True)


def glob_regex(pattern):
    # only * and ? are wildcards, so generate brackets match as written
    parts = [".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern]
    return re.compile("^" + "".join(parts) + "$")


class Region:
    def __init__(self, name, patterns, box):
        self.name = name
        self.patterns = patterns
        self.regexes = [glob_regex(pattern) for pattern in patterns]
        self.x0, self.y0, self.x1, self.y1 = box

    def tiles(self):
        return {(x, y) for x in range(self.x0, self.x1 + 1) for y in range(self.y0, self.y1 + 1)}

    def box(self):
        return f"X{self.x0}..{self.x1} Y{self.y0}..{self.y1}"


def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise FloorplanError(f"{path}: missing")
    with path.open(newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != FIELDS:
        raise FloorplanError(f"{path}: header must be {','.join(FIELDS)}")
    regions = []
    for number, row in enumerate(reader, 2):
        if None in row or any(value is None for value in row.values()):
            raise FloorplanError(f"{path}: row {number} has the wrong number of fields")
        name = row["region"].strip()
        if not re.fullmatch(r"[a-z][a-z0-9_]*", name):
            raise FloorplanError(f"{path}: row {number} region name '{name}' is not a plain identifier")
        if any(region.name == name for region in regions):
            raise FloorplanError(f"{path}: region {name} is listed twice")
        patterns = row["cells"].split()
        if not patterns:
            raise FloorplanError(f"{path}: region {name} names no cells")
        try:
            box = [int(row[key]) for key in ("x0", "y0", "x1", "y1")]
        except ValueError:
            raise FloorplanError(f"{path}: region {name} has a coordinate that is not an integer")
        if box[0] > box[2] or box[1] > box[3]:
            raise FloorplanError(f"{path}: region {name} has x0 > x1 or y0 > y1")
        regions.append(Region(name, patterns, box))
    if not regions:
        raise FloorplanError(f"{path}: no regions")
    return regions


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise FloorplanError(f"{path}: missing (make synth writes it)")
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise FloorplanError(f"{path}: not JSON ({error})")
    modules = [m for m in data.get("modules", {}).values() if m.get("attributes", {}).get("top")]
    if len(modules) != 1:
        raise FloorplanError(f"{path}: expected one top module, found {len(modules)}")
    if not modules[0].get("cells"):
        raise FloorplanError(f"{path}: no cells")
    return modules[0]


def read_pad_table(path):
    """Rows of pad name patterns and the register names that are fixed beside those pads."""
    path = Path(path)
    if not path.is_file():
        raise FloorplanError(f"{path}: missing")
    with path.open(newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != PAD_FIELDS:
        raise FloorplanError(f"{path}: header must be {','.join(PAD_FIELDS)}")
    rows = []
    for number, row in enumerate(reader, 2):
        if None in row or any(value is None for value in row.values()):
            raise FloorplanError(f"{path}: row {number} has the wrong number of fields")
        pads, registers = row["pads"].split(), row["registers"].split()
        if not pads or not registers:
            raise FloorplanError(f"{path}: row {number} names no pads or no registers")
        rows.append(([glob_regex(pad) for pad in pads], registers))
    if not rows:
        raise FloorplanError(f"{path}: no rows")
    return rows


def pad_registers(rows, anchors, data_driver):
    """The pad that feeds each listed register, directly or through listed registers, and the
    number of registers on the way from the pad.

    anchors maps flip-flop cells to their RTL names, and data_driver maps a flip-flop to the cell
    that drives its data input."""
    chains = {}
    for pad_regexes, registers in rows:
        members = {name for name, rtl in anchors.items() if rtl in registers}
        for register in registers:
            if not any(anchors[name] == register for name in members):
                raise FloorplanError(f"pad registers: {register} matches no flip-flop")
        for name in sorted(members):
            stage, cell, seen = 0, name, {name}
            while True:
                driver = data_driver.get(cell)
                if driver is None:
                    raise FloorplanError(f"pad registers: {name} has no driven data input")
                if any(regex.match(driver) for regex in pad_regexes):
                    chains[name] = (driver, stage)
                    break
                if driver not in members or driver in seen:
                    raise FloorplanError(f"pad registers: {name} takes its data from {driver}, "
                                         f"which is neither a listed pad nor a listed register")
                stage, cell = stage + 1, driver
                seen.add(driver)
    return chains


def pad_sites(chains, pad_locations, tile_bels, control_sets):
    """A flip-flop site for every pad register, in the free tile nearest its pad that holds no
    other control set, first stage first."""
    tiles = {}
    fixed = {}
    for name in sorted(chains, key=lambda cell: (chains[cell][1], pad_locations[chains[cell][0]], cell)):
        pad_x, pad_y = pad_locations[chains[name][0]]
        key = control_sets[name]
        candidates = sorted((abs(x - pad_x) + abs(y - pad_y), abs(x - pad_x), y, x)
                            for (x, y), bels in tile_bels.items()
                            if tiles.get((x, y), (key, 0))[0] == key and tiles.get((x, y), (key, 0))[1] < len(bels))
        if not candidates:
            raise FloorplanError(f"pad registers: no free tile for {name}")
        _, _, y, x = candidates[0]
        used = tiles.get((x, y), (key, 0))[1]
        fixed[name] = tile_bels[(x, y)][used]
        tiles[(x, y)] = (key, used + 1)
    return fixed


def source_file(cell):
    """The design file that a cell comes from, skipping the Yosys cell library."""
    for entry in cell.get("attributes", {}).get("src", "").split("|"):
        path = entry.split(":")[0]
        if path and "/share/yosys/" not in path:
            return path
    return ""


def instance(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def anchor_names(cells, names):
    """RTL name of each storage cell, from the nets on its output that Yosys did not make up."""
    candidates = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            candidates[name] = sorted({net for bit in cell["connections"].get("Q", [])
                                       for net in names.get(bit, []) if not AUTONAME.search(net)})

    # learn the source file of each instance from registers that carry names of one instance only
    files = defaultdict(Counter)
    for name, real in candidates.items():
        instances = {instance(net) for net in real}
        if len(instances) == 1 and source_file(cells[name]):
            files[instances.pop()][source_file(cells[name])] += 1

    # a register keeps the name it has in the instance whose source file holds it
    # A net carries the name of every port it passes through, so the deepest name alone can
    # belong to the module that reads the register rather than the one that writes it.
    anchors = {name: name for name, cell in cells.items() if cell["type"] in ANCHORS - {"TRELLIS_FF"}}
    for name, real in candidates.items():
        if not real:
            continue
        home = [net for net in real if files[instance(net)]
                and files[instance(net)].most_common(1)[0][0] == source_file(cells[name])]
        # merged copies of one register keep the instance that Yosys named the cell after
        anchors[name] = max(home or real, key=lambda net: (net.count("."), name.startswith(instance(net) + "."),
                                                            len(net), net))
    return anchors


def label_cells(module, regions):
    """Give every cell of the synthesized netlist a region, or FREE for the placer."""
    cells = module["cells"]
    names = defaultdict(list)
    for name, net in module.get("netnames", {}).items():
        if net.get("hide_name") or name.startswith("$"):
            continue
        for bit in net.get("bits", []):
            if isinstance(bit, int):
                names[bit].append(name)
    sinks = defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        sinks[bit].append(name)

    # match storage by its RTL name, first region first
    labels, hits = {}, Counter()
    anchors = anchor_names(cells, names)
    for name, rtl in sorted(anchors.items()):
        labels[name] = FREE
        for region in regions:
            matched = [index for index, regex in enumerate(region.regexes) if regex.match(rtl)]
            if matched:
                labels[name] = region.name
                hits[(region.name, matched[0])] += 1
                break

    # give logic the region of the storage it feeds, when most of its loads agree
    pending = sorted(name for name, cell in cells.items()
                     if name not in labels and (cell["type"] in LOGIC or cell["type"] in ANCHORS))
    outputs = {name: [bit for port, bits in cells[name]["connections"].items()
                      if cells[name].get("port_directions", {}).get(port) == "output"
                      for bit in bits if isinstance(bit, int)] for name in pending}
    while pending:
        waiting = []
        for name in pending:
            loads = [sink for bit in outputs[name] for sink in sinks.get(bit, []) if sink != name]
            if any(sink not in labels and sink in outputs for sink in loads):
                waiting.append(name)
                continue
            votes = Counter(labels.get(sink, FREE) for sink in loads)
            top, count = votes.most_common(1)[0] if votes else (FREE, 0)
            labels[name] = top if votes and count >= AGREEMENT * sum(votes.values()) else FREE
        if len(waiting) == len(pending):
            # a loop through logic only, which no register breaks
            for name in waiting:
                labels[name] = FREE
            break
        pending = waiting

    # keep every carry chain in one region
    carry = {}
    for name, cell in cells.items():
        if cell["type"] == "CCU2C":
            for bit in cell["connections"].get("COUT", []):
                carry[bit] = name
    links = [(carry[bit], name) for name, cell in cells.items() if cell["type"] == "CCU2C"
             for bit in cell["connections"].get("CIN", []) if bit in carry]
    chains = group(links)
    join(labels, chains)
    return labels, hits, anchors


def group(links):
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    for first, second in links:
        parent[root(second)] = root(first)
    groups = defaultdict(set)
    for first, second in links:
        groups[root(first)].update((first, second))
    return [sorted(members) for members in groups.values()]


def join(labels, groups):
    """Move each placement group into the region that most of its cells have."""
    moved = 0
    for members in groups:
        votes = Counter(labels[name] for name in members if labels.get(name))
        if not votes:
            continue
        target = votes.most_common(1)[0][0]
        for name in members:
            if labels.get(name) != target:
                labels[name] = target
                moved += 1
    return moved


def tilegrid_sites(path):
    """Logic sites by tile, from the Trellis tile grid."""
    if not os.path.isfile(path):
        raise FloorplanError(f"Trellis tile grid not found: {path}")
    with open(path) as handle:
        grid = json.load(handle)
    sites = defaultdict(Counter)
    for name, tile in grid.items():
        match = re.search(r"R(\d+)C(\d+)", name)
        if not match:
            raise FloorplanError(f"{path}: tile {name} has no position")
        y, x = int(match[1]), int(match[2])
        if tile["type"] == "PLC2":
            sites[(x, y)].update(PLC_SITES)
        elif tile["type"] == "MIB_EBR1":
            for offset in EBR_OFFSETS:
                sites[(x - 1 + offset, y)]["ebr"] += 1
        elif tile["type"] == "MIB_DSP0":
            for offset in MULT_OFFSETS:
                sites[(x + offset, y)]["mult"] += 1
    return sites


def capacity(tiles, sites):
    total = Counter()
    for tile in tiles:
        total.update(sites.get(tile, {}))
    return total


def check(regions, labels, types, sites, use, hits, limit=FILL_LIMIT):
    """Compare each region's load with its sites."""
    members = defaultdict(list)
    for name, region in labels.items():
        if region:
            members[region].append(name)
    errors, rows, loads, bound = [], [], {}, {}
    for region in regions:
        for index, pattern in enumerate(region.patterns):
            if not hits[(region.name, index)]:
                errors.append(f"region {region.name}: pattern {pattern} matches no cell")
        names = members.get(region.name, [])
        load = Counter()
        for name in names:
            load.update(use.get(types[name], {}))
        loads[region.name] = load
        room = capacity(region.tiles(), sites)
        if not any(room.values()):
            errors.append(f"region {region.name}: {region.box()} holds no sites")
            continue
        fills = []
        for kind in FABRIC:
            if load[kind] and load[kind] > limit * room[kind]:
                errors.append(f"region {region.name}: {load[kind]} {kind} cells in {room[kind]} sites, "
                              f"above {limit:.0%}")
            if room[kind]:
                fills.append(load[kind] / room[kind])
        fills = fills or [0.0]

        # bind block RAMs and multipliers only where the region has a site for each
        bound[region.name] = set(FABRIC) | {kind for kind in BLOCKS if load[kind] and load[kind] <= room[kind]}
        blocks = [f"{load[kind]}/{room[kind]}" if kind in bound[region.name] else f"{load[kind]} free"
                  for kind in BLOCKS]
        rows.append([region.name, region.box(), str(len(names)), f"{load['comb']}/{room['comb']}",
                     f"{load['ff']}/{room['ff']}", f"{max(fills):.0%}", *blocks])

    # overlapping regions share their sites
    for first, region in enumerate(regions):
        for other in regions[first + 1:]:
            if not region.tiles() & other.tiles():
                continue
            room = capacity(region.tiles() | other.tiles(), sites)
            load = loads[region.name] + loads[other.name]
            for kind in FABRIC:
                if load[kind] and load[kind] > limit * room[kind]:
                    errors.append(f"regions {region.name} and {other.name} overlap and hold {load[kind]} "
                                  f"{kind} cells in {room[kind]} sites, above {limit:.0%}")
            for kind in set(BLOCKS) & bound.get(region.name, set()) & bound.get(other.name, set()):
                if load[kind] > room[kind]:
                    errors.append(f"regions {region.name} and {other.name} overlap and bind {load[kind]} "
                                  f"{kind} cells to {room[kind]} sites")
    free = sum(1 for region in labels.values() if not region)
    return rows, members, bound, free, errors


def control_set(cell):
    """The clock and set/reset that a flip-flop shares with its whole tile, and the enable that it
    shares with its slice."""
    params = cell.get("parameters", {})
    connections = cell.get("connections", {})
    lsr = tuple(connections.get("LSR", [])) if params.get("LSRMUX", "LSR") != "0" else None
    tile_key = (tuple(connections.get("CLK", [])), lsr, params.get("SRMODE", ""), params.get("CLKMUX", ""),
                params.get("LSRMUX", ""))
    slice_key = (tuple(connections.get("CE", [])), params.get("CEMUX", ""))
    return tile_key, slice_key


def tile_demand(module, labels):
    """Logic tiles that each region's flip-flops need at least, because a tile holds one clock and
    set/reset and a slice one enable."""
    sets = defaultdict(lambda: defaultdict(Counter))
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_FF":
            tile_key, slice_key = control_set(cell)
            sets[labels.get(name, FREE)][tile_key][slice_key] += 1
    demand = {}
    for region, tile_sets in sets.items():
        demand[region] = sum(-(-sum(-(-count // SLICE_FFS) for count in enables.values()) // TILE_SLICES)
                             for enables in tile_sets.values())
    return demand, {region: len(tile_sets) for region, tile_sets in sets.items()}


def max_flow(capacity, source, sink):
    """Edmonds-Karp on a small graph given as {node: {node: capacity}}."""
    residual = defaultdict(lambda: defaultdict(float))
    for node, edges in capacity.items():
        for other, value in edges.items():
            residual[node][other] += value
    total = 0.0
    while True:
        parent = {source: None}
        queue = [source]
        while queue and sink not in parent:
            node = queue.pop(0)
            for other, value in residual[node].items():
                if value > 1e-9 and other not in parent:
                    parent[other] = node
                    queue.append(other)
        if sink not in parent:
            return total
        path, node = [], sink
        while parent[node] is not None:
            path.append((parent[node], node))
            node = parent[node]
        push = min(residual[a][b] for a, b in path)
        for a, b in path:
            residual[a][b] -= push
            residual[b][a] += push
        total += push


def tile_check(regions, demand, sites, limit=TILE_LIMIT):
    """Whether the flip-flop tiles of every region fit at once into the tiles that the region may use,
    each tile filled to the limit at most. Overlapping regions share tiles, so this is a flow from
    the regions to the groups of tiles that the same regions cover."""
    logic_tiles = [tile for tile, kinds in sites.items() if kinds.get("ff")]
    cover = defaultdict(int)
    for tile in logic_tiles:
        key = tuple(region.name for region in regions
                    if region.x0 <= tile[0] <= region.x1 and region.y0 <= tile[1] <= region.y1)
        cover[key] += 1
    graph = defaultdict(dict)
    for region in regions + [None]:
        name = region.name if region else FREE
        graph["source"][("region", name)] = demand.get(name, 0)
    for key, count in cover.items():
        graph[("tiles", key)]["sink"] = limit * count
        graph[("region", FREE)][("tiles", key)] = float("inf")
        for name in key:
            graph[("region", name)][("tiles", key)] = float("inf")
    placed = max_flow(graph, "source", "sink")
    needed = sum(demand.values())
    errors = []
    if placed + 1e-6 < needed:
        errors.append(f"the flip-flops need {needed} logic tiles after control sets, and only {placed:.0f} "
                      f"fit into their regions at {limit:.0%} of each tile group")
    for region in regions:
        tiles = sum(count for key, count in cover.items() if region.name in key)
        if demand.get(region.name, 0) > limit * tiles:
            errors.append(f"region {region.name}: its flip-flops need {demand[region.name]} logic tiles after "
                          f"control sets, above {limit:.0%} of its {tiles}")
    return needed, placed, errors


def print_report(rows, free):
    print("| Region | Tiles | Cells | LUT | FF | Fill | EBR | MULT18 |")
    print("|---|---|---|---|---|---|---|---|")
    for row in rows:
        print("| " + " | ".join(row) + " |")
    print(f"{free} cells are left to the placer, with the block RAMs and multipliers marked free")


def print_tiles(regions, demand, set_counts, sites, needed, placed):
    print("| Region | Logic tiles | FF tiles after control sets | Control sets |")
    print("|---|---|---|---|")
    for region in regions:
        tiles = sum(1 for tile in region.tiles() if sites.get(tile, {}).get("ff"))
        print(f"| {region.name} | {tiles} | {demand.get(region.name, 0)} | {set_counts.get(region.name, 0)} |")
    print(f"| free | | {demand.get(FREE, 0)} | {set_counts.get(FREE, 0)} |")
    print(f"flip-flop tiles after control sets: {needed} needed, {placed:.0f} fit at {TILE_LIMIT:.0%} of the tiles")


def netlist_drivers(module):
    """The cell or pad port that drives the data input of each flip-flop of the netlist."""
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = name
    for name, port in module.get("ports", {}).items():
        if port.get("direction") in ("input", "inout"):
            for bit in port.get("bits", []):
                drivers[bit] = name
    data = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_FF":
            bits = cell["connections"].get("DI", [])
            if len(bits) == 1 and bits[0] in drivers:
                data[name] = drivers[bits[0]]
    return data


def apply(ctx, table, netlist, pad_table=None):
    """Constrain the packed design in nextpnr to the regions of the table, and fix the pad
    registers beside their pads."""
    regions = read_table(table)
    log(f"{len(regions)} regions from {table}")
    module = read_netlist(netlist)
    labels, hits, anchors = label_cells(module, regions)
    pad_rows = read_pad_table(pad_table) if pad_table else []
    chains = pad_registers(pad_rows, anchors, netlist_drivers(module)) if pad_rows else {}
    for name in chains:
        labels[name] = FREE
    sites = defaultdict(Counter)
    for bel in ctx.getBels():
        kind = BEL_KIND.get(str(ctx.getBelType(bel)))
        if kind:
            location = ctx.getBelLocation(bel)
            sites[(location.x, location.y)][kind] += 1

    # name packed cells after their netlist cell, and collect the nets that tie clusters
    # nextpnr's cell map yields an iterator that only a plain loop accepts.
    types, packed, links = {}, {}, defaultdict(list)
    for item in ctx.cells:
        name = str(item.first)
        types[name] = str(item.second.type)
        base = name if name in labels else name.split("$", 1)[0]
        packed[name] = labels.get(base, FREE) if base else FREE
        for port in item.second.ports:
            net = port.second.net
            if net is None:
                continue
            if str(port.first) in ("FCI", "FCO"):
                links[str(net.name)].append(name)
            elif str(port.first) == "DI" and net.driver.cell is not None and str(net.driver.port) == "F":
                links[str(net.name)] += [name, str(net.driver.cell.name)]

    # carry chains take the cells that the packer added at their ends, and a LUT its flip-flop
    pairs = [(names[0], other) for names in links.values() for other in names[1:]]
    moved = join(packed, group(pairs))
    log(f"{moved} packed cells follow their carry chain or the flip-flop they feed")
    rows, members, bound, free, errors = check(regions, packed, types, sites, PACKED_USE, hits)
    demand, set_counts = tile_demand(module, labels)
    needed, placed, tile_errors = tile_check(regions, demand, sites)
    errors += tile_errors
    print_report(rows, free)
    print_tiles(regions, demand, set_counts, sites, needed, placed)
    if errors:
        for error in errors:
            log(f"ERROR: {error}")
        raise FloorplanError(f"{len(errors)} errors in {table}")

    # fix each multiplier of a region on a site of its own, nearest the centre first
    # This keeps each engine's lane multipliers in the multiplier rows beside its lanes. Block RAMs
    # are only bound to their region, so that the placer puts each one beside the logic that it
    # feeds: fixed by their distance to the centre, the four blocks of one memory ended up
    # scattered over the whole region.
    block_sites = defaultdict(list)
    for bel in ctx.getBels():
        kind = BEL_KIND.get(str(ctx.getBelType(bel)))
        if kind in BLOCKS:
            location = ctx.getBelLocation(bel)
            block_sites[kind].append((location.x, location.y, location.z, str(bel)))
    taken = set()
    fixed = {}
    for region in regions:
        centre = ((region.x0 + region.x1) / 2, (region.y0 + region.y1) / 2)
        for kind in {"mult"} & bound[region.name]:
            free_sites = sorted((abs(x - centre[0]) + abs(y - centre[1]), y, x, z, name)
                                for x, y, z, name in block_sites[kind]
                                if region.x0 <= x <= region.x1 and region.y0 <= y <= region.y1 and name not in taken)
            cells_of_kind = sorted(name for name in members[region.name] if BEL_KIND.get(types[name]) == kind)
            if len(cells_of_kind) > len(free_sites):
                raise FloorplanError(f"region {region.name}: {len(cells_of_kind)} {kind} cells, "
                                     f"{len(free_sites)} sites left")
            for name, site in zip(cells_of_kind, free_sites):
                fixed[name] = site[-1]
                taken.add(site[-1])

    # bind the cells of every region
    for region in regions:
        ctx.createRectangularRegion(region.name, region.x0, region.y0, region.x1, region.y1)
        count = 0
        for name in members[region.name]:
            if BEL_KIND.get(types[name]) in bound[region.name]:
                ctx.constrainCellToRegion(name, region.name)
                ctx.cells[name].setAttr("FLOORPLAN_REGION", region.name)
                if name in fixed:
                    ctx.cells[name].setAttr("BEL", fixed[name])
                count += 1
        log(f"region {region.name}: {count} cells bound to {region.box()}")
    log(f"{len(fixed)} multipliers fixed on their sites")
    if chains:
        fix_pad_registers(ctx, chains)


def fix_pad_registers(ctx, chains):
    """Fix each pad register on a flip-flop site in the tile nearest its pad."""
    tile_bels = defaultdict(list)
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) == "TRELLIS_FF":
            location = ctx.getBelLocation(bel)
            tile_bels[(location.x, location.y)].append((location.z, str(bel)))
    tile_bels = {tile: [name for _, name in sorted(bels)] for tile, bels in tile_bels.items()}
    pad_locations, control_sets = {}, {}
    for name, (pad, _) in chains.items():
        # nextpnr names the buffer of a top-level port after the port
        packed_pad = pad if pad in ctx.cells else f"{pad}$tr_io"
        if packed_pad not in ctx.cells:
            raise FloorplanError(f"pad registers: pad {pad} is not in the packed design")
        match = re.match(r"X(\d+)/Y(\d+)/", attributes(ctx.cells[packed_pad]).get("BEL", ""))
        if not match:
            raise FloorplanError(f"pad registers: pad {pad} has no site")
        pad_locations[pad] = (int(match[1]), int(match[2]))
        if name not in ctx.cells:
            raise FloorplanError(f"pad registers: {name} is not in the packed design")
        cell = ctx.cells[name]
        params = attributes(cell, "params")
        nets = {}
        for port in cell.ports:
            net = port.second.net
            nets[str(port.first)] = str(net.name) if net is not None else ""
        control_sets[name] = (nets.get("CLK", ""), nets.get("LSR", ""), nets.get("CE", ""),
                              params.get("CLKMUX", ""), params.get("LSRMUX", ""), params.get("CEMUX", ""),
                              params.get("SRMODE", ""))
    fixed = pad_sites(chains, pad_locations, tile_bels, control_sets)
    for name, bel in sorted(fixed.items()):
        ctx.cells[name].setAttr("BEL", bel)
        log(f"pad register {name}: {bel}, stage {chains[name][1]} from {chains[name][0]}")
    log(f"{len(fixed)} pad registers fixed beside {len(set(pad for pad, _ in chains.values()))} pads")


def attributes(cell, field="attrs"):
    # nextpnr's attribute map yields an iterator that only a plain loop accepts
    values = {}
    for item in getattr(cell, field):
        values[str(item.first)] = str(item.second)
    return values


def main():
    parser = argparse.ArgumentParser(description="Check the placement regions against a synthesized netlist.")
    parser.add_argument("netlist", type=Path, help="synthesized netlist (build/synth/mht_top.json)")
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--pads", type=Path, default=PAD_TABLE, help="pad register table")
    parser.add_argument("--tilegrid", default=os.environ.get("TRELLIS_TILEGRID", TILEGRID_DEFAULT))
    args = parser.parse_args()

    try:
        regions = read_table(args.table)
        log(f"{len(regions)} regions from {args.table}")
        sites = tilegrid_sites(args.tilegrid)
        module = read_netlist(args.netlist)
        log(f"{len(module['cells'])} cells in {args.netlist}")
        labels, hits, anchors = label_cells(module, regions)
        chains = pad_registers(read_pad_table(args.pads), anchors, netlist_drivers(module))
        for name in chains:
            labels[name] = FREE
        types = {name: cell["type"] for name, cell in module["cells"].items()}
        rows, _, _, free, errors = check(regions, labels, types, sites, NETLIST_USE, hits)
        demand, set_counts = tile_demand(module, labels)
        needed, placed, tile_errors = tile_check(regions, demand, sites)
        errors += tile_errors
    except FloorplanError as error:
        print(f"floorplan: ERROR: {error}", file=sys.stderr)
        return 2
    print_report(rows, free)
    print_tiles(regions, demand, set_counts, sites, needed, placed)
    for error in errors:
        print(f"floorplan: FAIL: {error}")
    for pad in sorted({pad for pad, _ in chains.values()}):
        stages = sorted((stage, anchors[name]) for name, (source, stage) in chains.items() if source == pad)
        print(f"floorplan: pad {pad}: " + ", ".join(f"{rtl} (stage {stage})" for stage, rtl in stages))
    print(f"floorplan: {len(chains)} pad registers beside {len({pad for pad, _ in chains.values()})} pads")
    print(f"floorplan: {len(regions)} regions, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
