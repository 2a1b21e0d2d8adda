#!/usr/bin/env python3
"""Summary of a sign-off run of every level: steps, verdicts, own checks and main figures."""
import csv
import glob
import json
import re
import sys

# Release 1.0's layout, release 1.1's with --eco or release 1.2's with --s64
run = sys.argv[1]
eco = "--eco" in sys.argv[2:]
s64 = "--s64" in sys.argv[2:]
suffix = "_eco" if eco else "_s64" if s64 else ""
channel_dir = f"build/pnr/age_channel{suffix}"
top_dir = "build/pnr/age_top_eco" if eco else "build/pnr/age_top"
flat_dir = "build/flat_eco" if eco else "build/flat"
if s64:
    channel_dir = "build/s64/pnr/age_channel"
    top_dir = "build/s64/pnr/age_top"
    flat_dir = "build/s64/flat"
failed = []


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError:
        failed.append(f"missing {path}")
        return []


# Steps and their exit status
print(f"Sign-off run of commit {read_lines(run + '/commit.txt')[0] if read_lines(run + '/commit.txt') else '?'}")
changes = read_lines(run + "/changes.txt")
if changes:
    print(f"  uncommitted changes: {len(changes)} files")
built = read_lines(run + "/built_before.txt")
if built and built[0] != "0":
    print(f"  build/ held {built[0]} built files at the start, so unchanged stages were not redone")
print(f"  from {' '.join(read_lines(run + '/start.txt'))} to {' '.join(read_lines(run + '/end.txt'))} UTC")
print()
print(f"{'step':24} {'exit':>4} {'minutes':>8}")
steps = [line.split("\t") for line in read_lines(run + "/status.tsv")]
expected = ["layout_age_channel", "layout_age_top", "signoff_age_channel", "scan_check", "reset_check",
            "top_targets", "signoff_age_top", "flat_timing"]
if eco:
    expected = ["layout_release_1_0", "layout_age_channel_eco", "layout_age_top_eco", "signoff_age_channel_eco", "scan_check",
                "reset_check", "own_targets", "signoff_age_top_eco", "flat_timing"]
if s64:
    expected = ["layout_age_channel_s64", "layout_age_top_s64", "signoff_age_channel_s64", "scan_check",
                "reset_check", "own_targets", "signoff_age_top_s64", "flat_timing"]
for name in expected:
    found = [step for step in steps if step[0] == name]
    if not found:
        print(f"{name:24} {'-':>4} {'-':>8}  not run")
        failed.append(f"step {name} not run")
        continue
    _, status, seconds = found[-1]
    print(f"{name:24} {status:>4} {int(seconds) / 60:8.1f}")
    if status != "0":
        failed.append(f"step {name} exit {status}")

# Verdict and main figures of each level
figures = [
    ("setup_slack_ns", "setup WNS", 1000, "ps"),
    ("hold_slack_ns", "hold WNS", 1000, "ps"),
    ("clock_skew_ns", "clock skew", 1000, "ps"),
    ("ir_drop_pct", "static IR drop", 1, "%"),
    ("power_mw", "power", 1, "mW"),
    ("die_area_um2", "die area", 1, "um2"),
    ("utilisation_pct", "utilisation", 1, "%"),
    ("mutants_percent", "mutants caught", 1, "%"),
    ("control_mutants_percent", "control mutants caught", 1, "%"),
    ("lines_percent", "line coverage", 1, "%"),
    ("bench_rate_permille", "bench rate", 1, "per mille"),
    ("bench_crossing_rate_permille", "crossing rate", 1, "per mille"),
]
for level in (f"age_channel{suffix}", f"age_top{suffix}"):
    path = f"build/signoff/{level}/report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"\n{level}: no report ({error})")
        failed.append(f"{level} report unreadable")
        continue
    checks = report.get("checks", {})
    failing = [name for name, check in checks.items() if check.get("status") not in ("pass", "n/a")]
    print(f"\n{level}: SIGNOFF {report.get('verdict')}, {len(checks)} checks"
          + (f", not passed: {' '.join(failing)}" if failing else ""))
    if report.get("verdict") != "PASS":
        failed.append(f"{level} verdict {report.get('verdict')}")
    for key, label, scale, unit in figures:
        value = report.get("figures", {}).get(key)
        if value is not None:
            print(f"  {label:24} {value * scale:10.2f} {unit}")

# Verdict lines of the own checks
print("\nOwn checks")
own_logs = sorted(glob.glob(f"{channel_dir}/check_*.log") + glob.glob(f"{top_dir}/check_*.log")
                  + glob.glob(f"{top_dir}/reports/htree_*.rpt"))
# A check that fails keeps its log under .partial, which is read in its place
own_logs += sorted(path for path in glob.glob(f"{channel_dir}/check_*.log.partial")
                   + glob.glob(f"{top_dir}/check_*.log.partial") if path[:-len(".partial")] not in own_logs)
for name in ("check_floorplan", "check_clock_tree", "check_hold_buffers", "check_slvt", "check_utilization"):
    if not any(log.startswith(f"{channel_dir}/{name}.log") for log in own_logs):
        failed.append(f"missing {channel_dir} {name}")
# Releases 1.1 and 1.2 check every target of their own top, and release 1.2 the routed partition's floorplan
top_checks = [f"{top_dir}/check_hold_buffers.log", f"{top_dir}/check_slvt.log", f"{top_dir}/check_channels.log",
              f"{top_dir}/reports/htree_slow.rpt", f"{top_dir}/reports/htree_fast.rpt"]
required = []
if eco:
    required = top_checks
if s64:
    required = [f"{channel_dir}/check_floorplan_routed.log"] + top_checks
for path in required:
    if not any(log.startswith(path) for log in own_logs):
        failed.append(f"missing {path}")
# Each target's verdict line; the floorplan check's many items are counted, and only a miss is shown
for path in own_logs:
    level = "age_top" if path.startswith(top_dir) else "age_channel"
    verdicts = [line for line in read_lines(path) if re.match(r"^(PASS|FAIL) ", line)]
    if not verdicts:
        print(f"  {level:12} FAIL no verdict in {path}")
        failed.append(f"no verdict in {path}")
    if ".partial" in path and not any(line.startswith("FAIL") for line in verdicts):
        print(f"  {level:12} FAIL {path} did not finish")
        failed.append(f"{path} did not finish")
    if re.search(r"check_floorplan(_routed)?\.log", path):
        passed = sum(line.startswith("PASS") for line in verdicts)
        stage = " (routed)" if "_routed" in path else ""
        print(f"  {level:12} floorplan and scan targets{stage}: {passed} of {len(verdicts)} items passed")
        verdicts = [line for line in verdicts if line.startswith("FAIL") or " channels:" in line]
    for line in verdicts:
        print(f"  {level:12} {line[:110]}")
        if line.startswith("FAIL"):
            failed.append(f"{level} {line}")
for name, pattern in (("scan_check", r"^scan check: PASS"), ("reset_check", r"^reset check: PASS")):
    lines = read_lines(f"{run}/{name}.log")
    verdict = "PASS" if any(re.match(pattern, line) for line in lines) else "FAIL"
    print(f"  {'both':12} {verdict} {name}")
    if verdict != "PASS":
        failed.append(name)

# Flat timing sessions and the least port budget margin
flat = read_lines(f"{run}/flat_timing.log")
for line in dict.fromkeys(line for line in flat if re.match(r"^flat: \w+ (PASS|FAIL)", line)):
    print(f"  {'flat':12} {line}")
for path in sorted(glob.glob(f"{flat_dir}/reports/summary_*.tsv")):
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["group"] == "all":
                print(f"  {'flat':12} {row['mode']} {row['corner']} {row['check']} {float(row['slack_ps']):+.1f} ps, "
                      f"{row['start'][:40]} -> {row['end'][:40]}")
least = None
for path in glob.glob(f"{flat_dir}/reports/budgets_*.tsv"):
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            margin = float(row["worst_margin_ps"])
            if least is None or margin < least[0]:
                least = (margin, row["pin"], path.split("budgets_")[1][:-4])
if least:
    print(f"  {'flat':12} least port budget margin {least[0]:.1f} ps at {least[1]} ({least[2]})")
else:
    failed.append("no port budget report")

# Verdict of the whole run
print()
if failed:
    print("SIGNOFF RUN FAIL: " + "; ".join(failed))
    sys.exit(1)
print("SIGNOFF RUN PASS: both levels SIGNOFF PASS and every own check passed")
