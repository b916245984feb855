# Clock gate placement for nextpnr --pre-place

# find the LUT that drives clock pins or a clock buffer
# nextpnr's cell and user lists yield iterators that only a plain loop accepts.
gates = []
for item in ctx.cells:
    if str(item.second.type) != "TRELLIS_COMB":
        continue
    for port in item.second.ports:
        net = port.second.net
        if str(port.first) != "F" or net is None:
            continue
        for user in net.users:
            if str(user.port) in ("CLK", "CLKI"):
                gates.append(str(item.first))
                break
if len(gates) != 1:
    raise RuntimeError(f"gate_place: expected one clock gate LUT, found {len(gates)}")

# keep it in the top left corner, far from the registers it clocks
ctx.createRectangularRegion("gate_corner", 2, 2, 5, 5)
ctx.constrainCellToRegion(gates[0], "gate_corner")
print(f"gate_place: {gates[0]} bound to X2..5 Y2..5")
