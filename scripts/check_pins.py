#!/usr/bin/env python3
"""Check the pin constraints of the tile against the port list and the ECP5 package database."""

import argparse
import json
import re
import sys
from pathlib import Path

DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA756"

# bank supply plan of the board
BANK_VCCIO = {0: 2.5, 1: 2.5, 2: 2.5, 3: 2.5, 4: 1.8, 6: 2.5, 7: 2.5}

VCCIO_OF_TYPE = {
    "LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2,
    "LVTTL33": 3.3, "SSTL18_I": 1.8, "SSTL18_II": 1.8, "SSTL15_I": 1.5, "SSTL135_I": 1.35,
}
DIFFERENTIAL = {"LVDS", "BLVDS25", "MLVDS25", "LVPECL33", "SSTL18D_I", "SSTL15D_I", "SSTL135D_I"}
IOBUF_KEYS = {"IO_TYPE", "DIFFRESISTOR", "SLEWRATE", "DRIVE", "PULLMODE", "TERMINATION",
              "HYSTERESIS", "OPENDRAIN", "CLAMP"}

# named clock inputs and the pin function they need
CLOCK_PINS = {
    "adc_bclk[0]": "PCLKT6_0", "adc_bclk[1]": "PCLKT6_1",
    "adc_bclk[2]": "PCLKT3_0", "adc_bclk[3]": "PCLKT3_1",
    "rgmii_rxc": "PCLKT1_0", "osc_clk": "ULC_GPLL1T_IN", "station_clk": "URC_GPLL0T_IN",
}
ADC_BANKS = {0: 6, 1: 6, 2: 3, 3: 3}

LOCATE_RE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF_RE = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+\s*=\s*[A-Za-z0-9_.]+)*)\s*;$')
FREQ_RE = re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHz\s*;$')
SV_PORT_RE = re.compile(r'^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*,?\s*$')


def read_lpf(paths, errors):
    """Later files replace the constraints of a port given in earlier ones."""
    locate, iobuf, frequency = {}, {}, []
    for path in paths:
        for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            where = f"{path}:{number}"
            if m := LOCATE_RE.match(line):
                locate[m.group(1)] = (m.group(2), where)
            elif m := IOBUF_RE.match(line):
                attrs = dict(re.findall(r'([A-Z_]+)\s*=\s*([A-Za-z0-9_.]+)', m.group(2)))
                for key in attrs:
                    if key not in IOBUF_KEYS:
                        errors.append(f"{where}: unknown IOBUF attribute {key}")
                iobuf[m.group(1)] = (attrs, where)
            elif m := FREQ_RE.match(line):
                frequency.append((m.group(1), m.group(2), float(m.group(3)), where))
            else:
                errors.append(f"{where}: unparsed line: {raw.strip()}")
    return locate, iobuf, frequency


def ports_from_sv(path, errors):
    ports = {}
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("//", 1)[0]
        if not line.strip():
            continue
        m = SV_PORT_RE.match(line)
        if not m:
            errors.append(f"{path}:{number}: unparsed port line: {raw.strip()}")
            continue
        direction, high, low, name = m.groups()
        if high is None:
            ports[name] = direction
        else:
            for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{i}]"] = direction
    return ports


def ports_from_json(path, top, errors):
    design = json.loads(Path(path).read_text())
    modules = design.get("modules", {})
    if top not in modules:
        errors.append(f"{path}: no module {top}")
        return {}
    ports = {}
    for name, port in modules[top]["ports"].items():
        bits = port["bits"]
        if len(bits) == 1 and "offset" not in port:
            ports[name] = port["direction"]
            continue
        offset = port.get("offset", 0)
        for i in range(len(bits)):
            ports[f"{name}[{offset + i}]"] = port["direction"]
    return ports


def load_package():
    database = json.loads(DATABASE.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins, sites = {}, {}
    for pin, loc in database["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        info = meta.get(key, {})
        pins[pin] = {"row": key[0], "col": key[1], "pio": key[2],
                     "bank": info.get("bank"), "function": info.get("function", "")}
        sites[key] = pin
    max_row = max(p["row"] for p in pins.values())
    max_col = max(p["col"] for p in pins.values())
    for p in pins.values():
        if p["col"] == 0:
            p["side"] = "left"
        elif p["col"] == max_col:
            p["side"] = "right"
        elif p["row"] == 0:
            p["side"] = "top"
        elif p["row"] == max_row:
            p["side"] = "bottom"
        else:
            p["side"] = "inner"
    return pins, sites


COMPLEMENT = {"A": "B", "B": "A", "C": "D", "D": "C"}


def check(ports, locate, iobuf, frequency, errors):
    pins, sites = load_package()
    used = {}

    for port in sorted(set(locate) | set(iobuf)):
        if port not in ports:
            errors.append(f"constraint for unknown port {port}")

    placed = {}
    for port, direction in sorted(ports.items()):
        if port not in locate:
            errors.append(f"{port}: no LOCATE")
            continue
        if port not in iobuf or "IO_TYPE" not in iobuf[port][0]:
            errors.append(f"{port}: no IO_TYPE")
            continue
        pin, where = locate[port]
        attrs = iobuf[port][0]
        io_type = attrs["IO_TYPE"]
        if pin not in pins:
            errors.append(f"{where}: {port} on {pin}, which is not a {PACKAGE} user pin")
            continue
        info = pins[pin]
        placed[port] = (pin, info, io_type, direction, attrs)
        claim = [pin]
        if io_type in DIFFERENTIAL:
            if info["pio"] not in ("A", "C"):
                errors.append(f"{where}: differential {port} on {pin}, a complement pin")
            mate = sites.get((info["row"], info["col"], COMPLEMENT[info["pio"]]))
            if mate is None:
                errors.append(f"{where}: differential {port} on {pin} has no bonded complement")
            else:
                claim.append(mate)
            if direction == "output":
                if info["pio"] != "A" or info["side"] not in ("left", "right"):
                    errors.append(f"{where}: LVDS output {port} on {pin} is not an A/B pair of a left or right bank")
        elif io_type not in VCCIO_OF_TYPE:
            errors.append(f"{where}: {port} has unknown IO_TYPE {io_type}")
        if "DIFFRESISTOR" in attrs and (io_type not in DIFFERENTIAL or direction != "input"):
            errors.append(f"{where}: DIFFRESISTOR on {port}, which is not a differential input")
        for p in claim:
            if p in used:
                errors.append(f"{where}: pin {p} of {port} is already taken by {used[p]}")
            else:
                used[p] = port

    # one supply per bank, matching the board plan
    supply = {}
    for port, (pin, info, io_type, direction, attrs) in placed.items():
        volts = VCCIO_OF_TYPE.get(io_type)
        if io_type in DIFFERENTIAL and direction == "output":
            volts = 2.5
        if volts is None:
            continue
        supply.setdefault(info["bank"], {}).setdefault(volts, []).append(port)
    for bank, levels in sorted(supply.items()):
        if len(levels) > 1:
            detail = ", ".join(f"{v} V ({levels[v][0]})" for v in sorted(levels))
            errors.append(f"bank {bank}: mixed VCCIO {detail}")
        for volts in levels:
            if BANK_VCCIO.get(bank) != volts:
                errors.append(f"bank {bank}: {volts} V from {levels[volts][0]} against the plan's {BANK_VCCIO.get(bank)} V")

    # lvds pairs of the board
    lvds_in = [p for p, v in placed.items() if v[2] == "LVDS" and p.startswith("adc_")]
    lvds_out = [p for p, v in placed.items() if v[2] == "LVDS" and p.startswith("link_")]
    if len(lvds_in) != 24 or len(lvds_out) != 7:
        errors.append(f"LVDS pairs: {len(lvds_in)} ADC inputs and {len(lvds_out)} link outputs, expected 24 and 7")
    for port, (pin, info, io_type, direction, attrs) in sorted(placed.items()):
        if io_type in DIFFERENTIAL and (info["side"] not in ("left", "right") or BANK_VCCIO.get(info["bank"]) != 2.5):
            errors.append(f"{port}: LVDS on {pin} in bank {info['bank']}, not a 2.5 V left or right bank")
        if port.startswith("adc_") and io_type == "LVDS" and attrs.get("DIFFRESISTOR") != "100":
            errors.append(f"{port}: ADC lane without DIFFRESISTOR=100")

    # each adc on one side, in its planned bank
    for adc, bank in ADC_BANKS.items():
        names = [f"adc_bclk[{adc}]", f"adc_fclk[{adc}]"] + [f"adc_d[{4 * adc + c}]" for c in range(4)]
        sides = {placed[n][1]["side"] for n in names if n in placed}
        banks = {placed[n][1]["bank"] for n in names if n in placed}
        if len(sides) > 1:
            errors.append(f"ADC {adc}: lanes on more than one side ({', '.join(sorted(sides))})")
        if banks and banks != {bank}:
            errors.append(f"ADC {adc}: lanes in banks {sorted(banks)}, planned bank {bank}")

    # hyperram on bank 4 at 1.8 V
    for port, (pin, info, io_type, direction, attrs) in sorted(placed.items()):
        if port.startswith("hr_") and (info["bank"] != 4 or VCCIO_OF_TYPE.get(io_type) != 1.8):
            errors.append(f"{port}: hyperram pin {pin} in bank {info['bank']} as {io_type}, needs bank 4 at 1.8 V")

    # clock inputs on their named pins
    for port, function in CLOCK_PINS.items():
        if port in placed and placed[port][1]["function"] != function:
            pin = placed[port][0]
            errors.append(f"{port}: on {pin} ({placed[port][1]['function'] or 'no clock function'}), needs {function}")

    for kind, name, mhz, where in frequency:
        if kind == "PORT" and name not in ports:
            errors.append(f"{where}: FREQUENCY for unknown port {name}")

    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", action="append", required=True, help="constraint file, later ones override")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--ports", action="append", help="SystemVerilog port list, one port per line")
    source.add_argument("--json", help="synthesized design")
    parser.add_argument("--top", default="tile_top")
    args = parser.parse_args()

    errors = []
    if not DATABASE.exists():
        sys.exit(f"check_pins: package database {DATABASE} is missing")
    locate, iobuf, frequency = read_lpf(args.lpf, errors)
    if args.ports:
        ports = {}
        for path in args.ports:
            ports.update(ports_from_sv(path, errors))
    else:
        ports = ports_from_json(args.json, args.top, errors)
    if not ports:
        errors.append("no ports found")
    placed = check(ports, locate, iobuf, frequency, errors)

    if errors:
        for e in errors:
            print(f"check_pins: {e}")
        print(f"check_pins: FAIL, {len(errors)} errors")
        sys.exit(1)
    banks = sorted({v[1]["bank"] for v in placed.values()})
    print(f"check_pins: PASS, {len(placed)} port bits in banks {banks}")


if __name__ == "__main__":
    main()
