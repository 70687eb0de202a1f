#!/usr/bin/env python3
"""Top bump model"""

# The M9 straps here must follow flow/calicut_mud/pdn.tcl.

DIE_WIDTH = 722.412
DIE_HEIGHT = 369.09
BUMP_PITCH = 60.0
PAD = 16.0
STRAP_WIDTH = 1.6
STRAP_SPACING = 8.4
STRAP_PITCH = 20.0
STRAP_OFFSET = 9.2
FEED_OFFSETS = (-6.0, -2.0, 2.0, 6.0)


def strap_centres(net_index):
    first = STRAP_OFFSET + net_index * (STRAP_WIDTH + STRAP_SPACING) + STRAP_WIDTH / 2
    centres = []
    x = first
    while x + STRAP_WIDTH / 2 <= DIE_WIDTH:
        centres.append(round(x, 3))
        x += STRAP_PITCH
    return centres


def bumps(start):
    xs = []
    x = start
    while x + PAD / 2 <= DIE_WIDTH:
        xs.append(x)
        x += BUMP_PITCH
    ys = []
    y = start
    while y + PAD / 2 <= DIE_HEIGHT:
        ys.append(y)
        y += BUMP_PITCH
    return [(x, y) for y in ys for x in xs]


def main():
    """Print the power.sources table: VDD and VSS bumps at a 60 um pitch per rail, staggered by half a pitch,
    each on an M9 strap of its net and fed at four points along it under its 16 um pad."""
    for net_index, (net, start) in enumerate((("VDD", BUMP_PITCH / 2), ("VSS", BUMP_PITCH))):
        centres = strap_centres(net_index)
        points = []
        for x, y in bumps(start):
            strap = min(centres, key=lambda centre: abs(centre - x))
            points += [f'["M9", {strap:.3f}, {y + offset:.3f}]' for offset in FEED_OFFSETS]
        print(f"# {net}: {len(points) // len(FEED_OFFSETS)} bumps")
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
