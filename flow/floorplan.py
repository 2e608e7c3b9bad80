# nextpnr pre-place script: each eye's logic in its own half of the device,
# beside its links; row setup and the register bus are left free
ctx.createRectangularRegion("left_eye", 1, 1, 62, 94)
ctx.createRectangularRegion("right_eye", 64, 1, 125, 94)

for name, cell in ctx.cells:
    if name.startswith("core.eye_left."):
        ctx.constrainCellToRegion(name, "left_eye")
    elif name.startswith("core.eye_right."):
        ctx.constrainCellToRegion(name, "right_eye")
