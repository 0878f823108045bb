#!/usr/bin/env python3
# ============================================================================
# crossing_report.py
# Clock crossings checked against the clock and reset plan
# ============================================================================
"""Usage: crossing_report.py --netlist NETLIST_JSON [--plan RST] [--out FILE]
       crossing_report.py REPORT_JSON [--netlist NETLIST_JSON] [--plan RST] [--out FILE]

Finds every path from a flop, RAM port or I/O register of one clock to one of
another clock in the synthesized netlist and matches it to a row of the
crossing table of the clock and reset plan. Given nextpnr's routed report
(--detailed-timing-report) as well, it bounds the Gray pointer and held data
buses of the netlist that was routed, build/pnr-input/hvc_top.json unless
--netlist names another. Each check prints PASS or FAIL, and the last line is
`N passed, N failed`.
"""

import collections
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLAN = os.path.join(ROOT, "doc", "clocks_resets.rst")
ROUTED_NETLIST = os.path.join("build", "pnr-input", "hvc_top.json")

# ----------------------------------------------------------------------------
# Rows of the plan's crossing table
# ----------------------------------------------------------------------------

# Each entry is (role, source pattern, destination pattern). The patterns are
# searched in the names of the source and destination cells: the nets on a
# flop's output, the cell's own name and "src FILE:LINE" of its RTL. Roles:
#   pointer  Gray pointer bit, bounded in delay and skew, direct into the sync
#   storage  FIFO storage read on the other clock, no bound of its own
#   held     held data of a handshake, bounded in delay
#   level    level or toggle, direct into the synchronizer
#   stopped  asynchronous reset assertion once a running clock is already in
#            reset through a synchronizer (the top-level testbench checks it)
#   pin      package pin, not a crossing between two clocks of the netlist
PORT = r"^ethernet\[\d\]\.mac\."
HANDSHAKE = r"destination_data|^src rtl/port/hvc_port_handshake\.sv:"


def fifo(path):
    return [
        ("pointer", path + r"write_gray", path + r"write_pointer_sync\.metastable"),
        ("pointer", path + r"read_gray", path + r"read_pointer_sync\.metastable"),
        ("storage", path + r"storage\.", path + r"(storage\.|read_data)"),
    ]


def handshake(path):
    return [
        ("held", path + r"held", HANDSHAKE),
        ("level", path + r"(request|acknowledge)$", path + r"(request|acknowledge)_sync\.metastable"),
    ]


ROWS = {
    "Receive FIFO of port n": fifo(PORT + r"rx_fifo\."),
    "Transmit FIFO of port n": fifo(PORT + r"tx_fifo\."),
    "FIFO reset request and acknowledge (receive and transmit FIFOs)": [
        ("level", r"_fifo\.(write|read)_handshake\.(request|acknowledge)$",
         r"_fifo\.(write|read)_handshake\.other_sync\.metastable"),
    ],
    "Received PAUSE of port n": handshake(PORT + r"pause_crossing\."),
    "MAC address of port n": handshake(PORT + r"address_crossing\."),
    "Port controls and PAUSE request of port n": [
        ("level", PORT, PORT + r"tx_control_sync\.metastable"),
    ],
    "Receive enable of port n": [
        ("level", PORT, PORT + r"rx_control_sync\.metastable"),
    ],
    "Transmit counters of port n": handshake(PORT + r"tx_counter_crossing\."),
    "Receive counter of port n": handshake(PORT + r"rx_counter_crossing\."),
    "Clock monitor of port n": [
        ("level", PORT, PORT + r"monitor\.monitor_sync\.metastable"),
    ],
    "Clock-loss hold of port n": [
        ("level", PORT + r"monitor\.hold$", PORT + r"rx_reset_control\.hold_sync\.metastable"),
    ],
    "Stopped-clock hold of port n": [
        ("stopped", PORT + r"monitor\.hold_stopped$",
         PORT + r"rx_reset_control\.release_chain|^src rtl/port/hvc_port_rx_reset\.sv:"),
    ],
    "Record FIFO": fifo(r"^trace\.record_fifo\."),
    "Trace readout request": handshake(r"^sdram\.request_crossing\."),
    "Trace readout FIFO": fifo(r"^sdram\.readout_fifo\."),
    "Trace write notice": [
        ("level", r"^sdram\.sequencer\.write_bursts", r"^sdram\.write_parity_sync\.metastable"),
    ],
    "SDRAM initialization done": [
        ("level", r"^sdram\.sequencer\.initialized$", r"^sdram\.initialized_sync\.metastable"),
    ],
    "SDRAM settings": handshake(r"^sdram\.settings_crossing\."),
    "SDRAM status and counters": handshake(r"^sdram\.status_crossing\."),
    "Register access": [
        ("level", r"^host_bridge\.bus\.bus_request$", r"^fabric\.request_sync\.metastable"),
        ("held", r"^host_bridge\.bus\.bus_(write|address|write_data)", r"."),
    ],
    "Register access response": [
        ("level", r"^fabric\.bus_acknowledge$", r"^host_bridge\.acknowledge_sync\.metastable"),
        ("held", r"^fabric\.bus_(read_data|code)", r"^host_bridge\.|^src rtl/bridge/"),
    ],
    "Domain ready levels": [
        ("level", r"_reset_control\.ready$|" + PORT + r"rx_ready", r"^host_bridge\.ready_sync\.metastable"),
    ],
    "Host reset requests": [
        ("level", r"^host_bridge\.", r"(_reset_control\.toggle_sync|rx_reset_control\.request_sync)\.metastable"),
    ],
    "Attention": [
        ("level", r"^system_registers\.", r"^host_bridge\.attention_sync\.metastable"),
    ],
    "Power-on reset": [("pin", "", "")],
    "MDIO input": [("pin", "", "")],
    "PHY interrupt of port n": [("pin", "", "")],
}

ALLOWED = {"fifo": {"pointer", "storage"}, "handshake": {"held", "level"},
           "synchronizer": {"level"}, "asynchronous": {"stopped", "pin"}, "pin": {"pin"}}


# ----------------------------------------------------------------------------
# The plan: clocks, PLL outputs and crossing rows
# ----------------------------------------------------------------------------

def plan_tables(path):
    import docutils.core
    import docutils.nodes

    with open(path) as handle:
        text = handle.read()
    tree = docutils.core.publish_doctree(text, settings_overrides={"report_level": 5, "halt_level": 5})

    def section(title):
        for node in tree.traverse(docutils.nodes.section):
            if node.children and node.children[0].astext().strip().endswith(title):
                return node
        raise ValueError(f"the plan has no section {title!r}")

    def rows(node):
        tables = list(node.traverse(docutils.nodes.table))
        if not tables:
            raise ValueError("section without a table")
        body = list(tables[0].traverse(docutils.nodes.tbody))[0]
        return [[" ".join(entry.astext().split()) for entry in row.children]
                for row in body.children]

    periods = {}
    for row in rows(section("Clocks")):
        period = float(row[2].split()[0])
        if row[0] == "clk_rx n":
            periods.update({f"clk_rx{port}": period for port in range(4)})
        else:
            periods[row[0]] = period
    pll = {row[0]: row[5] for row in rows(section("PLL"))}
    crossings = collections.OrderedDict((row[0], row) for row in rows(section("Clock crossings")))
    return periods, pll, crossings


def structure_of(text):
    text = text.lower()
    if "gray" in text:
        return "fifo"
    if "handshake" in text:
        return "handshake"
    if "asynchronous" in text:
        return "asynchronous"
    if "synchronizer" in text:
        return "synchronizer"
    return None


def bound_of(text):
    match = re.match(r"(\d+(?:\.\d+)?) ns", text)
    return float(match.group(1)) if match else None


def check_plan(crossings, lines):
    problems = []
    for title in ROWS:
        if title not in crossings:
            problems.append(f"row {title!r} of the script is not in the plan")
    for title, row in crossings.items():
        if title not in ROWS:
            problems.append(f"row {title!r} of the plan is not in the script")
            continue
        kind = "pin" if row[1].startswith("pin") else structure_of(row[3])
        if kind is None:
            problems.append(f"row {title!r}: unknown structure {row[3]!r}")
            continue
        for role, _, _ in ROWS[title]:
            if role not in ALLOWED[kind]:
                problems.append(f"row {title!r}: role {role} does not fit the structure {row[3]!r}")
        bounded = any(role in ("pointer", "held") for role, _, _ in ROWS[title])
        if bounded and bound_of(row[4]) is None:
            problems.append(f"row {title!r}: no bound in ns ({row[4]!r})")
    for problem in problems:
        lines.append(f"plan: {problem}")
    return not problems


def bound_for(row, role, source, destination, periods, lines):
    """The row's bound, checked against the rule of its structure."""
    stated = bound_of(row[4])
    if role == "pointer":
        rule = min(periods[source], periods[destination])
    elif role == "held":
        rule = periods[destination]
    else:
        return None
    if stated is None or abs(stated - rule) > 0.01:
        lines.append(f"plan: row {row[0]!r} states {row[4]!r}, the rule gives {rule:.2f} ns "
                     f"for {source} to {destination}")
        return None
    return stated


def row_clocks(text, periods):
    """Clocks of a row's "From, to" column, None for a side it names no clock on."""
    if ", " not in text:
        return None, None
    sides = text.rsplit(", ", 1)

    def clocks(side):
        found = set()
        for name in re.findall(r"clk_rx n|clk_\w+", side):
            found |= {clock for clock in periods if clock.startswith("clk_rx")} if name == "clk_rx n" else {name}
        return found or None

    return clocks(sides[0]), clocks(sides[1])


class Rows:
    def __init__(self):
        self.entries = [(title, role, re.compile(source), re.compile(destination))
                        for title, entries in ROWS.items() for role, source, destination in entries]

    def match(self, source_names, destination_names, roles):
        found = []
        for title, role, source, destination in self.entries:
            if role not in roles:
                continue
            if source_names is not None and not any(source.search(name) for name in source_names):
                continue
            if any(destination.search(name) for name in destination_names):
                found.append((title, role))
        return found


def stem(name):
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$|(_DP16KD|_TRELLIS_DPR16X4)\w*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

GENERATED = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|DP16KD)_")
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "DELAYG", "$scopeinfo"}
FLOP_DATA = {"DI", "M", "CE", "LSR"}


class Netlist:
    def __init__(self, path, pll_clocks):
        with open(path) as handle:
            design = json.load(handle)
        modules = design["modules"]
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise ValueError(f"netlist has {len(tops)} top modules")
        self.top = modules[tops[0]]
        self.cells = self.top["cells"]
        self.unknown_types = collections.Counter()

        self.names = collections.defaultdict(list)
        for name, net in self.top["netnames"].items():
            if name.startswith("$"):
                continue
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = f"{name}[{index + offset}]" if len(net["bits"]) > 1 else name
                    self.names[bit].append(label)

        self.driver = {}
        self.pins = {}
        for name, port in self.top["ports"].items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.pins[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port if len(bits) == 1 else f"{port}{index}")
        self.pll_clocks = pll_clocks

    def bit(self, cell, port):
        connection = self.cells[cell]["connections"].get(port, [])
        return connection[0] if connection and isinstance(connection[0], int) else None

    def clock_of(self, bit):
        seen = 0
        while bit is not None and seen < 8:
            seen += 1
            if bit in self.pins:
                pin = self.pins[bit]
                match = re.fullmatch(r"eth(\d)_rxc", pin)
                if match:
                    return f"clk_rx{match.group(1)}"
                return {"usb_clkout": "clk_usb"}.get(pin, f"pin {pin}")
            if bit not in self.driver:
                return None
            cell, port = self.driver[bit]
            kind = self.cells[cell]["type"]
            if kind == "EHXPLLL":
                return self.pll_clocks.get(port)
            if kind in ("DCCA", "DCSC", "ECLKSYNCB", "DELAYG"):
                bit = self.bit(cell, {"DCCA": "CLKI", "DELAYG": "A"}.get(kind, "CLKI"))
                continue
            return f"{kind} {cell}"
        return None

    def names_of(self, cell, port):
        kind = self.cells[cell]["type"]
        if kind == "TRELLIS_FF":
            bit = self.bit(cell, "Q")
            names = list(self.names.get(bit, []))
            plain = [name for name in names if not GENERATED.search(name)]
            prefix = [name for name in plain if cell.startswith(re.sub(r"\[\d+\]$", "", name) + "_")]
            rest = [name for name in names if name not in prefix]
            names = prefix + sorted(rest, key=lambda name: (bool(GENERATED.search(name)), len(name))) + [cell]
        else:
            names = [cell]
        sources = self.cells[cell].get("attributes", {}).get("src", "").split("|")
        source = next((text for text in sources if not text.startswith("/")), "")
        if source:
            names.append("src " + re.sub(r"\.\d+(-[\d.]+)?$", "", source))
        return names

    def display(self, cell, port):
        names = self.names_of(cell, port)
        if self.cells[cell]["type"] != "TRELLIS_FF":
            return f"{cell}.{port}" if port not in ("write", "read") else f"{cell} ({port} port)"
        if GENERATED.search(names[0]):
            # Synthesis names such a flop after a net nearby, so only the top
            # instance of its name is kept.
            path = cell.split(".")[0] if "." in cell else ""
            where = names[-1][4:] if names[-1].startswith("src ") else "a flop without a source name"
            return f"{path}.<{where}>" if path else f"<{where}>"
        return names[0]

    # ------------------------------------------------------------------------
    # Clocked pins and sources
    # ------------------------------------------------------------------------

    def classify(self):
        """Clock of every clocked input and every clocked output pin."""
        self.clocked_inputs = []      # (cell, port, bit, clock)
        self.sources = {}             # bit -> (cell, port, clock)
        self.through = collections.defaultdict(list)   # input bit -> output bits
        self.back = collections.defaultdict(list)      # output bit -> input bits
        self.inside = []              # block RAMs written on one clock and read on another
        unclocked = []
        for name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            directions = cell.get("port_directions", {})

            def bits(port):
                return [bit for bit in connections.get(port, []) if isinstance(bit, int)]

            def clocked(ports, clock):
                for port in ports:
                    for index, bit in enumerate(bits(port)):
                        label = port if len(connections[port]) == 1 else f"{port}{index}"
                        self.clocked_inputs.append((name, label, bit, clock))

            def clock_at(port):
                clock = self.clock_of(self.bit(name, port))
                if clock is None or " " in clock:
                    unclocked.append((name, clock))
                return clock

            def launched(ports, clock):
                for port in ports:
                    for index, bit in enumerate(bits(port)):
                        label = port if len(connections[port]) == 1 else f"{port}{index}"
                        self.sources[bit] = (name, label, clock)

            if kind in COMBINATIONAL:
                outputs = [bit for port, way in directions.items() if way == "output" for bit in bits(port)]
                inputs = [bit for port, way in directions.items() if way == "input" for bit in bits(port)]
                for bit in inputs:
                    self.through[bit].extend(outputs)
                for bit in outputs:
                    self.back[bit].extend(inputs)
                continue
            if kind == "TRELLIS_FF":
                clock = clock_at("CLK")
                clocked([port for port in FLOP_DATA if port in connections], clock)
                launched(["Q"], clock)
            elif kind == "DP16KD":
                # In 36-bit mode port A writes through DIA and DIB and port B
                # reads through DOA and DOB.
                wide = int(str(cell.get("parameters", {}).get("DATA_WIDTH_A", "0")), 2) == 36
                clocks = {}
                for side in "AB":
                    if wide:
                        inputs = rf"DI[AB]\d+|AD{side}\d+|CS{side}\d|(CE|OCE|WE|RST){side}" if side == "A" \
                            else rf"AD{side}\d+|CS{side}\d|(CE|OCE|WE|RST){side}"
                        outputs = r"DO[AB]\d+" if side == "B" else r"$^"
                    else:
                        inputs = rf"(DI|AD){side}\d+|CS{side}\d|(CE|OCE|WE|RST){side}"
                        outputs = rf"DO{side}\d+"
                    ports = [port for port in connections if re.fullmatch(inputs, port)]
                    if not any(bits(port) for port in ports):
                        continue
                    clock = clock_at("CLK" + side)
                    clocks[side] = clock
                    clocked(ports, clock)
                    launched([port for port in connections if re.fullmatch(outputs, port)], clock)
                if len(clocks) == 2 and clocks["A"] != clocks["B"]:
                    self.inside.append((name, clocks["A"], clocks["B"]))
            elif kind == "TRELLIS_DPR16X4":
                clock = clock_at("WCK")
                clocked(["DI", "WAD", "WRE"], clock)
                launched(["DO"], clock)
                for bit in bits("RAD"):
                    self.through[bit].extend(bits("DO"))
                for bit in bits("DO"):
                    self.back[bit].extend(bits("RAD"))
            elif kind == "IDDRX1F":
                clock = clock_at("SCLK")
                clocked(["RST"], clock)
                launched(["Q0", "Q1"], clock)
            elif kind == "ODDRX1F":
                clock = clock_at("SCLK")
                clocked(["D0", "D1", "RST"], clock)
            elif kind in ("EHXPLLL", "TRELLIS_IO", "$_TBUF_"):
                continue
            else:
                self.unknown_types[kind] += 1
        return unclocked

    def reaching_clocks(self):
        """Clocks whose flops reach each net through combinational cells."""
        reach = collections.defaultdict(set)
        work = collections.deque()
        for bit, (_, _, clock) in self.sources.items():
            reach[bit].add(clock)
            work.append(bit)
        while work:
            bit = work.popleft()
            for out in self.through.get(bit, ()):
                if not reach[bit] <= reach[out]:
                    reach[out] |= reach[bit]
                    work.append(out)
        self.reach = reach

    def sources_of(self, bit, clock, memo):
        """Source pins of one clock that reach a net."""
        key = (bit, clock)
        if key in memo:
            return memo[key]
        memo[key] = frozenset()
        found = set()
        if bit in self.sources and self.sources[bit][2] == clock:
            found.add(bit)
        for inner in self.back.get(bit, ()):
            if clock in self.reach.get(inner, ()):
                found |= self.sources_of(inner, clock, memo)
        memo[key] = frozenset(found)
        return memo[key]


# ----------------------------------------------------------------------------
# Netlist check
# ----------------------------------------------------------------------------

def asynchronous_reset(netlist, cell, port):
    info = netlist.cells[cell]
    return info["type"] == "TRELLIS_FF" and port == "LSR" and info.get("parameters", {}).get("SRMODE") == "ASYNC"


def analyse(path, pll, periods, crossings, results, lines):
    """Every crossing of the netlist, each with its row, role and verdict."""
    netlist = Netlist(path, pll)
    unclocked = netlist.classify()
    for kind, count in sorted(netlist.unknown_types.items()):
        lines.append(f"clocks: cell type {kind} ({count} cells) is not known to the report")
    for cell, clock in unclocked[:20]:
        lines.append(f"clocks: {cell} has no clock of the plan ({clock or 'undriven clock pin'})")
    if len(unclocked) > 20:
        lines.append(f"clocks: {len(unclocked) - 20} more cells without a clock of the plan")
    netlist.reaching_clocks()
    unknown_clocks = {clock for _, _, _, clock in netlist.clocked_inputs if clock not in periods}
    unknown_clocks |= {clock for _, _, clock in netlist.sources.values() if clock not in periods}
    for clock in sorted(unknown_clocks, key=str):
        lines.append(f"clocks: {clock} is not a clock of the plan")
    results["clocks"] = not unclocked and not netlist.unknown_types and not unknown_clocks

    # Paths from a cell of one clock to a cell of another
    rows = Rows()
    memo = {}
    paths = []
    for cell, port, bit, clock in netlist.clocked_inputs:
        for other in sorted(netlist.reach.get(bit, set()) - {clock}, key=str):
            for source in netlist.sources_of(bit, other, memo):
                source_cell, source_port, _ = netlist.sources[source]
                paths.append((source_cell, source_port, other, cell, port, clock, source == bit))
    for cell, write_clock, read_clock in netlist.inside:
        paths.append((cell, "write", write_clock, cell, "read", read_clock, False))

    records = []
    for source_cell, source_port, source_clock, cell, port, clock, direct in paths:
        reset_pin = asynchronous_reset(netlist, cell, port)
        roles = {"stopped"} if reset_pin else {"pointer", "storage", "held", "level"}
        matches = rows.match(netlist.names_of(source_cell, source_port), netlist.names_of(cell, port), roles)
        titles = sorted({title for title, _ in matches})
        if not matches:
            title, role, verdict = "no row", "-", "FAIL unmatched"
        elif len(titles) > 1:
            title, role, verdict = "no row", "-", "FAIL matches " + " and ".join(titles)
        else:
            (title, role), verdict = matches[0], "ok"
            # A FIFO or handshake also crosses back, so either direction fits.
            first, second = row_clocks(crossings[title][1], periods)
            forward = (not first or source_clock in first) and (not second or clock in second)
            backward = (not second or source_clock in second) and (not first or clock in first)
            if not (forward or backward):
                verdict = f"FAIL matches {title} but runs from {source_clock} to {clock}"
            elif role in ("level", "pointer"):
                flop = netlist.cells[cell]["type"] == "TRELLIS_FF" and port in ("DI", "M")
                if not (direct and flop and netlist.cells[source_cell]["type"] == "TRELLIS_FF"):
                    verdict = "FAIL logic before the synchronizer"
        records.append({"title": title, "role": role, "from": source_clock, "to": clock,
                        "source": netlist.display(source_cell, source_port), "cell": cell, "port": port,
                        "flop": netlist.cells[cell]["type"] == "TRELLIS_FF",
                        "destination": netlist.display(cell, port), "verdict": verdict})

    return records


def buses_of(records):
    buses = collections.OrderedDict()
    for record in records:
        label = f" ({record['port']})" if record["flop"] and record["port"] not in ("DI", "M") else ""
        key = (record["title"], record["role"], record["from"], record["to"], stem(record["destination"]) + label)
        buses.setdefault(key, []).append(record)
    return buses


def sources_text(records):
    sources = sorted({stem(record["source"]) for record in records})
    return ", ".join(sources[:6]) + (f" and {len(sources) - 6} more" if len(sources) > 6 else "")


def verdict_of(records):
    verdicts = sorted({record["verdict"] for record in records} - {"ok"})
    return "; ".join(verdicts) if verdicts else "ok"


def netlist_check(path, periods, pll, crossings, results, lines):
    records = analyse(path, pll, periods, crossings, results, lines)
    buses = buses_of(records)
    lines.append(f"{'row':40s} {'role':8s} {'from':9s} {'to':9s} {'bits':>4s}  {'verdict':8s} destination <- sources")
    for (title, role, source, sink, name), members in buses.items():
        bits = len({(record["cell"], record["port"]) for record in members})
        lines.append(f"{title[:40]:40s} {role:8s} {source:9s} {sink:9s} {bits:4d}  {verdict_of(members):8s} "
                     f"{name} <- {sources_text(members)}")
    seen = {record["title"] for record in records}
    for title, entries in ROWS.items():
        if title not in seen:
            pin = all(role == "pin" for role, _, _ in entries)
            lines.append(f"not seen: {title} ({'package pin, not a crossing between clocks' if pin else 'no path matches it'})")
    judge(records, results, lines)


def judge(records, results, lines):
    unmatched = sum(1 for record in records if record["verdict"].startswith(("FAIL unmatched", "FAIL matches",
                                                                              "FAIL not cleared")))
    logic = sum(1 for record in records if record["verdict"] == "FAIL logic before the synchronizer")
    lines.append(f"crossings: {len(buses_of(records))} buses, {len(records)} paths, {unmatched} unmatched, "
                 f"{logic} with logic before the synchronizer")
    results["matched"] = unmatched == 0
    results["direct"] = logic == 0


# ----------------------------------------------------------------------------
# Routed check
# ----------------------------------------------------------------------------

def routed_check(path, netlist_path, periods, pll, crossings, results, lines):
    with open(path) as handle:
        report = json.load(handle)
    nets = report.get("detailed_net_timings")
    results["timings"] = bool(nets)
    if not nets:
        lines.append("timings: the report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
        results["matched"] = False
        results["bounds"] = False
        return

    # nextpnr gives each endpoint the arrival time from its launching clock
    # edge, but names only the first launching clock of each net.  Every
    # arrival at a crossing endpoint is therefore taken, which can only make
    # the figure larger.
    arrivals = collections.defaultdict(list)
    for net in nets:
        for endpoint in net.get("endpoints", []):
            delay = endpoint.get("delay")
            if isinstance(delay, list):
                delay = max(delay) if delay else None
            arrivals[endpoint.get("cell")].append((endpoint.get("port"), delay))

    lines.append(f"netlist: {netlist_path}")
    records = analyse(netlist_path, pll, periods, crossings, results, lines)

    failures = 0
    lines.append(f"{'row':40s} {'role':8s} {'from':9s} {'to':9s} {'bits':>4s} {'max ns':>7s} {'skew ns':>7s} "
                 f"{'bound ns':>8s}  verdict  bus")
    for (title, role, source, sink, name), members in buses_of(records).items():
        destinations = sorted({(record["cell"], record["port"]) for record in members})
        delays, missing = [], 0
        for cell, port in destinations:
            found = [delay for pin, delay in arrivals.get(cell, []) if pin == port]
            found = found or [delay for _, delay in arrivals.get(cell, [])]
            if not found or any(not isinstance(delay, (int, float)) for delay in found):
                missing += 1
            else:
                delays.append(max(found))
        verdict, bound = verdict_of(members), None
        if role in ("pointer", "held"):
            bound = bound_for(crossings[title], role, source, sink, periods, lines)
            if missing:
                verdict = f"FAIL no routed delay for {missing} of {len(destinations)}"
            elif bound is None:
                verdict = "FAIL no bound"
            elif max(delays) >= bound or (role == "pointer" and max(delays) - min(delays) >= bound):
                verdict = "FAIL over bound"
            if verdict != "ok":
                failures += 1
        worst = f"{max(delays):7.3f}" if delays else "      -"
        skew = f"{max(delays) - min(delays):7.3f}" if delays else "      -"
        shown = f"{bound:8.3f}" if bound else "       -"
        lines.append(f"{title[:40]:40s} {role:8s} {source:9s} {sink:9s} {len(destinations):4d} {worst} {skew} "
                     f"{shown}  {verdict}  {name}")
    judge(records, results, lines)
    lines.append(f"crossings: {failures} bounded buses over their bound or without a routed delay")
    results["bounds"] = failures == 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv):
    # Carry chains and deep logic cones are walked recursively.
    sys.setrecursionlimit(20000)
    args = list(argv)
    options = {}
    for option in ("--netlist", "--plan", "--out"):
        if option in args:
            index = args.index(option)
            if index + 1 >= len(args):
                sys.exit(__doc__)
            options[option] = args[index + 1]
            del args[index:index + 2]
    if len(args) > 1 or (not args and "--netlist" not in options) or any(arg.startswith("--") for arg in args):
        sys.exit(__doc__)

    lines, results = [], collections.OrderedDict()
    try:
        periods, pll, crossings = plan_tables(options.get("--plan", PLAN))
        results["plan"] = check_plan(crossings, lines)
        if args:
            routed_check(args[0], options.get("--netlist", ROUTED_NETLIST), periods, pll, crossings, results, lines)
        else:
            netlist_check(options["--netlist"], periods, pll, crossings, results, lines)
    except (OSError, ValueError, KeyError, IndexError, ImportError) as error:
        lines.append(f"crossings: cannot run: {type(error).__name__}: {error}")
        results["run"] = False

    for name, passed in results.items():
        lines.append(f"{'PASS' if passed else 'FAIL'} {name}")
    passed = sum(1 for value in results.values() if value)
    lines.append(f"{passed} passed, {len(results) - passed} failed")
    text = "\n".join(lines)
    print(text)
    if "--out" in options:
        with open(options["--out"], "w") as handle:
            handle.write(text + "\n")
    return 0 if all(results.values()) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
