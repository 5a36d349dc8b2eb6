# Latency figures of a netlist run

import re
import sys
import tomllib

if len(sys.argv) != 5:
    sys.exit("usage: python3 latency_report.py LOG LIMITS REPORT NETLIST")
log_path, limits_path, report_path, netlist_path = sys.argv[1:]

# Read the FIGURE lines and the verdict of the run
figures = {}
verdicts = []
with open(log_path) as log:
    for line in log:
        line = line.strip()
        if line.startswith("FIGURE"):
            match = re.fullmatch(r"FIGURE (\w+) (-?[0-9.]+)", line)
            if not match:
                sys.exit(f"latency: line does not parse: {line}")
            figures[match.group(1)] = float(match.group(2))
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdicts.append(line)
print(f"latency: {len(figures)} FIGURE lines in {log_path}")

# Take the bounds of the bench's figures from the limits
# A goal names a bench figure as bench_NAME, or a ratio of two of them.
with open(limits_path, "rb") as limits_file:
    limits = tomllib.load(limits_file)
goals = []
for goal in limits.get("goal", []):
    expression = goal.get("value", goal["figure"])
    names = re.findall(r"\bbench_(\w+)", expression)
    if not names:
        continue
    if not re.fullmatch(r"\s*bench_\w+\s*(/\s*bench_\w+\s*)?", expression):
        sys.exit(f"latency: goal {goal['figure']} has a value that this script cannot read: {expression}")
    goals.append((goal["figure"], names, goal.get("min"), goal.get("max")))
print(f"latency: {len(goals)} bounds on bench figures in {limits_path}")

# Check every bound
# The three latencies of the specification must be printed even without a bound.
rows = []
misses = []
bounded = {name for _, names, _, _ in goals for name in names}
for name in ("first_quad_cycles", "ack_credit_cycles", "attr_cycles"):
    if name not in bounded:
        misses.append(f"no bound on {name} in {limits_path}")
        if name not in figures:
            misses.append(f"FIGURE {name} missing")
for figure, names, low, high in goals:
    missing = [name for name in names if name not in figures]
    if missing:
        misses.append(f"FIGURE {', '.join(missing)} missing")
        rows.append((figure, "missing", low, high, "MISS"))
        continue
    value = figures[names[0]]
    if len(names) == 2:
        value = value / figures[names[1]]
    result = "pass"
    if (low is not None and value < low) or (high is not None and value > high):
        result = "MISS"
        bounds = " and ".join(text for text in (low is not None and f"at least {low:g}",
                                                high is not None and f"at most {high:g}") if text)
        misses.append(f"{figure} is {value:g}, must be {bounds}")
    rows.append((figure, f"{value:g}", low, high, result))

# Judge the run itself
if verdicts != ["BENCH PASS"]:
    misses.append(f"the run ended with {verdicts or 'no verdict'}, not one BENCH PASS")

# Write the report
with open(report_path, "w") as report:
    report.write("Latency figures of the routed netlist\n\n")
    report.write(f"netlist  {netlist_path}\n")
    report.write(f"run      {log_path}\n")
    report.write(f"bounds   {limits_path}\n")
    report.write(f"verdict  {', '.join(verdicts) or 'none'}\n\n")
    for name, value in figures.items():
        report.write(f"FIGURE {name} {value:g}\n")
    report.write("\n")
    report.write(f"{'figure':34} {'value':>8} {'min':>6} {'max':>6}  result\n")
    for figure, value, low, high, result in rows:
        low_text = "" if low is None else f"{low:g}"
        high_text = "" if high is None else f"{high:g}"
        line = f"{figure:34} {value:>8} {low_text:>6} {high_text:>6}  {result}"
        report.write(line + "\n")
        print(f"latency: {line}")
    report.write("\n")
    for miss in misses:
        report.write(f"miss: {miss}\n")
    report.write("LATENCY FAIL\n" if misses else "LATENCY PASS\n")
print(f"latency: wrote {report_path}")

# Verdict
for miss in misses:
    print(f"latency: miss: {miss}")
print("LATENCY FAIL" if misses else "LATENCY PASS")
sys.exit(1 if misses else 0)
