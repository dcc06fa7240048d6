#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  --  Hand-off view check and manifest
# ============================================================================
import argparse
import hashlib
import os
import re
import subprocess
import sys

MODES = ("func", "shift", "capture", "mbist")


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Content checks
# ----------------------------------------------------------------------------
# Each view must be a non-empty file of its format that names its design, so
# that a file cut short or written from the wrong database fails.
def contains(path, patterns):
    with open(path, "rb") as handle:
        data = handle.read()
    for pattern in patterns:
        if not re.search(pattern.encode(), data, re.M):
            raise ViewError(f"{path}: no match for {pattern!r}")
    return data


def check_view(path, design):
    if not os.path.isfile(path):
        raise ViewError(f"{path}: missing")
    if os.path.getsize(path) == 0:
        raise ViewError(f"{path}: empty")
    name = os.path.basename(path)
    if name.endswith(".gds"):
        with open(path, "rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                raise ViewError(f"{path}: no GDSII header record")
        contains(path, [re.escape(design)])
    elif name.endswith(".lef"):
        contains(path, [rf"^MACRO {design}\s*$", r"^\s*PIN ", rf"^END {design}\s*$"])
    elif name.endswith(".lib"):
        contains(path, [rf"cell \(\"?{design}\"?\)", r"timing\s*\(", r"cell_rise|rise_constraint"])
    elif name.endswith(".v"):
        contains(path, [rf"^module {design}\b", r"^endmodule"])
    elif name.endswith(".spef"):
        contains(path, [rf"^\*DESIGN \"{design}\"", r"^\*D_NET ", r"^\*END"])
    elif name.endswith(".sdc"):
        mode = re.search(r"_(\w+)\.sdc$", name).group(1)
        contains(path, [r"create_clock"] if mode in MODES else [r"\S"])
    elif name.endswith("scan_chains.txt"):
        data = contains(path, [r"^# Chains of this level", r"^\d+\s+\d+\s+(flop|lockup)\s+\S+\s+\S+$"])
        rows = re.findall(rb"^#\s+(\d+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+(\d+)\s+(\d+)\s+(\d+)$", data, re.M)
        for chain, flops, lockups, length in rows:
            listed = len(re.findall(rb"^" + chain + rb"\s+\d+\s+(?:flop|lockup)\s", data, re.M))
            if int(flops) + int(lockups) != int(length) or listed != int(length):
                raise ViewError(f"{path}: chain {chain.decode()} lists {listed} elements, "
                                f"its summary {length.decode()}")
        if not rows:
            raise ViewError(f"{path}: no chain summary")
    else:
        raise ViewError(f"{path}: no check for this kind of view")


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description="Hand-off view check and manifest")
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--check-only", action="store_true", help="check the views, write nothing")
    parser.add_argument("entries", nargs="+", help="VIEW=SOURCE, VIEW relative to the root")
    args = parser.parse_args()

    entries = [entry.split("=", 1) for entry in args.entries]
    faults = []
    for view, _ in entries:
        design = view.split("/")[0]
        if design == "sdc":
            design = ""
        try:
            check_view(os.path.join(args.root, view), design)
        except (ViewError, OSError) as error:
            faults.append(str(error))
    for fault in faults:
        print(f"handoff: {fault}", file=sys.stderr)
    if faults:
        print(f"handoff: {len(faults)} of {len(entries)} views failed", file=sys.stderr)
        return 1
    if args.check_only:
        print(f"handoff: {len(entries)} views checked")
        return 0

    width = max(len(view) for view, _ in entries)
    with open(os.path.join(args.root, "MANIFEST"), "w") as out, \
         open(os.path.join(args.root, "SHA256SUMS"), "w") as sums:
        out.write(f"# MANIFEST written by scripts/handoff_manifest.py, commit {commit()}\n")
        out.write("# Columns: view, bytes, source\n")
        for view, source in entries:
            path = os.path.join(args.root, view)
            out.write(f"{view:<{width}}  {os.path.getsize(path):>11}  {source}\n")
            sums.write(f"{sha256(path)}  {view}\n")
    print(f"handoff: {len(entries)} views checked, manifest in {args.root}/MANIFEST")
    return 0


if __name__ == "__main__":
    sys.exit(main())
