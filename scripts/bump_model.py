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
# pdngen counts the offset to the first strap's centre from the core's lower left corner, lays VSS first and
# VDD one width and spacing further, and ends each M9 strap at the last M8 strap of its net. As read from run
# top-base-r14's 6_final.odb: VSS straps have centres at x = 9.416 + 20k and span y = 8.94 to 350.54 um, VDD at
# 19.416 + 20k and 18.94 to 360.54 um. The first version of this model counted from the die's corner with VDD
# first, and every point missed its strap (sign-off's ir check on run top-base-r14).
CORE_X0 = 0.216
NET_ORDER = ("VSS", "VDD")
STRAP_SPAN = {"VSS": (8.94, 350.54), "VDD": (18.94, 360.54)}


def strap_centres(net_index):
    first = CORE_X0 + STRAP_OFFSET + net_index * (STRAP_WIDTH + STRAP_SPACING)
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
    each fed at four points along the nearest M9 strap of its net, which lies up to 10 um from the bump's centre
    because the straps of one net are 20 um apart."""
    for net, start in (("VDD", BUMP_PITCH / 2), ("VSS", BUMP_PITCH)):
        centres = strap_centres(NET_ORDER.index(net))
        low, high = STRAP_SPAN[net]
        points = []
        for x, y in bumps(start):
            # A bump whose feed points pass the end of the straps has no strap under it
            if y + FEED_OFFSETS[0] < low or y + FEED_OFFSETS[-1] > high:
                continue
            strap = min(centres, key=lambda centre: abs(centre - x))
            points += [f'["M9", {strap:.3f}, {y + offset:.3f}]' for offset in FEED_OFFSETS]
        print(f"# {net}: {len(points) // len(FEED_OFFSETS)} bumps")
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
