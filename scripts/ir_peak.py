#!/usr/bin/env python3
# ============================================================================
# ir_peak.py  --  Stacked static IR drop at 1.25 times peak power
# ============================================================================

import argparse
import json
import math
import os
import re
import sys

RAILS = ("VDD", "VSS")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------
LOG_FIELDS = {
    "net":    r"^Net\s*:\s*(\S+)",
    "power":  r"^Total power\s*:\s*(\S+)\s*W",
    "supply": r"^Supply voltage\s*:\s*(\S+)\s*V",
    "drop":   r"^Worstcase IR drop\s*:\s*(\S+)\s*V",
    "pct":    r"^Percentage drop\s*:\s*(\S+)\s*%",
}

FIGURES = ("power_mw", "workload_ns", "bench_workload_loop_start_ns", "bench_workload_loop_end_ns")


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{what}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{what}: {text}")
    return value


def read_ir_log(path, rail):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    if "SCRIPT FINISHED" not in text:
        raise Unreadable(f"{path} did not run to its end")
    sections = re.findall(r"^#+ IR report #+$(.*?)^#+$", text, re.M | re.S)
    if len(sections) != 1:
        raise Unreadable(f"{path}: {len(sections)} IR report sections, expected one")
    text = sections[0]
    fields = {}
    for key, pattern in LOG_FIELDS.items():
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            raise Unreadable(f"{path}: {len(found)} lines for '{key}', expected one")
        fields[key] = found[0] if key == "net" else number(found[0], f"{path} {key}")
    if fields["net"] != rail:
        raise Unreadable(f"{path} reports net {fields['net']}, expected {rail}")
    return fields


def read_level(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Unreadable(f"{path}: {error}")
    figures = {}
    for key in FIGURES:
        value = report.get("figures", {}).get(key)
        if value is None:
            raise Unreadable(f"{path} has no figure {key}")
        figures[key] = number(str(value), f"{path} {key}")

    # The power must be the loop's alone, averaged over the bench's window
    window_ns = figures["bench_workload_loop_end_ns"] - figures["bench_workload_loop_start_ns"]
    if window_ns <= 0:
        raise Unreadable(f"{path}: loop window of {window_ns:.3f} ns")
    if abs(figures["workload_ns"] - window_ns) > 0.001 * window_ns:
        raise Unreadable(f"{path}: power averaged over {figures['workload_ns']:.3f} ns, "
                         f"not over the loop's window of {window_ns:.3f} ns")
    figures["window_ns"] = window_ns

    logs = {rail: read_ir_log(os.path.join(folder, "ir", f"{rail}.log"), rail) for rail in RAILS}

    # Both rails are judged against the positive supply
    supply = logs["VDD"]["supply"]
    if supply <= 0:
        raise Unreadable(f"{folder}: VDD supply {supply} V")
    for rail, log in logs.items():
        log["drop_pct"] = 100.0 * log["drop"] / supply
        if abs(log["drop_pct"] - log["pct"]) > 0.01:
            raise Unreadable(f"{folder} {rail}: drop {log['drop']} V is {log['drop_pct']:.3f}% of "
                             f"{supply} V, the log says {log['pct']}%")
        if abs(1000.0 * log["power"] - figures["power_mw"]) > 0.01 * figures["power_mw"]:
            raise Unreadable(f"{folder} {rail}: IR run at {1000.0 * log['power']:.2f} mW, "
                             f"the power check at {figures['power_mw']:.2f} mW")
    return figures, logs, supply


# ----------------------------------------------------------------------------
# Stacked drop
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Stacked static IR drop at 1.25 times peak power")
    parser.add_argument("--partition", required=True, help="the partition's sign-off folder")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--margin", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    args = parser.parse_args()

    try:
        partition, partition_logs, supply = read_level(args.partition)
        top, top_logs, top_supply = read_level(args.top)
        if abs(supply - top_supply) > 1e-6:
            raise Unreadable(f"supplies differ: {supply} V and {top_supply} V")
    except Unreadable as error:
        print(f"ir_peak: FAIL, unreadable: {error}")
        return 1

    print(f"{'level':<16}{'window ns':>10}{'peak mW':>10}{'scale':>8}")
    for name, figures in (("pim_partition", partition), ("nilgiri_pim", top)):
        print(f"{name:<16}{figures['window_ns']:>10.1f}{figures['power_mw']:>10.2f}{args.margin:>8.3f}")
    print(f"{'rail':<6}{'partition %':>12}{'top %':>8}{f'partition {args.margin}x %':>19}{f'top {args.margin}x %':>13}"
          f"{'stacked %':>11}{'limit %':>9}")
    failures = 0
    for rail in RAILS:
        partition_pct = partition_logs[rail]["drop_pct"]
        top_pct = top_logs[rail]["drop_pct"]
        stacked = args.margin * (partition_pct + top_pct)
        passed = stacked <= args.limit_pct
        failures += not passed
        print(f"{rail:<6}{partition_pct:>12.3f}{top_pct:>8.3f}{args.margin * partition_pct:>19.3f}"
              f"{args.margin * top_pct:>13.3f}{stacked:>11.3f}{args.limit_pct:>9.2f}  {'PASS' if passed else 'FAIL'}")
    print(f"ir_peak: {'FAIL' if failures else 'PASS'} at {args.margin} times peak power, of {supply} V")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
