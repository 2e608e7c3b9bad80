#!/usr/bin/env python3
import re
import sys

# the specification's figures, in the units of the probe
LEAD_BAND = (-1, 1)            # n - v - LEAD at a row start
OVERWRITE_MIN = 716.0          # pix_clk cycles, snapshot to the first write into row n - 34
LAST_READ_ABOUT = 660          # pix_clk cycles, snapshot to the last strip read
FIRST_READ_MIN = 7.0           # rx cycles, last EBR write of a row to its first read
ANSWER_MAX = 360               # pix_clk cycles, row setup request to its record
LOAD_SLACK_MIN = 1             # pix_clk cycles, record to the row_load that takes it
HOST_TOLERANCE = 300e-6
BOARD_TOLERANCE = 50e-6
PIX_MHZ = 71.2818
HOST_MHZ = 69.696

EYES = ("left", "right")
FIELDS = {
    "summary": r"rows (\d+) pix_period_ps (\d+) rx_period_ps (\d+)",
    "last_read": r"min (\d+) max (\d+) rows (\d+)",
    "overwrite": r"min (\S+) max (\S+) rows (\d+)",
    "overwrite_after_last_read": r"min (\S+)",
    "write_to_count": r"rx min (\S+) max (\S+)",
    "write_to_seen": r"pix min (\S+) max (\S+) rows (\d+)",
    "write_to_first_read": r"rx min (\S+)",
    "stale_snapshot": r"pix max (\S+)",
    "count_to_snapshot_register": r"pix min (\S+) max (\S+)",
    "count_to_second_row_start": r"rx min (\S+) max (\S+)",
    "lock": r"n-v-LEAD((?: -?\d+:\d+)*)",
}
DERIVED = ("first_read",)
SETUP_FIELDS = {
    "summary": r"requests (\d+) records (\d+) loads (\d+) shared (\d+) errors (\d+)",
    "request_to_record": r"min (\d+) max (\d+) shared_max (\d+) worst_row (-?\d+)",
    "record_to_row_load": r"min (\d+) max (\d+)",
    "request_to_row_load": r"min (\d+) max (\d+)",
}


ROW = re.compile(r"residency: (\w+) row \d+ first_read (\d+) last_read (\d+)$")


def parse(path):
    figures = {}
    first_reads = {}
    with open(path, errors="replace") as log:
        for line in log:
            if line.startswith("row_setup: "):
                words = line.split(maxsplit=3)
                if len(words) < 4 or words[1] not in EYES or words[2] not in SETUP_FIELDS:
                    continue
                match = re.fullmatch(SETUP_FIELDS[words[2]], words[3].strip())
                if not match:
                    sys.exit(f"FAIL: unparsed line: {line.strip()}")
                figures[(words[1], "setup " + words[2])] = match.groups()
                continue
            if not line.startswith("residency: "):
                continue
            row = ROW.match(line.strip())
            if row:
                first_reads.setdefault(row.group(1), []).append(int(row.group(2)))
                continue
            words = line.split(maxsplit=3)
            if len(words) < 4 or words[1] not in EYES or words[2] not in FIELDS:
                continue
            match = re.fullmatch(FIELDS[words[2]], words[3].strip())
            if not match:
                sys.exit(f"FAIL: unparsed line: {line.strip()}")
            figures[(words[1], words[2])] = match.groups()
    for eye, values in first_reads.items():
        figures[(eye, "first_read")] = (min(values),)
    return figures


# routed crossing bounds of the specification, section Clock crossings, in ns
PAIR_BOUNDS = {
    ("rx_l_clk", "pix_clk"): 14.0,
    ("rx_r_clk", "pix_clk"): 14.0,
    ("pix_clk", "rx_l_clk"): 14.3,
    ("pix_clk", "rx_r_clk"): 14.3,
    ("spi_sck", "pix_clk"): 14.0,
    ("pix_clk", "spi_sck"): 40.0,
}
# held mailboxes on rx to pix (pose and C0, eye search status), bounded at 28.0 ns
HELD = ("render_pose", "frame_c0", "regs.eye[")


def clock(event):
    if not event or event == "<async>":
        return "<async>", ""
    edge, net = event.split(" ", 1)
    return re.sub(r"\$glbnet\$|\$TRELLIS_IO_IN", "", net), edge


def routed(path):
    import json
    with open(path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report or "critical_paths" not in report:
        sys.exit("FAIL: report has no detailed timing (--detailed-timing-report)")

    # worst arrival at each endpoint group, by launching and capturing clock
    groups = {}
    outputs = {}
    mosi = cs = 0.0
    gearing = {}
    for net in report["detailed_net_timings"]:
        source, _ = clock(net.get("event"))
        # IDDR71B words into the fabric and fabric words into ODDR71B, on the slow clocks
        driver = net.get("driver", "")
        for endpoint in net["endpoints"]:
            if driver.endswith("$tr_io$IOL") and net.get("port", "").startswith("RXDATA"):
                link = driver.split("_data_p")[0] + " IDDR71B to first flop"
            elif endpoint["cell"].endswith("$tr_io$IOL") and endpoint["port"].startswith("TXDATA"):
                link = endpoint["cell"].split("_data_p")[0] + " last flop to ODDR71B"
            else:
                continue
            gearing[link] = max(gearing.get(link, 0.0), max(endpoint["delay"]))
        for endpoint in net["endpoints"]:
            sink, edge = clock(endpoint.get("event"))
            arrival = max(endpoint["delay"])
            name = net["net"]
            if source == "<async>" and sink == "spi_sck":
                if name.startswith("spi_mosi"):
                    mosi = max(mosi, arrival)
                elif name.startswith("spi_cs_n"):
                    cs = max(cs, arrival)
            if endpoint["cell"].endswith("$tr_io") and endpoint["port"] == "I" and source == "pix_clk":
                port = endpoint["cell"].split("$")[0]
                outputs[port] = max(outputs.get(port, 0.0), arrival)
            if source == sink or "<async>" in (source, sink):
                continue
            group = re.sub(r"(_TRELLIS|\$).*", "", endpoint["cell"])
            # resets and the register bus are reported per clock pair
            if source in ("osc_clk", "spi_sck") or sink == "spi_sck":
                group = "(worst endpoint of the pair)"
            key = (source, sink, group)
            if arrival > groups.get(key, (0.0,))[0]:
                groups[key] = (arrival, name, endpoint["port"])

    failures = []
    print("crossing endpoints, worst arrival (clk-to-q and routing, setup 0 on M)")
    for (source, sink, group), (arrival, name, port) in sorted(groups.items()):
        if source == "osc_clk":
            print(f"  {source:9} -> {sink:9} {group:58} {arrival:6.2f} ns  reset, not bounded")
            continue
        bound = PAIR_BOUNDS.get((source, sink))
        if bound is None:
            print(f"  {source:9} -> {sink:9} {group:58} {arrival:6.2f} ns  crossing not in the specification")
            failures.append(group)
            continue
        if source.startswith("rx_") and any(word in group for word in HELD) and not group.endswith("sync.meta"):
            bound = 28.0
        verdict = "within" if arrival <= bound else "OVER"
        if arrival > bound:
            failures.append(group)
        print(f"  {source:9} -> {sink:9} {group:58} {arrival:6.2f} ns  bound {bound:4.1f}  {verdict}  ({port})")

    print("port paths, worst arrival")
    miso = [path for path in report["critical_paths"]
            if path["from"].startswith("negedge") and "spi_sck" in path["from"] and path["to"] == "<async>"]
    if not miso or not mosi or not outputs or len(gearing) != 4:
        failures.append("port paths missing")
    for path in miso:
        total = sum(segment["delay"] for segment in path["path"])
        print(f"  falling spi_sck to spi_miso pad buffer        {total:6.2f} ns")
    print(f"  spi_mosi pad buffer to first flop             {mosi:6.2f} ns")
    print(f"  spi_cs_n pad buffer to spi_sck flops          {cs:6.2f} ns")
    for port, arrival in sorted(outputs.items()):
        print(f"  pix_clk to {port:34} {arrival:6.2f} ns")
    for link, arrival in sorted(gearing.items()):
        print(f"  {link:45} {arrival:6.2f} ns")
    if failures:
        print("FAIL: " + ", ".join(failures))
        sys.exit(1)
    print("PASS: every crossing endpoint within its bound")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--routed":
        routed(sys.argv[2])
        return
    if len(sys.argv) != 2:
        sys.exit("usage: residency_check.py LOG | --routed REPORT")
    figures = parse(sys.argv[1])
    failures = []
    rows = []

    def judge(eye, item, value, bar, ok):
        rows.append((eye, item, value, bar, "pass" if ok else "FAIL"))
        if not ok:
            failures.append(f"{eye} {item}")

    for eye in EYES:
        missing = [field for field in (*FIELDS, *DERIVED) if (eye, field) not in figures]
        if missing:
            failures.append(f"{eye}: no figure for {', '.join(missing)}")
            continue
        get = lambda field: figures[(eye, field)]
        rows_seen = int(get("summary")[0])
        reads = int(get("last_read")[2])
        overwrites = int(get("overwrite")[2])
        if rows_seen == 0 or reads == 0 or overwrites == 0:
            failures.append(f"{eye}: no rows measured")
            continue

        last_min, last_max = int(get("last_read")[0]), int(get("last_read")[1])
        overwrite_min = float(get("overwrite")[0])
        margin = float(get("overwrite_after_last_read")[0])
        first_read = float(get("write_to_first_read")[0])
        seen_min = float(get("write_to_seen")[0])
        lock = {int(k): int(v) for k, v in re.findall(r"(-?\d+):(\d+)", get("lock")[0])}
        sent = float(get("write_to_count")[0])
        chain_min, chain_max = (float(value) for value in get("count_to_snapshot_register"))
        second_row = float(get("count_to_second_row_start")[0])
        first_offset = get("first_read")[0]

        # Worst phase: a snapshot that just misses the count, one more cycle
        # for a metastable synchronizer bit, the host at its fastest and the
        # board at its slowest.
        ratio = PIX_MHZ * (1 - BOARD_TOLERANCE) / (HOST_MHZ * (1 + HOST_TOLERANCE))
        worst_overwrite = second_row * ratio - (chain_max + 1)
        # Earliest read of a row: the count crosses by the shortest chain and
        # the next row start copies it at once.
        worst_first_read = sent + (chain_min + 1 + first_offset) * ratio

        judge(eye, "snapshot to last read, pix_clk", f"{last_min} to {last_max}",
              f"about {LAST_READ_ABOUT}, below the earliest overwrite", last_max < overwrite_min)
        judge(eye, "snapshot to first write into row n - 34, pix_clk", f"{overwrite_min:.2f}",
              f">= {OVERWRITE_MIN:.0f}", overwrite_min >= OVERWRITE_MIN)
        judge(eye, "last read to that write, pix_clk", f"{margin:.2f}", "> 0", margin > 0)
        judge(eye, "worst-phase first write into row n - 34, pix_clk", f"{worst_overwrite:.2f}",
              f">= {OVERWRITE_MIN:.0f} and > {last_max}", worst_overwrite >= OVERWRITE_MIN and worst_overwrite > last_max)
        judge(eye, "worst-phase last EBR write to first read, rx", f"{worst_first_read:.2f}",
              f">= {FIRST_READ_MIN:.0f}", worst_first_read >= FIRST_READ_MIN)
        judge(eye, "last EBR write to first read of the row, rx", f"{first_read:.2f}",
              f">= {FIRST_READ_MIN:.0f}", first_read >= FIRST_READ_MIN)
        judge(eye, "last EBR write to synchronized count, pix_clk", f"{seen_min:.2f}", "> 0", seen_min > 0)
        outside = {k: v for k, v in lock.items() if not LEAD_BAND[0] <= k <= LEAD_BAND[1]}
        judge(eye, "n - v - LEAD at row starts", " ".join(f"{k}:{v}" for k, v in sorted(lock.items())),
              f"{LEAD_BAND[0]} to {LEAD_BAND[1]}", bool(lock) and not outside)

        # row setup
        missing = [field for field in SETUP_FIELDS if (eye, "setup " + field) not in figures]
        if missing:
            failures.append(f"{eye}: no row setup figure for {', '.join(missing)}")
            continue
        requests, records, loads, shared, errors = (int(value) for value in figures[(eye, "setup summary")])
        answer_min, answer_max, shared_max, worst_row = (int(value) for value in figures[(eye, "setup request_to_record")])
        slack_min, slack_max = (int(value) for value in figures[(eye, "setup record_to_row_load")])
        window_min, window_max = (int(value) for value in figures[(eye, "setup request_to_row_load")])
        if requests == 0 or records == 0 or window_min == 0:
            failures.append(f"{eye}: no row setup measured")
            continue

        # the run may end between a request and its record
        judge(eye, "row setup requests, records, errors", f"{requests}, {records}, {errors}",
              "every request answered once", errors == 0 and requests - 1 <= records <= requests)
        judge(eye, "row setup request to record, pix_clk", f"{answer_min} to {answer_max} (row {worst_row})",
              f"<= {ANSWER_MAX}", answer_max <= ANSWER_MAX)
        judge(eye, "same as above, both eyes asking at once", f"{shared_max} ({shared} requests)",
              f"<= {ANSWER_MAX}", shared_max <= ANSWER_MAX)
        judge(eye, "record to the row_load that takes it, pix_clk", f"{slack_min} to {slack_max}",
              f">= {LOAD_SLACK_MIN}", slack_min >= LOAD_SLACK_MIN)
        rows.append((eye, "request to row_load, pix_clk", f"{window_min} to {window_max}", "", "info"))

    for row in rows:
        print(f"{row[4]:4}  {row[0]:5}  {row[1]:50}  {row[2]:24}  {row[3]}")
    if failures:
        print("FAIL: " + "; ".join(failures))
        sys.exit(1)
    print("PASS: every residency and row setup figure within the specification's")


if __name__ == "__main__":
    main()
