#!/usr/bin/env python3
"""Write constraints/bridge.lpf and doc/pin_plan.rst from the Trellis package database."""

import argparse
import json
import math
import sys
from dataclasses import dataclass
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"
DATABASE = Path("/usr/local/share/trellis/database/ECP5") / DEVICE / "iodb.json"

COMPLEMENT = {"A": "B", "C": "D"}

# the interface manual's standard names and the ECP5 IO_TYPE of each
IO_TYPE = {"LVDS25": "LVDS", "LVCMOS33": "LVCMOS33"}


class PlanError(Exception):
    pass


@dataclass(frozen=True)
class Pad:
    pin: str
    bank: int
    row: int
    col: int
    pio: str
    function: str

    @property
    def site(self):
        return (self.row, self.col, self.pio)


@dataclass
class Port:
    name: str
    direction: str
    standard: str
    pad: Pad
    complement: Pad | None
    attributes: str
    group: str
    function: str


def load_pads(database):
    try:
        data = json.loads(Path(database).read_text())
    except (OSError, ValueError) as error:
        raise PlanError(f"cannot read {database}: {error}")
    if PACKAGE not in data.get("packages", {}):
        raise PlanError(f"{database} has no package {PACKAGE}")
    metadata = {}
    for entry in data["pio_metadata"]:
        metadata[(entry["row"], entry["col"], entry["pio"])] = entry
    pads = {}
    for pin, location in data["packages"][PACKAGE].items():
        site = (location["row"], location["col"], location["pio"])
        if site not in metadata:
            raise PlanError(f"pin {pin} at {site} has no PIO metadata")
        entry = metadata[site]
        pads[site] = Pad(pin, entry["bank"], site[0], site[1], site[2], entry.get("function", ""))
    return pads


class Planner:
    def __init__(self, pads):
        self.pads = pads
        self.used = set()
        self.ports = []

    def pad_with_function(self, function):
        found = [pad for pad in self.pads.values() if pad.function == function]
        if len(found) != 1:
            raise PlanError(f"expected one pad with function {function}, found {len(found)}")
        return found[0]

    def complement_of(self, pad):
        if pad.pio not in COMPLEMENT:
            raise PlanError(f"pin {pad.pin} is the complement side of its pair")
        site = (pad.row, pad.col, COMPLEMENT[pad.pio])
        if site not in self.pads:
            raise PlanError(f"pin {pad.pin} has no bonded complement")
        return self.pads[site]

    def free_pair(self, pad):
        if pad.site in self.used or pad.function or pad.pio not in COMPLEMENT:
            return False
        site = (pad.row, pad.col, COMPLEMENT[pad.pio])
        partner = self.pads.get(site)
        return partner is not None and partner.site not in self.used and not partner.function

    def free_single(self, pad):
        return pad.site not in self.used and not pad.function

    def claim(self, name, direction, standard, pad, differential, attributes, group, function):
        complement = self.complement_of(pad) if differential else None
        for claimed in (pad, complement):
            if claimed is None:
                continue
            if claimed.site in self.used:
                raise PlanError(f"pin {claimed.pin} for {name} is already taken")
            self.used.add(claimed.site)
        self.ports.append(Port(name, direction, standard, pad, complement, attributes, group, function))

    def host_link(self, side, bank, corner):
        clock = self.pad_with_function(f"{corner}_GPLL0T_IN")
        if clock.bank != bank or clock.pio != "A":
            raise PlanError(f"{corner}_GPLL0T_IN is {clock.pin} in bank {clock.bank}, pad {clock.pio}")
        group = f"{side} host link"
        self.claim(f"rx_{side[0]}_clk_p", "in", "LVDS25", clock, True, "DIFFRESISTOR=100", group,
                   f"forwarded clock, {corner}_GPLL0 input")
        sites = [pad for pad in self.pads.values()
                 if pad.bank == bank and pad.pio in ("A", "C") and self.free_pair(pad)]
        sites.sort(key=lambda pad: (abs(pad.row - clock.row), pad.row, pad.pio))
        if len(sites) < 8:
            raise PlanError(f"bank {bank} has {len(sites)} free A/C pairs, 8 needed")
        for lane, pad in enumerate(sorted(sites[:8], key=lambda pad: (pad.row, pad.pio))):
            self.claim(f"rx_{side[0]}_data_p[{lane}]", "in", "LVDS25", pad, True, "DIFFRESISTOR=100", group,
                       f"data lane {lane}, IDDR71B")

    def panel_link(self, side, bank):
        group = f"{side} panel link"
        sites = [pad for pad in self.pads.values() if pad.bank == bank and pad.pio == "A" and self.free_pair(pad)]
        if len(sites) < 9:
            raise PlanError(f"bank {bank} has {len(sites)} free A/B pairs, 9 needed")
        rows = sorted(pad.row for pad in self.pads.values() if pad.bank == bank)
        middle = (rows[0] + rows[-1]) / 2
        sites.sort(key=lambda pad: (abs(pad.row - middle), pad.row))
        chosen = sorted(sites[:9], key=lambda pad: pad.row)
        clock = chosen.pop(4)
        self.claim(f"tx_{side[0]}_clk_p", "out", "LVDS25", clock, True, "", group, "clock lane, ODDR71B")
        for lane, pad in enumerate(chosen):
            self.claim(f"tx_{side[0]}_data_p[{lane}]", "out", "LVDS25", pad, True, "", group,
                       f"data lane {lane}, ODDR71B")

    def nearest_single(self, bank, anchor):
        sites = [pad for pad in self.pads.values() if pad.bank == bank and self.free_single(pad)]
        if not sites:
            raise PlanError(f"bank {bank} has no free pin left")
        return min(sites, key=lambda pad: (abs(pad.col - anchor.col), pad.col, pad.pio))

    def sideband(self):
        oscillator = self.pad_with_function("PCLKT0_0")
        spi_clock = self.pad_with_function("PCLKT1_0")
        for pad, bank in ((oscillator, 0), (spi_clock, 1)):
            if pad.bank != bank or pad.row != 0:
                raise PlanError(f"{pad.function} is {pad.pin} in bank {pad.bank}, not on the top in bank {bank}")
        self.claim("osc_clk", "in", "LVCMOS33", oscillator, False, "", "oscillator and reset",
                   f"25 MHz board oscillator, {oscillator.function}")
        self.claim("reset_n", "in", "LVCMOS33", self.nearest_single(0, oscillator), False, "PULLMODE=UP",
                   "oscillator and reset", "board reset")
        self.claim("spi_sck", "in", "LVCMOS33", spi_clock, False, "", "SPI target", f"SPI clock, {spi_clock.function}")
        self.claim("spi_cs_n", "in", "LVCMOS33", self.nearest_single(1, spi_clock), False, "PULLMODE=UP",
                   "SPI target", "chip select")
        self.claim("spi_mosi", "in", "LVCMOS33", self.nearest_single(1, spi_clock), False, "", "SPI target",
                   "data in")
        self.claim("spi_miso", "out", "LVCMOS33", self.nearest_single(1, spi_clock), False,
                   "DRIVE=8 SLEWRATE=FAST", "SPI target", "data out, tristate")
        self.claim("host_vsync_l", "out", "LVCMOS33", self.nearest_single(0, oscillator), False,
                   "DRIVE=8 SLEWRATE=SLOW", "host sideband", "left frame start")
        self.claim("host_vsync_r", "out", "LVCMOS33", self.nearest_single(1, spi_clock), False,
                   "DRIVE=8 SLEWRATE=SLOW", "host sideband", "right frame start")

        bottom = sorted((pad for pad in self.pads.values() if pad.bank == 4 and self.free_single(pad)),
                        key=lambda pad: (pad.col, pad.pio))
        if any(pad.row != 95 for pad in bottom) or len(bottom) < 6:
            raise PlanError("bank 4 does not offer six free pins on the bottom edge")
        names = ["panel_l_reset_n", "led[0]", "led[1]", "led[2]", "led[3]", "panel_r_reset_n"]
        functions = ["left panel reset", "left eye up", "right eye up", "left receiver up", "right receiver up",
                     "right panel reset"]
        for name, pad, function in zip(names, bottom, functions):
            group = "panel sideband" if name.startswith("panel") else "status"
            self.claim(name, "out", "LVCMOS33", pad, False, "DRIVE=8 SLEWRATE=SLOW", group, function)


# frequencies follow the PLL and divider settings in rtl/top/bridge_top.sv. Each
# clock is constrained at its fastest rate, the nominal rate raised by its
# oscillator's tolerance and rounded up in the fourth decimal
OSCILLATOR = 25.0
HOST = 69.696
BOARD_TOLERANCE = 50e-6
HOST_TOLERANCE = 300e-6
CASCADE = OSCILLATOR * 31 / 73
TX_EDGE = CASCADE * 47 / 2
PANEL = TX_EDGE / 3.5
RX_EDGE = HOST * 3.5


def fastest(nominal, tolerance):
    return math.ceil(nominal * (1 + tolerance) * 1e4 - 1e-6) / 1e4


CLOCKS = [
    ("PORT", "osc_clk", fastest(OSCILLATOR, BOARD_TOLERANCE), "board oscillator, PLL_LR reference"),
    ("NET", "cascade_clk", fastest(CASCADE, BOARD_TOLERANCE), "PLL_LR CLKOP, PLL_LL reference"),
    ("NET", "tx_eclk", fastest(TX_EDGE, BOARD_TOLERANCE), "PLL_LL CLKOP, transmit edge clock"),
    ("NET", "pix_clk", fastest(PANEL, BOARD_TOLERANCE), "CLKDIVF on the bridged edge clock, panel side and tx_r_clk"),
    ("PORT", "rx_l_clk_p", fastest(HOST, HOST_TOLERANCE), "left forwarded host clock, PLL_UL reference"),
    ("NET", "rx_l_eclk", fastest(RX_EDGE, HOST_TOLERANCE), "PLL_UL CLKOP, left receive edge clock"),
    ("NET", "rx_l_clk", fastest(HOST, HOST_TOLERANCE), "left receive CLKDIVF"),
    ("PORT", "rx_r_clk_p", fastest(HOST, HOST_TOLERANCE), "right forwarded host clock, PLL_UR reference"),
    ("NET", "rx_r_eclk", fastest(RX_EDGE, HOST_TOLERANCE), "PLL_UR CLKOP, right receive edge clock"),
    ("NET", "rx_r_clk", fastest(HOST, HOST_TOLERANCE), "right receive CLKDIVF"),
    ("PORT", "spi_sck", 25.0, "SPI clock, highest rate"),
]

CLOCK_GROUPS = [
    ("board oscillator and panel clocks", ["osc_clk", "cascade_clk", "tx_eclk", "pix_clk"]),
    ("left host link", ["rx_l_clk_p", "rx_l_eclk", "rx_l_clk"]),
    ("right host link", ["rx_r_clk_p", "rx_r_eclk", "rx_r_clk"]),
    ("SPI", ["spi_sck"]),
]

INTERFACE_ORDER = ["oscillator and reset", "left host link", "right host link", "left panel link", "right panel link",
                   "SPI target", "host sideband", "panel sideband", "status"]


def write_lpf(planner, path):
    lines = ["# generated by flow/pinplan.py from the Trellis package database, do not edit"]
    clocks = {name: (kind, frequency, use) for kind, name, frequency, use in CLOCKS}
    for title, names in CLOCK_GROUPS:
        lines += ["", f"# {title}"]
        for name in names:
            kind, frequency, _ = clocks[name]
            lines.append(f'FREQUENCY {kind} "{name}" {frequency:.4f} MHZ;')
    for group in INTERFACE_ORDER:
        ports = [port for port in planner.ports if port.group == group]
        lines += ["", f"# {group}"]
        for port in ports:
            lines.append(f'LOCATE COMP "{port.name}" SITE "{port.pad.pin}";')
            buffer = f"IO_TYPE={IO_TYPE[port.standard]}"
            if port.attributes:
                buffer += " " + port.attributes
            lines.append(f'IOBUF PORT "{port.name}" {buffer};')
    missing = [port.group for port in planner.ports if port.group not in INTERFACE_ORDER]
    if missing:
        raise PlanError(f"ports in unknown groups: {sorted(set(missing))}")
    Path(path).write_text("\n".join(lines) + "\n")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def write_rst(planner, path):
    banks = {}
    for port in planner.ports:
        banks.setdefault(port.pad.bank, []).append(port)
    bank_rows = []
    bank_text = {
        7: ("left, upper", "2.5 V", "left host link"),
        6: ("left, lower", "2.5 V", "left panel link"),
        2: ("right, upper", "2.5 V", "right host link"),
        3: ("right, lower", "2.5 V", "right panel link"),
        0: ("top, left half", "3.3 V", "oscillator, reset, left frame start"),
        1: ("top, right half", "3.3 V", "SPI target, right frame start"),
        4: ("bottom, right half", "3.3 V", "panel resets, status LEDs"),
    }
    for bank in sorted(banks):
        side, vccio, contents = bank_text[bank]
        standards = {port.standard for port in banks[bank]}
        expected = {"2.5 V": {"LVDS25"}, "3.3 V": {"LVCMOS33"}}[vccio]
        if standards != expected:
            raise PlanError(f"bank {bank} mixes {sorted(standards)} with VCCIO {vccio}")
        bank_rows.append((bank, side, vccio, len(banks[bank]), contents))

    port_rows = []
    for group in INTERFACE_ORDER:
        for port in planner.ports:
            if port.group != group:
                continue
            complement = port.complement.pin if port.complement else ""
            port_rows.append((f"``{port.name}``", port.direction, port.standard, port.pad.pin, complement,
                              port.pad.bank, f"{port.pad.pio} ({port.pad.row}, {port.pad.col})", port.function))

    clock_rows = [(f"``{name}``", kind.lower(), f"{frequency:.4f}", use) for kind, name, frequency, use in CLOCKS]

    edge_rows = [
        ("7", "ECLK0", "PLL_UL CLKOP, ECLKSYNCB", "left CLKDIV0", "``rx_l_clk``"),
        ("2", "ECLK0", "PLL_UR CLKOP, ECLKSYNCB", "right CLKDIV0", "``rx_r_clk``"),
        ("6", "ECLK1", "PLL_LL CLKOP, ECLKBRIDGECS, bridge ECLKSYNCB", "right CLKDIV1", "``pix_clk``"),
        ("3", "ECLK1", "the same bridged edge clock", "right CLKDIV1", "``pix_clk``"),
    ]

    text = [
        ".. generated by flow/pinplan.py from the Trellis package database, do not edit",
        "",
        "Pin and bank plan",
        "=================",
        "",
        f"The bridge uses the {PACKAGE} package of the {DEVICE}. Each eye keeps its links on its own side of the",
        "device: the host link in the upper bank and the panel link in the lower bank of that side, all at 2.5 V.",
        "Control and sideband signals use the 3.3 V banks on the top and bottom edges. Every pin below is taken",
        "from the Trellis package database, and constraints/bridge.lpf carries the same assignment.",
        "",
        "Banks",
        "-----",
        "",
    ]
    text += table(["Bank", "Side", "VCCIO", "Ports", "Contents"], bank_rows)
    text += [
        "",
        "Pad rules",
        "---------",
        "",
        "Each host link places its forwarded clock on the true pin of the GPLL input pair of its corner",
        "(ULC_GPLL0 on the left, URC_GPLL0 on the right), so PLL_UL and PLL_UR take their reference from a",
        "dedicated pin. The eight data pairs of a host link are the free A and C pads of the bank nearest to",
        "that clock pair, because IDDR71B is only available at A and C pads. The inputs use the on-chip",
        "100 ohm differential termination (DIFFRESISTOR=100), so the board must not terminate them again.",
        "",
        "LVDS25 is the ECP5 I/O type LVDS, which needs VCCIO 2.5 V in its bank. The panel links need true",
        "LVDS outputs, which the left and right banks provide only on A/B pairs.",
        "Each panel link takes the nine free A pads nearest the middle of its bank, with the clock pair in the",
        "middle of them to keep the lane-to-clock skew even. Pads that carry a clock input, PLL input or",
        "reference voltage function are left free on every side, and the complement pin of each pair is",
        "implied by the differential I/O type.",
        "",
        "The oscillator and the SPI clock use the primary clock pins PCLKT0_0 and PCLKT1_0 on the top edge.",
        "The other top signals take the nearest free pins in the same bank. Bank 4 takes the six bottom",
        "outputs in column order, from the left panel reset through the four LEDs to the right panel reset.",
        "",
        "Ports",
        "-----",
        "",
        "The pad column gives the PIO letter and its (row, column) tile in the Trellis grid.",
        "",
    ]
    text += table(["Port", "Dir", "Standard", "Pin", "Complement", "Bank", "Pad", "Use"], port_rows)
    text += [
        "",
        "Clock constraints",
        "-----------------",
        "",
        "Every clock carries a FREQUENCY constraint at its fastest rate, the nominal rate raised by the",
        "oscillator tolerance (50 ppm for the board oscillator, 300 ppm for the host) and rounded up. The",
        "derived clocks follow the PLL and divider settings in the top level, and nextpnr derives the same",
        "figures from the port constraints.",
        "tx_r_clk is the same net as pix_clk, because one divider on the bridged transmit edge clock serves",
        "both panel links.",
        "",
    ]
    text += table(["Clock", "Kind", "MHz", "Source and use"], clock_rows)
    text += [
        "",
        "Edge clocks",
        "-----------",
        "",
        "Each side has two clock dividers, and CLKDIV0 takes only ECLK0 while CLKDIV1 takes only ECLK1, so",
        "the receive and transmit edge clocks of one side must use different ECLK numbers. The transmit edge",
        "clock from PLL_LL passes through the edge clock bridge, which drives ECLK1 in banks 6 and 3, and a",
        "single divider on it makes pix_clk for both panel links. nextpnr promotes only one bridged edge clock",
        "and places one divider per edge clock net, so a second transmit divider on the right is not possible",
        "with this flow.",
        "",
    ]
    text += table(["Bank", "ECLK", "Source", "Divider", "Divided clock"], edge_rows)
    text += [
        "",
        "Every edge clock starts through the same sequence on osc_clk. After its PLLs lock, ECLKSYNCB stops the",
        "edge clock, the divider and the IDDR71B or ODDR71B cells leave reset, and the edge clock restarts, so",
        "the divided clock and every gearing cell start on the same edge. Each step lasts 8 osc_clk cycles. The",
        "domain reset stays asserted while a PLL feeding the domain is unlocked or the sequence has not ended,",
        "and is released on the domain's own clock.",
        "",
        "Slot 0 of every lane is the first bit on the wire. It is taken from D0 of ODDR71B and delivered on Q0",
        "of IDDR71B, so bit 7k + j of a link word is D_j or Q_j of lane k.",
    ]
    Path(path).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", default=str(DATABASE))
    parser.add_argument("--lpf", default="constraints/bridge.lpf")
    parser.add_argument("--rst", default="doc/pin_plan.rst")
    args = parser.parse_args()
    try:
        planner = Planner(load_pads(args.database))
        planner.host_link("left", 7, "ULC")
        planner.host_link("right", 2, "URC")
        planner.panel_link("left", 6)
        planner.panel_link("right", 3)
        planner.sideband()
        write_lpf(planner, args.lpf)
        write_rst(planner, args.rst)
    except PlanError as error:
        print(f"pinplan: {error}", file=sys.stderr)
        return 1
    print(f"pinplan: {len(planner.ports)} ports placed, {len(planner.used)} pins used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
