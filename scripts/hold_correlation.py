"""Flow against sign-off hold slack on the same endpoints

python3 scripts/hold_correlation.py FLOW.tsv SIGNOFF_TIMING.tsv

FLOW.tsv is the endpoint list of scripts/hold_classes.tcl (HOLD_DUMP): endpoint,
slack in ps, class, skew. The second file is the sign-off command's timing table
of the same layout, mode and corner, whose 'slack min' rows give each
endpoint's hold slack in ns. The table bins the endpoints by the flow's slack
and gives how far sign-off's slack falls short of it.
"""

import csv
import sys


def signoff_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min" or len(fields) < 6:
                continue
            if fields[2] not in ("hold", "output hold"):
                continue
            endpoint = fields[5]
            slack = float(fields[4]) * 1000.0
            if endpoint not in slacks or slack < slacks[endpoint]:
                slacks[endpoint] = slack
    return slacks


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main(flow_path, signoff_path):
    flow = {}
    with open(flow_path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            flow[row[0]] = (float(row[1]), row[2])
    signoff = signoff_slacks(signoff_path)
    common = [name for name in flow if name in signoff]
    if not flow or not signoff or len(common) < 0.9 * len(flow):
        sys.exit(f"hold_correlation: {len(common)} common endpoints of {len(flow)} in the flow's list "
                 f"and {len(signoff)} in sign-off's table")
    print(f"{len(common)} endpoints in both")
    print(f"{'flow slack (ps)':<18} {'class':<14} {'endpoints':>9} {'mean':>7} {'1 %':>7} {'worst':>7}")
    bins = [(-1e9, 20), (20, 30), (30, 50), (50, 100), (100, 1e9)]
    for low, high in bins:
        rows = {}
        for name in common:
            slack, kind = flow[name]
            if low <= slack < high:
                rows.setdefault("all", []).append(signoff[name] - slack)
                rows.setdefault(kind, []).append(signoff[name] - slack)
        if not rows:
            continue
        label = f"{'' if low < -1e8 else int(low)} to {'' if high > 1e8 else int(high)}".strip()
        for kind in ["all"] + sorted(k for k in rows if k != "all"):
            values = sorted(rows[kind])
            print(f"{label:<18} {kind:<14} {len(values):>9} {sum(values) / len(values):>7.2f} "
                  f"{percentile(values, 0.01):>7.2f} {values[0]:>7.2f}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: hold_correlation.py FLOW.tsv SIGNOFF_TIMING.tsv")
    main(*sys.argv[1:])
