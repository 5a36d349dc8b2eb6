# Power breakdown of a sign-off run

import json
import os
import re
import sys
import tomllib

if len(sys.argv) != 3:
    sys.exit("usage: python3 power_breakdown.py RUN_FOLDER OUTPUT_RST")
run_folder, output_path = sys.argv[1:]
limits_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "vrast.limits.toml")
CLOCK_PORT = "clk"


def fail(message):
    sys.exit(f"power: FAIL {message}")


def open_input(path, mode="r"):
    try:
        return open(path, mode)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Read the specification's per-macro figures
with open_input(limits_path, "rb") as limits_file:
    macro_mw = tomllib.load(limits_file).get("power", {}).get("macro_mw", {})
if not macro_mw:
    fail(f"no macro_mw figures in {limits_path}")
print(f"power: {len(macro_mw)} per-macro figures in {limits_path}")

# Read sign-off's own figures
report_path = os.path.join(run_folder, "report.json")
with open_input(report_path) as report_file:
    try:
        figures = json.load(report_file).get("figures", {})
    except json.JSONDecodeError as error:
        fail(f"{report_path} does not parse: {error}")
signoff_names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "macro_power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw"]
for name in signoff_names:
    if not isinstance(figures.get(name), (int, float)):
        fail(f"figure {name} missing from {report_path}")
print(f"power: read {len(signoff_names)} figures from {report_path}")

# Read the activity of ports and pins
# The file ends in the Tcl block that applies the figures, and every line
# before that block must be one figure.
activity_path = os.path.join(run_folder, "activity", "activity.tcl")
activity_line = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
activity = {}
with open_input(activity_path) as activity_file:
    for number, line in enumerate(activity_file, 1):
        if line.startswith("foreach "):
            break
        match = activity_line.fullmatch(line.rstrip("\n"))
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except (AttributeError, ValueError):
            fail(f"{activity_path} line {number} does not parse: {line.strip()[:120]}")
print(f"power: read {len(activity)} activity figures")
if CLOCK_PORT not in activity or activity[CLOCK_PORT][0] <= 0:
    fail(f"no activity on the clock port {CLOCK_PORT}")
cycles_per_second = activity[CLOCK_PORT][0] / 2


def pin_activity(pin):
    if pin not in activity:
        fail(f"no activity on pin {pin}")
    return activity[pin]


# Count edges and toggles of a pin per cycle
edges_per_cycle = lambda pin: pin_activity(pin)[0] / 2 / cycles_per_second
toggles_per_cycle = lambda pin: pin_activity(pin)[0] / cycles_per_second


# Read the power of every instance
instances_path = os.path.join(run_folder, "power", "instances.tsv")
header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
instances = []
with open_input(instances_path) as instances_file:
    if instances_file.readline().rstrip("\n") != header:
        fail(f"{instances_path} does not begin with its header line")
    for number, line in enumerate(instances_file, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            instances.append((fields[0], fields[1], *[float(value) * 1000 for value in fields[2:]]))
        except ValueError:
            fail(f"{instances_path} line {number} does not parse: {line.strip()[:120]}")
print(f"power: read {len(instances)} instances")

# Check that every instance with activity has a power row
# A truncated table that ends on a whole row shows up here.
names = {row[0] for row in instances}
for pin in activity:
    if "." in pin and pin.rsplit(".", 1)[0] not in names:
        fail(f"pin {pin} has activity, but its instance has no row in {instances_path}")

# Sort instances into parts
# The clock tree builder names its buffers and inverters clkbuf_LEVEL_INDEX_NET,
# clkbuf_LEVEL_INDEX__f_NET and clkbuf_leaf_INDEX_NET, NET being clk or the
# output net of a clock gate, so the script takes every instance named clkbuf_
# as a tree cell. The SRAM clock pins have their own buffers named
# clock_sram_buffer_INDEX, and the clock gates are ICG cells. Spare cells are
# named spare_CLUSTER_KIND_INDEX and counted apart.
flop_cell = re.compile(r"(SDF|DFF)\w*_ASAP7_")
empty_cell = re.compile(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7_")


def part_of(name, cell):
    if cell.split("_ASAP7_")[0] in macro_mw:
        return "macro"
    if "_ASAP7_" not in cell:
        fail(f"instance {name} of cell {cell} is no standard cell and has no macro_mw figure")
    if name.startswith("spare_"):
        return "spare"
    if flop_cell.match(cell):
        return "register"
    if name.startswith(("clkbuf_", "clock_sram_buffer_")):
        return "clock buffer"
    if cell.startswith("ICG"):
        return "clock gate"
    if empty_cell.match(cell):
        return "empty"
    return "combinational"


# Sum power by part and by unit
# A unit is the first level of the instance name. Cells that the flow added
# at the top, such as repair buffers, carry no unit.
instances = [(part_of(row[0], row[1]), *row) for row in instances]
parts = {part: [0, 0.0, 0.0, 0.0, 0.0] for part in
         ("macro", "register", "clock buffer", "clock gate", "combinational", "spare", "empty")}
units = {}
unit_group = {"clock buffer": "clock", "clock gate": "clock", "empty": "combinational"}
for part, name, cell, *power in instances:
    sums = parts[part]
    sums[0] += 1
    for index, value in enumerate(power, 1):
        sums[index] += value
    unit = name.split(".", 1)[0] if "." in name else "top"
    group = unit_group.get(part, part)
    units.setdefault(unit, {}).setdefault(group, 0.0)
    units[unit][group] += power[3]
print(f"power: sorted instances into {len(parts)} parts and {len(units)} units")

# Group flops into register banks
# The bit index and the $_DFF..._ suffix go, and memory indices before them stay.
bank_name = re.compile(r"(.*?)(\[\d+\])?\$_\w+")
banks = {}
for part, name, cell, *power in instances:
    if part != "register":
        continue
    match = bank_name.fullmatch(name)
    entry = banks.setdefault(match.group(1) if match else name, {"flops": 0, "mw": 0.0, "clock": [], "change": 0.0})
    entry["flops"] += 1
    entry["mw"] += power[3]
    entry["clock"].append(edges_per_cycle(f"{name}.CLK"))
    entry["change"] = max(entry["change"], toggles_per_cycle(f"{name}.QN"))
print(f"power: grouped {parts['register'][0]} flops into {len(banks)} register banks")


# Render a table as plain text or as reStructuredText
# Names are literals in reStructuredText, so that brackets and trailing
# underscores stay as they are.
def render(headers, rows, literal):
    cells = [headers] + [[f"``{cell}``" if literal and column == 0 else cell
                          for column, cell in enumerate(row)] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    line = lambda row: "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                                 for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
    rule = "  ".join("=" * width for width in widths)
    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]


sections = []


def table(title, headers, rows, literal=True, note=""):
    sections.append((title, headers, rows, literal, note))
    print(f"\n{title}\n")
    print("\n".join(render(headers, rows, False)))
    if note:
        print(f"\n{note}")


mw = lambda value: f"{value:.3f}"
share = lambda value: f"{value:.4f}"

# Tabulate power by part
# The specification's macro figures come on top of the Liberty power, as in sign-off.
macros, registers, buffers, gates = parts["macro"], parts["register"], parts["clock buffer"], parts["clock gate"]
combinational, spares, empty = parts["combinational"], parts["spare"], parts["empty"]
clock = [buffers[index] + gates[index] for index in range(5)]
specification_mw = sum(macro_mw[cell.split("_ASAP7_")[0]] for part, name, cell, *_ in instances if part == "macro")
liberty = [sum(sums[index] for sums in parts.values()) for index in range(5)]
rows = [
    ["macros, specification figures", f"{macros[0]} macros", "", "", "", mw(specification_mw), ""],
    ["macros, Liberty", f"{macros[0]} macros", *map(mw, macros[1:]), ""],
    ["macros", f"{macros[0]} macros", "", "", "", mw(specification_mw + macros[4]), mw(figures["macro_power_mw"])],
    ["registers", f"{registers[0]} flops", *map(mw, registers[1:]), mw(figures["sequential_power_mw"])],
    ["clock network", f"{buffers[0]} buffers, {gates[0]} gates", *map(mw, clock[1:]),
     mw(figures["clock_power_mw"])],
    ["combinational", f"{combinational[0]} cells", *map(mw, combinational[1:]), mw(figures["combinational_power_mw"])],
    ["spare cells", f"{spares[0]} cells", *map(mw, spares[1:]), ""],
    ["fill, decap and taps", f"{empty[0]} cells", *map(mw, empty[1:]), ""],
    ["total", f"{len(instances)} instances", *map(mw, liberty[1:4]), mw(specification_mw + liberty[4]),
     mw(figures["power_mw"])],
    ["sign-off figures", "", mw(figures["internal_power_mw"]), mw(figures["switching_power_mw"]),
     mw(figures["leakage_power_mw"]), mw(figures["power_mw"]), ""],
]
table("Power by part (mW)", ["part", "count", "internal", "switching", "leakage", "total", "sign-off"], rows, False,
      "The sign-off column holds the figures of the run's own report. Sign-off counts the spare cells "
      "among its registers and combinational cells, so those two rows differ from it by the spares' share.")

# Tabulate power by unit
groups = ("register", "clock", "combinational", "spare", "macro")
unit_names = sorted(units, key=lambda unit: (unit == "top", -sum(units[unit].values())))
rows = [[unit, *[mw(units[unit].get(group, 0.0)) for group in groups], mw(sum(units[unit].values()))]
        for unit in unit_names]
rows.append(["total", *[mw(sum(units[unit].get(group, 0.0) for unit in units)) for group in groups], mw(liberty[4])])
table("Power by unit, macros at their Liberty power (mW)",
      ["unit", "registers", "clock network", "combinational", "spare cells", "macros", "total"], rows,
      note="Synthesis names logic cells without their hierarchy, and the clock tree and repair "
           "cells sit at the top, so these fall under top.")

# Tabulate register banks by power
rows = []
for bank, entry in sorted(banks.items(), key=lambda item: -item[1]["mw"]):
    low, high = min(entry["clock"]), max(entry["clock"])
    clock_text = share(high) if high - low < 1e-6 else f"{share(low)} to {share(high)}"
    rows.append([bank, str(entry["flops"]), mw(entry["mw"]), clock_text, share(entry["change"])])
table("Register banks", ["register", "flops", "power (mW)", "clock share", "change share"], rows,
      note="The clock share is the share of cycles with a clock edge at the bank. The change share is the "
           "highest share of cycles in which one of its flops changes, so the bank loads in at least that share.")

# Summarize registers by unit
summary = {}
for bank, entry in banks.items():
    sums = summary.setdefault(bank.split(".", 1)[0] if "." in bank else "top", [0, 0.0, 0.0, 0.0])
    sums[0] += entry["flops"]
    sums[1] += entry["mw"]
    sums[2] += sum(entry["clock"])
    sums[3] += entry["change"] * entry["flops"]
rows = [[unit, str(sums[0]), mw(sums[1]), share(sums[2] / sums[0]), share(sums[3] / sums[0])]
        for unit, sums in sorted(summary.items(), key=lambda item: -item[1][1])]
table("Registers by unit", ["unit", "flops", "power (mW)", "clock share", "change share"], rows,
      note="Both shares are the banks' figures weighted by their flop counts.")

# Tabulate the clock gates
rows = [[name, cell, share(edges_per_cycle(f"{name}.GCLK")), mw(power[3])]
        for part, name, cell, *power in instances if part == "clock gate"]
table("Clock gates", ["gate", "cell", "clock share", "power (mW)"], rows)

# Tabulate the SRAMs
rows = [[name, cell, share(pin_activity(f"{name}.ce_in")[1]), share(edges_per_cycle(f"{name}.clk")),
         mw(power[0]), mw(power[2]), mw(macro_mw[cell.split("_ASAP7_")[0]])]
        for part, name, cell, *power in instances if part == "macro"]
table("SRAMs", ["instance", "cell", "ce_in share", "clock share", "internal (mW)", "leakage (mW)",
                "specification (mW)"], rows)

# Write the reStructuredText tables
with open(output_path, "w") as output:
    output.write("Power breakdown\n===============\n\n")
    output.write(f"Generated by scripts/power_breakdown.py from the sign-off run in {run_folder}.\n")
    for title, headers, rows, literal, note in sections:
        output.write(f"\n{title}\n{'-' * len(title)}\n\n")
        output.write("\n".join(render(headers, rows, literal)) + "\n")
        output.write(f"\n{note}\n" if note else "")
print(f"\npower: wrote {len(sections)} tables to {output_path}")
