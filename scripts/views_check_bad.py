import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("good")
parser.add_argument("bad")
args = parser.parse_args()
os.makedirs(args.bad, exist_ok=True)


def good(name):
    return os.path.join(args.good, name)


def bad(name):
    return os.path.join(args.bad, name)


def read(name):
    with open(good(name)) as view:
        return view.read()


def write(name, text):
    with open(bad(name), "w") as view:
        view.write(text)


# NETLIST AND PARASITICS UNCHANGED
for name in ("im2c.v", "im2c.spef", "im2c_slow.lib"):
    os.symlink(good(name), bad(name))

# ABSTRACT
# msg_out_tvalid moves from the north edge to the south edge, and scan_en is left out.
lef = read("im2c.lef")
pin = re.search(r"  PIN msg_out_tvalid\n.*?  END msg_out_tvalid\n", lef, re.S)
rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(0))
x0, y0, x1, y1 = (float(value) for value in rect.groups())
moved = pin.group(0).replace(rect.group(0), f"RECT  {x0:g} 0 {x1:g} {y1 - y0:g} ;")
lef = lef.replace(pin.group(0), moved)
lef, count = re.subn(r"  PIN scan_en\n.*?  END scan_en\n", "", lef, flags=re.S)
if moved == pin.group(0) or count != 1:
    sys.exit("the LEF faults did not apply")
write("im2c.lef", lef)

# FAST MODEL
# The slow model under the fast model's name.
write("im2c_fast.lib", read("im2c_slow.lib").replace("library (im2c_slow)", "library (im2c_fast)", 1))

# MODE CONSTRAINTS
# The func view sources the sign-off SDC procedures again, and the shift view is missing.
write("im2c_func.sdc", read("im2c_func.sdc") + "source /opt/signoff/sdc.tcl\n")

# GATE REPORT WITHOUT ITS HOLD ROWS
write("im2c_clock_gates.csv", "".join(line for line in read("im2c_clock_gates.csv").splitlines(True)
                                      if ",enable hold slack (ps)," not in line))

# AN INTERMEDIATE LEFT IN THE VIEW FOLDER
write("no_driving_cell.sdc", "set_load 5 [all_outputs]\n")

# GDS
# One box on the outline layer past the north-east corner makes the top cell 1 um too large.
layout = db.Layout()
layout.read(good("im2c.gds"))
top = layout.top_cells()[0]
outline = layout.layer(235, 0)
box = top.dbbox()
top.shapes(outline).insert(db.DBox(box.right, box.top, box.right + 1.0, box.top + 1.0))
layout.write(bad("im2c.gds"))
print(f"bad views in {args.bad}")
