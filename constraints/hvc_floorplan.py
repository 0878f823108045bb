# ============================================================================
# hvc_floorplan.py
# Port regions beside the RGMII pins, run before placement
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

for port, (x0, y0, x1, y1) in PORT_REGIONS.items():
    ctx.createRectangularRegion(f"port{port}", x0, y0, x1, y1)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# The MACs, the crossing FIFOs and the clk_tx crossings of each port
PORT_CELLS = re.compile(r"ethernet\[(\d)\]\.mac\.(tx_mac|rx_mac|tx_fifo|rx_fifo|pins|"
                        r"tx_counter_crossing|pause_crossing|address_crossing)\.")

constrained = 0
for name, cell in ctx.cells:
    match = PORT_CELLS.match(name)
    if match:
        ctx.constrainCellToRegion(name, f"port{match.group(1)}")
        constrained += 1

if constrained == 0:
    raise RuntimeError("hvc_floorplan.py: no port cell matched")
print(f"hvc_floorplan.py: {constrained} port cells constrained")
