#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
TRELLIS_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

VCCIO = {
    "LVCMOS33": "3.3", "LVCMOS33D": "3.3", "LVTTL33": "3.3", "LVPECL33": "3.3",
    "LVCMOS25": "2.5", "LVCMOS25D": "2.5", "LVDS": "2.5", "LVDS25E": "2.5",
    "BLVDS25": "2.5", "BLVDS25E": "2.5", "MLVDS25": "2.5", "MLVDS25E": "2.5",
    "LVCMOS18": "1.8", "LVCMOS18D": "1.8", "SSTL18_I": "1.8", "SSTL18_II": "1.8",
    "LVCMOS15": "1.5", "SSTL15_I": "1.5", "SSTL15_II": "1.5",
    "SSTL135_I": "1.35", "SSTL135_II": "1.35",
    "LVCMOS12": "1.2", "HSUL12": "1.2",
}
DIFFERENTIAL = {"LVDS", "LVDS25E", "BLVDS25", "BLVDS25E", "MLVDS25", "MLVDS25E", "LVCMOS33D", "LVCMOS25D",
                "LVCMOS18D"}
SIDE_BANKS = {2, 3, 6, 7}
SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 6: "left", 7: "left", 8: "bottom"}
CONFIGURATION_PINS = {"flash_cs_n": "CSSPIN", "flash_data[0]": "D0", "flash_data[1]": "D1", "flash_data[2]": "D2",
                      "flash_data[3]": "D3"}
ATTRIBUTES = {
    "IO_TYPE": None,
    "DIFFRESISTOR": {"OFF", "100"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
    "SLEWRATE": {"FAST", "SLOW"},
    "DRIVE": {"4", "8", "12", "16"},
}

LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)\s*;$')
PORT_ROW = re.compile(r"^``([a-z0-9_]+)``\s+(in|out|inout)\s+(\d+)\s+(\S+)\s")


class Failure(Exception):
    pass


def read_interface_ports(path):
    text = path.read_text()
    start = text.find("Top-level ports")
    if start < 0:
        raise Failure(f"{path}: no 'Top-level ports' section")
    ports, rules = {}, 0
    for line in text[start:].splitlines():
        if line.startswith("=="):
            rules += 1
            if rules == 3:
                break
            continue
        if rules != 2 or not line.strip() or line[0] == " ":
            continue
        match = PORT_ROW.match(line)
        if not match:
            raise Failure(f"{path}: port table row not understood: {line.strip()}")
        name, direction, width, standard = match.groups()
        ports[name] = (direction, int(width), standard)
    if rules != 3 or not ports:
        raise Failure(f"{path}: port table not found or not closed")
    return ports


def read_port_list(path):
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("in", "out", "inout") or not fields[2].isdigit():
            raise Failure(f"{path}:{number}: expected 'name direction width standard'")
        ports[fields[0]] = (fields[1], int(fields[2]), fields[3])
    if not ports:
        raise Failure(f"{path}: no ports")
    return ports


def expand(ports):
    bits = {}
    for name, (direction, width, standard) in ports.items():
        if width == 1:
            bits[name] = (direction, standard, name)
        else:
            for index in range(width):
                bits[f"{name}[{index}]"] = (direction, standard, name)
    return bits


def read_pins(path, package):
    database = json.loads(path.read_text())
    if package not in database.get("packages", {}):
        raise Failure(f"{path}: package {package} not in database")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for ball, site in database["packages"][package].items():
        key = (site["row"], site["col"], site["pio"])
        if key not in metadata:
            raise Failure(f"{path}: ball {ball} has no PIO metadata")
        info = metadata[key]
        pins[ball] = {"bank": info["bank"], "row": site["row"], "col": site["col"], "pio": site["pio"],
                      "function": info.get("function", "")}
    by_site = {(p["row"], p["col"], p["pio"]): ball for ball, p in pins.items()}
    return pins, by_site


def complement(pin, by_site):
    partner = {"A": "B", "C": "D"}.get(pin["pio"])
    if partner is None:
        return None
    return by_site.get((pin["row"], pin["col"], partner))


def parse_lpf(path):
    locates, iobufs, errors = [], [], []
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#") or line.startswith("//"):
            continue
        match = LOCATE.match(line)
        if match:
            locates.append((number, match.group(1), match.group(2)))
            continue
        match = IOBUF.match(line)
        if match:
            attributes = {}
            for item in match.group(2).split():
                key, value = item.split("=", 1)
                if key in attributes:
                    errors.append(f"line {number}: {key} given twice")
                attributes[key] = value
            iobufs.append((number, match.group(1), attributes))
            continue
        errors.append(f"line {number}: unparsed: {line}")
    return locates, iobufs, errors


def check(lpf_path, iodb_path, ports, package):
    pins, by_site = read_pins(iodb_path, package)
    bits = expand(ports)
    locates, iobufs, errors = parse_lpf(lpf_path)

    # locations
    site_of, owner = {}, {}
    for number, port, ball in locates:
        if port not in bits:
            errors.append(f"line {number}: LOCATE of unknown port {port}")
            continue
        if port in site_of:
            errors.append(f"line {number}: {port} located twice")
            continue
        if ball not in pins:
            errors.append(f"line {number}: {ball} is not a user I/O ball of {package}")
            continue
        if ball in owner:
            errors.append(f"line {number}: ball {ball} used by {owner[ball]} and {port}")
            continue
        site_of[port] = ball
        owner[ball] = port

    # buffers
    attributes_of = {}
    for number, port, attributes in iobufs:
        if port not in bits:
            errors.append(f"line {number}: IOBUF of unknown port {port}")
            continue
        if port in attributes_of:
            errors.append(f"line {number}: IOBUF of {port} given twice")
            continue
        attributes_of[port] = attributes
        for key, value in attributes.items():
            if key not in ATTRIBUTES:
                errors.append(f"line {number}: attribute {key} not allowed")
            elif ATTRIBUTES[key] is not None and value not in ATTRIBUTES[key]:
                errors.append(f"line {number}: {key}={value} not allowed")

    for port in bits:
        if port not in site_of:
            errors.append(f"{port}: no LOCATE")
        if "IO_TYPE" not in attributes_of.get(port, {}):
            errors.append(f"{port}: no IO_TYPE")

    # standards, pairs and clocks
    bank_voltage = {}
    for port, (direction, standard, group) in bits.items():
        ball = site_of.get(port)
        io_type = attributes_of.get(port, {}).get("IO_TYPE")
        if ball is None or io_type is None:
            continue
        pin = pins[ball]
        bank = pin["bank"]
        where = f"{port} on {ball} (bank {bank}, PIO {pin['pio']})"
        if io_type not in VCCIO:
            errors.append(f"{port}: unknown IO_TYPE {io_type}")
            continue
        if io_type != standard:
            errors.append(f"{port}: IO_TYPE {io_type}, port table says {standard}")
        bank_voltage.setdefault(bank, {}).setdefault(VCCIO[io_type], []).append(port)

        differential = io_type in DIFFERENTIAL
        if differential:
            if pin["pio"] not in ("A", "C"):
                errors.append(f"{where}: differential port must take the true pin (A or C)")
            else:
                partner = complement(pin, by_site)
                if partner is None:
                    errors.append(f"{where}: complement pin of the pair is not bonded")
                elif partner in owner:
                    errors.append(f"{where}: complement pin {partner} is used by {owner[partner]}")
        if io_type == "LVDS" and bank not in SIDE_BANKS:
            errors.append(f"{where}: LVDS must sit in bank 2, 3, 6 or 7")
        elif io_type == "LVDS" and direction != "in" and pin["pio"] != "A":
            errors.append(f"{where}: LVDS output must sit on an A/B pair")
        if "DIFFRESISTOR" in attributes_of[port] and not (differential and direction == "in"):
            errors.append(f"{port}: DIFFRESISTOR on a port that is not a differential input")

        if direction == "in" and group.endswith("_clock"):
            if not re.search(r"\bPCLKT\d_\d\b", pin["function"]):
                errors.append(f"{where}: clock input must sit on a PCLKT pin")
            data = group[: -len("clock")] + "data"
            lanes = [site_of[p] for p, value in bits.items() if value[2] == data and p in site_of]
            if any(SIDE[pins[lane]["bank"]] != SIDE[bank] for lane in lanes):
                errors.append(f"{where}: clock and {data} are on different sides")
        if direction == "in" and group.startswith("osc_"):
            if not re.search(r"_GPLL\dT_IN$", pin["function"]):
                errors.append(f"{where}: oscillator input must sit on a PLL input (GPLLT) pin")

        if port in CONFIGURATION_PINS and CONFIGURATION_PINS[port] not in pin["function"].split("/"):
            errors.append(f"{where}: must sit on configuration pin {CONFIGURATION_PINS[port]}")

    # bank supplies
    for bank, voltages in sorted(bank_voltage.items()):
        if len(voltages) > 1:
            detail = ", ".join(f"{v} V ({voltages[v][0]})" for v in sorted(voltages))
            errors.append(f"bank {bank}: conflicting VCCIO {detail}")

    return errors, bank_voltage, site_of


def main():
    parser = argparse.ArgumentParser(description="Check the pin constraints against the package and port table.")
    parser.add_argument("lpf", nargs="?", default=str(REPOSITORY / "constraints" / "ermine.lpf"))
    parser.add_argument("--iodb", default=TRELLIS_IODB)
    parser.add_argument("--package", default=PACKAGE)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--interface", default=str(REPOSITORY / "doc" / "interface.rst"))
    source.add_argument("--ports", help="port list file: name direction width standard")
    arguments = parser.parse_args()

    try:
        if arguments.ports:
            ports = read_port_list(Path(arguments.ports))
        else:
            ports = read_interface_ports(Path(arguments.interface))
        errors, bank_voltage, site_of = check(Path(arguments.lpf), Path(arguments.iodb), ports, arguments.package)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"check_lpf: cannot run: {error}", file=sys.stderr)
        return 2

    for error in errors:
        print(f"check_lpf: {error}", file=sys.stderr)
    if errors:
        print(f"check_lpf: FAIL, {len(errors)} error(s) in {arguments.lpf}", file=sys.stderr)
        return 1
    for bank, voltages in sorted(bank_voltage.items()):
        (voltage, members), = voltages.items()
        print(f"bank {bank}: VCCIO {voltage} V, {len(members)} port bit(s)")
    print(f"check_lpf: PASS, {len(site_of)} port bits placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
