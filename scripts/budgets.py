#!/usr/bin/env python3
import argparse
import json
import re
import sys
import textwrap
import tomllib
from pathlib import Path

CORNERS = ("SS", "FF")
QUADRANTS = ("u_quad0", "u_quad1", "u_quad2", "u_quad3")

# port groups of l1d_quad and of l1d, in table order
QUADRANT_GROUPS = (
    ("rd0", "load port 0 request", r"rd0_"),
    ("rd1", "load port 1 request", r"rd1_"),
    ("wr", "write, reload and array access", r"wr_"),
    ("res0", "load port 0 result", r"res0_"),
    ("res1", "load port 1 result", r"res1_"),
    ("cfg", "way disable", r"cfg_"),
    ("scan", "scan chains", r"scan_(in|out)\["),
    ("reset", "core reset", r"rst_n$"),
)
TOP_GROUPS = (
    ("load ports", r"ld[01]_"),
    ("store port", r"st_"),
    ("reload link", r"rl_"),
    ("write-through link", r"wt_"),
    ("AHB-Lite", r"ahb_"),
    ("scan", r"scan_(in|out)\["),
    ("resets", r"(rst_n|hresetn)$"),
)

# Clock budgets at the slow corner, from the Design Specification, section Clocking.
TRUNK_PS = 300
QUADRANT_TREE_PS = 300
INSERTION_PS = 600
SKEW_PS = 100
# The rails' shares add up to this, from the Design Specification, section Power grid and IR drop.
IR_SUM_PCT = 3.0

DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\]( -min| -max)?\s.*\[get_ports \{([^}]+)\}\]$")
DROP = re.compile(r"^([0-9.]+) %")


def stop(message):
    print(f"BUDGETS FAIL: {message}")
    sys.exit(1)


def lines_of(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# {(port, direction, side): (clock, ps)} from a constraint file written by write_sdc in ns
def delays(sdc):
    found = {}
    for line in lines_of(sdc):
        match = DELAY.match(line)
        if match:
            direction, value, clock, side, port = match.groups()
            for each in ([side.strip(" -")] if side else ["min", "max"]):
                found[(port, direction, each)] = (clock, float(value) * 1000)
    if not found:
        stop(f"{sdc}: no port delay found")
    return found


# worst slack of each endpoint with its startpoint: [(side, kind, ps, end, start)]
def slacks(tsv):
    found = []
    for line in lines_of(tsv):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                stop(f"{tsv}: slack line not understood: {line}")
            found.append((fields[1], fields[2], float(fields[4]) * 1000, fields[5], fields[6]))
    if not found:
        stop(f"{tsv}: no slack lines")
    return found


# worst slack of the paths that start at an input or end at an output of each group
def worst_by_group(entries, groups, side):
    worst = {}
    for entry_side, kind, slack, end, start in entries:
        if entry_side != side:
            continue
        for name, pattern in groups:
            if kind.startswith("output") and re.match(pattern, end):
                key = (name, "output")
            elif not kind.startswith("output") and re.match(pattern, start):
                key = (name, "input")
            else:
                continue
            worst[key] = min(worst.get(key, slack), slack)
    return worst


def flat_measures(tsv):
    groups, clocks = {}, {}
    for line in lines_of(tsv):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "group" and len(fields) >= 6:
            groups[(fields[1], fields[2], fields[3], fields[4])] = None if fields[5] == "none" else float(fields[5])
        elif fields[0] == "clock" and len(fields) == 6:
            pin = None if fields[2] == "-" else float(fields[2])
            clocks[fields[1]] = (pin, float(fields[3]), float(fields[4]), int(fields[5]))
        else:
            stop(f"{tsv}: line not understood: {line}")
    if len(clocks) != 5:
        stop(f"{tsv}: clock lines for {len(clocks)} of the 4 quadrants and the top")
    return groups, clocks


def drops(report_path):
    try:
        report = json.loads(Path(report_path).read_text())
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"cannot read the ir items of {report_path}: {error!r}")
    found = {}
    for item in items:
        rail = item.get("name", "").removeprefix("drop/")
        if rail in ("VDD", "VSS"):
            match = DROP.match(item.get("text", ""))
            if not match:
                stop(f"{report_path}: drop/{rail} not understood")
            found[rail] = float(match.group(1))
    if set(found) != {"VDD", "VSS"}:
        stop(f"{report_path}: drop missing for a rail")
    return found


def ir_share(limits_path):
    try:
        return float(tomllib.loads(Path(limits_path).read_text())["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError) as error:
        stop(f"cannot read ir_drop_pct from {limits_path}: {error!r}")


def ps(value):
    return "no path" if value is None else f"{value:+.1f}"


def span(values):
    values = sorted(set(round(value, 1) for value in values))
    if not values:
        return ""
    return f"{values[0]:g}" if len(values) == 1 else f"{values[0]:g} to {values[-1]:g}"


def table(header, rows, widths):
    out = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return out


def quadrant_tables(args):
    budget = delays(Path(args.quad_timing) / "func/SS/effective.sdc")
    own = {corner: slacks(Path(args.quad_timing) / f"func/{corner}/sta.tsv") for corner in CORNERS}
    patterns = [(name, pattern) for name, _, pattern in QUADRANT_GROUPS]
    setup = worst_by_group(own["SS"], patterns, "max")
    hold = worst_by_group(own["FF"], patterns, "min")
    rows = []
    for name, label, pattern in QUADRANT_GROUPS:
        for direction in ("input", "output"):
            ports = sorted({port for port, kind, _ in budget if kind == direction and re.match(pattern, port)})
            if not ports:
                continue
            low = span(budget[(port, direction, "min")][1] for port in ports if (port, direction, "min") in budget)
            high = span(budget[(port, direction, "max")][1] for port in ports if (port, direction, "max") in budget)
            rows.append([f"``{name}``, {label}", direction, str(len(ports)), low, high,
                         ps(setup.get((name, direction))), ps(hold.get((name, direction)))])
    budgets = table(["Group", "Direction", "Ports", "Minimum delay (ps)", "Maximum delay (ps)",
                     "Setup slack at SS (ps)", "Hold slack at FF (ps)"], rows, (26, 10, 8, 12, 12, 14, 14))

    flat = {corner: flat_measures(path) for corner, path in zip(CORNERS, args.flat)}
    rows = []
    for name, label, _ in QUADRANT_GROUPS:
        for direction in ("input", "output"):
            for corner, side, check in (("SS", "max", "setup at SS"), ("FF", "min", "hold at FF")):
                values = [flat[corner][0].get((quadrant, name, direction, side), "absent") for quadrant in QUADRANTS]
                if all(value == "absent" for value in values):
                    continue
                rows.append([f"``{name}``", direction, check] + [ps(value) for value in values])
    placements = table(["Group", "Direction", "Check"] + [f"``{quadrant}``" for quadrant in QUADRANTS],
                       rows, (14, 12, 14, 15, 15, 15, 15))
    return budgets, placements, flat


def clock_table(flat):
    rows = []
    for quadrant in QUADRANTS:
        row = [f"``{quadrant}``"]
        for corner in CORNERS:
            pin, earliest, latest, sinks = flat[corner][1][quadrant]
            row += [f"{pin:.1f}", f"{latest - pin:.1f}", f"{latest:.1f}", f"{latest - earliest:.1f}"]
        rows.append(row)
    corner_rows = []
    for corner in CORNERS:
        clocks = flat[corner][1]
        earliest = min(value[1] for value in clocks.values())
        latest = max(value[2] for value in clocks.values())
        corner_rows.append((corner, earliest, latest, clocks["top"]))
    rows.append(["Top flops"] + sum(([
        "", "", f"{top[2]:.1f}", f"{top[2] - top[1]:.1f}"] for _, _, _, top in corner_rows), []))
    rows.append(["Both levels"] + sum(([
        "", "", f"{latest:.1f}", f"{latest - earliest:.1f}"] for _, earliest, latest, _ in corner_rows), []))
    rows.append(["Budget at SS", f"{TRUNK_PS}", f"{QUADRANT_TREE_PS}", f"{INSERTION_PS}", f"{SKEW_PS}",
                 "", "", "", ""])
    header = ["Sinks"] + [f"{what} at {corner} (ps)" for corner in CORNERS
                          for what in ("Trunk to pin", "Pin to latest sink", "Insertion", "Skew")]
    return table(header, rows, (14,) + (11,) * 8)


def ir_table(args):
    quadrant, top = drops(args.quad_report), drops(args.top_report)
    quadrant_share, top_share = ir_share(args.quad_limits), ir_share(args.top_limits)
    rows = [[rail, f"{quadrant[rail]:.2f}", f"{top[rail]:.2f}", f"{quadrant[rail] + top[rail]:.2f}"]
            for rail in ("VDD", "VSS")]
    rows.append(["Budget", f"{quadrant_share:g}", f"{top_share:g}", f"{IR_SUM_PCT:g}"])
    return table(["Rail", "Quadrant (%)", "Top (%)", "Sum (%)"], rows, (16, 28, 28, 28))


def top_table(args):
    budget = delays(Path(args.top_timing) / "func/SS/effective.sdc")
    own = {corner: slacks(Path(args.top_timing) / f"func/{corner}/sta.tsv") for corner in CORNERS}
    setup = worst_by_group(own["SS"], TOP_GROUPS, "max")
    hold = worst_by_group(own["FF"], TOP_GROUPS, "min")
    rows = []
    for name, pattern in TOP_GROUPS:
        for direction in ("input", "output"):
            ports = sorted({port for port, kind, _ in budget if kind == direction and re.match(pattern, port)})
            if not ports:
                continue
            clocks = sorted({budget[key][0] for key in budget if key[0] in ports and key[1] == direction})
            low = span(value for key, (_, value) in budget.items()
                       if key[0] in ports and key[1] == direction and key[2] == "min")
            high = span(value for key, (_, value) in budget.items()
                        if key[0] in ports and key[1] == direction and key[2] == "max")
            rows.append([name, direction, str(len(ports)), ", ".join(f"``{clock}``" for clock in clocks), low, high,
                         ps(setup.get((name, direction))), ps(hold.get((name, direction)))])
    return table(["Interface", "Direction", "Ports", "Clock", "Minimum delay (ps)", "Maximum delay (ps)",
                  "Setup slack at SS (ps)", "Hold slack at FF (ps)"], rows, (18, 10, 7, 10, 12, 12, 14, 14))


def replace(text, name, body, source):
    begin = f".. generated by scripts/budgets.py: {name}"
    pattern = re.compile(rf"^{re.escape(begin)}\n.*?^\.\. end of generated table\n", re.M | re.S)
    block = "\n".join([begin, ""] + textwrap.wrap(source, 78) + [""] + body + ["", ".. end of generated table", ""])
    text, count = pattern.subn(lambda _: block, text)
    if count != 1:
        stop(f"the document has {count} blocks named {name}, one expected")
    return text


def main():
    parser = argparse.ArgumentParser(description="measured columns of the budgets document")
    parser.add_argument("--document", default="doc/budgets.rst")
    parser.add_argument("--run", required=True, help="name of the runs the figures come from")
    parser.add_argument("--quad-timing", required=True)
    parser.add_argument("--top-timing", required=True)
    parser.add_argument("--quad-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--quad-limits", default="signoff/l1d_quad.limits.toml")
    parser.add_argument("--top-limits", default="signoff/l1d.limits.toml")
    parser.add_argument("--flat", nargs=2, required=True, metavar=("SS_TSV", "FF_TSV"))
    args = parser.parse_args()

    budgets, placements, flat = quadrant_tables(args)
    text = Path(args.document).read_text()
    source = f"Generated by ``scripts/budgets.py`` from {args.run}."
    text = replace(text, "quadrant-ports", budgets, source)
    text = replace(text, "quadrant-placements", placements, source)
    text = replace(text, "clock", clock_table(flat), source)
    text = replace(text, "ir", ir_table(args), source)
    text = replace(text, "top-ports", top_table(args), source)
    Path(args.document).write_text(text)
    print(f"BUDGETS: five tables of {args.document} written from {args.run}")


if __name__ == "__main__":
    main()
