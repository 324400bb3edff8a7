import pya

# LAYER MAP AND READER
# The platform's technology file gives the LEF/DEF layer map, so pins land on the
# .PIN datatype and labels on .LABEL, as the decks expect.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each library cell that the DEF placed is replaced by its drawn layout, and stays an
# instance. A macro with no drawn layout keeps its LEF abstract.
abstracts = {layout.cell(index).name: index for index in top.each_child_cell()}
drawn = pya.Layout()
for path in gds_files.split():
    drawn.read(path)

replaced = 0
for cell in drawn.each_cell():
    if cell.name not in abstracts:
        continue
    target = layout.cell(abstracts[cell.name])
    target.clear()
    target.copy_tree(cell)
    replaced += 1

macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
missing = [name for name in abstracts if name in macros and drawn.cell(name) is None]
print(f"gds: {replaced} cells from their layouts, abstracts kept for {sorted(missing)}")

layout.write(out)
