..
   ============================================================================
   floorplan.rst
   Placement regions of hvc_top on the LFE5U-85F
   ============================================================================

==================================================
mardin-hvc header-vector subsystem: floorplan
==================================================

1. Design
=========

The floorplan is a nextpnr script, constraints/hvc_floorplan.py, which the
pnr, pnr-ci and seeds targets pass with ``--pre-place``. It creates ten
rectangular regions and constrains the cells of the four ports' MACs and
crossings and of the coprocessor's eight bank lanes to them. Every other cell
is placed freely by the static placer. Coordinates are tiles of the device
grid, x from 0 (left edge) to 126 and y from 0 (top edge) to 95. The EBR rows
lie at y = 22, 46, 70 and 82, with 52 EBR each.

2. Ports
========

The RGMII pins of ports 0 and 1 are on the left edge and those of ports 2 and
3 on the right edge, all between y = 35 and y = 56 (doc/pinout.rst). The
MACs, the crossing FIFOs and the clk_tx crossings of each port are constrained
to one region per side, given in the following table.

======  ==========  ===================  =================================
Region  Ports       Tiles (x0, y0 to     Cells
                    x1, y1)
======  ==========  ===================  =================================
left    0 and 1     2, 20 to 36, 70      ethernet[0..1].mac: tx_mac, rx_mac,
                                         tx_fifo, rx_fifo, pins and the
                                         tx_counter, pause and address
                                         crossings
right   2 and 3     90, 20 to 124, 70    the same of ethernet[2..3]
======  ==========  ===================  =================================

A region per port of 33 by 21 tiles kept the static placer's strict
legalisation from finishing on the revised coprocessor's netlist, because
its global placement does not see regions and had filled the small
rectangles with other logic (runs/full-size-routed.md, section 15). The
larger shared regions place on every seed tried.

3. Bank lanes
=============

Each lane of the coprocessor reads and writes its own bank of four EBR and
exchanges half of its word with each neighbour lane, lane 7 being the
neighbour of lane 0. The lanes are placed as a ring of two rows, so every
lane lies beside both of its neighbours and over an EBR row for its bank. The
lane regions are given in the following table.

====  ====================  ================
Lane  Tiles (x0, y0 to      EBR rows inside
      x1, y1)
====  ====================  ================
0     4, 44 to 33, 68       46
1     34, 44 to 63, 68      46
2     64, 44 to 93, 68      46
3     94, 44 to 123, 68     46
7     4, 69 to 33, 94       70, 82
6     34, 69 to 63, 94      70, 82
5     64, 69 to 93, 94      70, 82
4     94, 69 to 123, 94     70, 82
====  ====================  ================

A lane takes about 1,400 LUTs and 1,030 flops, and each region of 30 by 25
tiles holds about 6,000 LUT sites. Without lane regions the placer gathers
the eight lanes side by side along the bottom of the device, where their
datapath nets carry most of router2's overused wires. With the regions each
lane stays as dense as before (5.4 of its own LUTs in each of the 1,949
tiles where it has most cells, on seed 1) but lies apart from the others,
and router2 left a fifth to a third fewer overused wires on seeds 1 and 2
(runs/full-size-routed.md, section 16). The lane regions overlap the ports'
regions between y = 44 and y = 70, where both share the sites.

4. Memory and host bridge
=========================

The SDRAM controller and the host bridge are not constrained. Their pins are
on the top edge, and the placer puts them beside the top banks without a
region (y = 2 to 16 on seed 1). A region of x = 40 to 124 and y = 1 to 23 for
them and the trace record FIFO was tried on seed 1. It gave more overused
wires and lower receive and transmit clock estimates, so it was not kept
(runs/full-size-routed.md, section 16).

5. Placement picture
====================

runs/full-size-placement-lane-regions-s1.png shows the placement of seed 1
with this floorplan, drawn by scripts/placement_picture.py.
