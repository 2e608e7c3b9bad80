#!/usr/bin/env python3

import functools

release_length = 69
latency = 5

# A sum of n terms takes n consecutive steps of the shared multiply-accumulate,
# and its result can be read five steps after its last term.
# name: (terms, operands written by other steps)
steps = {
    "dlx": (2, []), "dly": (2, []), "b": (2, []), "a1": (2, []), "a2": (2, []),
    "xc": (3, ["dlx", "dly"]), "yc": (3, ["dlx", "dly"]), "wc": (3, ["dlx", "dly"]),
    "px": (2, ["wc", "xc"]), "qx": (2, ["wc", "xc"]),
    "py": (2, ["wc", "yc"]), "qy": (2, ["wc", "yc"]),
}
for point in "12":
    steps["w" + point] = (3, ["wc", "a" + point, "b"])
    steps["p" + point] = (1, ["w" + point])
    steps["r" + point] = (2, ["p" + point])
    steps["e" + point] = (1, ["p" + point, "r" + point])
    steps["s" + point] = (2, ["r" + point, "e" + point])
    steps["nx" + point] = (2, ["px", "qx", "a" + point, "b"])
    steps["ny" + point] = (2, ["py", "qy", "a" + point, "b"])
    steps["gx" + point] = (1, ["nx" + point, "s" + point])
    steps["gy" + point] = (1, ["ny" + point, "s" + point])
for axis in "xy":
    steps["start_" + axis] = (2, ["g%s1" % axis, "g%s2" % axis])
    steps["step_" + axis] = (2, ["g%s1" % axis, "g%s2" % axis])
for plane in ("red", "blue"):
    for value in ("start_x", "start_y", "step_x", "step_y"):
        steps[plane + "_" + value] = (2, [value])

readers = {name: [other for other, (_, operands) in steps.items() if name in operands] for name in steps}


@functools.lru_cache(None)
def remaining(name):
    terms = steps[name][0]
    return terms + max([latency - 1 + remaining(reader) for reader in readers[name]] or [0])


# longest remaining chain first
cycle = release_length
readable = {}
issued = []
waiting = set(steps)
idle = 0
while waiting:
    ready = [name for name in waiting if all(readable.get(operand, 1 << 30) <= cycle for operand in steps[name][1])]
    if not ready:
        cycle += 1
        idle += 1
        continue
    name = max(ready, key=lambda candidate: (remaining(candidate), candidate))
    issued.append((cycle, name))
    cycle += steps[name][0]
    readable[name] = cycle - 1 + latency
    waiting.remove(name)

# values held from their last term to the last term of their last reader
first = {name: step for step, name in issued}
last = {name: first[name] + steps[name][0] - 1 for name in steps}
held_until = {name: max([last[reader] for reader in readers[name]] or [last[name]]) for name in steps}
peak = max(
    sum(1 for name in steps if readers[name] and last[name] <= step <= held_until[name])
    for step in range(release_length, cycle)
)

products = sum(terms for terms, _ in steps.values())
print("products %d, idle steps %d, program %d steps (release %d, added %d), peak held values %d"
      % (products, idle, cycle, release_length, cycle - release_length, peak))
for step, name in issued:
    print("  %3d %s" % (step, name))
