#!/usr/bin/env python3
# =============================================================================
# hold_extraction.py  Sign-off's extraction against the router's, hold ends
# =============================================================================

import argparse
import sys


def percentile(values, fraction):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, round(fraction * (len(ordered) - 1))))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser(description="Compare hold slack on two extractions")
    parser.add_argument("table", help="table written by scripts/hold_extraction.tcl")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    rows = []
    above = 0
    with open(args.table) as handle:
        header = handle.readline().split("\t")
        if [word.strip() for word in header] != ["endpoint", "signoff_ps", "router_ps"]:
            sys.exit(f"{args.table}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{args.table}:{number}: cannot read {line.strip()!r}")
            endpoint, signoff, router = fields
            if router == "above":
                above += 1
                continue
            rows.append((endpoint, float(signoff), float(router)))
    if not rows:
        sys.exit(f"{args.table}: no end timed on both extractions")

    differences = [signoff - router for _, signoff, router in rows]
    print(f"ends timed on both: {len(rows)}, above the router's limit: {above}")
    print(f"sign-off minus router (ps): mean {sum(differences) / len(differences):+.2f}, "
          f"1st percentile {percentile(differences, 0.01):+.2f}, median {percentile(differences, 0.5):+.2f}, "
          f"99th percentile {percentile(differences, 0.99):+.2f}, least {min(differences):+.2f}, "
          f"most {max(differences):+.2f}")
    print(f"worst sign-off slack {min(s for _, s, _ in rows):+.2f} ps, "
          f"worst router slack {min(r for _, _, r in rows):+.2f} ps")
    print("worst ends in sign-off's extraction:")
    for endpoint, signoff, router in sorted(rows, key=lambda row: row[1])[:args.worst]:
        print(f"  {signoff:+7.2f} {router:+7.2f} {signoff - router:+6.2f}  {endpoint}")


if __name__ == "__main__":
    main()
