#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_slacks.py
# Endpoint slack differences between two extractions
# ----------------------------------------------------------------------------

import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"compare_slacks: {path}:{number}: unparsed line: {line.rstrip()}")
            mode, pin, slack = fields
            slacks[(mode, pin)] = float(slack)
    if not slacks:
        sys.exit(f"compare_slacks: {path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--side", required=True)
    parser.add_argument("router")
    parser.add_argument("signoff")
    args = parser.parse_args()

    router = read_slacks(args.router)
    signoff = read_slacks(args.signoff)

    # Positive differences are endpoints that sign-off reads worse.
    common = sorted(set(router) & set(signoff))
    if not common:
        sys.exit("compare_slacks: the two lists share no endpoint")
    differences = sorted(router[key] - signoff[key] for key in common)
    count = len(differences)
    worst_key = max(common, key=lambda key: router[key] - signoff[key])

    print(f"{args.side}: {count} endpoints in both lists "
          f"({len(router)} router, {len(signoff)} sign-off)")
    print(f"{args.side}: router worst {min(router.values()):.2f} ps, "
          f"sign-off worst {min(signoff.values()):.2f} ps")
    for share in (0.5, 0.9, 0.99, 1.0):
        index = min(count - 1, int(share * (count - 1) + 0.5))
        print(f"{args.side}: router minus sign-off, {share:.0%} of endpoints at most "
              f"{differences[index]:.2f} ps")
    print(f"{args.side}: largest at {worst_key[0]} {worst_key[1]} "
          f"({router[worst_key]:.2f} against {signoff[worst_key]:.2f} ps)")


if __name__ == "__main__":
    main()
