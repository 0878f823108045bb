# ============================================================================
# hvc_floorplan.py
# Port and bank lane regions, run before placement
# ============================================================================
import re

# ----------------------------------------------------------------------------
# Regions, in tiles (x0, y0, x1, y1)
# ----------------------------------------------------------------------------
# Ports 0 and 1 have their pins on the left edge (x = 0) at y = 35 to 56,
# ports 2 and 3 on the right edge (x = 126).  Without a region the placer
# pulls a port's MACs towards its packet store and the coprocessor, and the
# clk_tx and receive paths then cross half the device.
#
# Each side's two ports share one region, 35 tiles wide and 51 high.  The
# static placer's global placement does not see regions, and with a region of
# 33 by 21 tiles per port its strict legalisation never ended on the netlist
# of the revised coprocessor (runs/full-size-routed.md, section 15).
PORT_REGIONS = {
    0: (2, 20, 36, 70),
    1: (2, 20, 36, 70),
    2: (90, 20, 124, 70),
    3: (90, 20, 124, 70),
}

# The coprocessor's eight bank lanes form a ring of two rows, lanes 0 to 3
# from left to right above lanes 7 to 4, so each lane lies beside both of its
# move neighbours.  Each region spans an EBR row for the lane's four bank EBR
# (y = 46 above, 70 and 82 below) and is about four times the lane's own
# size.  The lanes stay as dense inside their regions as without them, but
# lie apart, and router2 left a fifth to a third fewer overused wires
# (runs/full-size-routed.md, section 16).
LANE_REGIONS = {
    0: (4, 44, 33, 68),
    1: (34, 44, 63, 68),
    2: (64, 44, 93, 68),
    3: (94, 44, 123, 68),
    7: (4, 69, 33, 94),
    6: (34, 69, 63, 94),
    5: (64, 69, 93, 94),
    4: (94, 69, 123, 94),
}

for port, (x0, y0, x1, y1) in PORT_REGIONS.items():
    ctx.createRectangularRegion(f"port{port}", x0, y0, x1, y1)

for lane, (x0, y0, x1, y1) in LANE_REGIONS.items():
    ctx.createRectangularRegion(f"lane{lane}", x0, y0, x1, y1)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# The MACs, the crossing FIFOs and the clk_tx crossings of each port
PORT_CELLS = re.compile(r"ethernet\[(\d)\]\.mac\.(tx_mac|rx_mac|tx_fifo|rx_fifo|pins|"
                        r"tx_counter_crossing|pause_crossing|address_crossing)\.")

# Every cell of a bank lane
LANE_CELLS = re.compile(r"subsystem\.coproc\.datapath\.lane\[(\d)\]\.")

port_cells = 0
lane_cells = 0
for name, cell in ctx.cells:
    match = PORT_CELLS.match(name)
    if match:
        ctx.constrainCellToRegion(name, f"port{match.group(1)}")
        port_cells += 1
    match = LANE_CELLS.match(name)
    if match:
        ctx.constrainCellToRegion(name, f"lane{match.group(1)}")
        lane_cells += 1

if port_cells == 0 or lane_cells == 0:
    raise RuntimeError("hvc_floorplan.py: no port or no lane cell matched")
print(f"hvc_floorplan.py: {port_cells} port cells and {lane_cells} lane cells constrained")
