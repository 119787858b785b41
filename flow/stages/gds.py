# ==============================================================================
# gds.py  final DEF merged with cell and macro GDS
# ==============================================================================

# klayout -zz -r flow/stages/gds.py -rd source=DEF -rd top=NAME -rd tech=LYT
#     -rd lefs=TECH,CELLS -rd cells=GDS -rd macro_lefs=DIR -rd macro_gds=DIR -rd out=GDS
# A macro's views are taken from the two folders as NAME.lef and NAME.gds.

import collections
import os
import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    if os.path.exists(out):
        os.remove(out)
    sys.exit(1)


def section(path, name):
    inside = False
    with open(path) as channel:
        for line in channel:
            if not inside:
                inside = line.startswith(name + " ")
            elif line.startswith("END " + name):
                return
            else:
                yield line


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

lef_files = [os.path.abspath(path) for path in lefs.split(",")]
cell_files = [os.path.abspath(path) for path in cells.split(",")]
for path in [source, tech, macro_lefs, macro_gds] + lef_files + cell_files:
    if not os.path.exists(path):
        fail(f"input {path} is missing")

# Components and vias as the DEF gives them
masters = collections.Counter()
for line in section(source, "COMPONENTS"):
    found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
    if found:
        masters[found.group(1)] += 1
if not masters:
    fail(f"{source} places no component")

# A via name follows a point of a routed path
keywords = {"NEW", "RECT", "VIRTUAL", "MASK"}
vias = set()
for name in ("SPECIALNETS", "NETS"):
    for line in section(source, name):
        for via in re.findall(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s;()]*)", line):
            if via not in keywords:
                vias.add(via)

# Every master needs a LEF. Without one the reader makes up an empty macro,
# and a flipped instance of it lands in the wrong place.
macros = set()
for master in sorted(masters):
    path = os.path.join(macro_lefs, master + ".lef")
    if os.path.exists(path):
        lef_files.append(os.path.abspath(path))
        macros.add(master)
defined = set()
for path in lef_files:
    with open(path) as channel:
        defined.update(re.findall(r"^\s*MACRO\s+(\S+)", channel.read(), re.MULTILINE))
undefined = sorted(set(masters) - defined)
if undefined:
    fail(f"{len(undefined)} masters have no LEF: {' '.join(undefined[:10])}")

# ------------------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------------------

# The LEF paths go in whole, because the technology file resolves relative
# ones from the DEF's folder. A via whose LEF is not found is then dropped
# with no more than a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Placement blockages and regions have no mask layer
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(source, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"{source} holds no design {top}")
if top_cell.child_instances() == 0:
    fail(f"top cell {top} is empty")

lost = sorted(via for via in vias
              if layout.cell("VIA_" + via) is None or layout.cell("VIA_" + via).is_empty())
if lost:
    fail(f"{len(lost)} vias of the DEF have no geometry: {' '.join(lost[:10])}")
print(f"gds: {sum(masters.values())} components of {len(masters)} masters, {len(vias)} vias")

# ------------------------------------------------------------------------------
# Cell and macro GDS
# ------------------------------------------------------------------------------

# The abstracts that the LEF gave are emptied and marked as ghosts, so that
# the GDS of the same name fills them. Any other clash of names is renamed
# instead of merged.
for master in masters:
    cell = layout.cell(master)
    if cell is None:
        fail(f"master {master} was not read from the DEF")
    cell.clear()
    cell.ghost_cell = True

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
for path in cell_files:
    layout.read(path, merge)

for master in sorted(macros):
    path = os.path.join(macro_gds, master + ".gds")
    if layout.cell(master).is_empty() and os.path.exists(path):
        print(f"gds: macro {master} from {path}")
        layout.read(path, merge)

missing = sorted(master for master in masters if layout.cell(master).is_empty())
if missing:
    fail(f"{len(missing)} masters have no GDS: {' '.join(missing[:10])}")

# ------------------------------------------------------------------------------
# Top cell alone
# ------------------------------------------------------------------------------

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(top_cell)

empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty())
if empty:
    fail(f"{len(empty)} cells are empty in the stream: {' '.join(empty[:10])}")

# Without the write time in its header, a rebuild of the same layout gives
# the same file, so the release notes' checksum identifies the layout.
os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
stream.write(out, options)

# ------------------------------------------------------------------------------
# Written GDS against the DEF
# ------------------------------------------------------------------------------

written = pya.Layout()
written.read(out)
tops = [cell.name for cell in written.top_cells()]
if tops != [top]:
    fail(f"{out} has the top cells {' '.join(tops)} in place of {top}")
placed = collections.Counter()
for instance in written.cell(top).each_inst():
    name = instance.cell.name
    if not name.startswith("VIA_"):
        placed[name] += instance.cell_inst.size()
if placed != masters:
    differences = sorted(name for name in set(placed) | set(masters) if placed[name] != masters[name])
    fail("instances differ from the components: "
         + " ".join(f"{name} {placed[name]}/{masters[name]}" for name in differences[:10]))
print(f"gds: {out}, {sum(placed.values())} instances match the DEF, {written.cells()} cells")
