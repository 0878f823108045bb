# ============================================================================
# units.py
# Design units by cell name, with their planned use
# ============================================================================
import re

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Each cell belongs to the first unit whose pattern matches the start of its
# flattened hierarchical name.  Planned LUTs and EBR are the plan's unit table.
UNITS = [
    # label                                 pattern                                      LUTs  EBR  colour
    ("Header-vector coprocessor and banks", re.compile(r"subsystem\.coproc\."),          9000, 16, (220, 60, 60)),
    ("Threaded packet engines",             re.compile(r"subsystem\.lane\[\d\]\.core\."), 12000, 32, (60, 120, 220)),
    ("Gigabit MACs with speed bridges",     re.compile(r"ethernet\[\d\]\.mac\."),         11200, 80, (230, 170, 40)),
    ("Header loaders and egress rewriters", re.compile(r"subsystem\.lane\[\d\]\.path\."), 7200,  0, (60, 180, 90)),
    ("Trace capture and trigger",           re.compile(r"trace\."),                        3500,  8, (40, 190, 200)),
    ("SDR SDRAM controller",                re.compile(r"sdram\."),                        1500,  0, (120, 80, 40)),
    ("Host bridge and register link",       re.compile(r"host_bridge\."),                  1800,  2, (160, 80, 200)),
    ("Memory, clock and reset wrappers",    re.compile(r"."),                              2000,  0, (130, 130, 130)),
]

# LUT sites taken by each cell type in a slice
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}


def unit_of(name):
    """Index in UNITS of the unit that owns the cell called name."""
    return next(index for index, unit in enumerate(UNITS) if unit[1].match(name))
