#!/usr/bin/env python3
import sys


def fail(message):
    print(f"TOP MODEL HOLD FAIL: {message}")
    sys.exit(1)


def read(path):
    arrivals = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}: line not understood: {line.strip()}")
            output, clock, clock_edge, edge, arrival = fields
            ports = arrivals.setdefault(output, {})
            if clock == "-":
                continue
            try:
                ports[(clock, clock_edge, edge)] = float(arrival)
            except ValueError:
                fail(f"{path}: line not understood: {line.strip()}")
    if not arrivals:
        fail(f"{path}: no outputs")
    return arrivals


def main(arguments):
    if not arguments or len(arguments) % 3:
        raise SystemExit("usage: top_model_hold.py CORNER TOP MODEL ...")
    total = 0
    later = 0
    for index in range(0, len(arguments), 3):
        corner, top_file, model_file = arguments[index:index + 3]
        top = read(top_file)
        model = read(model_file)
        if set(top) != set(model):
            fail(f"{corner}: the sessions list different outputs")
        print(f"{corner} hold, earliest arrival at each output in ps, the worst of its clock edges and edges")
        print(f"{'output':<22} {'clock':<6} {'edge':<5} {'top':>8} {'model':>8} {'diff':>7}")
        differences = []
        corner_later = 0
        for output in sorted(top):
            if not top[output]:
                fail(f"{corner}: {output} has no path in the top's timing")
            worst = None
            for key, arrival in top[output].items():
                if key not in model[output]:
                    fail(f"{corner}: {output} has no early arrival from {key[0]} ({key[2]}) in the model")
                difference = model[output][key] - arrival
                if worst is None or difference > worst[0]:
                    worst = (difference, key, arrival, model[output][key])
            difference, (clock, clock_edge, edge), arrival, modelled = worst
            differences.append(difference)
            corner_later += difference > 0
            print(f"{output:<22} {clock:<6} {edge:<5} {arrival:8.1f} {modelled:8.1f} {difference:7.1f}"
                  f"{'  later' if difference > 0 else ''}")
        total += len(differences)
        later += corner_later
        print(f"{corner} hold: {len(differences)} outputs, model minus top from {min(differences):.1f} to "
              f"{max(differences):.1f} ps, {corner_later} later than the top\n")
    verdict = "PASS" if later == 0 else "FAIL"
    print(f"TOP MODEL HOLD {verdict}: {total - later} of {total} outputs no later than the top's timing")
    return 0 if later == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
