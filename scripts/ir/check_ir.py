#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_ir.py -- each level's static IR drop against its share
# ----------------------------------------------------------------------------

import argparse

# ============================================================================
# Budgets
# ============================================================================

SHARE = {"lkf_part": 1.5, "lkf_top": 1.0}   # percent of the supply, each rail
TOTAL = 2.5
NETS  = ("VDD", "VSS")


def fail(message):
    print(f"FAIL ir: {message}")
    raise SystemExit(1)


def parse(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    report = {"drop": {}, "worst": {}, "partitions": {}, "sinks": {}}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] in ("design", "corner") and len(fields) == 2:
                report[fields[0]] = fields[1]
            elif fields[0] == "supply_v" and len(fields) == 2:
                report["supply_v"] = float(fields[1])
            elif fields[0] == "srams" and len(fields) == 3:
                report["srams"] = (int(fields[1]), float(fields[2]))
            elif fields[0] == "sinks" and len(fields) == 4 and fields[1] in NETS:
                report["sinks"][fields[1]] = (int(fields[2]), float(fields[3]))
            elif fields[0] == "partition" and len(fields) == 3:
                report["partitions"][fields[1]] = float(fields[2])
            elif fields[0] == "drop" and len(fields) == 4 and fields[1] in NETS:
                report["drop"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "worst" and len(fields) == 7 and fields[1] in NETS:
                report["worst"][fields[1]] = (float(fields[2]), fields[3], fields[4], fields[5], fields[6])
            else:
                raise ValueError
        except ValueError:
            fail(f"{path} line {number}: unparsed: {line}")
    missing = [key for key in ("design", "corner", "supply_v", "srams") if key not in report]
    missing += [f"drop {net}" for net in NETS if net not in report["drop"]]
    missing += [f"worst {net}" for net in NETS if net not in report["worst"]]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    if report["design"] not in SHARE:
        fail(f"{path} is for {report['design']}, which has no share of the drop")
    if report["supply_v"] <= 0 or min(power for _, power in report["drop"].values()) <= 0:
        fail(f"{path} has no supply or no power")
    return report


def percent(report, net):
    return 100.0 * report["drop"][net][0] * 1e-3 / report["supply_v"]


def main():
    parser = argparse.ArgumentParser(description="static IR drop of each level against its share")
    parser.add_argument("report")
    parser.add_argument("--partition", help="the partition's report, for the sum at the top")
    parser.add_argument("--figures", required=True)
    arguments = parser.parse_args()

    level = parse(arguments.report)
    design = level["design"]
    share = SHARE[design]
    lines = [f"design {design}, corner {level['corner']}, supply {level['supply_v']:.2f} V, "
             f"power {level['drop']['VDD'][1]:.1f} mW"]
    failures = []
    for net in NETS:
        drop = percent(level, net)
        loss, layer, x, y, inst = level["worst"][net]
        lines.append(f"{net}  drop {level['drop'][net][0]:6.2f} mV  {drop:5.2f}%  share {share:.1f}%  "
                     f"worst at {inst} ({layer}, {x}, {y} um)")
        if drop > share:
            failures.append(f"{net} {drop:.2f}% is above the {design} share of {share:.1f}%")

    # At the top each partition's drop comes on top of the top's own.
    if design == "lkf_top":
        if not arguments.partition:
            fail("the top's drop is judged with the partition's report")
        partition = parse(arguments.partition)
        if partition["design"] != "lkf_part" or len(level["partitions"]) != 8:
            fail(f"no lkf_part report, or {len(level['partitions'])} partitions at the top, not 8")
        for name, power in level["partitions"].items():
            if abs(power - partition["drop"]["VDD"][1]) > 0.05:
                fail(f"{name} counts {power} mW, not the partition's {partition['drop']['VDD'][1]:.1f} mW")
        expected = sum(level["partitions"].values())
        for net in NETS:
            count, power = level["sinks"].get(net, (0, 0.0))
            if count == 0 or abs(power - expected) > 0.05:
                fail(f"the partitions' {net} sinks carry {power:.2f} mW, not {expected:.2f} mW")
            lines.append(f"{net}  {count} partition sinks carrying {power:.1f} mW")
        for net in NETS:
            total = percent(level, net) + percent(partition, net)
            lines.append(f"{net}  top and partition together {total:5.2f}%  limit {TOTAL:.1f}%")
            if total > TOTAL:
                failures.append(f"{net} {total:.2f}% in both levels is above {TOTAL:.1f}%")

    figures = ", ".join(f"{net} {percent(level, net):.2f}%" for net in NETS)
    if failures:
        verdict = f"FAIL ir {design}: " + "; ".join(failures)
    else:
        verdict = f"PASS ir {design}: {figures} of {level['supply_v']:.2f} V, share {share:.1f}%"
    with open(arguments.figures, "w") as handle:
        handle.write("\n".join(lines + [verdict]) + "\n")
    print("\n".join(lines))
    print(verdict)
    if failures:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
