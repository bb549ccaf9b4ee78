# ==============================================================================
#  clear_cell.py  Copy of a GDS with one cell emptied
# ==============================================================================

# klayout -zz -rd gds=GDS -rd cell=NAME -rd out=GDS -r clear_cell.py

import pya

layout = pya.Layout()
layout.read(gds)
layout.cell(cell).clear()
layout.write(out)
