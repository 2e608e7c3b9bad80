# nextpnr pre-place script. Each eye is held in its own half, beside its links
# and its own EBR and DSP columns, and the register bus and row setup in the
# middle of the top edge. The row setup's frame operand port of each eye goes
# with that eye, beside its register file. The halves overlap by six columns
# because the right half alone holds 100 EBRs and an eye needs 101.
ctx.createRectangularRegion("left_eye", 1, 1, 66, 94)
ctx.createRectangularRegion("right_eye", 60, 1, 125, 94)
ctx.createRectangularRegion("shared", 40, 1, 86, 45)


def region_of(name):
    if name.startswith(("core.eye_left.", "core.regs.eye[0].", "core.setup.operands_left.")):
        return "left_eye"
    if name.startswith(("core.eye_right.", "core.regs.eye[1].", "core.setup.operands_right.")):
        return "right_eye"
    if name.startswith(("core.setup.", "core.regs.")):
        return "shared"
    return None


# The packer's carry-in cells ($nextpnr_CCU2C_*) head their chains but carry
# no instance name, and the analytical placer could not legalize a chain
# whose head is free and whose cells are held in a region. Each head takes
# the region of the first named cell down its chain.
def chain_region(cell):
    for _ in range(256):
        region = region_of(cell.name)
        if region is not None or "FCO" not in cell.ports:
            return region
        net = cell.ports["FCO"].net
        if net is None:
            return None
        users = net.users
        following = [users[index].cell for index in range(len(users)) if users[index].port == "FCI"]
        if not following:
            return None
        cell = following[0]
    return None


for name, cell in ctx.cells:
    region = region_of(name)
    if region is None and name.startswith("$nextpnr_CCU2C_") and cell is not None:
        region = chain_region(cell)
    if region is not None:
        ctx.constrainCellToRegion(name, region)
