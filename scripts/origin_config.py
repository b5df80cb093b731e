#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# origin_config.py
# Sign-off configuration for another bump grid origin
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="layout that the configuration signs off")
    parser.add_argument("--offset-x", type=float, required=True)
    parser.add_argument("--offset-y", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The source lists stand in one of the files that the configuration
    # includes. That file gets a copy named after the output, and the copy of
    # the configuration includes it instead.
    config = open(args.config).read()
    include = re.search(r'^include\s*=\s*\[(.*?)\]', config, re.M | re.S)
    if not include:
        sys.exit("origin_config: no include list in " + args.config)
    included = re.findall(r'"([^"]+)"', include.group(1))
    holders = [path for path in included if "sources.VDD" in open(path).read()]
    if len(holders) != 1:
        sys.exit(f"origin_config: {len(holders)} included files hold the bump sources of {args.config}")
    holder = holders[0]
    text = open(holder).read()

    # The comment above [power] gives the generator's figures. Only the bump
    # origin changes, and the straps come from the layout itself.
    match = re.search(r"\(--offset-x ([\d.]+) --offset-y ([\d.]+)(.*?)\)\.", text, re.S)
    if not match:
        sys.exit("origin_config: no generator figures above [power] in " + holder)
    figures = match.group(3).replace("#", " ").split()

    command = ["python3", "scripts/bump_sources.py", "--def", args.layout,
               "--offset-x", str(args.offset_x), "--offset-y", str(args.offset_y)] + figures
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("origin_config: " + (result.stderr.strip() or "bump_sources.py failed"))
    sources = result.stdout

    # Both source lists are replaced, and nothing else.
    pattern = re.compile(r"sources\.VDD = \[.*?\n\]\nsources\.VSS = \[.*?\n\]\n", re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit("origin_config: expected one VDD and one VSS source list in " + holder)
    text = pattern.sub(lambda _: sources, text)

    copy = os.path.splitext(args.out)[0] + "." + os.path.basename(holder)
    with open(copy, "w") as out:
        out.write(text)
    config = config.replace(f'"{holder}"', f'"{copy}"')
    with open(args.out, "w") as out:
        out.write(config)
    points = sources.count('["M9"')
    print(f"origin_config: VDD bumps from ({args.offset_x}, {args.offset_y}) um, {points} source points, {args.out}")


if __name__ == "__main__":
    main()
