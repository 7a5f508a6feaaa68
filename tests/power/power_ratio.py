#!/usr/bin/env python3
# ==============================================================================
# power_ratio.py
# Idle and quarter-load power ratios against their limits
# ==============================================================================

import json
import os
import re
import sys
import tomllib
from pathlib import Path

RUNS = ("workload", "idle", "quarter")
LOADS = {"workload": "full load", "idle": "idle", "quarter": "quarter load"}

# Standard-cell power limits of the specification's power section
LIMITS = {"idle": 0.15, "quarter": 0.40}

NUMBER = r"([-+0-9.]+(?:[eE][-+]?[0-9]+)?)"
POWER_ROW = re.compile(rf"^(Total|Macro)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}(\s|$)", re.M)
WINDOW = re.compile(r"^POWER window (start|end) ([0-9.]+) ns$", re.M)
ANNOTATION = re.compile(r"^(vcd|unannotated)\s+(\d+)\s*$", re.M)
SPAN = re.compile(r"^POWER window superblocks (\d+)$", re.M)
MACRO_INSTANCE = re.compile(r"^\s*(fakeram_\w+)\s+\S+\s*\(", re.M)


def fail(message):
    print(f"power: FAIL: {message}")
    sys.exit(1)


def read_power(path):
    if not path.is_file():
        fail(f"no power report {path}")
    rows = {name: float(total) for name, _, _, _, total, _ in POWER_ROW.findall(path.read_text())}
    if set(rows) != {"Total", "Macro"}:
        fail(f"{path} has no Total or Macro row")
    return rows["Total"] * 1e3, rows["Macro"] * 1e3


def read_annotation(path):
    if not path.is_file():
        fail(f"no activity annotation {path}")
    counts = dict((kind, int(count)) for kind, count in ANNOTATION.findall(path.read_text()))
    if "vcd" not in counts:
        fail(f"{path} has no count of annotated pins")

    # Every cell pin of the netlist is in the VCD, so a pin without activity
    # means that names did not match
    if counts.get("unannotated", 0):
        fail(f"{counts['unannotated']} pins have no activity in {path}")
    return counts["vcd"]


def read_window(path):
    if not path.is_file():
        fail(f"no simulation log {path}")
    window = dict((kind, float(value)) for kind, value in WINDOW.findall(path.read_text(errors="replace")))
    if set(window) != {"start", "end"}:
        fail(f"{path} gives no activity window")
    return window["start"], window["end"]


def read_span(path):
    counts = SPAN.findall(path.read_text(errors="replace"))
    if len(counts) != 1 or int(counts[0]) < 1:
        fail(f"{path} gives no count of superblocks in its window")
    return int(counts[0])


def read_cycles(name):
    value = os.environ.get(name, "")
    if not value.isdigit() or int(value) == 0:
        fail(f"{name} is not a cycle count: '{value}'")
    return int(value)


def main():
    build = Path(os.environ.get("POWER_BUILD", "build/power"))
    idle_from = os.environ.get("POWER_IDLE_FROM", "idle")
    parasitics = os.environ.get("POWER_SPEF") or "estimated from placement"
    full_load_cycles = read_cycles("POWER_FULL_LOAD_CYCLES")
    quarter_pace = read_cycles("POWER_QUARTER_PACE")
    if quarter_pace != 4 * full_load_cycles:
        fail(f"quarter pace {quarter_pace} is not 4 x {full_load_cycles}")

    period_ns = json.loads(Path("design.json").read_text())["clocks"][0]["period_ns"]
    macro_mw = tomllib.loads(Path("signoff/madoc_pal.limits.toml").read_text())["power"]["macro_mw"]
    macros = MACRO_INSTANCE.findall((build / "netlist.v").read_text())
    if not macros:
        fail("no SRAM macro found in the netlist")
    unknown = sorted(set(macros) - set(macro_mw))
    if unknown:
        fail(f"no power figure for {', '.join(unknown)}")
    budget_mw = sum(macro_mw[name] for name in macros)

    # Figures
    power = {}
    windows = {}
    annotation = {}
    rates = {}
    for run in RUNS:
        activity = idle_from if run == "idle" else run
        power[run] = read_power(build / f"{run}.power.rpt")
        annotation[run] = read_annotation(build / f"{run}.activity.rpt")
        windows[run] = read_window(build / f"{activity}.sim.log")
        if activity != "idle":
            start, end = windows[run]
            rates[run] = (end - start) / period_ns / read_span(build / f"{activity}.sim.log")

    cell_mw = {run: total - macro for run, (total, macro) in power.items()}
    if cell_mw["workload"] <= 0:
        fail("full-load standard-cell power is not positive")
    ratios = {run: cell_mw[run] / cell_mw["workload"] for run in LIMITS}

    # Report
    lines = [
        "madoc_pal power at the TT corner (0.7 V, 25 C)",
        "",
        f"Database       {os.environ.get('POWER_ODB', '')}",
        f"Parasitics     {parasitics}",
        "Activity       gate-level simulation of the database's netlist, one VCD window per run",
        f"Full load      {full_load_cycles} cycles a superblock (FIGURE superblock_cycles of the workload run)",
        f"Quarter load   samples and candidates paced at {quarter_pace} cycles a superblock, 4 x full load",
    ]
    if idle_from != "idle":
        lines.append(f"Note           the idle figures use the {idle_from} run's activity (POWER_IDLE_FROM)")
    lines += ["", "Run        Window start (ns)   Window end (ns)   Core cycles   Cycles a superblock   Pins annotated"]
    for run in RUNS:
        start, end = windows[run]
        rate = f"{rates[run]:.0f}" if run in rates else "-"
        lines.append(f"{run:<10} {start:>17.3f}   {end:>15.3f}   {(end - start) / period_ns:>11.0f}   "
                     f"{rate:>19}   {annotation[run]:>14}")

    lines += ["", "Run        Load           Total (mW)   Std cells (mW)   Macros (mW)"]
    for run in RUNS:
        total, macro = power[run]
        lines.append(f"{run:<10} {LOADS[run]:<12} {total:>10.3f}*   {cell_mw[run]:>14.3f}   {macro:>10.3f}*")
    lines += [
        "",
        "* estimate, since the SRAM macros have abstract views (fakeram Liberty)",
        f"Macro budget of the specification: {budget_mw:.1f} mW for {len(macros)} macros (estimate, not in the table)",
        "",
        "Ratio of standard-cell power   Measured   Limit",
    ]
    verdicts = []
    missed = []
    for run, limit in LIMITS.items():
        passed = ratios[run] <= limit
        verdicts.append(passed)
        state = "met" if passed else "MISSED"
        lines.append(f"{LOADS[run] + ' / full load':<30} {100 * ratios[run]:>7.1f}%   {100 * limit:>4.0f}%   {state}")
        if not passed:
            missed.append(f"power_{run}_ratio")
    lines.append("")

    # Miss lines and their keys, in the form that make signoff matches
    # against the pending list
    for key in missed:
        lines.append(f"miss  {key}")
    if missed:
        lines.append("power limits missed: " + " ".join(missed))
    lines.append("power: PASS" if all(verdicts) else "power: FAIL: a ratio misses its limit")

    text = "\n".join(lines) + "\n"
    (build / "power.rpt").write_text(text)
    print(text, end="")
    sys.exit(0 if all(verdicts) else 1)


if __name__ == "__main__":
    main()
