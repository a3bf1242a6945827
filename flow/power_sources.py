import re
import sys

# Each rail's bumps stand on a square grid of PITCH um, VSS offset from VDD by
# half a pitch in both directions. Together the two grids form one lattice of
# half the pitch, centred on the die with every pad wholly on it, so neither
# rail loses its outer row. A bump feeds the M9 straps of its rail that lie
# under its pad, over the pad's whole height.
PITCH = 36.0
PAD = 16.0


def lattice_start(length):
    step = PITCH / 2
    count = int((length - PAD) // step) + 1
    return (length - (count - 1) * step) / 2


def straps(def_text, net):
    section = def_text[def_text.index("\nSPECIALNETS"):]
    block = re.search(r"^\s*- %s .*?;\s*$" % net, section, re.M | re.S)
    if not block:
        sys.exit(f"power_sources: no special net {net}")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
    found = []
    for match in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block.group(0)):
        width, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        if x1 != x2:
            continue
        found.append((int(x1) / units, int(width) / units, int(y1) / units, int(y2) / units))
    if not found:
        sys.exit(f"power_sources: {net} has no upright M9 straps")
    return found


def main():
    def_path = sys.argv[1]
    with open(def_path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    width, height = int(die[2]) / units, int(die[3]) / units
    print(f"# {PITCH:g} um bump pitch a rail, {PAD:g} um pads, from {def_path}")
    x_start, y_start = lattice_start(width), lattice_start(height)
    rails = {"VDD": (x_start, y_start), "VSS": (x_start + PITCH / 2, y_start + PITCH / 2)}
    for net, (x0, y0) in rails.items():
        lines = straps(text, net)
        points = []

        # every pad lies wholly on the die
        y = y0
        while y + PAD / 2 <= height:
            x = x0
            while x + PAD / 2 <= width:
                for strap_x, strap_width, low, high in lines:
                    if abs(strap_x - x) > PAD / 2:
                        continue
                    # points a strap width apart along the strap, over the pad's height
                    steps = int(PAD // strap_width)
                    for step in range(steps + 1):
                        point_y = y - PAD / 2 + step * PAD / steps
                        if low <= point_y <= high:
                            points.append(f'["M9", {strap_x:.3f}, {point_y:.3f}]')
                x += PITCH
            y += PITCH
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
