"""Names the instance under each point of a list, with its nearest signal pin.

Run by openroad -python with the database and a file of points, one
'x y' pair in um a line.
"""

import sys

import odb


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    with open(sys.argv[2]) as handle:
        points = [tuple(float(value) for value in line.split()) for line in handle if line.strip()]

    boxes = []
    for inst in block.getInsts():
        box = inst.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst))

    for x_um, y_um in points:
        x, y = round(x_um * dbu), round(y_um * dbu)
        under = [entry for entry in boxes if entry[0] <= x <= entry[2] and entry[1] <= y <= entry[3]]
        if not under:
            print(f"at {x_um:.2f} {y_um:.2f}: no instance")
            continue
        inst = min(under, key=lambda entry: (entry[2] - entry[0]) * (entry[3] - entry[1]))[4]

        # Nearest signal pin and its net
        nearest = None
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            found, pin_x, pin_y = iterm.getAvgXY()
            if not found:
                continue
            distance = abs(pin_x - x) + abs(pin_y - y)
            if nearest is None or distance < nearest[0]:
                nearest = (distance, iterm.getMTerm().getName(), net.getName())
        pin = f", nearest pin {nearest[1]} (net {nearest[2]}, {nearest[0] / dbu:.1f} um)" if nearest else ""
        print(f"at {x_um:.2f} {y_um:.2f}: {inst.getName()} ({inst.getMaster().getName()}){pin}")


if __name__ == "__main__":
    main()
