#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_runs.py
# Plusargs of every run of the testbench
# ----------------------------------------------------------------------------

"""Print the plusargs of each run of the testbench, one run a line: the runs
of design.json, then those of every extra bench in the sign-off
configuration. An extra bench must use the same top and files."""

import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        bench = json.load(handle)["bench"]
    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)

    runs = list(bench["plusargs"])
    for extra in config.get("extra_bench", []):
        if extra["top"] != bench["top"] or extra["files"] != bench["files"]:
            print("bench_runs: extra bench %s is not the bench of %s" % (extra["top"], arguments.design),
                  file=sys.stderr)
            return 1
        runs += extra["plusargs"]

    if not runs:
        print("bench_runs: no runs", file=sys.stderr)
        return 1
    print("\n".join(runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
