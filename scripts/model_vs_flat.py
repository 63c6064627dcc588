#!/usr/bin/env python3
import sys

LIMIT = 5.0


def read(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise SystemExit(f"MODEL VS FLAT FAIL: {path}: line not understood: {line.strip()}")
            direction, side, start, end, slack, arrival, endpoint = fields
            rows.append((direction, side, start, end, float(slack), float(arrival), endpoint))
    return rows


def main(arguments):
    if not arguments or len(arguments) % 4:
        raise SystemExit("usage: model_vs_flat.py CORNER MODEL FLAT BASELINE|- ...")
    total = 0
    beyond = 0
    for index in range(0, len(arguments), 4):
        corner, model_file, flat_file, baseline_file = arguments[index:index + 4]
        model = read(model_file)
        flat = read(flat_file)
        baseline = read(baseline_file) if baseline_file != "-" else None
        if len(flat) != len(model) or (baseline and len(baseline) != len(model)):
            raise SystemExit(f"MODEL VS FLAT FAIL: {corner}: the sessions timed different numbers of paths")
        for direction in ("input", "output"):
            for side, check in (("max", "setup"), ("min", "hold")):
                picked = [i for i, row in enumerate(model) if row[0] == direction and row[1] == side]
                if not picked:
                    raise SystemExit(f"MODEL VS FLAT FAIL: {corner}: no {direction} paths at {side}")
                print(f"{corner} {check}, {direction} paths of the quadrant, slack in ps")
                header = f"{'quadrant pin':<26} {'other end':<44} {'model':>8} {'flat':>8} {'diff':>7}"
                if baseline:
                    header += f" {'before':>8} {'diff':>7}"
                print(header)
                differences = []
                for i in picked:
                    row = model[i]
                    if flat[i][:4] != row[:4] or (baseline and baseline[i][:4] != row[:4]):
                        raise SystemExit(f"MODEL VS FLAT FAIL: {corner}: path {i + 1} differs between the sessions")
                    pin, other = (row[3], row[2]) if direction == "input" else (row[2], row[3])
                    difference = row[4] - flat[i][4]
                    differences.append(difference)
                    line = f"{pin:<26} {other[:44]:<44} {row[4]:8.1f} {flat[i][4]:8.1f} {difference:7.1f}"
                    if baseline:
                        line += f" {baseline[i][4]:8.1f} {baseline[i][4] - flat[i][4]:7.1f}"
                    print(line)
                outside = sum(abs(value) > LIMIT for value in differences)
                total += len(differences)
                beyond += outside
                print(f"{corner} {check} {direction}: {len(differences)} paths, difference from "
                      f"{min(differences):.1f} to {max(differences):.1f} ps, {outside} beyond {LIMIT:.0f} ps\n")
    verdict = "PASS" if beyond == 0 else "FAIL"
    print(f"MODEL VS FLAT {verdict}: {total - beyond} of {total} paths within {LIMIT:.0f} ps")
    return 0 if beyond == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
