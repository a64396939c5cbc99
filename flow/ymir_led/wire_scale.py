#!/usr/bin/env python3
"""Routed-to-estimated wire capacitance of the nets in two SPEF files."""

import re
import sys

MIN_ROUTED_FF = 5.0
MIN_NETS = 100
UNITS_FF = {"FF": 1.0, "PF": 1000.0}


def fail(message):
    print(f"wire_scale: FAIL, {message}")
    sys.exit(1)


def net_caps(path):
    """Return {net name: total capacitance in fF} from the D_NET headers."""
    names = {}
    caps = {}
    scale = None
    section = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("*C_UNIT"):
            match = re.fullmatch(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*", line)
            if not match or match.group(2).upper() not in UNITS_FF:
                fail(f"{path}:{number}: unknown capacitance unit: {line}")
            scale = float(match.group(1)) * UNITS_FF[match.group(2).upper()]
        elif line.startswith("*NAME_MAP"):
            section = "names"
        elif line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE")):
            section = None
        elif line.startswith("*D_NET"):
            section = "nets"
            match = re.fullmatch(r"\*D_NET\s+(\S+)\s+([0-9.eE+-]+)\s*", line)
            if not match:
                fail(f"{path}:{number}: unparsed net header: {line}")
            if scale is None:
                fail(f"{path}:{number}: a net comes before *C_UNIT")
            key = match.group(1)
            caps[names.get(key, key)] = float(match.group(2)) * scale
        elif section == "names" and line.startswith("*"):
            match = re.fullmatch(r"(\*\d+)\s+(\S+)\s*", line)
            if not match:
                fail(f"{path}:{number}: unparsed name map line: {line}")
            names[match.group(1)] = match.group(2)
    if not caps:
        fail(f"{path} holds no net")
    return caps


def main():
    if len(sys.argv) != 3:
        fail("usage: wire_scale.py ROUTED.spef ESTIMATED.spef")
    routed = net_caps(sys.argv[1])
    estimated = net_caps(sys.argv[2])

    # Compare the nets that carry real wire on both sides
    common = [name for name, cap in routed.items()
              if cap >= MIN_ROUTED_FF and estimated.get(name, 0.0) > 0.0]
    if len(common) < MIN_NETS:
        fail(f"only {len(common)} nets of {MIN_ROUTED_FF} fF or more are in both files")
    routed_total = sum(routed[name] for name in common)
    estimated_total = sum(estimated[name] for name in common)
    print(f"wire_scale: ratio {routed_total / estimated_total:.4f} over {len(common)} nets, "
          f"{routed_total:.1f} fF routed against {estimated_total:.1f} fF estimated")


if __name__ == "__main__":
    main()
