#!/usr/bin/env python3
"""Write the supply feed points of signoff/mtf.toml from the grid in a DEF.

The chip feeds the block from its bump array (doc/specification.rst, "Power grid"). One VDD bump sits
in every 86.4 um square, centred on the crossing of the first VDD M9 and M8 straps and every
86.4 um from it; VSS bumps sit half a square away, moved to the nearest VSS straps. Each bump has a
16 um square pad, which meets the block's M9 straps of its own net under it. Each crossing of such
an M9 strap with an M8 strap of the same net inside the pad becomes one feed point.

Usage: power_sources.py DEF      (prints the [power] lines)
It fails when the DEF has no M8 or M9 straps of a rail, or when a bump finds no crossing.
"""

import re
import sys

BUMP_PITCH = 86.4
PAD = 16.0
STRAP = 1.6


def straps(path):
    """Centres of the M9 (x) and M8 (y) supply straps of each net, in um."""
    net = None
    xs = {}
    ys = {}
    units = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if match:
                    units = int(match.group(1))
            if line.startswith('END SPECIALNETS'):
                break
            match = re.match(r'\s*- (\S+) \(', line)
            if match:
                net = match.group(1)
            width = int(STRAP * (units or 1000))
            match = re.search(r' M9 %d \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)' % width, line)
            if match and net and match.group(1) == match.group(3):
                xs.setdefault(net, set()).add(int(match.group(1)) / units)
            match = re.search(r' M8 %d \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)' % width, line)
            if match and net and match.group(2) == match.group(4):
                ys.setdefault(net, set()).add(int(match.group(2)) / units)
    return xs, ys


def bump_array(path):
    """Bump centres of each rail, and the strap centres that they are found from."""
    xs, ys = straps(path)
    for net in ('VDD', 'VSS'):
        if not xs.get(net) or not ys.get(net):
            sys.exit('power_sources: no M9 or M8 straps of %s in %s' % (net, path))
    vdd_x = sorted(xs['VDD'])
    vdd_y = sorted(ys['VDD'])
    width = max(vdd_x) + STRAP
    height = max(vdd_y) + STRAP
    bumps = {'VDD': [], 'VSS': []}
    x = vdd_x[0]
    while x <= width:
        y = vdd_y[0]
        while y <= height:
            bumps['VDD'].append((x, y))
            y += BUMP_PITCH
        x += BUMP_PITCH
    vss_x = sorted(xs['VSS'])
    vss_y = sorted(ys['VSS'])
    for x, y in list(bumps['VDD']):
        cx = x + BUMP_PITCH / 2
        cy = y + BUMP_PITCH / 2
        if cx > width or cy > height:
            continue
        # The lower of two equally near straps
        vx = min(vss_x, key=lambda value: (round(abs(value - cx), 3), value))
        vy = min(vss_y, key=lambda value: (round(abs(value - cy), 3), value))
        if abs(vx - cx) > 3.0 or abs(vy - cy) > 3.0:
            sys.exit('power_sources: no VSS straps near (%.2f, %.2f)' % (cx, cy))
        bumps['VSS'].append((vx, vy))
    return bumps, xs, ys


def feed_points(bumps, xs, ys, net):
    """Crossings of the rail's M9 and M8 straps under each bump's pad."""
    reach = PAD / 2 - STRAP / 2
    points = []
    for bx, by in bumps[net]:
        near = [(px, py) for px in sorted(xs[net]) if abs(px - bx) <= reach + 1e-6
                for py in sorted(ys[net]) if abs(py - by) <= reach + 1e-6]
        if not near:
            sys.exit('power_sources: %s bump at (%.2f, %.2f) meets no crossing' % (net, bx, by))
        points.extend(near)
    return points


def main():
    arguments = sys.argv[1:]
    if len(arguments) != 1:
        sys.exit(__doc__)
    bumps, xs, ys = bump_array(arguments[0])
    for net in ('VDD', 'VSS'):
        points = feed_points(bumps, xs, ys, net)
        print('# %s: %d bumps, %d feed points' % (net, len(bumps[net]), len(points)))
        print('sources.%s = [%s]' % (net, ', '.join('["M9", %.2f, %.2f]' % point for point in points)))


if __name__ == '__main__':
    main()
