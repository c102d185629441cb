#!/usr/bin/env python3
"""Compare two abstracts (LEF) of one block in outline and pins.

A block's two builds fit the same slot when their macros have the same size, origin and
symmetry, and the same pins, in the same order, with the same direction, use and shapes on
the same layers. Obstructions are left out of the comparison. Exit status 1 on any
difference, on a file that can't be read, or on a file without one macro.
"""
import argparse
import re
import sys


def read_macro(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"lef_outline: {error}")
    macros = []
    macro = None
    pin = None
    in_port = False
    layer = None
    in_obs = False
    for raw in lines:
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        if key == "MACRO":
            macro = {"name": words[1], "header": [], "pins": []}
            macros.append(macro)
        elif macro is None:
            continue
        elif in_obs:
            if key == "END":
                in_obs = False
        elif key == "OBS":
            in_obs = True
        elif key == "PIN":
            pin = {"name": words[1], "attributes": [], "shapes": []}
            macro["pins"].append(pin)
        elif pin is not None:
            if key == "PORT":
                in_port = True
            elif key == "END" and in_port:
                in_port = False
            elif key == "END" and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif in_port and key == "LAYER":
                layer = words[1]
            elif in_port and key in ("RECT", "POLYGON"):
                pin["shapes"].append((layer, key, tuple(round(float(value), 4) for value in words[1:]
                                                        if re.fullmatch(r"-?[0-9.]+", value))))
            elif not in_port:
                pin["attributes"].append(" ".join(words))
        elif key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "FOREIGN"):
            macro["header"].append(" ".join(words))
        elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
    if len(macros) != 1:
        sys.exit(f"lef_outline: {path} holds {len(macros)} macros, not one")
    return macros[0]


def compare(first, second):
    differences = []
    if first["name"] != second["name"]:
        differences.append(f"macro {first['name']} against {second['name']}")
    if first["header"] != second["header"]:
        differences.append(f"outline {first['header']} against {second['header']}")
    names = [pin["name"] for pin in first["pins"]]
    other_names = [pin["name"] for pin in second["pins"]]
    if names != other_names:
        differences.append(f"pin lists differ ({len(names)} and {len(other_names)} pins, "
                           f"first difference at {next((i for i, (a, b) in enumerate(zip(names, other_names)) if a != b), min(len(names), len(other_names)))})")
    else:
        for pin, other in zip(first["pins"], second["pins"]):
            if pin["attributes"] != other["attributes"]:
                differences.append(f"pin {pin['name']}: {pin['attributes']} against {other['attributes']}")
            if sorted(pin["shapes"]) != sorted(other["shapes"]):
                differences.append(f"pin {pin['name']}: shapes {sorted(pin['shapes'])} against {sorted(other['shapes'])}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--compare", nargs=2, metavar=("FIRST", "SECOND"), required=True)
    arguments = parser.parse_args()
    first, second = (read_macro(path) for path in arguments.compare)
    differences = compare(first, second)
    label = f"{first['name']}: {arguments.compare[1]} against {arguments.compare[0]}"
    if differences:
        for difference in differences[:20]:
            print(f"lef outline: FAIL {label}: {difference}")
        if len(differences) > 20:
            print(f"lef outline: ... {len(differences) - 20} more")
        return 1
    pins = len(first["pins"])
    shapes = sum(len(pin["shapes"]) for pin in first["pins"])
    print(f"lef outline: PASS {label}: same outline ({'; '.join(first['header'])}), "
          f"{pins} pins in the same order with the same {shapes} shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
