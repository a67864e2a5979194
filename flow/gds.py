# GDS merge

import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF with the layouts of its cells into one GDS")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", nargs="*", default=["fakeram7_*"],
                    help="cells that no GDS file has and that may stay empty")
args = parser.parse_args()

# Read the DEF with the platform's layer map
# Give the LEF files by absolute path, because the technology's own paths
# count from the DEF's folder and a miss there only drops the vias with a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_path, options)
top = layout.top_cell()
print("gds: read %s, top cell %s" % (args.def_path, top.name))

# Replace the LEF abstract of each placed cell by its layout from the GDS files
# The DEF's vias are placed as cells too, and are left as the reader made them.
macros = set()
for path in args.lef:
    with open(path) as handle:
        macros.update(line.split()[1] for line in handle if line.startswith("MACRO "))
masters = {instance.cell.name: instance.cell for instance in top.each_inst() if instance.cell.name in macros}
replaced = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    for name, cell in masters.items():
        if name in replaced or not library.has_cell(name):
            continue
        source = library.cell(name)
        cell.clear()
        for child in source.each_child_cell():
            if library.cell(child).name in masters:
                sys.exit("gds: %s in %s holds another placed cell" % (name, path))
        cell.copy_tree(source)
        replaced.add(name)
    print("gds: read %s" % path)

# Check that every placed cell has its layout, and that the wires have their vias
empty = sorted(name for name in masters if name not in replaced)
missing = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in args.empty)]
if missing:
    sys.exit("gds: %d placed cells have no layout, for example %s" % (len(missing), ", ".join(missing[:5])))
print("gds: %d cells from the GDS files, %d left empty (%s)" % (len(replaced), len(empty), ", ".join(empty) or "none"))

via_layers = ["V%d" % number for number in range(1, 8)]
via_shapes = dict.fromkeys(via_layers, 0)
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in via_shapes:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            via_shapes[name] += 1
            iterator.next()
print("gds: via shapes %s" % ", ".join("%s %d" % (name, via_shapes[name]) for name in via_layers))
missing = [name for name in via_layers if via_shapes[name] == 0]
if missing:
    sys.exit("gds: no shapes on %s, so vias of the DEF were lost" % " ".join(missing))

# Write the cells as instances, as the DEF places them
layout.write(args.out)
print("gds: wrote %s (%d bytes)" % (args.out, os.path.getsize(args.out)))
