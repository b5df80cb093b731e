#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# origin_config.py
# Sign-off configuration for another bump grid origin
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--offset-x", type=float, required=True)
    parser.add_argument("--offset-y", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.config).read()

    # The comment above [power] gives the generator's figures for the grid
    # as built. Only the bump origin changes; the mesh stays where it is.
    match = re.search(r"\(--offset-x ([\d.]+) --offset-y ([\d.]+) (.*?)\)\.", text, re.S)
    if not match:
        sys.exit("origin_config: no generator figures above [power] in " + args.config)
    mesh_x = match.group(1)
    rest = match.group(3).replace("#", " ").split()

    command = ["python3", "scripts/bump_sources.py",
               "--offset-x", str(args.offset_x), "--offset-y", str(args.offset_y),
               "--mesh-x", mesh_x] + rest
    sources = subprocess.run(command, check=True, capture_output=True, text=True).stdout

    # Both source lists are replaced, and nothing else.
    pattern = re.compile(r"sources\.VDD = \[.*?\n\]\nsources\.VSS = \[.*?\n\]\n", re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit("origin_config: expected one VDD and one VSS source list in " + args.config)
    text = pattern.sub(lambda _: sources, text)
    include = re.search(r'^include\s*=\s*"([^"]+)"', text, re.M)
    if not include:
        sys.exit("origin_config: no include line in " + args.config)

    with open(args.out, "w") as out:
        out.write(text)
    points = sources.count('["M9"')
    print(f"origin_config: VDD bumps from ({args.offset_x}, {args.offset_y}) um, {points} source points, {args.out}")


if __name__ == "__main__":
    main()
