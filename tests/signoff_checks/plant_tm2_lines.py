import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{source} has no cell {top_name}")
layer = layout.layer(134, 0)
dbu = layout.dbu


def line(x, y, width, length):
    top.shapes(layer).insert(db.DBox(x, y, x + width, y + length).to_itype(dbu))


# above the die, clear of every drawn strap
origin_x = top.dbbox().left + 100
origin_y = top.dbbox().top + 100

# a 6 um line with a 2 um line 4 um beside it over 60 um: the one violation
line(origin_x, origin_y, 6, 80)
line(origin_x + 10, origin_y + 20, 2, 80)

# the same space over only 40 um of run
line(origin_x + 100, origin_y, 6, 80)
line(origin_x + 110, origin_y + 40, 2, 80)

# exactly 5 um beside a wide line over 60 um
line(origin_x + 200, origin_y, 6, 80)
line(origin_x + 211, origin_y + 20, 2, 80)

# two lines of exactly 5 um width, 4 um apart over 60 um
line(origin_x + 300, origin_y, 5, 80)
line(origin_x + 309, origin_y + 20, 5, 80)

layout.write(target)
print(f"planted one TM2.bR violation and three legal pairs at ({origin_x:.3f}, {origin_y:.3f}) in {target}")
