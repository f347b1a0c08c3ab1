#!/usr/bin/env python3
"""Checks the hand-off views of both levels against their routed netlists.

Usage: handoff_check.py FOLDER
"""

import re
import sys
from pathlib import Path

LEVELS = {"xtc_part": "TopMetal1", "xtc_top": "TopMetal2"}
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.pg.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    return names


def netlist_ports(path, level):
    """Bit names of the module's ports, as the netlist declares them."""
    text = path.read_text()
    start = re.search(rf"^module {re.escape(level)}\s*\(", text, re.M)
    if not start:
        raise ValueError(f"{path.name}: no module {level}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    return ports


def liberty_faults(path, level, ports):
    text = path.read_text()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    if cells != [level]:
        return [f"cells {cells}, expected only {level}"]
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    supplies = set(re.findall(r'^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    faults = []
    if pins != ports:
        faults.append(f"{len(ports - pins)} ports without a pin (such as {sorted(ports - pins)[:1]}), "
                      f"{len(pins - ports)} pins without a port (such as {sorted(pins - ports)[:1]})")
    if supplies != {"VDD", "VSS"}:
        faults.append(f"supply pins {sorted(supplies)}, expected VDD and VSS")
    if not re.search(r"timing_type\s*:\s*setup_rising", text) or not re.search(r"timing_type\s*:\s*hold_rising", text):
        faults.append("no setup or hold arc")
    return faults


def lef_faults(path, level, ports, supply_layer):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        return [f"no MACRO {level}"]
    body = macro.group(1)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        pins[name] = (re.findall(r"USE (\w+)", pin), set(re.findall(r"LAYER (\w+) ;", pin.split("PORT", 1)[-1])))
    faults = []
    missing = ports - set(pins)
    if missing:
        faults.append(f"{len(missing)} ports without a pin, such as {sorted(missing)[0]}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins:
            faults.append(f"no supply pin {name}")
        elif use not in pins[name][0] or supply_layer not in pins[name][1]:
            faults.append(f"{name} is not a {use} pin on {supply_layer} (layers {sorted(pins[name][1])})")
    if "OBS" not in body:
        faults.append("no obstructions")
    return faults


def gds_faults(path, level):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return [f"top cells {tops}, expected {level}"]
    if level == "xtc_top" and not layout.has_cell("xtc_part"):
        return ["the partition's layout is not merged in"]
    return []


def main():
    folder = Path(sys.argv[1])
    faults = []
    for level, supply_layer in LEVELS.items():
        for name in expected_files(level):
            if not (folder / name).is_file() or (folder / name).stat().st_size == 0:
                faults.append(f"{name}: missing or empty")
        if faults:
            continue
        ports = netlist_ports(folder / f"{level}.v", level)
        checks = [(f"{level}.lef", lef_faults(folder / f"{level}.lef", level, ports, supply_layer)),
                  (f"{level}.gds", gds_faults(folder / f"{level}.gds", level))]
        for corner in CORNERS:
            name = f"{level}_{corner}.lib"
            checks.append((name, liberty_faults(folder / name, level, ports)))
            name = f"{level}_{corner}.spef"
            with open(folder / name) as spef:
                head = spef.read(2000)
            if f'*DESIGN "{level}"' not in head:
                checks.append((name, [f"not a SPEF of {level}"]))
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}_{mode}_{corner}.sdc"
                text = (folder / name).read_text()
                if f"current_design {level}" not in text or "create_clock" not in text:
                    checks.append((name, [f"not the constraints of {level}"]))
        for name, found in checks:
            faults += [f"{name}: {fault}" for fault in found]
        print(f"{level}: {len(ports)} ports, views checked")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        sys.exit(1)
    print("hand-off views complete")


if __name__ == "__main__":
    main()
