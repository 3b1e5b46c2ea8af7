import json
import re
import sys
from collections import defaultdict

stat_path, timing_path, checks_path, early_path, commit = sys.argv[1:6]

# CELLS AND AREA BY UNIT
# Each module block of the synthesis statistics counts its own cells; a block belongs to the first instance below
# the top (u_keystream holds its seven round units).
cells = defaultdict(int)
area = defaultdict(float)
macros = defaultdict(int)
unit = None
with open(stat_path) as stat:
    for line in stat:
        heading = re.match(r"^=== (.+) ===$", line)
        if heading:
            name = heading.group(1)
            if name == "design hierarchy":
                break
            path = name.split("$", 1)[1] if "$" in name else name
            parts = path.split(".")
            unit = parts[1] if len(parts) > 1 else "top level"
            continue
        count = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
        if count and unit:
            cells[unit] += int(count.group(1))
            continue
        macro = re.match(r"^\s+(\d+)\s+\S+\s+(RM_IHPSG13_\S+)$", line)
        if macro and unit:
            macros[macro.group(2)] += int(macro.group(1))
            continue
        chip = re.match(r"^\s+Chip area for module '\\(\S+)': ([\d.]+)$", line)
        if chip and unit:
            area[unit] += float(chip.group(2))
if not cells:
    sys.exit(f"{stat_path}: no module statistics found")

total_cells = sum(cells.values())
total_area = sum(area.values())
print(f"Synthesis at commit {commit}, from ``synth_stat.txt`` (areas in um2, macros included).\n")
print(".. list-table::\n   :header-rows: 1\n")
print("   * - unit\n     - cells\n     - area")
for name in sorted(cells, key=lambda name: -cells[name]):
    print(f"   * - ``{name}``\n     - {cells[name]:,}\n     - {area[name]:,.0f}")
print(f"   * - total\n     - {total_cells:,}\n     - {total_area:,.0f}\n")

print(".. list-table::\n   :header-rows: 1\n")
print("   * - macro\n     - instances")
for name, count in sorted(macros.items()):
    print(f"   * - ``{name}``\n     - {count}")
print()

# EARLY TIMING
timing = [line.split("ihp_timing: ", 1)[1].strip() for line in open(timing_path) if line.startswith("ihp_timing: ")]
tns = [line.split()[-1] for line in open(timing_path) if line.startswith("tns max")]
if len(timing) != 5 or len(tns) != 1:
    sys.exit(f"{timing_path}: expected five ihp_timing lines and one tns line")
print("Early timing at slow_1p08V_125C (``scripts/ihp_timing.tcl``):\n")
for line in timing:
    print(f"- {line}")
print(f"- total negative setup slack {tns[0]} ns\n")

# SIGN-OFF CHECKS
print(".. list-table::\n   :header-rows: 1\n")
print("   * - run\n     - check\n     - result")
for label, path in (("checks", checks_path), ("early", early_path)):
    report = json.load(open(path))
    for name, check in report["checks"].items():
        passed = sum(item["status"] == "pass" for item in check["items"])
        print(f"   * - {label}\n     - {name}\n     - {check['status']}, {passed} of {len(check['items'])} items")
        for item in check["items"]:
            if item["status"] not in ("pass",):
                print(f"       ({item['name']}: {item['text']})")
print()
figures = {}
for path in (checks_path, early_path):
    figures.update(json.load(open(path))["figures"])
print("Figures: " + ", ".join(f"{name} = {value:g}" for name, value in figures.items()))
