import os
import re
import sys

import pya

# ARGUMENTS
# Given with klayout -rd: def_file, gds_file, tech_file (the platform's .lyt), lef_files and
# cell_gds_files (lists separated by spaces) and top.
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)
lef_files = [os.path.abspath(name) for name in lef_files.split()]
cell_gds_files = [os.path.abspath(name) for name in cell_gds_files.split()]

# RUN-TIME TECHNOLOGY
# KLayout resolves the LEF names of a .lyt from the folder of the DEF that it reads, and a
# DEF streamed with LEFs that are not found loses its vias with only a warning. The copy in
# the build folder names every LEF by its absolute path.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = True
options.lefdef_config = lefdef
technology.load_layout_options = options
run_tech_file = os.path.join(os.path.dirname(gds_file), "stream.lyt")
technology.save(run_tech_file)

technology = pya.Technology()
technology.load(run_tech_file)
options = technology.load_layout_options

# DEF AND CELL LAYOUTS
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds_files:
    layout.read(name)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed")
        errors += 1

# VIAS
# Every via that the DEF places must come out as an instance of its via cell in the top cell.
# In a routed segment a via name follows the closing parenthesis of a point, as in
# "NEW met1 ( 2978270 1549890 ) M1M2_PR", where RECT, VIRTUAL and MASK are keywords instead.
expected = {}
signal_vias = 0
section = None
with open(def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "SPECIALNETS") and len(words) > 1:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        for word in re.findall(r"\)\s+([A-Za-z_][\w.\[\]-]*)", line):
            if word not in ("RECT", "VIRTUAL", "MASK"):
                expected[word] = expected.get(word, 0) + 1
                if section == "NETS":
                    signal_vias += 1

found = {}
for instance in output.cell(top).each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        found[name[4:]] = found.get(name[4:], 0) + instance.size()

for name in sorted(set(expected) | set(found)):
    print(f"via {name}: {expected.get(name, 0)} in the DEF, {found.get(name, 0)} in the GDS")
    if expected.get(name, 0) != found.get(name, 0):
        print(f"ERROR via {name} is missing from the GDS")
        errors += 1

print(f"signal vias: {signal_vias} in the DEF")
if signal_vias == 0:
    print("ERROR the DEF has no signal vias")
    errors += 1

if errors > 0:
    print(f"{errors} errors, {gds_file} not written")
    sys.exit(1)

output.write(gds_file)
print(f"wrote {gds_file}")
