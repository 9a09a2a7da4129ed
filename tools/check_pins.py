#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

PACKAGE = "CABGA554"
DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

# PIN PLAN
# Port name prefix, allowed banks. The first matching prefix wins.
BANK_GROUPS = [
    ("link_in_", {6, 7}),
    ("link_out_", {2, 3}),
    ("ref_clk", {3}),
    ("timing_mark", {3}),
    ("osc_clk", {0}),
    ("sdram_", {0, 1}),
    ("rgmii_", {0, 1}),
    ("phy_", {4}),
    ("led", {4}),
    ("board_id", {4}),
]

BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left", 8: "bottom"}
CONFIG_BANK = 8

# Ports that need a given pin function, by regular expression on the function name
PIN_FUNCTIONS = [
    (r"ref_clk$", r"LRC_GPLL0T_IN$"),
    (r"osc_clk$", r"ULC_GPLL1T_IN$"),
    (r"link_in_clk\[\d+\]$", r"(PCLKT\d_\d|GR_PCLK\d_\d)$"),
    (r"rgmii_rxc$", r"(PCLKT\d_\d|GR_PCLK\d_\d)$"),
]
FORWARDED_CLOCKS = {"PCLKT": 4, "GR_PCLK": 2}

CLOCK_FREQUENCIES = {
    "ref_clk": 40.0,
    "osc_clk": 25.0,
    "rgmii_rxc": 125.0,
    **{f"link_in_clk[{n}]": 240.0 for n in range(6)},
}

IO_VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2, "LVDS": 2.5}
DIFFERENTIAL = {"LVDS"}
LVDS_BANKS = {2, 3, 6, 7}
DRIVES = {"4", "8", "12", "16"}
SLEWRATES = {"FAST", "SLOW"}
PULLMODES = {"UP", "DOWN", "NONE", "KEEPER"}
IOBUF_KEYS = {"IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE", "DIFFRESISTOR", "TERMINATION", "HYSTERESIS", "OPENDRAIN"}


class PinError(Exception):
    pass


# LPF
def parse_lpf(path):
    text = Path(path).read_text()
    lines = [re.sub(r"(#|//).*$", "", line) for line in text.splitlines()]
    body = "\n".join(lines)
    locate, iobuf, freq_port, freq_net, banks = {}, {}, {}, {}, {}
    errors = []

    for statement in body.split(";"):
        s = " ".join(statement.split())
        if not s:
            continue
        m = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', s)
        if m:
            if m.group(1) in locate:
                errors.append(f'port {m.group(1)} is located twice')
            locate[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: [A-Z_]+=[A-Z0-9_.]+)*)', s)
        if m:
            attrs = dict(a.split("=", 1) for a in m.group(2).split())
            unknown = set(attrs) - IOBUF_KEYS
            if unknown:
                errors.append(f'port {m.group(1)}: unknown IOBUF attribute {", ".join(sorted(unknown))}')
            if m.group(1) in iobuf:
                errors.append(f'port {m.group(1)} has two IOBUF statements')
            iobuf[m.group(1)] = attrs
            continue
        m = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ', s)
        if m:
            (freq_port if m.group(1) == "PORT" else freq_net)[m.group(2)] = float(m.group(3))
            continue
        m = re.fullmatch(r"BANK (\d) VCCIO ([0-9.]+) V", s)
        if m:
            banks[int(m.group(1))] = float(m.group(2))
            continue
        errors.append(f'unparsed LPF statement: "{s}"')

    return locate, iobuf, freq_port, freq_net, banks, errors


# TOP-LEVEL PORTS
def parse_ports(path, module="top"):
    text = Path(path).read_text()
    text = re.sub(r"//.*$", "", text, flags=re.M)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    m = re.search(r"\bmodule\s+" + module + r"\b[^(]*\((.*?)\)\s*;", text, flags=re.S)
    if not m:
        raise PinError(f"no ANSI port list of module {module} in {path}")
    ports = {}
    for item in m.group(1).split(","):
        s = " ".join(item.split())
        if not s:
            continue
        p = re.fullmatch(r"(input|output|inout)\s+(?:(?:wire|logic|tri)\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)", s)
        if not p:
            raise PinError(f'unparsed port declaration in {path}: "{s}"')
        direction, msb, lsb, name = p.groups()
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise PinError(f"module {module} in {path} has no ports")
    return ports


# DEVICE
def load_pins(iodb_path):
    db = json.loads(Path(iodb_path).read_text())
    if PACKAGE not in db.get("packages", {}):
        raise PinError(f"package {PACKAGE} not in {iodb_path}")
    meta = {(m["col"], m["row"], m["pio"]): m for m in db["pio_metadata"]}
    pins, by_site = {}, {}
    for name, loc in db["packages"][PACKAGE].items():
        key = (loc["col"], loc["row"], loc["pio"])
        info = meta.get(key)
        if info is None:
            raise PinError(f"pin {name} has no metadata in {iodb_path}")
        pins[name] = {"bank": info["bank"], "pio": loc["pio"], "function": info.get("function", ""), "site": key}
        by_site[key] = name
    return pins, by_site


def complement(pin, pins, by_site):
    col, row, pio = pins[pin]["site"]
    other = {"A": "B", "C": "D"}.get(pio)
    return by_site.get((col, row, other)) if other else None


def bank_rule(port):
    for prefix, banks in BANK_GROUPS:
        if port.startswith(prefix):
            return banks
    return None


def check(lpf_path, top_path, iodb_path):
    errors = []
    locate, iobuf, freq_port, freq_net, bank_vccio, lpf_errors = parse_lpf(lpf_path)
    errors += lpf_errors
    ports = parse_ports(top_path)
    pins, by_site = load_pins(iodb_path)

    # PORT COVERAGE
    for port in ports:
        if port not in locate:
            errors.append(f"port {port} has no LOCATE")
        if "IO_TYPE" not in iobuf.get(port, {}):
            errors.append(f"port {port} has no IOBUF IO_TYPE")
    for port in sorted(set(locate) | set(iobuf) | set(freq_port)):
        if port not in ports:
            errors.append(f"constraint on {port}, which is not a port of the top")

    # PINS AND PAIRS
    owner = {}
    forwarded = {key: 0 for key in FORWARDED_CLOCKS}
    for port, pin in sorted(locate.items()):
        if pin not in pins:
            errors.append(f"port {port}: pin {pin} is not a {PACKAGE} pin")
            continue
        info = pins[pin]
        attrs = iobuf.get(port, {})
        io_type = attrs.get("IO_TYPE", "")
        direction = ports.get(port)
        used = [pin]

        if io_type in DIFFERENTIAL:
            partner = complement(pin, pins, by_site)
            if partner is None:
                errors.append(f"port {port}: differential {io_type} on {pin}, which is not the true side of a pair")
            else:
                used.append(partner)
            if info["bank"] not in LVDS_BANKS:
                errors.append(f"port {port}: {io_type} on bank {info['bank']}, which has no LVDS buffers")
            if direction == "output" and info["pio"] != "A":
                errors.append(f"port {port}: LVDS output on {pin} (PIO {info['pio']}), true LVDS needs an A/B pair")
            if direction == "input" and attrs.get("DIFFRESISTOR") != "100":
                errors.append(f"port {port}: LVDS input without DIFFRESISTOR=100")
            if "DRIVE" in attrs or "SLEWRATE" in attrs:
                errors.append(f"port {port}: DRIVE or SLEWRATE on a differential buffer")
        else:
            if "DIFFRESISTOR" in attrs:
                errors.append(f"port {port}: DIFFRESISTOR on single-ended {io_type}")
            if direction in ("output", "inout"):
                if attrs.get("DRIVE") not in DRIVES:
                    errors.append(f"port {port}: output without a valid DRIVE")
                if attrs.get("SLEWRATE") not in SLEWRATES:
                    errors.append(f"port {port}: output without a valid SLEWRATE")
        if "PULLMODE" in attrs and attrs["PULLMODE"] not in PULLMODES:
            errors.append(f"port {port}: PULLMODE={attrs['PULLMODE']} is not valid")

        for p in used:
            if p in owner:
                errors.append(f"pin {p} is used by both {owner[p]} and {port}")
            else:
                owner[p] = port

        # banks and functions
        if info["bank"] == CONFIG_BANK:
            errors.append(f"port {port}: pin {pin} is in the configuration bank")
        allowed = bank_rule(port)
        if allowed is None:
            errors.append(f"port {port} is in no group of the pin plan")
        elif info["bank"] not in allowed:
            errors.append(f"port {port}: pin {pin} is in bank {info['bank']}, the pin plan allows {sorted(allowed)}")
        for port_re, function_re in PIN_FUNCTIONS:
            if re.fullmatch(port_re, port) and not re.search(function_re, info["function"]):
                errors.append(f"port {port}: pin {pin} has function '{info['function'] or 'none'}', needs {function_re}")
        if port.startswith("link_in_clk["):
            for key in forwarded:
                if info["function"].startswith(key):
                    forwarded[key] += 1

        # VCCIO
        if io_type not in IO_VOLTAGE:
            errors.append(f"port {port}: unknown IO_TYPE '{io_type}'")
        elif info["bank"] not in bank_vccio:
            errors.append(f"port {port}: bank {info['bank']} has no BANK VCCIO statement")
        elif bank_vccio[info["bank"]] != IO_VOLTAGE[io_type]:
            if not (io_type in DIFFERENTIAL and direction == "input"):
                errors.append(f"port {port}: {io_type} needs VCCIO {IO_VOLTAGE[io_type]} V, "
                              f"bank {info['bank']} is at {bank_vccio[info['bank']]} V")

    if forwarded != FORWARDED_CLOCKS and all(f"link_in_clk[{n}]" in locate for n in range(6)):
        errors.append(f"forwarded link clocks use {forwarded}, the pin plan needs {FORWARDED_CLOCKS}")

    # CLOCKS
    for port, mhz in CLOCK_FREQUENCIES.items():
        if port not in ports:
            errors.append(f"clock port {port} is not a port of the top")
        elif freq_port.get(port) != mhz:
            errors.append(f"clock port {port} needs FREQUENCY PORT {mhz} MHZ, has {freq_port.get(port)}")

    return errors, len(ports), len(owner)


def main():
    parser = argparse.ArgumentParser(description="Check the board LPF against the top ports and the device pin database.")
    parser.add_argument("--lpf", default="constraints/board.lpf")
    parser.add_argument("--top", default="rtl/top/top.sv")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    args = parser.parse_args()
    try:
        errors, nports, npins = check(args.lpf, args.top, args.iodb)
    except (OSError, PinError, json.JSONDecodeError, KeyError) as e:
        print(f"check_pins: error: {e}", file=sys.stderr)
        return 2
    for e in errors:
        print(f"check_pins: {e}", file=sys.stderr)
    if errors:
        print(f"check_pins: FAIL, {len(errors)} errors", file=sys.stderr)
        return 1
    print(f"check_pins: PASS, {nports} ports on {npins} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
