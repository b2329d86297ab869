# nextpnr-ecp5 --pre-route script
# the packer ties the unused shift inputs SRIA and SRIB of every MULT18X18D to
# ground, but on some multiplier sites those pins are reachable only from the
# neighbouring block's shift output, and the router then fails on the ground
# net. No multiplier of the design selects its shift inputs (SOURCEA and
# SOURCEB are 0), so they are left unconnected instead.
removed = 0
for cell_name, cell in ctx.cells:
    if cell.type != "MULT18X18D":
        continue
    for port_name in [f"SRI{side}{bit}" for side in "AB" for bit in range(18)]:
        if port_name not in cell.ports:
            continue
        net = cell.ports[port_name].net
        if net is None:
            continue
        if net.name not in ("$PACKER_GND_NET", "$PACKER_VCC_NET"):
            raise RuntimeError(f"{cell_name}.{port_name} is driven by {net.name}")
        ctx.disconnectPort(cell_name, port_name)
        removed += 1
print(f"mult_shift_inputs: {removed} constant shift inputs left unconnected")
