#!/usr/bin/env python3
# Routed against estimated clock arrival at the top's clock gates

import csv
import statistics
import sys


def load(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"gate arrivals: cannot read {path}: {error}")
    arrivals = {}
    for number, row in enumerate(rows, start=2):
        try:
            arrivals[row["gate"]] = float(row["arrival_ps"])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"gate arrivals: {path} line {number} is not a gate and an arrival: {row}")
    if not arrivals:
        sys.exit(f"gate arrivals: {path} holds no gate")
    return arrivals


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scripts/gate_arrivals_compare.py PREFIX "
                 "(reads PREFIX_est_CORNER.csv and PREFIX_routed_CORNER.csv, slow and fast)")
    prefix = sys.argv[1]

    # Compare each corner, gate by gate
    for corner in ("slow", "fast"):
        estimated = load(f"{prefix}_est_{corner}.csv")
        routed = load(f"{prefix}_routed_{corner}.csv")
        print(f"gate arrivals: {corner}, {len(estimated)} gates estimated, {len(routed)} routed")
        if set(estimated) != set(routed):
            only = sorted(set(estimated) ^ set(routed))
            sys.exit(f"gate arrivals: {len(only)} gates in only one of the files, first {only[0]}")
        later = {gate: routed[gate] - estimated[gate] for gate in estimated}
        values = sorted(later.values())
        print(f"{corner}: {len(values)} gates, routed minus estimate mean {statistics.mean(values):.1f} ps, "
              f"median {statistics.median(values):.1f} ps, range {values[0]:.1f} to {values[-1]:.1f} ps, "
              f"{sum(1 for value in values if value > 20.0)} more than 20 ps later routed")
        for gate in sorted(later, key=lambda gate: -later[gate])[:5]:
            print(f"   {gate:55s} estimated {estimated[gate]:.1f} routed {routed[gate]:.1f} "
                  f"later {later[gate]:.1f}")


if __name__ == "__main__":
    main()
