#!/usr/bin/env python3
# ============================================================================
# ir_split.py  Static IR drop of each level against its share
# ============================================================================

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Shares of the drop at the workload's power, from the specification,
# section 10. The requirement of 3% holds at 1.25 times the heavier
# workload, and static drop scales with current.
LIMIT_PCT = 3.0
MARGIN = 1.25
SHARE_PCT = {"top": 1.8, "partition": 0.6}

# Which power figure of the shift power run scales each level's current:
# the top's grid carries the whole chip, a partition's grid its own cells
POWER_LEVEL = {"top": "chip", "partition": "partition"}


class Failure(Exception):
    pass


def load(path, what):
    if not os.path.isfile(path):
        raise Failure(f"no {what} at {path}")
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        raise Failure(f"{what} at {path} cannot be read: {error}")


def ir_drops(path, level):
    """Static drop of each supply net, in % of the supply, from the items of
    the ir check in a sign-off run's report.json (drop/VDD: "0.38 % ...")."""
    report = load(path, f"sign-off report of the {level}")
    checks = report.get("checks")
    if not isinstance(checks, dict) or "ir" not in checks:
        raise Failure(f"{path}: the ir check did not run")
    check = checks["ir"]
    drops = {}
    for item in check.get("items", []):
        name = str(item.get("name", ""))
        if not name.startswith("drop/"):
            continue
        match = re.match(r"(\d+(?:\.\d+)?) %", str(item.get("text", "")))
        if not match:
            raise Failure(f"{path}: unread ir item {name}: {item.get('text')}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise Failure(f"{path}: the ir check gave no drop of any supply net (status {check.get('status')})")

    # The worst net must agree with the check's own figure
    figure = (check.get("figures") or {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)) or abs(max(drops.values()) - figure) > 0.001:
        raise Failure(f"{path}: ir_drop_pct {figure} is not the worst net's drop {max(drops.values())}")
    return drops, check.get("status")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top and the partition against their shares.")
    parser.add_argument("--part-report", default=os.path.join(ROOT, "build/signoff/ec_part/report.json"))
    parser.add_argument("--top-report", default=os.path.join(ROOT, "build/signoff/ec_top/report.json"))
    parser.add_argument("--power", default=os.path.join(ROOT, "build/shift_power/summary.json"),
                        help="summary.json of tools/shift_power.py")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/ir_split"))
    args = parser.parse_args()

    lines = []
    failures = []
    summary = {}
    try:
        power = load(args.power, "shift power summary")
        if not power.get("passed"):
            failures.append(f"the shift power run did not pass: {'; '.join(power.get('failures', []))}")
        levels = power.get("levels", {})
        reports = {"top": args.top_report, "partition": args.part_report}

        header = f"{'level':<10} {'net':<5} {'drop, workload':>15} {'heavier':>9} {'ratio':>6} " \
                 f"{'drop at 1.25x heavier':>22} {'share at 1.25x':>15} {'result':>7}"
        lines += ["static IR drop in % of the supply", "", header, "-" * len(header)]
        scaled = {}
        for level in ("top", "partition"):
            figures = levels.get(POWER_LEVEL[level])
            if not figures or not isinstance(figures.get("ratio"), (int, float)):
                raise Failure(f"{args.power}: no power ratio for the {POWER_LEVEL[level]}")
            try:
                drops, status = ir_drops(reports[level], level)
            except Failure as error:
                failures.append(str(error))
                continue
            ratio = max(1.0, float(figures["ratio"]))
            share = SHARE_PCT[level] * MARGIN
            for net, drop in sorted(drops.items()):
                value = drop * MARGIN * ratio
                scaled.setdefault(net, {})[level] = value
                result = "pass" if value <= share else "FAIL"
                if value > share:
                    failures.append(f"{level} {net}: {value:.3f}% at 1.25 times the {figures['heavier']} "
                                    f"power, share {share:.3f}%")
                lines.append(f"{level:<10} {net:<5} {drop:>15.3f} {figures['heavier']:>9} {ratio:>6.3f} "
                             f"{value:>22.3f} {share:>15.3f} {result:>7}")
                summary.setdefault(level, {})[net] = {
                    "workload_pct": drop, "heavier": figures["heavier"], "ratio": ratio,
                    "scaled_pct": round(value, 4), "share_pct": share, "ir_status": status}

        for net, values in sorted(scaled.items()):
            if set(values) != {"top", "partition"}:
                failures.append(f"supply net {net} has no drop at the {({'top', 'partition'} - set(values)).pop()}")
                continue
            total = values["top"] + values["partition"]
            result = "pass" if total <= LIMIT_PCT else "FAIL"
            if total > LIMIT_PCT:
                failures.append(f"{net}, levels together: {total:.3f}%, limit {LIMIT_PCT:.1f}%")
            lines.append(f"{'sum':<10} {net:<5} {'':>15} {'':>9} {'':>6} {total:>22.3f} {LIMIT_PCT:>15.3f} "
                         f"{result:>7}")
    except Failure as error:
        failures.append(str(error))

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("IR SPLIT FAIL" if failures else "IR SPLIT PASS")
    text = "\n".join(lines)
    print(text)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        file.write(text + "\n")
    with open(os.path.join(args.out, "summary.json"), "w") as file:
        json.dump({"passed": not failures, "levels": summary, "failures": failures}, file, indent=2)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
