# nextpnr --pre-route script: writes the placed design to the file named by
# the environment variable PLACEMENT_DUMP, so that a placement can be studied
# (flow/congestion_map.py) even when its routing does not finish. It reads the
# context only and changes nothing in placement or routing.
#
# Output, JSON: {"cells": {name: [x, y, type]},
#                "nets": {name: [driver cell or "", [sink cell, ...]]}}
import json
import os

path = os.environ.get("PLACEMENT_DUMP")
if not path:
    raise RuntimeError("placement_dump.py: PLACEMENT_DUMP is not set")

cells = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        raise RuntimeError("placement_dump.py: cell %s is not placed" % name)
    loc = ctx.getBelLocation(cell.bel)
    cells[name] = [loc.x, loc.y, cell.type]

nets = {}
for name, net in ctx.nets:
    driver = net.driver.cell
    # the users' iterator has __next__ but no __iter__, so it is stepped by hand
    sinks = []
    step = net.users.__iter__()
    while True:
        try:
            ref = step.__next__()
        except StopIteration:
            break
        if ref.cell is not None:
            sinks.append(ref.cell.name)
    nets[name] = [driver.name if driver is not None else "", sinks]

with open(path, "w") as handle:
    json.dump({"cells": cells, "nets": nets}, handle)
print("placement_dump.py: %d cells, %d nets written to %s" % (len(cells), len(nets), path))
