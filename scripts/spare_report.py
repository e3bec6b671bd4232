#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import time

import numpy

CLOCK_PORTS = ("clk_core", "clk_ctl", "clk_hrx", "clk_htx", "clk_nand")
SCAN_PORT = re.compile(r"^(scan_in|scan_out)\[\d+\]$|^scan_en$")
CHAIN_COUNT = 16
CLUSTER_RADIUS_UM = 12.0
DBU_PER_UM = 1000.0
LISTED_PER_RULE = 20

REGISTER = re.compile(r"^(SDF[HL]|DFF|DLL|DHL)")
SCOPE_REGISTERS = {"all": REGISTER, "reset": re.compile(r"^DFFASR")}
SCAN_FLOP = re.compile(r"^SDF[HL]")
LATCH = re.compile(r"^D[HL]L")
REPEATER = re.compile(r"^(BUF|INV|CKINVDC|HB)")
CLOCK_GATE = re.compile(r"^ICG")
TIE_KINDS = {"tiehi": "hi", "tielo": "lo"}
SPARE_NAME = re.compile(r"^spare_(c\d+)_([a-z][a-z0-9]*)_(0|[1-9]\d*)$")
TIE_NET_NAME = re.compile(r"^spare_(c\d+)_(hi|lo)$")
PLACED = ("PLACED", "FIXED", "COVER")
ROTATED = ("E", "W", "FE", "FW")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")


class CannotRun(Exception):
    pass


class Macro:
    __slots__ = ("width", "height", "cell_class", "pins")

    def __init__(self):
        self.width = None
        self.height = None
        self.cell_class = ""
        self.pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("OUTPUT", "INOUT")]


# LIBRARY
def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            lef = open(path)
        except OSError as error:
            raise CannotRun(f"cannot read LEF {path}: {error.strerror}")
        with lef:
            macro = None
            name = None
            pin = None
            power = False
            definitions = False
            for line in lef:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "PROPERTYDEFINITIONS" or definitions:
                    definitions = words != ["END", "PROPERTYDEFINITIONS"]
                elif keyword == "MACRO":
                    name = words[1]
                    macro = Macro()
                    macros[name] = macro
                    pin = None
                elif macro is None:
                    continue
                elif keyword == "END" and pin is None and words[1:2] == [name]:
                    macro = None
                elif keyword == "PIN" and pin is None:
                    pin = words[1]
                    power = False
                    macro.pins[pin] = None
                elif keyword == "END" and pin is not None and words[1:2] == [pin]:
                    if power:
                        del macro.pins[pin]
                    pin = None
                elif keyword == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1]
                elif keyword == "USE" and pin is not None:
                    power = words[1] in ("POWER", "GROUND")
                elif keyword == "CLASS" and pin is None:
                    macro.cell_class = " ".join(words[1:]).rstrip(" ;")
                elif keyword == "SIZE" and pin is None:
                    macro.width = float(words[1])
                    macro.height = float(words[3])
    for name, macro in macros.items():
        if macro.width is None or None in macro.pins.values():
            raise CannotRun(f"LEF macro {name} lacks a size or a pin direction")
    if not macros:
        raise CannotRun("no macro in the LEF files")
    return macros


# TABLES
def read_table(path, columns, optional=(), remarks=False):
    rows = []
    try:
        table = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    with table:
        for number, line in enumerate(table, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) < len(columns) or (len(words) > len(columns) + len(optional) and not remarks):
                raise CannotRun(f"{path}: line {number} cannot be parsed: {line.strip()}")
            words = words[:len(columns) + len(optional)]
            words += [default for _, default in optional[len(words) - len(columns):]]
            try:
                rows.append(tuple(kind(word) for kind, word in zip(columns + tuple(str for _ in optional), words)))
            except ValueError:
                raise CannotRun(f"{path}: line {number} cannot be parsed: {line.strip()}")
    if not rows:
        raise CannotRun(f"{path}: no entries")
    return rows


def read_mix(path, macros):
    mix = {}
    for kind, master, count, scope in read_table(path, (str, str, int), optional=(("scope", "all"),)):
        if kind in mix or count < 1 or not re.fullmatch(r"[a-z][a-z0-9]*", kind):
            raise CannotRun(f"{path}: kind {kind} is repeated, badly named or has no cells")
        if master not in macros:
            raise CannotRun(f"{path}: master {master} of kind {kind} is in no LEF")
        if scope not in SCOPE_REGISTERS:
            raise CannotRun(f"{path}: kind {kind} has scope {scope}, which names no register group")
        mix[kind] = (master, count, scope)
    for kind, state in TIE_KINDS.items():
        if kind not in mix:
            raise CannotRun(f"{path}: no {kind} kind")
        master = mix[kind][0]
        if mix[kind][1:] != (1, "all") or macros[master].inputs() or len(macros[master].outputs()) != 1:
            raise CannotRun(f"{path}: kind {kind} must be one tie cell with one output")
    return mix


# The flags of a cluster ("-" for none, else separated by commas) name the
# scopes of the mix that it holds besides "all". Words after them only say
# where the cluster is.
def read_clusters(path):
    clusters = {}
    scopes = {}
    for name, x, y, flags in read_table(path, (str, float, float), optional=(("flags", "-"),), remarks=True):
        if name in clusters or not re.fullmatch(r"c\d+", name):
            raise CannotRun(f"{path}: cluster {name} is repeated or badly named")
        clusters[name] = (x, y)
        scopes[name] = {"all"} | (set(flags.split(",")) - {"-"})
    return clusters, scopes


# One line per spare that a change has used: its instance, its kind, and the
# inputs that the change left on a tie net of the spare's own cluster as
# pin:state pairs (hi or lo), or "-" where every input is connected.
def read_used(path):
    used = {}
    try:
        table = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    with table:
        for number, line in enumerate(table, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            pairs = [] if words[2:] == ["-"] else [re.fullmatch(r"([^:]+):(hi|lo)", word) for word in words[2:]]
            if len(words) < 3 or not all(pairs) or words[0] in used:
                raise CannotRun(f"{path}: line {number} cannot be parsed or repeats a spare: {line.strip()}")
            tied = {pair.group(1): pair.group(2) for pair in pairs}
            if len(tied) != len(pairs):
                raise CannotRun(f"{path}: line {number} names a pin twice: {line.strip()}")
            used[words[0]] = (words[1], tied)
    if not used:
        raise CannotRun(f"{path}: no entries")
    return used


def expected_count(mix, scopes, cluster, kind):
    master, count, scope = mix[kind]
    return count if scope in scopes[cluster] else 0


# LAYOUT
# Only the connection list of a net is kept. It runs from the net name to the
# first keyword ('+') or the end of the statement, over as many lines as it
# takes, and the routing after it is skipped line by line.
class Layout:
    def __init__(self):
        self.design = None
        self.components = {}
        self.component_count = 0
        self.nets = {}
        self.clock_marked = set()
        self.pin_net = {}


def read_def(path, macros):
    layout = Layout()
    physical = {name for name, macro in macros.items() if macro.cell_class.startswith(PHYSICAL_CLASSES)}
    declared = {}
    section = None
    statement = None
    routing = False
    net_name = None
    try:
        source = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read DEF {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            if section is None:
                if line.startswith("COMPONENTS ") or line.startswith("NETS "):
                    words = line.split()
                    section = words[0]
                    try:
                        declared[section] = int(words[1])
                    except (IndexError, ValueError):
                        raise CannotRun(f"{path}: line {number} cannot be parsed: {line.strip()}")
                elif line.startswith("DESIGN "):
                    layout.design = line.split()[1]
                continue

            # COMPONENTS
            if section == "COMPONENTS":
                if statement is None:
                    if line.startswith("END COMPONENTS"):
                        section = None
                        continue
                    statement = line
                else:
                    statement += line
                if not statement.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = None
                if len(words) < 4 or words[0] != "-":
                    raise CannotRun(f"{path}: component statement ending at line {number} cannot be parsed")
                layout.component_count += 1
                master = words[2]
                if master in physical:
                    continue
                place = None
                for keyword in PLACED:
                    if keyword in words:
                        index = words.index(keyword)
                        try:
                            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], keyword)
                        except (IndexError, ValueError):
                            raise CannotRun(f"{path}: placement of {words[1]} at line {number} cannot be parsed")
                        break
                layout.components[words[1]] = (master,) + (place or (None, None, None, "UNPLACED"))
                continue

            # NETS
            if routing:
                if "USE" in line and re.search(r"\+\s*USE\s+CLOCK\b", line):
                    layout.clock_marked.add(net_name)
                if line.rstrip().endswith(";"):
                    routing = False
                continue
            if statement is None:
                if line.startswith("END NETS"):
                    section = "DONE"
                    break
                statement = line
            else:
                statement += line
            words = statement.split()
            end = None
            for index, word in enumerate(words):
                if word == "+" or word == ";":
                    end = index
                    break
            if end is None:
                continue
            if len(words) < 2 or words[0] != "-":
                raise CannotRun(f"{path}: net statement ending at line {number} cannot be parsed")
            net_name = words[1]
            if net_name in layout.nets:
                raise CannotRun(f"{path}: net {net_name} is given twice")
            connections = words[2:end]
            if len(connections) % 4:
                raise CannotRun(f"{path}: connections of net {net_name} cannot be parsed")
            pins = []
            for index in range(0, len(connections), 4):
                opening, instance, pin, closing = connections[index:index + 4]
                if opening != "(" or closing != ")":
                    raise CannotRun(f"{path}: connections of net {net_name} cannot be parsed")
                pins.append((instance, pin))
                if instance != "PIN":
                    if (instance, pin) in layout.pin_net:
                        raise CannotRun(f"{path}: pin {instance} {pin} is on two nets")
                    layout.pin_net[(instance, pin)] = net_name
            layout.nets[net_name] = pins
            if re.search(r"\+\s*USE\s+CLOCK\b", statement):
                layout.clock_marked.add(net_name)
            routing = not statement.rstrip().endswith(";")
            statement = None

    if section != "DONE":
        raise CannotRun(f"{path}: the COMPONENTS or NETS section is missing or not closed")
    if declared["COMPONENTS"] != layout.component_count:
        raise CannotRun(f"{path}: COMPONENTS declares {declared['COMPONENTS']}, {layout.component_count} read")
    if declared["NETS"] != len(layout.nets):
        raise CannotRun(f"{path}: NETS declares {declared['NETS']}, {len(layout.nets)} read")
    missing = sorted({master for master, *_ in layout.components.values() if master not in macros})
    if missing:
        raise CannotRun(f"{path}: masters in no LEF: {', '.join(missing[:10])}")
    return layout


def centre(layout, macros, name):
    master, x, y, orient, status = layout.components[name]
    if status == "UNPLACED":
        return None
    macro = macros[master]
    width, height = macro.width, macro.height
    if orient in ROTATED:
        width, height = height, width
    return (x / DBU_PER_UM + width / 2, y / DBU_PER_UM + height / 2)


def port_net(layout, port, ports):
    net = ports.get(port)
    if net is None:
        raise CannotRun(f"port {port} is on no net")
    return net


# CLOCK NETS
def clock_nets(layout, macros, ports):
    found = set()
    pending = [port_net(layout, port, ports) for port in CLOCK_PORTS] + list(layout.clock_marked)
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for instance, pin in layout.nets[net]:
            if instance == "PIN":
                continue
            master = layout.components[instance][0]
            if REPEATER.match(master) or (CLOCK_GATE.match(master) and pin == "CLK"):
                for output in macros[master].outputs():
                    driven = layout.pin_net.get((instance, output))
                    if driven and driven not in found:
                        pending.append(driven)
    return found


# SCAN NETS AND CHAINS
def scan_nets(layout, macros, ports, spares):
    found = set()
    pending = []
    for port, net in ports.items():
        if SCAN_PORT.match(port):
            pending.append((net, not port.startswith("scan_out")))
    while pending:
        net, forward = pending.pop()
        if net in found:
            continue
        found.add(net)
        for instance, pin in layout.nets[net]:
            if instance == "PIN" or instance in spares:
                continue
            master = layout.components[instance][0]
            if not REPEATER.match(master):
                continue
            macro = macros[master]
            if forward and macro.pins[pin] == "INPUT":
                pending += [(layout.pin_net[(instance, output)], True)
                            for output in macro.outputs() if (instance, output) in layout.pin_net]
            elif not forward and macro.pins[pin] != "INPUT":
                pending += [(layout.pin_net[(instance, source)], False)
                            for source in macro.inputs() if (instance, source) in layout.pin_net]
    for (instance, pin), net in layout.pin_net.items():
        if pin in ("SI", "SE") and instance not in spares:
            master = layout.components[instance][0]
            if SCAN_FLOP.match(master) or CLOCK_GATE.match(master):
                found.add(net)
    return found


def next_stages(layout, macros, net, spares):
    stages = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in layout.nets[current]:
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    stages.append(("PIN", pin))
                continue
            master = layout.components[instance][0]
            if instance in spares and macros[master].pins.get(pin) == "INPUT":
                stages.append((instance, master))
            elif (SCAN_FLOP.match(master) and pin == "SI") or (LATCH.match(master) and pin == "D"):
                stages.append((instance, master))
            elif REPEATER.match(master) and pin == "A":
                driven = layout.pin_net.get((instance, "Y"))
                if driven:
                    pending.append(driven)
    return stages


# A flop output also feeds functional logic, where the trace stops: only scan
# inputs, latch inputs and repeaters are followed.
def trace_chain(layout, macros, index, ports, spares, chain_nets):
    net = port_net(layout, f"scan_in[{index}]", ports)
    visited = set()
    while True:
        chain_nets.add(net)
        stages = next_stages(layout, macros, net, spares)
        caught = [name for name, _ in stages if name in spares]
        if caught:
            return None, f"scan chain {index} passes spare {caught[0]} after {len(visited)} cells"
        if len(stages) != 1:
            kind = "dead end" if not stages else "fork"
            return None, f"scan chain {index} cannot be traced: {kind} after {len(visited)} cells at net {net}"
        name, master = stages[0]
        if name == "PIN":
            if master != f"scan_out[{index}]":
                return None, f"scan chain {index} ends at {master}"
            return len(visited), None
        if name in visited:
            return None, f"scan chain {index} loops at {name}"
        visited.add(name)
        net = layout.pin_net.get((name, "QN")) or layout.pin_net.get((name, "Q"))
        if net is None:
            return None, f"scan chain {index} cannot be traced: {name} has no output net"


# USED SPARES
# A used spare drives at least one load that is no other spare, alone on its
# net, and takes every input from the logic except those that the table
# leaves on a tie net of its own cluster.
def check_used(layout, macros, name, cluster, kind, tied, free, failures):
    macro = macros[layout.components[name][0]]
    outputs = []
    for pin, direction in macro.pins.items():
        net = layout.pin_net.get((name, pin))
        if direction == "INPUT":
            if pin in tied:
                tie_net = f"spare_{cluster}_{tied[pin]}"
                if net != tie_net:
                    failures.append(f"used spare {name} {pin} is on {net or 'no net'}, the table leaves it on {tie_net}")
            elif net is None:
                failures.append(f"used spare {name} input {pin} is on no net")
            elif TIE_NET_NAME.match(net):
                failures.append(f"used spare {name} input {pin} is still on tie net {net}")
            continue
        if net is None:
            failures.append(f"used spare {name} output {pin} drives nothing")
            outputs.append((pin, "-", 0))
            continue
        if TIE_NET_NAME.match(net):
            failures.append(f"used spare {name} output {pin} is on tie net {net}")
        loads = 0
        for instance, other_pin in layout.nets[net]:
            if instance == name:
                continue
            if instance == "PIN":
                loads += 1
                continue
            component = layout.components.get(instance)
            direction = macros[component[0]].pins.get(other_pin) if component else None
            if direction != "INPUT":
                failures.append(f"used spare {name} output {pin} shares net {net} with the output {instance} {other_pin}")
            elif instance not in free:
                loads += 1
        if not loads:
            failures.append(f"used spare {name} output {pin} drives no load on net {net}")
        outputs.append((pin, net, loads))
    inputs = " ".join(f"{pin}:{state}" for pin, state in sorted(tied.items())) or "-"
    return (name, kind, ", ".join(f"{pin} {net}" for pin, net, _ in outputs),
            sum(loads for _, _, loads in outputs), inputs)


# CHECK
def check(args):
    started = time.time()
    macros = read_lef(args.lef)
    mix = read_mix(args.mix, macros)
    clusters, scopes = read_clusters(args.clusters)
    listed = read_used(args.used) if args.used else {}
    layout = read_def(args.def_path, macros)
    parsed = time.time() - started
    failures = collections.defaultdict(list)

    ports = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                ports[pin] = net

    # NAMES AND MIX
    spares = {}
    for name, (master, *_) in layout.components.items():
        if not name.startswith("spare"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            failures["names"].append(f"{name} ({master}) is off the spare name pattern")
            continue
        cluster, kind, number = match.group(1), match.group(2), int(match.group(3))
        if cluster not in clusters:
            failures["names"].append(f"{name} names cluster {cluster}, which is not in the cluster table")
        elif kind not in mix:
            failures["names"].append(f"{name} names kind {kind}, which is not in the mix")
        else:
            spares[name] = (cluster, kind)
            if number >= expected_count(mix, scopes, cluster, kind):
                failures["mix"].append(f"cluster {cluster} has an extra {kind} spare {name}")
            elif master != mix[kind][0]:
                failures["mix"].append(f"{name} is {master}, the mix gives {mix[kind][0]}")
    if not any(name.startswith("spare") for name in layout.components):
        raise CannotRun("no spare cell in the layout")
    for cluster in clusters:
        planned = [f"spare_{cluster}_{kind}_{number}" for kind in mix
                   for number in range(expected_count(mix, scopes, cluster, kind))]
        lacking = [name for name in planned if name not in spares]
        if lacking:
            failures["mix"].append(f"cluster {cluster} lacks {len(lacking)} of its {len(planned)} "
                                   f"spares: {', '.join(lacking[:6])}{' ...' if len(lacking) > 6 else ''}")

    # USED SPARES
    used = {}
    for name, (kind, tied) in listed.items():
        if name not in layout.components:
            failures["used"].append(f"used spare {name} is not in the layout")
        elif name not in spares:
            failures["used"].append(f"used spare {name} is no spare of the mix")
        elif spares[name][1] != kind:
            failures["used"].append(f"used spare {name} is of kind {spares[name][1]}, the table gives {kind}")
        elif kind in TIE_KINDS:
            failures["used"].append(f"used spare {name} is a tie cell, which is never used")
        else:
            inputs = macros[layout.components[name][0]].inputs()
            unknown = sorted(pin for pin in tied if pin not in inputs)
            if unknown:
                failures["used"].append(f"used spare {name} has no input {', '.join(unknown)}")
            else:
                used[name] = tied
    free = {name: owner for name, owner in spares.items() if name not in used}

    # PLACEMENT
    positions = {}
    for name in spares:
        position = centre(layout, macros, name)
        if position is None:
            failures["placement"].append(f"{name} is not placed")
        else:
            positions[name] = position
    worst_offset = (0.0, None)
    for name, (x, y) in positions.items():
        planned_x, planned_y = clusters[spares[name][0]]
        offset = abs(x - planned_x) + abs(y - planned_y)
        worst_offset = max(worst_offset, (offset, name))
        if offset > CLUSTER_RADIUS_UM:
            failures["placement"].append(f"{name} lies {offset:.1f} um from the planned centre of {spares[name][0]} "
                                         f"({planned_x:.1f}, {planned_y:.1f}), limit {CLUSTER_RADIUS_UM:.0f} um")

    # REGISTER DISTANCE
    groups = {}
    for scope in sorted({scope for _, _, scope in mix.values()}):
        registers = []
        register_xy = []
        for name, (master, *_) in layout.components.items():
            if SCOPE_REGISTERS[scope].match(master) and name not in spares and not name.startswith("spare"):
                position = centre(layout, macros, name)
                if position is None:
                    raise CannotRun(f"register {name} is not placed")
                registers.append(name)
                register_xy.append(position)
        if not registers:
            raise CannotRun(f"no register of scope {scope} in the layout")
        groups[scope] = (registers, numpy.array(register_xy))
    rows = []
    shortfall = []
    shortfall_rows = []
    for kind, (master, _, scope) in mix.items():
        if kind in TIE_KINDS:
            continue
        registers, register_xy = groups[scope]
        spare_xy = numpy.array([positions[name] for name, (_, spare_kind) in free.items()
                                if spare_kind == kind and name in positions]).reshape(-1, 2)
        used_count = sum(1 for name in used if spares[name][1] == kind)
        if not len(spare_xy):
            failures["distance"].append(f"kind {kind} has no placed spare")
            rows.append((kind, master, scope, len(registers), 0, used_count, None, None))
            continue
        nearest = numpy.empty(len(register_xy))
        for start in range(0, len(register_xy), 4096):
            block = register_xy[start:start + 4096]
            distance = (numpy.abs(block[:, None, 0] - spare_xy[None, :, 0])
                        + numpy.abs(block[:, None, 1] - spare_xy[None, :, 1]))
            nearest[start:start + 4096] = distance.min(axis=1)
        index = int(nearest.argmax())
        rows.append((kind, master, scope, len(registers), len(spare_xy), used_count, float(nearest[index]),
                     registers[index]))
        beyond = numpy.flatnonzero(nearest > args.bound)
        if len(beyond):
            outcome = "FAIL" if args.shortfall == "fail" else "SHORT"
            shortfall.append(f"{outcome}  kind {kind}: register {registers[index]} is {nearest[index]:.1f} um from "
                             f"the nearest spare, which exceeds the bound of {args.bound:g} um "
                             f"({len(beyond)} of {len(registers)} registers beyond it)")
            for register in beyond[numpy.argsort(-nearest[beyond], kind="stable")][:LISTED_PER_RULE]:
                shortfall_rows.append((kind, registers[register], float(nearest[register])))
            if len(beyond) > LISTED_PER_RULE:
                shortfall_rows.append((kind, f"... and {len(beyond) - LISTED_PER_RULE} more", None))

    # CONNECTIONS
    clocks = clock_nets(layout, macros, ports)
    scans = scan_nets(layout, macros, ports, spares)
    used_rows = []
    for name, tied in used.items():
        cluster, kind = spares[name]
        used_rows.append(check_used(layout, macros, name, cluster, kind, tied, free, failures["used"]))
    for net in layout.nets:
        match = TIE_NET_NAME.match(net)
        if net.startswith("spare") and not (match and match.group(1) in clusters):
            failures["ties"].append(f"net {net} is off the tie net pattern")
    for name, (cluster, kind) in free.items():
        master = layout.components[name][0]
        macro = macros[master]
        high, low = f"spare_{cluster}_hi", f"spare_{cluster}_lo"
        for pin, direction in macro.pins.items():
            net = layout.pin_net.get((name, pin))
            if kind in TIE_KINDS:
                tie_net = f"spare_{cluster}_{TIE_KINDS[kind]}"
                if net != tie_net:
                    failures["ties"].append(f"tie output {name} {pin} is on {net or 'no net'}, not on {tie_net}")
            elif direction == "INPUT":
                if net is None:
                    failures["inputs"].append(f"floating input {name} {pin}")
                elif pin in ("SI", "SE") and net not in (high, low):
                    failures["scan"].append(f"scan input {name} {pin} is on {net}, not on a tie net of {cluster}")
                elif net not in (high, low):
                    failures["inputs"].append(f"input {name} {pin} is on {net}, not on a tie net of {cluster}")
                elif pin == "CLK" and net != low:
                    failures["clocks"].append(f"clock pin {name} CLK is on {net}, not on the low tie net {low}")
                elif pin in ("SETN", "RESETN") and net != high:
                    failures["inputs"].append(f"{name} {pin} is on {net}, so the flop is held set or reset")
            elif net is not None:
                failures["outputs"].append(f"output {name} {pin} is on net {net}")
            if net is not None and net in clocks:
                failures["clocks"].append(f"{name} {pin} is on clock net {net}")
            if net is not None and net in scans:
                failures["scan"].append(f"{name} {pin} is on scan net {net}")

    # TIE NETS
    for cluster in clusters:
        for state in ("hi", "lo"):
            net = f"spare_{cluster}_{state}"
            for instance, pin in layout.nets.get(net, ()):
                owner = spares.get(instance)
                if owner and owner[0] == cluster and owner[1] in TIE_KINDS:
                    continue
                if not owner or owner[0] != cluster:
                    failures["ties"].append(f"tie net {net} carries {instance} {pin}, which is no input of a {cluster} spare")
                elif macros[layout.components[instance][0]].pins.get(pin) != "INPUT":
                    failures["ties"].append(f"tie net {net} carries {instance} {pin}, which is no input")

    # CHAINS
    chain_nets = set()
    chained = 0
    for index in range(CHAIN_COUNT):
        length, problem = trace_chain(layout, macros, index, ports, free, chain_nets)
        if problem:
            failures["chains"].append(problem)
        else:
            chained += length
    for name in free:
        for pin in macros[layout.components[name][0]].pins:
            net = layout.pin_net.get((name, pin))
            if net in chain_nets and net not in scans:
                failures["scan"].append(f"{name} {pin} is on scan chain net {net}")

    # REPORT
    lines = [
        f"design        {args.def_path} ({layout.design})",
        f"spares        {len(free)} left of {len(spares)} in {len(clusters)} clusters, {len(used)} used"
        f"{' (' + args.used + ')' if args.used else ''}",
        f"registers     {len(groups['all'][0]) if 'all' in groups else 0} (spares left out)",
        f"clock nets    {len(clocks)} ({len(layout.clock_marked)} marked USE CLOCK)",
        f"scan chains   {CHAIN_COUNT} traced, {chained} cells on the chains",
        f"cluster size  largest offset from a planned centre {worst_offset[0]:.1f} um"
        f"{' (' + worst_offset[1] + ')' if worst_offset[1] else ''}, limit {CLUSTER_RADIUS_UM:.0f} um",
        "",
        f"{'kind':<7} {'master':<26} {'scope':<6} {'registers':>9} {'left':>6} {'used':>6} {'worst um':>9} "
        f"{'bound um':>9}  register",
    ]
    for kind, master, scope, registers, count, used_count, distance, register in rows:
        worst = f"{distance:9.1f}" if distance is not None else f"{'-':>9}"
        lines.append(f"{kind:<7} {master:<26} {scope:<6} {registers:>9} {count:>6} {used_count:>6} {worst} "
                     f"{args.bound:>9g}  {register or '-'}")
    lines.append("")
    if used_rows:
        lines.append(f"{'used spare':<22} {'kind':<7} {'output net':<24} {'loads':>5}  inputs on a tie")
        for name, kind, output, loads, tied in sorted(used_rows):
            lines.append(f"{name:<22} {kind:<7} {output:<24} {loads:>5}  {tied}")
        lines.append("")
    if shortfall_rows:
        lines.append(f"registers beyond {args.bound:g} um of a spare of their kind (farthest first)")
        lines.append(f"{'kind':<7} {'register':<48} {'um':>7}")
        for kind, register, distance in shortfall_rows:
            lines.append(f"{kind:<7} {register:<48} {'' if distance is None else f'{distance:7.1f}':>7}")
        lines.append("")
    lines += [line for line in shortfall if line.startswith("SHORT")]
    total = 0
    failures["distance"] += [line[len("FAIL  "):] for line in shortfall if line.startswith("FAIL")]
    for rule in ("names", "mix", "used", "placement", "distance", "inputs", "outputs", "ties", "clocks", "scan",
                 "chains"):
        messages = failures.get(rule, [])
        total += len(messages)
        lines += [f"FAIL  {message}" for message in messages[:LISTED_PER_RULE]]
        if len(messages) > LISTED_PER_RULE:
            lines.append(f"FAIL  ... and {len(messages) - LISTED_PER_RULE} more of the kind above ({rule})")
    elapsed = time.time() - started
    if total:
        lines.append(f"FAIL  spare cells: {total} problem{'s' if total > 1 else ''} (read in {parsed:.0f} s, checked in {elapsed:.0f} s)")
    else:
        lines.append(f"PASS  spare cells (read in {parsed:.0f} s, checked in {elapsed:.0f} s)")
    return lines, total == 0


def main():
    parser = argparse.ArgumentParser(description="placement and connection check of the spare cells")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeatable")
    parser.add_argument("--mix", required=True, help="kinds, masters and counts of a cluster")
    parser.add_argument("--clusters", required=True, help="cluster names and planned centres (um)")
    parser.add_argument("--bound", type=float, required=True, help="largest register to spare distance, um")
    parser.add_argument("--used", help="table of the spares that a change has used, one line per spare: the "
                        "instance, its kind, and the inputs that stay on a tie net of the spare's own cluster as "
                        "pin:state pairs with state hi or lo (spare_c12_dff_0 dff SI:lo SE:lo), or '-' where every "
                        "input is connected; '#' starts a comment. A used spare must drive a load, and it is left "
                        "out of the spare counts and of the distance bound")
    parser.add_argument("--shortfall", choices=("fail", "report"), default="fail",
                        help="whether registers beyond the bound fail the check or are only listed")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        lines, passed = check(args)
    except CannotRun as error:
        lines, passed = [f"FAIL  spare check cannot run: {error}"], False
    text = "\n".join(lines) + "\n"
    print(text, end="")
    try:
        with open(args.report, "w") as report:
            report.write(text)
    except OSError as error:
        print(f"FAIL  cannot write {args.report}: {error.strerror}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
