import sys

import pya

# every cell must carry shapes, except the SRAMs, whose layouts the kit does not have
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
failures = []
if len(layout.top_cells()) != 1 or top.name != level:
    failures.append(f"top cells {[cell.name for cell in layout.top_cells()]}, expected {level}")

empty = []
for cell in layout.each_cell():
    if all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
        empty.append(cell.name)
abstract_only = [name for name in empty if name.startswith("fakeram")]
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    failures.append(f"cells without layout: {' '.join(sorted(missing))}")

children = sorted(layout.cell(index).name for index in top.each_child_cell())
print(f"gds cells: {gds} holds {layout.cells()} cells, {len(children)} under {top.name}")
if abstract_only:
    print(f"gds cells: without layout, as in the kit: {' '.join(sorted(abstract_only))}")
if level == "parakeet_mlse" and "mlse_slice" not in children:
    failures.append("no mlse_slice cell under the top")
for failure in failures:
    print(f"FAIL gds cells: {failure}")
print(f"gds cells: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
