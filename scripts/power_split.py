import argparse
import json
import re
import tomllib
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", type=Path, help="--out folders of signoff power runs; the first is split in full")
parser.add_argument("--limits", type=Path, default=Path("signoff/longclaw_gtc.limits.toml"))
parser.add_argument("--groups", type=int, default=20, help="rows of the gating candidate table")
parser.add_argument("--max-load", type=float, default=0.05, help="Q toggles per cycle below which a register is a candidate")
arguments = parser.parse_args()

CLASSES = ["SRAM macros (Liberty)", "SRAM macros (limits)", "clock-tree buffers", "clock gates", "flops",
           "repair buffers", "other logic"]
FIGURES = ["power", "internal_power", "switching_power", "leakage_power", "clock_power", "sequential_power",
           "combinational_power", "macro_power"]

BUFFER_CELL = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\dsd?)_\d+$")
REPAIR_NAME = re.compile(r"(wire|load_slew|max_cap|rebuffer|split|hold|clone|input|output)\d+$|eco_")
GATE_CELL = re.compile(r"__s?dlclkp_\d+$")
TREE_UNIT = re.compile(r"clkbuf_\w*?_(u_[a-z_]+)$")
TREE_KINDS = [("CTS dummy loads", re.compile(r"clkload\d+$")),
              ("SRAM branches", re.compile(r"clkbuf_sram_")),
              ("balance chains", re.compile(r"clkbuf_balance_")),
              ("delay stages", re.compile(r"delaybuf_")),
              ("useful skew (ECO)", re.compile(r"eco_skew_")),
              ("root and trunk", re.compile(r"clkbuf_(port|regs)_|_trunk$|_delay\d+$")),
              ("resizer buffers", re.compile(r"wire\d+$")),
              ("CTS buffers", re.compile(r"clkbuf_"))]

with open(arguments.limits, "rb") as limits_file:
    macro_mw = tomllib.load(limits_file).get("power", {}).get("macro_mw", {})


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines) + "\n")


def unit_of(instance):
    first = instance.split("/")[0]
    if first == instance:
        return "top"
    # CTS names a gated branch's buffers after the net they drive, which sits in the unit that gates it.
    tree = TREE_UNIT.match(first)
    return tree.group(1) if tree else first


def register_of(instance):
    name = instance.split("$")[0]
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def load_run(folder):
    report = json.loads((folder / "report.json").read_text())
    summary = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
    run = {"name": re.search(r"on the run (\S+),", summary).group(1), "figures": report["figures"]}

    # CLOCK NETWORK AND REGISTERS
    clock_network = set()
    sequential = set()
    clock_rates = []
    for line in open(folder / "power/clocks.log"):
        words = line.split(" ", 2)
        if words[0] == "GROUP":
            (clock_network if words[1] == "clock" else sequential).add(words[2].rstrip("\n"))
        elif words[0] == "CLOCK":
            clock_rates.append(2.0 / float(line.split()[2]))

    # INSTANCES
    instances = []
    with open(folder / "power/instances.tsv") as tsv:
        next(tsv)
        for line in tsv:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            watts = [float(internal), float(switching), float(leakage), float(total)]
            base = name.split("/")[-1]
            if cell in macro_mw:
                kind = "SRAM macros (Liberty)"
            elif name in clock_network:
                kind = "clock gates" if GATE_CELL.search(cell) else "clock-tree buffers"
            elif name in sequential:
                kind = "flops"
            elif BUFFER_CELL.search(cell) and REPAIR_NAME.match(base):
                kind = "repair buffers"
            else:
                kind = "other logic"
            instances.append((name, cell, kind, watts))
    run["instances"] = instances
    run["clock_rates"] = clock_rates
    return run


def split(run):
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    by_tree = defaultdict(lambda: [0, 0.0])
    for name, cell, kind, watts in run["instances"]:
        if kind == "clock gates":
            tree = "clock gates"
        elif kind == "clock-tree buffers":
            tree = next(label for label, pattern in TREE_KINDS if pattern.search(name))
        if kind in ("clock gates", "clock-tree buffers"):
            by_tree[tree][0] += 1
            by_tree[tree][1] += watts[3] * 1e3
        entry = by_class[kind]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += watts[index] * 1e3
        by_unit[unit_of(name)][kind] += watts[3] * 1e3
        if kind == "SRAM macros (Liberty)":
            by_class["SRAM macros (limits)"][0] += 1
            by_class["SRAM macros (limits)"][4] += macro_mw[cell]
            by_unit[unit_of(name)]["SRAM macros (limits)"] += macro_mw[cell]
    return by_class, by_unit, by_tree


def millis(value):
    return f"{value:.2f}"


runs = [load_run(folder) for folder in arguments.runs]
splits = [split(run) for run in runs]
first = runs[0]
first_class, first_unit, first_tree = splits[0]

# CHECK FIGURES
rows = [[figure] + [millis(run["figures"][figure + "_mw"]) for run in runs] for figure in FIGURES]
rows.append(["workload (us)"] + [f"{run['figures']['workload_ns'] / 1e3:.1f}" for run in runs])
table(["figure (mW)"] + [run["name"] for run in runs], rows)

# TOTALS AGAINST THE CHECK
for run, (by_class, _, _) in zip(runs, splits):
    total = sum(entry[4] for entry in by_class.values())
    if abs(total - run["figures"]["power_mw"]) > 0.005:
        raise SystemExit(f"{run['name']}: classes add to {total:.3f} mW, the check gives {run['figures']['power_mw']:.3f}")

# BY CLASS
rows = []
for kind in CLASSES:
    count, internal, switching, leakage, total = first_class[kind]
    rows.append([kind, count, millis(internal), millis(switching), f"{leakage:.3f}", millis(total),
                 f"{100 * total / first['figures']['power_mw']:.1f}"])
rows.append(["total", sum(first_class[kind][0] for kind in CLASSES)]
            + [millis(sum(first_class[kind][index] for kind in CLASSES)) for index in (1, 2)]
            + [f"{sum(first_class[kind][3] for kind in CLASSES):.3f}", millis(first["figures"]["power_mw"]), "100.0"])
table(["class", "cells", "internal", "switching", "leakage", "total (mW)", "%"], rows)

if len(runs) > 1:
    rows = [[kind] + [millis(split_run[0][kind][4]) for split_run in splits] for kind in CLASSES]
    rows.append(["total"] + [millis(run["figures"]["power_mw"]) for run in runs])
    table(["class (mW)"] + [run["name"] for run in runs], rows)

# CLOCK NETWORK
labels = ["clock gates"] + [label for label, _ in TREE_KINDS]
rows = [[label, first_tree[label][0], f"{first_tree[label][1]:.3f}"] for label in labels if label in first_tree]
rows.append(["total", sum(entry[0] for entry in first_tree.values()),
             f"{sum(entry[1] for entry in first_tree.values()):.3f}"])
table(["clock network", "cells", "power (mW)"], rows)

# BY UNIT
short = {"SRAM macros (Liberty)": "SRAM", "SRAM macros (limits)": "SRAM limits", "clock-tree buffers": "tree",
         "clock gates": "gates", "flops": "flops", "repair buffers": "repair", "other logic": "logic"}
units = sorted(first_unit, key=lambda unit: -sum(first_unit[unit].values()))
rows = [[unit] + [millis(first_unit[unit][kind]) for kind in CLASSES] + [millis(sum(first_unit[unit].values()))]
        for unit in units]
table(["unit (mW)"] + [short[kind] for kind in CLASSES] + ["total"], rows)

if len(runs) > 1:
    rows = [[unit] + [millis(sum(split_run[1][unit].values())) for split_run in splits] for unit in units]
    table(["unit (mW)"] + [run["name"] for run in runs], rows)

# GATING CANDIDATES
# Candidates are judged by Q toggles, the cycles that a gate must pass at least. DE is shown where the flop has one,
# but synthesis often folds the enable into D and ties DE high (the u_regs counters).
wanted = {}
for name, cell, kind, watts in first["instances"]:
    if kind == "flops":
        wanted[name.replace("/", ".")] = (name, watts[3])
activity = defaultdict(dict)
pattern = re.compile(r'set "::so::activity\((.*)\.(CLK|DE|Q)\)" \{(\S+) (\S+)\}')
for line in open(arguments.runs[0] / "activity/activity.tcl"):
    match = pattern.match(line)
    if match:
        flop = match.group(1).replace("\\", "")
        if flop in wanted:
            activity[flop][match.group(2)] = (float(match.group(3)), float(match.group(4)))

groups = defaultdict(lambda: {"flops": 0, "mw": 0.0, "clock": 0.0, "enable": [], "toggles": 0.0})
for flop, pins in activity.items():
    name, watts = wanted[flop]
    clock = pins.get("CLK", (0.0, 0.0))[0]
    if not any(abs(clock - rate) < 0.01 * rate for rate in first["clock_rates"]):
        continue
    group = groups[register_of(name)]
    group["flops"] += 1
    group["mw"] += watts * 1e3
    group["clock"] = clock / 2
    group["toggles"] += pins.get("Q", (0.0, 0.0))[0] / (clock / 2)
    if "DE" in pins:
        group["enable"].append(pins["DE"][1])

candidates = [register for register, group in groups.items() if group["toggles"] / group["flops"] < arguments.max_load]
candidates.sort(key=lambda register: -groups[register]["mw"])
rows = []
for register in candidates[:arguments.groups]:
    group = groups[register]
    enable = f"{100 * sum(group['enable']) / len(group['enable']):.2f}" if group["enable"] else "no DE"
    rows.append([register, group["flops"], f"{group['clock'] / 1e6:.2f}", enable,
                 f"{100 * group['toggles'] / group['flops']:.3f}", f"{group['mw']:.3f}"])
table(["register", "flops", "clock (MHz)", "DE high (%)", "Q toggles per cycle (%)", "power (mW)"], rows)
