#!/usr/bin/env python3
# ============================================================================
# check_results.py  --  Judges flat timing, clock and layout figures
# ============================================================================

import argparse
import glob
import re
import sys

SKEW_LIMIT_PS           = 100.0
CHANNEL_LIMIT_UM        = 12.0
SLVT_LIMIT_PCT          = 35.0
CHAIN_LIMIT             = 400
CHAIN_BALANCE_PCT       = 5.0

# The floorplan check of the flow allows two points either side of the
# target, so the routed partition is held to the same band.
UTILIZATION_TARGET_PCT  = 54.0
UTILIZATION_BAND_PCT    = 2.0

# Registers on port paths against the mean arrival: 5% of the period, at
# least 30 ps, as sign-off holds an ASAP7 block
PORT_INSERTION_PCT      = 5.0
PORT_INSERTION_FLOOR_PS = 30.0

class Verdict:
    def __init__(self):
        self.failures = 0

    def line(self, name, measured, limit, passed):
        status = "PASS" if passed else "FAIL"
        if not passed:
            self.failures += 1
        print(f"{name:<44} {measured:>22} {limit:>18}  {status}")

    def unreadable(self, name, reason):
        self.failures += 1
        print(f"{name:<44} {'unreadable':>22} {'':>18}  FAIL  ({reason})")


def read_figures(path):
    """Key-value lines; repeated keys such as 'clock clk skew_ps' keep their words."""
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "clock" and len(words) >= 5 and words[2] == "level":
                figures[" ".join(words[:4])] = words[4:]
            elif words[0] in ("clock", "port") and len(words) >= 4:
                figures[" ".join(words[:3])] = words[3:]
            elif words[0] == "chain":
                figures.setdefault("chains", []).append(words[1:])
            elif words[0] == "channel":
                figures.setdefault("channels", []).append(words[1:])
            else:
                figures[words[0]] = words[1:]
    return figures


def number(figures, key):
    return float(figures[key][0])


def sessions(args, verdict, name):
    found = {}
    for mode in args.modes.split():
        for corner in args.corners.split():
            path = f"{args.dir}/{mode}_{corner}/figures.txt"
            try:
                found[(mode, corner)] = read_figures(path)
            except OSError:
                verdict.unreadable(f"{name} {mode} {corner}", f"no {path}")
    return found


# ============================================================================
# Flat timing
# ============================================================================
def flat_timing(args):
    verdict = Verdict()
    for (mode, corner), figures in sessions(args, verdict, "flat").items():
        label = f"flat {mode} {corner}"
        try:
            setup_wns = number(figures, "setup_wns_ps")
            setup_tns = number(figures, "setup_tns_ps")
            hold_wns = number(figures, "hold_wns_ps")
            hold_tns = number(figures, "hold_tns_ps")
            crossing = [figures["setup_crossing_wns_ps"][0], figures["hold_crossing_wns_ps"][0]]
            untimed = int(figures["untimed_pins"][0])
        except (KeyError, IndexError, ValueError) as error:
            verdict.unreadable(label, f"figure {error}")
            continue
        if figures["top_spef"][0] == "none":
            print(f"note: {label} without the top's SPEF")
        # A register that a clock reaches with no arrival has untimed paths.
        verdict.line(f"{label} clock pins without arrival", f"{untimed}", "0", untimed == 0)
        verdict.line(f"{label} setup WNS/TNS ps", f"{setup_wns:.1f} / {setup_tns:.1f}", ">= 0", setup_wns >= 0)
        verdict.line(f"{label} hold WNS/TNS ps", f"{hold_wns:.1f} / {hold_tns:.1f}", ">= 0", hold_wns >= 0)
        for key in sorted(key for key in figures if key.startswith("port ") and key.endswith(" reference")):
            print(f"{'':<4}{key.split()[1]} port budgets from {figures[key][0]}")
        if "setup_top_wns_ps" in figures:
            print(f"{'':<4}top alone: setup {figures['setup_top_wns_ps'][0]} ps, hold {figures['hold_top_wns_ps'][0]} ps;"
                  f" inside the partitions: setup {figures['setup_inside_wns_ps'][0]} ps,"
                  f" hold {figures['hold_inside_wns_ps'][0]} ps")
        for label in ("setup", "hold"):
            if f"{label}_worst_path" in figures:
                print(f"{'':<4}worst {label}: {' '.join(figures[f'{label}_worst_path'])},"
                      f" {figures[f'{label}_failing'][0]} failing endpoints")
        print(f"{'':<4}worst across a partition boundary: setup {crossing[0]} ps, hold {crossing[1]} ps"
              f" ({args.dir}/{mode}_{corner}/crossing.rpt)")
    return verdict


# ============================================================================
# Clock skew, insertion and clock-tree slew
# ============================================================================
def clock_slew_limit(sdc_dir):
    """Tightest set_max_transition -clock_path in the SDC files, or None."""
    limits = []
    for path in sorted(glob.glob(f"{sdc_dir}/*.sdc")):
        with open(path) as handle:
            for line in handle:
                line = line.split("#")[0]
                if "set_max_transition" not in line or "-clock_path" not in line:
                    continue
                value = re.search(r"\s(\d+(?:\.\d+)?)\s", line + " ")
                if not value:
                    raise ValueError(f"{path}: limit not read from '{line.strip()}'")
                limits.append(float(value.group(1)))
    return min(limits) if limits else None


def clock_skew(args):
    verdict = Verdict()
    try:
        slew_limit = clock_slew_limit(args.sdc_dir)
    except ValueError as error:
        verdict.unreadable("clock-path slew limit", str(error))
        slew_limit = None
    if slew_limit is None and not verdict.failures:
        print(f"note: no set_max_transition -clock_path in {args.sdc_dir}, clock-tree slew is reported only")
    for (mode, corner), figures in sessions(args, verdict, "clock").items():
        label = f"{mode} {corner}"
        try:
            skew = number(figures, "clock clk skew_ps")
            registers = number(figures, "clock clk skew_registers_ps")
            low = number(figures, "clock clk insertion_min_ps")
            mean = number(figures, "clock clk insertion_mean_ps")
            high = number(figures, "clock clk insertion_max_ps")
            slew = number(figures, "clock_slew_ps")
            number(figures, "unclocked_pins")
        except (KeyError, IndexError, ValueError) as error:
            verdict.unreadable(f"clk {label}", f"figure {error}")
            continue
        if number(figures, "unclocked_pins"):
            print(f"note: {label}: {figures['unclocked_pins'][0]} register clock pins reached by no clock")
        verdict.line(f"clk skew {label} ps", f"{skew:.1f}", f"<= {SKEW_LIMIT_PS:.0f}", skew <= SKEW_LIMIT_PS)
        print(f"{'':<4}insertion min/mean/max {low:.1f} / {mean:.1f} / {high:.1f} ps,"
              f" registers alone {registers:.1f} ps of skew")
        for key in [key for key in figures if key.startswith("clock clk level ")]:
            values = figures[key]
            print(f"{'':<4}{key.split()[3]:<14} min/mean/max {values[0]} / {values[1]} / {values[2]} ps")
        if "clock clk macro_offset_ps" in figures:
            print(f"{'':<4}macro clock pins {figures['clock clk macro_offset_ps'][0]} ps from the registers' mean")

        if "clock axi_clk skew_ps" in figures:
            try:
                axi_low = number(figures, "clock axi_clk insertion_min_ps")
                axi_mean = number(figures, "clock axi_clk insertion_mean_ps")
                axi_high = number(figures, "clock axi_clk insertion_max_ps")
            except (KeyError, IndexError, ValueError) as error:
                verdict.unreadable(f"axi_clk {label}", f"figure {error}")
            else:
                both = max(high, axi_high) - min(low, axi_low)
                verdict.line(f"axi_clk with clk skew {label} ps", f"{both:.1f}",
                             f"<= {SKEW_LIMIT_PS:.0f}", both <= SKEW_LIMIT_PS)
                print(f"{'':<4}axi_clk insertion mean {axi_mean:.1f} ps, {axi_mean - mean:+.1f} ps from clk's")

        where = figures["clock_slew_ps"][1] if len(figures["clock_slew_ps"]) > 1 else ""
        if slew_limit is None:
            print(f"{'':<4}clock-tree slew max {slew:.1f} ps at {where}"
                  f" ({figures['clock_tree_pins'][0]} pins)")
        else:
            verdict.line(f"clock-tree slew {label} ps", f"{slew:.1f}", f"<= {slew_limit:.0f}", slew <= slew_limit)
            print(f"{'':<4}at {where} ({figures['clock_tree_pins'][0]} pins)")
    return verdict


# ============================================================================
# Layout targets
# ============================================================================
def chains(verdict, level, figures):
    name = f"scan chain length {level}"
    rows = figures.get("chains", [])
    if not rows:
        verdict.unreadable(name, "no chain traced")
        return
    broken = [row for row in rows if not row[3].startswith("scan_out")]
    if broken:
        verdict.unreadable(name, f"chain {broken[0][0]}: {' '.join(broken[0][3:])}")
        return
    lengths = [int(row[1]) for row in rows]
    longest = max(lengths)
    shortest = min(lengths)
    verdict.line(f"{name} (longest of {len(rows)})", f"{longest}", f"<= {CHAIN_LIMIT}", longest <= CHAIN_LIMIT)
    balance = 100.0 * (longest - shortest) / longest
    verdict.line(f"scan chain balance {level} %", f"{balance:.2f} ({shortest}..{longest})",
                 f"<= {CHAIN_BALANCE_PCT:.0f}", balance <= CHAIN_BALANCE_PCT)
    traced = int(figures["scan_flops_traced"][0])
    flops = int(figures["scan_flops"][0])
    verdict.line(f"scan flip-flops on chains {level}", f"{traced} of {flops}", "all", traced == flops)


def targets(args):
    verdict = Verdict()
    layouts = {}
    for level, path in (("partition", args.partition), ("top", args.top)):
        try:
            layouts[level] = read_figures(path)
        except OSError:
            verdict.unreadable(f"layout figures {level}", f"no {path}")
    partition = layouts.get("partition")
    top = layouts.get("top")

    if partition:
        try:
            utilization = number(partition, "utilization_pct")
            density = number(partition, "cell_density_pct")
        except (KeyError, ValueError) as error:
            verdict.unreadable("partition utilization", f"figure {error}")
        else:
            low = UTILIZATION_TARGET_PCT - UTILIZATION_BAND_PCT
            high = UTILIZATION_TARGET_PCT + UTILIZATION_BAND_PCT
            verdict.line("partition utilization % (cells+taps+macros)", f"{utilization:.2f}",
                         f"{low:.0f}..{high:.0f}", low <= utilization <= high)
            print(f"{'':<4}standard cells over the core less macros: {density:.2f} %")

    if top:
        try:
            channel = number(top, "channel_max_um")
            narrow = number(top, "channel_min_um")
        except (KeyError, ValueError) as error:
            verdict.unreadable("top channel width", f"figure {error}")
        else:
            verdict.line("top channel width um (widest)", f"{channel:.3f}", f"<= {CHANNEL_LIMIT_UM:.0f}",
                         0 < narrow and channel <= CHANNEL_LIMIT_UM)

    for level, figures in layouts.items():
        try:
            share = number(figures, "slvt_pct")
            count = f"{figures['slvt_cells'][0]}/{figures['cells'][0]}"
        except (KeyError, ValueError) as error:
            verdict.unreadable(f"SLVT share {level}", f"figure {error}")
        else:
            verdict.line(f"SLVT share {level} % ({count})", f"{share:.2f}", f"<= {SLVT_LIMIT_PCT:.0f}",
                         share <= SLVT_LIMIT_PCT)

    # Port registers, worst over the modes at each corner and clock
    worst = {}
    for (mode, corner), figures in sessions(args, verdict, "port registers").items():
        for key, values in figures.items():
            match = re.fullmatch(r"port (\S+) offset_ps", key)
            if not match:
                continue
            clock = match.group(1)
            try:
                offset = float(values[0])
                period = number(figures, f"clock {clock} period_ps")
            except (KeyError, IndexError, ValueError) as error:
                verdict.unreadable(f"port registers {clock} {mode} {corner}", f"figure {error}")
                continue
            limit = max(PORT_INSERTION_PCT / 100.0 * period, PORT_INSERTION_FLOOR_PS)
            entry = (abs(offset) / limit, offset, limit, mode, values[1] if len(values) > 1 else "")
            if (clock, corner) not in worst or entry[0] > worst[(clock, corner)][0]:
                worst[(clock, corner)] = entry
    if not worst and not verdict.failures:
        verdict.unreadable("port register insertion", "no port registers in any session")
    for (clock, corner), (ratio, offset, limit, mode, pin) in sorted(worst.items()):
        verdict.line(f"port register insertion {clock} {corner} ps", f"{offset:+.1f}", f"<= {limit:.1f}",
                     ratio <= 1.0)
        print(f"{'':<4}{mode}: {pin}")

    for level, figures in layouts.items():
        chains(verdict, level, figures)
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["flat-timing", "clock-skew", "targets"])
    parser.add_argument("--dir", required=True, help="folder of the flat sessions")
    parser.add_argument("--modes", default="func shift capture mbist")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--sdc-dir", default="sdc")
    parser.add_argument("--partition", help="layout figures of the partition")
    parser.add_argument("--top", help="layout figures of the top")
    args = parser.parse_args()

    check = {"flat-timing": flat_timing, "clock-skew": clock_skew, "targets": targets}[args.check]
    verdict = check(args)
    print(f"{args.check}: {'FAIL' if verdict.failures else 'PASS'}"
          f"{f' ({verdict.failures} failed)' if verdict.failures else ''}")
    return 1 if verdict.failures else 0


if __name__ == "__main__":
    sys.exit(main())
