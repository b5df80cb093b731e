#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_sources.py
# Supply source points of the bump array for sign-off
# ----------------------------------------------------------------------------

import argparse


def strap_positions(first, args):
    # The mesh steps from the core edge: a VDD strap at least one strap width
    # in, its VSS strap half a mesh pitch east, and no strap centre past the
    # core.
    offset = (first - args.core_x_low) % args.mesh_pitch
    if offset < args.strap_width:
        offset += args.mesh_pitch
    positions = []
    x = args.core_x_low + offset
    while x <= args.core_x_high + 1e-6:
        positions.append(x)
        x += args.mesh_pitch
    return positions


def rail_points(origin_x, origin_y, straps, args):
    # A pad feeds every M9 strap of its net that runs under it, at four
    # points along the pad. A pad centred off the die counts where it
    # reaches over the die edge. A point off the strap moves to the strap's
    # end under the pad, and points that meet are taken once.
    reach = args.pad / 2.0 - args.strap_width / 2.0
    half = args.pad / 2.0
    points = []
    bump_y = origin_y % args.pitch - args.pitch
    while bump_y - half < args.die_height:
        bump_x = origin_x % args.pitch - args.pitch
        while bump_x - half < args.die_width:
            low = max(bump_y - half, args.strap_low)
            high = min(bump_y + half, args.strap_high)
            for x in straps:
                if abs(x - bump_x) > reach + 1e-6 or low > high:
                    continue
                taken = []
                for step in range(4):
                    y = min(max(bump_y - 0.375 * args.pad + step * args.pad / 4.0, low), high)
                    if all(abs(y - other) > 1e-6 for other in taken):
                        taken.append(y)
                points.extend((x, y) for y in taken)
            bump_x += args.pitch
        bump_y += args.pitch
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--offset-x", type=float, required=True)
    parser.add_argument("--offset-y", type=float, required=True)
    parser.add_argument("--mesh-pitch", type=float, required=True)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--die-width", type=float, required=True)
    parser.add_argument("--die-height", type=float, required=True)
    parser.add_argument("--strap-low", type=float, required=True)
    parser.add_argument("--strap-high", type=float, required=True)
    parser.add_argument("--strap-width", type=float, default=1.6)
    parser.add_argument("--core-x-low", type=float, required=True)
    parser.add_argument("--core-x-high", type=float, required=True)
    parser.add_argument("--mesh-x", type=float,
                        help="centre of a VDD M9 strap; the default puts one under each VDD bump")
    parser.add_argument("--format", choices=("toml", "tcl"), default="toml")
    args = parser.parse_args()

    # VSS bumps sit half a pitch from the VDD bumps in both directions, and
    # VSS straps half a mesh pitch from the VDD straps.
    half = args.pitch / 2.0
    mesh_x = args.offset_x if args.mesh_x is None else args.mesh_x
    rails = {
        "VDD": rail_points(args.offset_x, args.offset_y,
                           strap_positions(mesh_x, args), args),
        "VSS": rail_points(args.offset_x + half, args.offset_y + half,
                           [x + args.mesh_pitch / 2.0 for x in strap_positions(mesh_x, args)
                            if x + args.mesh_pitch / 2.0 <= args.core_x_high + 1e-6], args),
    }

    for net, points in rails.items():
        if args.format == "tcl":
            print(net, " ".join(f"{x:.3f} {y:.3f}" for x, y in points))
            continue
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            row = ", ".join(f'["M9", {x:8.3f}, {y:7.2f}]' for x, y in points[index:index + 4])
            print(f"    {row},")
        print("]")


if __name__ == "__main__":
    main()
