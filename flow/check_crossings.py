#!/usr/bin/env python3
import re
import sys

# routed delay bounds of the clock crossings (Display bridge specification,
# Clock crossings), by launching and capturing clock, in ns
BOUNDS = {
    ("rx_l_clk", "pix_clk"): 14.0,
    ("rx_r_clk", "pix_clk"): 14.0,
    ("pix_clk", "rx_l_clk"): 14.3,
    ("pix_clk", "rx_r_clk"): 14.3,
    ("spi_sck", "pix_clk"): 14.0,
    ("pix_clk", "spi_sck"): 40.0,
}

# resets and inputs, asserted asynchronously: reported, not bounded
UNBOUNDED = {"osc_clk", "<async>"}

LINE = re.compile(r"^Info: Max delay (<async>|(?:pos|neg)edge (\S+))\s+-> (<async>|(?:pos|neg)edge (\S+))\s*: ([0-9.]+) ns")


def clock_name(net):
    name = net.replace("$glbnet$", "")
    return name.split("$")[0]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_crossings.py pnr.log")
    with open(sys.argv[1]) as handle:
        lines = handle.read().split("\n")

    # nextpnr prints the cross-domain table after placement and again after
    # routing; the last table is the routed one
    tables = []
    for text in lines:
        if text.startswith("Info: Max delay"):
            match = LINE.match(text)
            if not match:
                print("check_crossings: unparsed line: " + text)
                return 1
            source = "<async>" if match.group(1) == "<async>" else clock_name(match.group(2))
            sink = "<async>" if match.group(3) == "<async>" else clock_name(match.group(4))
            if not tables or tables[-1]["closed"]:
                tables.append({"closed": False, "rows": []})
            tables[-1]["rows"].append((source, sink, float(match.group(5))))
        elif tables and not tables[-1]["closed"]:
            tables[-1]["closed"] = True
    if not tables:
        print("check_crossings: no cross-domain delays in the log")
        return 1

    failed = 0
    for source, sink, delay in tables[-1]["rows"]:
        if source == sink:
            continue
        bound = BOUNDS.get((source, sink))
        if bound is None:
            if source in UNBOUNDED or sink in UNBOUNDED:
                print("  %-10s -> %-10s %7.2f ns  reset or port path, not bounded" % (source, sink, delay))
                continue
            print("  %-10s -> %-10s %7.2f ns  crossing not in the specification" % (source, sink, delay))
            failed += 1
            continue
        verdict = "within" if delay <= bound else "OVER"
        failed += delay > bound
        print("  %-10s -> %-10s %7.2f ns  bound %5.1f ns  %s" % (source, sink, delay, bound, verdict))
    print("check_crossings: %s" % ("failed" if failed else "every crossing within its bound"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
