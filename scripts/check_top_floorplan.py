#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_top_floorplan.py -- placed top against its floorplan rules
# ----------------------------------------------------------------------------

import re
import sys

CHANNEL_MIN = 3.8
CHANNEL_MAX = 12.0
SPINE_MIN = 25.0
SPINE_MAX = 35.0
BAND_MIN = 15.0
TOLERANCE = 0.01
TOP_LAYER = "M7"


def read_report(path):
    die = None
    routing = None
    partitions = {}
    fences = {}
    pins = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            kind, values = fields[0], fields[1:]
            try:
                if kind == "die" and len(values) == 2:
                    die = tuple(float(value) for value in values)
                elif kind == "routing" and len(values) == 1:
                    routing = values[0]
                elif kind == "partition" and len(values) == 10:
                    box = [float(value) for value in values[2:6]]
                    halo = [float(value) for value in values[6:10]]
                    partitions[values[0]] = {"orient": values[1], "box": box, "halo": halo}
                elif kind == "fence" and len(values) == 9:
                    box = [float(value) for value in values[2:6]]
                    fences[values[0]] = {
                        "type": values[1],
                        "box": box,
                        "members": int(values[6]),
                        "unit_cells": int(values[7]),
                        "outside": int(values[8]),
                    }
                elif kind == "pin" and len(values) == 6:
                    box = [float(value) for value in values[2:6]]
                    pins.setdefault(values[0], []).append((values[1], box))
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for label, found in (("die", die), ("routing", routing), ("partition", partitions),
                         ("fence", fences), ("pin", pins)):
        if not found:
            sys.exit(f"{path}: no {label} line")
    return die, routing, partitions, fences, pins


def check(die, routing, partitions, fences, pins):
    failures = []
    die_width, die_height = die

    # Partitions
    expected = {f"u_part{index}" for index in range(8)}
    if set(partitions) != expected:
        failures.append(f"partitions {sorted(partitions)} are not u_part0 to u_part7")
        return failures
    box = {name: partitions[name]["box"] for name in partitions}
    for index in range(8):
        name = f"u_part{index}"
        orient = partitions[name]["orient"]
        wanted = "R0" if index < 4 else "MY"
        if orient != wanted:
            failures.append(f"{name} is {orient}, expected {wanted}")
        if min(partitions[name]["halo"]) <= 0:
            failures.append(f"{name} has no halo on every side")

    # Columns, rows and channels
    for index in range(4):
        west = box[f"u_part{index}"]
        east = box[f"u_part{index + 4}"]
        if abs(west[1] - east[1]) > TOLERANCE:
            failures.append(f"u_part{index} and u_part{index + 4} are not in one row")
        if index > 0:
            above = box[f"u_part{index - 1}"]
            gap = above[1] - west[3]
            if not CHANNEL_MIN <= gap <= CHANNEL_MAX:
                failures.append(f"channel above u_part{index} is {gap:.3f} um")
        west_gap = west[0]
        east_gap = die_width - east[2]
        for label, gap in (("west edge", west_gap), ("east edge", east_gap)):
            if not CHANNEL_MIN <= gap <= CHANNEL_MAX:
                failures.append(f"{label} channel at row {index} is {gap:.3f} um")
        spine = east[0] - west[2]
        if not SPINE_MIN <= spine <= SPINE_MAX:
            failures.append(f"spine at row {index} is {spine:.3f} um wide")
    bottom_gap = box["u_part3"][1]
    if not CHANNEL_MIN <= bottom_gap <= CHANNEL_MAX:
        failures.append(f"south edge channel is {bottom_gap:.3f} um")
    band = die_height - box["u_part0"][3]
    if band < BAND_MIN:
        failures.append(f"north band is {band:.3f} um high")

    # Spine fences
    for index in range(8):
        name = f"fence_spine{index}"
        if name not in fences:
            failures.append(f"{name} is missing")
            continue
        fence = fences[name]
        partition = box[f"u_part{index}"]
        if fence["type"] != "INCLUSIVE":
            failures.append(f"{name} is {fence['type']}, expected INCLUSIVE")
        if fence["members"] == 0 or fence["members"] != fence["unit_cells"]:
            failures.append(f"{name} holds {fence['members']} of {fence['unit_cells']} cells of u_spine{index}")
        if fence["outside"]:
            failures.append(f"{name}: {fence['outside']} cells lie outside the fence")
        west = box[f"u_part{index % 4}"]
        east = box[f"u_part{index % 4 + 4}"]
        lx, ly, ux, uy = fence["box"]
        if lx < west[2] - TOLERANCE or ux > east[0] + TOLERANCE:
            failures.append(f"{name} is not inside the spine")
        if ly < partition[1] - TOLERANCE or uy > partition[3] + TOLERANCE:
            failures.append(f"{name} reaches beyond u_part{index}'s edge")

    # Pins
    for name, shapes in sorted(pins.items()):
        for layer, (lx, ly, ux, uy) in shapes:
            match = re.match(r"ch(\d)_", name)
            if match:
                index = int(match.group(1))
                partition = box[f"u_part{index}"]
                side_ok = lx <= TOLERANCE if index < 4 else ux >= die_width - TOLERANCE
                if not side_ok:
                    failures.append(f"{name} is not on the {'west' if index < 4 else 'east'} edge")
                if not partition[1] <= (ly + uy) / 2 <= partition[3]:
                    failures.append(f"{name} is not beside u_part{index}")
                if layer != "M4":
                    failures.append(f"{name} is on {layer}, expected M4")
            else:
                if uy < die_height - TOLERANCE:
                    failures.append(f"{name} is not on the north edge")
                if layer != "M5":
                    failures.append(f"{name} is on {layer}, expected M5")
    channel_ports = sum(1 for name in pins if name.startswith("ch"))
    if channel_ports != 8 * 147:
        failures.append(f"{channel_ports} channel pins, expected {8 * 147}")

    # Routing layers
    if not routing.endswith(TOP_LAYER):
        failures.append(f"signal routing ends at {routing}, expected {TOP_LAYER}")
    return failures


# ============================================================================
# Flow settings
# ============================================================================

LAYER_VARIABLE = re.compile(r"^\s*set\s+(?:signal|clock)_layers\s+(M\d+)-(M\d+)")
LAYER_OPTION = re.compile(r"-(?:signal|clock)\s+(M\d+)-(M\d+)")


def check_settings(paths):
    """Every routing-layer setting of the top's stages ends at or below M7."""
    failures = []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"cannot read {path}: {error}")
        settings = []
        for line in text.splitlines():
            settings += LAYER_VARIABLE.findall(line)
            if re.match(r"^\s*set_routing_layers\b", line):
                settings += LAYER_OPTION.findall(line)
        if not settings:
            failures.append(f"{path} sets no routing layers")
        for low, high in settings:
            if int(high[1:]) > int(TOP_LAYER[1:]):
                failures.append(f"{path} routes on {low}-{high}, above {TOP_LAYER}")
    return failures


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--settings":
        failures = check_settings(sys.argv[2:])
        for failure in failures:
            print(f"FAIL: {failure}")
        if failures:
            sys.exit(f"{len(failures)} routing-layer settings above {TOP_LAYER}")
        print(f"top flow: {len(sys.argv) - 2} stages route at or below {TOP_LAYER}")
        return
    if len(sys.argv) != 2:
        sys.exit("usage: check_top_floorplan.py build/lkf_top/floorplan_check.rpt | --settings FILE...")
    try:
        report = read_report(sys.argv[1])
    except OSError as error:
        sys.exit(f"cannot read the report: {error}")
    failures = check(*report)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(f"{len(failures)} floorplan rules broken")
    print("top floorplan: partitions, channels, fences, pins and layers as planned")


if __name__ == "__main__":
    main()
