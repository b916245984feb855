# Floorplan regions for nextpnr --pre-place

import importlib.util
import os

table = os.environ.get("FLOORPLAN", "flow/floorplan.csv")
netlist = os.environ.get("FLOORPLAN_NETLIST", "build/synth/mht_top.json")
pads = os.environ.get("FLOORPLAN_PADS", "flow/pad_registers.csv")
spec = importlib.util.spec_from_file_location("floorplan", "scripts/floorplan.py")
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)
floorplan.apply(ctx, table, netlist, pads or None)
