# nextpnr pre-place script. Each eye is held in its own half, beside its links
# and its own EBR and DSP columns, and the register bus and row setup in the
# middle of the top edge. The row setup's frame operand port of each eye goes
# with that eye, beside its register file. The halves overlap by six columns
# because the right half alone holds 100 EBRs and an eye needs 101.
ctx.createRectangularRegion("left_eye", 1, 1, 66, 94)
ctx.createRectangularRegion("right_eye", 60, 1, 125, 94)
ctx.createRectangularRegion("shared", 40, 1, 86, 45)

for name, cell in ctx.cells:
    if name.startswith(("core.eye_left.", "core.regs.eye[0].", "core.setup.operands_left.")):
        ctx.constrainCellToRegion(name, "left_eye")
    elif name.startswith(("core.eye_right.", "core.regs.eye[1].", "core.setup.operands_right.")):
        ctx.constrainCellToRegion(name, "right_eye")
    elif name.startswith(("core.setup.", "core.regs.")):
        ctx.constrainCellToRegion(name, "shared")
