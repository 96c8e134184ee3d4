#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import re
import sys
import time

SPARE_PREFIX = "spare_"
SPARE_HEADER = ["instance", "master", "cluster", "role"]
USED_ROLES = ("used", "used_unscanned")  # spares that an ECO has put into the function
SPARE_ROLES = ("spare", "tie") + USED_ROLES
CLUSTER_NAME = re.compile(r"c[0-9]+$")
REGISTER_PREFIXES = ("DFF", "SDF", "ASYNC_DFF")
CLOCK_GATE_PREFIX = "ICG"
SMALL_UNIT = 20  # registers below which a unit is held to no cluster minimum
TOP_UNIT = "top"
UNTRACED = "untraced"

DEF_SECTIONS = ("COMPONENTS", "PINS", "NETS")
SKIPPED_SECTIONS = ("VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
                    "SPECIALNETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS")
NET_VALUE_KEYWORDS = ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "ORIGINAL", "FREQUENCY",
                      "XTALK", "FIXEDBUMP")
ROUTE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
TURNED = ("E", "W", "FE", "FW")
ESCAPED_DIVIDER = re.compile(r"^((?:[^\\./]|\\.)*)[./]")


class CannotRun(Exception):
    pass


# LIBRARY
class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.tie = False
        self.inputs = []
        self.outputs = []
        self.register = name.startswith(REGISTER_PREFIXES)
        self.clock_gate = name.startswith(CLOCK_GATE_PREFIX)

    def finish(self, path):
        if self.width is None:
            raise CannotRun(f"{path}: macro {self.name} has no SIZE")
        self.output_set = frozenset(self.outputs)
        # The pin that a clock trace follows back from the cell's output.
        if self.register or self.clock_gate:
            self.trace_pin = "CLK" if "CLK" in self.inputs else None
        elif len(self.inputs) == 1 and len(self.outputs) == 1:
            self.trace_pin = self.inputs[0]
        else:
            self.trace_pin = None


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path, encoding="ascii", errors="replace")
        except OSError as error:
            raise CannotRun(f"cannot read LEF {path}: {error.strerror}") from None
        with handle:
            master = None
            pin = None
            block_end = None
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if block_end is not None:
                    if words == block_end:
                        block_end = None
                    continue
                key = words[0]
                if master is None:
                    if key == "PROPERTYDEFINITIONS":
                        block_end = ["END", key]
                    elif key == "MACRO" and len(words) == 2:
                        master = Master(words[1])
                    continue
                if pin is not None:
                    if key == "DIRECTION":
                        direction = words[1]
                    elif key == "USE":
                        use = words[1]
                    elif key == "PORT":
                        block_end = ["END"]
                    elif words == ["END", pin]:
                        if use not in ("POWER", "GROUND"):
                            if direction is None:
                                raise CannotRun(f"{path} line {number}: pin {pin} of {master.name} has no DIRECTION")
                            if direction == "INPUT":
                                master.inputs.append(pin)
                            elif direction.startswith("OUTPUT"):
                                master.outputs.append(pin)
                        pin = None
                    continue
                if key == "CLASS":
                    master.tie = "TIEHIGH" in words or "TIELOW" in words
                elif key == "SIZE":
                    try:
                        master.width = float(words[1])
                        master.height = float(words[3])
                    except (IndexError, ValueError):
                        raise CannotRun(f"{path} line {number}: cannot read SIZE of {master.name}") from None
                elif key == "PIN":
                    pin = words[1]
                    direction = None
                    use = None
                elif key == "OBS":
                    block_end = ["END"]
                elif words == ["END", master.name]:
                    master.finish(path)
                    masters[master.name] = master
                    master = None
            if master is not None:
                raise CannotRun(f"{path} ends inside macro {master.name}")
    if not masters:
        raise CannotRun("no macro in the LEF files")
    return masters


# SPARE LIST
class Spare:
    def __init__(self, name, master, cluster, role):
        self.name = name
        self.master = master
        self.cluster = cluster
        self.role = role


def read_spares(path, masters):
    spares = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CannotRun(f"cannot read spare list {path}: {error.strerror}") from None
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [field.strip() for field in header] != SPARE_HEADER:
            raise CannotRun(f"{path}: the header is not {','.join(SPARE_HEADER)}")
        for number, row in enumerate(rows, 2):
            if not row:
                continue
            if len(row) != len(SPARE_HEADER):
                raise CannotRun(f"{path} line {number}: {len(row)} fields, not {len(SPARE_HEADER)}")
            name, master, cluster, role = (field.strip() for field in row)
            if not name.startswith(SPARE_PREFIX):
                raise CannotRun(f"{path} line {number}: instance {name} does not start with {SPARE_PREFIX}")
            if name in spares:
                raise CannotRun(f"{path} line {number}: instance {name} is listed twice")
            if not CLUSTER_NAME.match(cluster):
                raise CannotRun(f"{path} line {number}: cluster '{cluster}' is not c<N>")
            if role not in SPARE_ROLES:
                raise CannotRun(f"{path} line {number}: role '{role}' is not {', '.join(SPARE_ROLES[:-1])} "
                                f"or {SPARE_ROLES[-1]}")
            if master not in masters:
                raise CannotRun(f"{path} line {number}: master {master} is in no LEF")
            spares[name] = Spare(name, master, cluster, role)
    return spares


# DEF READING
def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


def unit_of(raw_name):
    match = ESCAPED_DIVIDER.match(raw_name)
    return unescape(match.group(1)) if match else TOP_UNIT


def section_statements(lines, name, path):
    statement = []
    for number, line in lines:
        words = line.split()
        if not statement and words[:2] == ["END", name]:
            return
        while ";" in words:
            end = words.index(";")
            statement.extend(words[:end])
            yield number, statement
            statement = []
            words = words[end + 1:]
        statement.extend(words)
    raise CannotRun(f"{path} ends inside {name}")


def skip_section(lines, name, path):
    for _, line in lines:
        if line.split()[:2] == ["END", name]:
            return
    raise CannotRun(f"{path} ends inside {name}")


class Placed:
    def __init__(self, name, master, x, y, unit):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.unit = unit


class SpareNet:
    def __init__(self, name, connections, routed, length):
        self.name = name
        self.connections = connections
        self.routed = routed
        self.length = length


class Layout:
    def __init__(self):
        self.scale = None
        self.masters = {}       # instance -> master
        self.placed = {}        # register or spare instance -> Placed
        self.ports = {}         # port -> direction
        self.drivers = {}       # net -> (instance, pin), instance PIN for a port
        self.trace_nets = {}    # instance -> net on its trace pin
        self.spare_nets = {}    # net -> SpareNet
        self.spare_pins = {}    # (spare instance, pin) -> net
        self.component_count = 0
        self.net_count = 0


def parse_point(words, start, previous, where):
    close = start + 1
    try:
        close = words.index(")", start)
        values = words[start + 1:close]
        if len(values) not in (2, 3):
            raise ValueError
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
    except (ValueError, TypeError):
        raise CannotRun(f"{where}: cannot read the point {' '.join(words[start:close + 1])}") from None
    return (x, y), close + 1


def parse_net_tail(words, index, where, measure):
    count = len(words)
    routed = False
    length = 0
    while index < count:
        if words[index] != "+" or index + 1 >= count:
            raise CannotRun(f"{where}: cannot read '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword in NET_VALUE_KEYWORDS:
            index += 1
            continue
        if keyword == "PROPERTY":
            while index < count and words[index] != "+":
                index += 1
            continue
        if keyword not in ROUTE_KEYWORDS:
            raise CannotRun(f"{where}: '+ {keyword}' is not understood")
        routed = True
        if not measure:
            try:
                index = words.index("+", index)
            except ValueError:
                index = count
            continue

        # Each ROUTED or NEW path adds its consecutive points, and a VIRTUAL point carries no wire.
        layer_next = True
        previous = None
        virtual = False
        while index < count and words[index] != "+":
            word = words[index]
            if layer_next:
                layer_next = False
                previous = None
                index += 1
            elif word == "NEW":
                layer_next = True
                index += 1
            elif word == "(":
                point, index = parse_point(words, index, previous, where)
                if previous is not None and not virtual:
                    length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
                virtual = False
            elif word == "RECT":
                if words[index + 1:index + 2] != ["("] or words[index + 6:index + 7] != [")"]:
                    raise CannotRun(f"{where}: cannot read the RECT patch")
                index += 7
            elif word == "VIRTUAL":
                virtual = True
                index += 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            else:
                index += 1
    return routed, length


def read_components(layout, lines, path, masters, spares):
    for number, words in section_statements(lines, "COMPONENTS", path):
        if len(words) < 3 or words[0] != "-":
            raise CannotRun(f"{path} line {number}: cannot read the component statement")
        raw_name = words[1]
        name = unescape(raw_name)
        master = masters.get(words[2])
        if master is None:
            raise CannotRun(f"{path} line {number}: master {words[2]} of {name} is in no LEF")
        layout.masters[name] = master
        layout.component_count += 1
        if not (master.register or name.startswith(SPARE_PREFIX) or name in spares):
            continue
        placement = [index for index in range(3, len(words) - 1)
                     if words[index] == "+" and words[index + 1] in PLACEMENTS]
        if not placement:
            raise CannotRun(f"{path} line {number}: {name} is not placed")
        start = placement[0] + 2
        try:
            if words[start] != "(" or words[start + 3] != ")":
                raise ValueError
            x = int(words[start + 1])
            y = int(words[start + 2])
            orient = words[start + 4]
        except (IndexError, ValueError):
            raise CannotRun(f"{path} line {number}: cannot read the placement of {name}") from None
        width, height = (master.height, master.width) if orient in TURNED else (master.width, master.height)
        centre_x = x / layout.scale + width / 2
        centre_y = y / layout.scale + height / 2
        unit = unit_of(raw_name) if master.register else None
        layout.placed[name] = Placed(name, master, centre_x, centre_y, unit)


def read_pins(layout, lines, path):
    for number, words in section_statements(lines, "PINS", path):
        if len(words) < 2 or words[0] != "-":
            raise CannotRun(f"{path} line {number}: cannot read the pin statement")
        direction = None
        if "DIRECTION" in words:
            direction = words[words.index("DIRECTION") + 1]
        layout.ports[words[1]] = direction


def read_connections(words, where):
    connections = []
    index = 2
    count = len(words)
    while index < count and words[index] == "(":
        try:
            close = words.index(")", index)
        except ValueError:
            raise CannotRun(f"{where}: net {words[1]} has an unclosed connection") from None
        inside = words[index + 1:close]
        if len(inside) == 4 and inside[2:] == ["+", "SYNTHESIZED"]:
            inside = inside[:2]
        if len(inside) != 2 or inside[0] == "*":
            raise CannotRun(f"{where}: net {words[1]} has the connection ( {' '.join(inside)} )")
        connections.append((unescape(inside[0]), inside[1]))
        index = close + 1
    return connections, index


def read_nets(layout, lines, path, spares):
    masters = layout.masters
    ports = layout.ports
    for number, words in section_statements(lines, "NETS", path):
        where = f"{path} line {number}"
        if len(words) < 2 or words[0] != "-":
            raise CannotRun(f"{where}: cannot read the net statement")
        net = words[1]
        layout.net_count += 1
        connections, index = read_connections(words, where)

        # Driver and trace pins
        drivers = []
        touches_spare = False
        for instance, pin in connections:
            if instance == "PIN":
                if ports.get(pin) == "INPUT":
                    drivers.append((instance, pin))
                elif pin not in ports:
                    raise CannotRun(f"{where}: net {net} connects the unknown port {pin}")
                continue
            master = masters.get(instance)
            if master is None:
                raise CannotRun(f"{where}: net {net} connects the unknown instance {instance}")
            if pin in master.output_set:
                drivers.append((instance, pin))
            elif pin == master.trace_pin:
                layout.trace_nets[instance] = net
            if instance in spares or instance.startswith(SPARE_PREFIX):
                touches_spare = True
                layout.spare_pins[(instance, pin)] = net
        if drivers:
            layout.drivers[net] = drivers[0]

        routed, length = parse_net_tail(words, index, where, touches_spare)
        if touches_spare:
            layout.spare_nets[net] = SpareNet(net, connections, routed, length / layout.scale)


def read_def(path, masters, spares):
    layout = Layout()
    try:
        handle = open(path, encoding="ascii", errors="replace")
    except OSError as error:
        raise CannotRun(f"cannot read DEF {path}: {error.strerror}") from None
    seen = set()
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                try:
                    layout.scale = int(words[3])
                except (IndexError, ValueError):
                    raise CannotRun(f"{path} line {number}: cannot read UNITS") from None
            elif key in DEF_SECTIONS:
                if layout.scale is None:
                    raise CannotRun(f"{path}: {key} comes before UNITS")
                seen.add(key)
                if key == "COMPONENTS":
                    read_components(layout, lines, path, masters, spares)
                elif key == "PINS":
                    read_pins(layout, lines, path)
                else:
                    if "COMPONENTS" not in seen:
                        raise CannotRun(f"{path}: NETS comes before COMPONENTS")
                    read_nets(layout, lines, path, spares)
            elif key in SKIPPED_SECTIONS:
                skip_section(lines, key, path)
            elif words[:2] == ["END", "DESIGN"]:
                break
    missing = [section for section in DEF_SECTIONS if section not in seen]
    if missing:
        raise CannotRun(f"{path} has no {' or '.join(missing)} section")
    return layout


# CLOCK DOMAINS
def trace_domains(layout, registers):
    domains = {}
    known = {}
    faults = []
    for register in registers:
        net = layout.trace_nets.get(register.name)
        path = []
        domain = None
        fault = "its CLK pin is on no net" if net is None else None
        while net is not None and domain is None:
            if net in known:
                domain = known[net]
                break
            path.append(net)
            driver = layout.drivers.get(net)
            if driver is None:
                fault = f"net {net} has no driver"
                break
            instance, pin = driver
            if instance == "PIN":
                domain = pin
                break
            master = layout.masters[instance]
            if master.register or master.trace_pin is None:
                fault = f"net {net} is driven by {instance} ({master.name}), which is no buffer, inverter or clock gate"
                break
            if len(path) > 1000:
                fault = f"the tree loops at net {net}"
                break
            net = layout.trace_nets.get(instance)
            if net is None:
                fault = f"pin {master.trace_pin} of {instance} is on no net"
        if domain is None:
            faults.append(f"clock of {register.name} not traced: {fault}")
            domain = UNTRACED
        else:
            for visited in path:
                known[visited] = domain
        domains[register.name] = domain
    return domains, faults


# NEAREST POINTS
class Grid:
    def __init__(self, points):
        self.points = points
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        self.left = min(xs)
        self.bottom = min(ys)
        area = max((max(xs) - self.left) * (max(ys) - self.bottom), 1.0)
        self.size = max(math.sqrt(area / len(points)), 1.0)
        self.buckets = collections.defaultdict(list)
        for point in points:
            self.buckets[self.cell(point[0], point[1])].append(point)
        columns = [cell[0] for cell in self.buckets]
        rows = [cell[1] for cell in self.buckets]
        self.extent = (min(columns), max(columns), min(rows), max(rows))

    def cell(self, x, y):
        return int((x - self.left) // self.size), int((y - self.bottom) // self.size)

    def ring(self, column, row, radius):
        if radius == 0:
            yield column, row
            return
        for offset in range(-radius, radius + 1):
            yield column + offset, row - radius
            yield column + offset, row + radius
        for offset in range(-radius + 1, radius):
            yield column - radius, row + offset
            yield column + radius, row + offset

    def nearest(self, x, y):
        column, row = self.cell(x, y)
        first_column, last_column, first_row, last_row = self.extent
        limit = max(abs(column - first_column), abs(column - last_column), abs(row - first_row), abs(row - last_row))
        best = math.inf
        found = None
        radius = 0
        while radius <= limit:
            for key in self.ring(column, row, radius):
                for point in self.buckets.get(key, ()):
                    distance = abs(point[0] - x) + abs(point[1] - y)
                    if distance < best:
                        best = distance
                        found = point
            # Every point beyond this ring is further than radius cells away in x or in y.
            if best <= radius * self.size:
                break
            radius += 1
        return best, found


# REPORT
class Report:
    def __init__(self):
        self.reasons = []

    def miss(self, reason, text):
        print(f"MISS {text}")
        if reason not in self.reasons:
            self.reasons.append(reason)

    def table(self, header, rows):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            cells = [str(value).rjust(width) if numeric(value) else str(value).ljust(width)
                     for value, width in zip(row, widths)]
            print(("  " + "  ".join(cells)).rstrip())


def numeric(value):
    try:
        float(value)
    except ValueError:
        return False
    return True


def parse_counts(text, option):
    # The flow's own settings write NAME:COUNT and separate the items by spaces.
    counts = collections.Counter()
    for item in text.replace(",", " ").split():
        name, _, value = item.replace(":", "=").partition("=")
        try:
            counts[name] += int(value)
        except ValueError:
            raise CannotRun(f"{option}: cannot read '{item}' as NAME=COUNT") from None
    if not counts:
        raise CannotRun(f"{option} is empty")
    return counts


def check_clusters(report, options, spares, layout, masters, registers, domains, register_grid):
    cluster_content = parse_counts(options.cluster, "--cluster")
    unknown = sorted(master for master in cluster_content if master not in masters)
    if unknown:
        raise CannotRun(f"--cluster names {', '.join(unknown)}, which no LEF holds")
    domain_minimum = parse_counts(options.min_clusters_domain, "--min-clusters-domain")
    clusters = collections.defaultdict(list)
    for spare in spares.values():
        clusters[spare.cluster].append(spare)
    print(f"\nCLUSTERS: {len(clusters)} (plan {options.count})")
    if len(clusters) != options.count:
        report.miss("cluster count", f"{len(clusters)} clusters in the spare list, the plan asks for {options.count}")

    # Content and placement
    for spare in spares.values():
        master = layout.masters.get(spare.name)
        if master is None:
            report.miss("spare list", f"{spare.name} of the spare list is not in the DEF")
        elif master.name != spare.master:
            report.miss("spare list", f"{spare.name} is {master.name} in the DEF, {spare.master} in the spare list")
        elif master.tie != (spare.role == "tie"):
            report.miss("spare list", f"{spare.name} ({master.name}) is listed with role {spare.role}")
    unlisted = sorted(name for name in layout.masters if name.startswith(SPARE_PREFIX) and name not in spares)
    for name in unlisted[:10]:
        report.miss("spare list", f"{name} is in the DEF but not in the spare list")
    if len(unlisted) > 10:
        print(f"  and {len(unlisted) - 10} more instances missing from the spare list")
    # Without tie cells in --cluster their number follows from the loads, and the tie checks judge them.
    with_ties = any(masters[master].tie for master in cluster_content)
    if not with_ties:
        print("  --cluster names no tie cell, so the content of a cluster is compared without its ties")
    for name in sorted(clusters, key=lambda cluster: int(cluster[1:])):
        content = collections.Counter(spare.master for spare in clusters[name]
                                      if with_ties or not masters[spare.master].tie)
        if content != cluster_content:
            differences = [f"{master} {content[master]} not {cluster_content[master]}"
                           for master in sorted(set(content) | set(cluster_content))
                           if content[master] != cluster_content[master]]
            report.miss("cluster content", f"cluster {name}: {', '.join(differences)}")

    print("\nSPARES BY MASTER")
    by_master = collections.Counter(spare.master for spare in spares.values())
    report.table(["master", "role", "cells"],
                 [[master, "tie" if masters[master].tie else "spare", count]
                  for master, count in sorted(by_master.items())])

    used = sorted((spare for spare in spares.values() if spare.role in USED_ROLES),
                  key=lambda spare: (int(spare.cluster[1:]), spare.name))
    if used:
        print(f"\nUSED SPARES BY CLUSTER: {len(used)}")
        report.table(["cluster", "instance", "master", "role"],
                     [[spare.cluster, spare.name, spare.master, spare.role] for spare in used])

    # Regions
    region_clusters = collections.Counter()
    unit_clusters = collections.Counter()
    domain_clusters = collections.Counter()
    for name, members in clusters.items():
        cells = [layout.placed[spare.name] for spare in members
                 if spare.role != "tie" and spare.name in layout.placed]
        if not cells:
            continue
        centre_x = sum(cell.x for cell in cells) / len(cells)
        centre_y = sum(cell.y for cell in cells) / len(cells)
        _, point = register_grid.nearest(centre_x, centre_y)
        register = point[2]
        region = (register.unit, domains[register.name])
        region_clusters[region] += 1
        unit_clusters[region[0]] += 1
        domain_clusters[region[1]] += 1
    region_registers = collections.Counter((register.unit, domains[register.name]) for register in registers)
    print("\nSPARES BY REGION (unit and clock domain of the register nearest to the cluster centre)")
    report.table(["region", "registers", "clusters"],
                 [[f"{unit} {domain}", region_registers[(unit, domain)], region_clusters[(unit, domain)]]
                  for unit, domain in sorted(set(region_registers) | set(region_clusters))])

    unit_registers = collections.Counter(register.unit for register in registers)
    small = sorted(unit for unit, count in unit_registers.items() if count < SMALL_UNIT)
    if small:
        print(f"\nunits with fewer than {SMALL_UNIT} registers, held to no minimum: "
              + ", ".join(f"{unit} ({unit_registers[unit]})" for unit in small))
    for unit in sorted(unit_registers):
        if unit not in small and unit_clusters[unit] < options.min_clusters_unit:
            report.miss("unit minimum", f"unit {unit} ({unit_registers[unit]} registers): {unit_clusters[unit]} "
                        f"clusters, at least {options.min_clusters_unit} required")
    domain_registers = collections.Counter(domains.values())
    for domain in sorted(set(domain_minimum) | set(domain_registers)):
        if domain == UNTRACED:
            continue
        if domain not in domain_minimum:
            report.miss("domain minimum", f"domain {domain} ({domain_registers[domain]} registers) has no minimum "
                        "in --min-clusters-domain")
        elif domain_clusters[domain] < domain_minimum[domain]:
            report.miss("domain minimum", f"domain {domain} ({domain_registers[domain]} registers): "
                        f"{domain_clusters[domain]} clusters, at least {domain_minimum[domain]} required")
    return cluster_content


def check_reach(report, options, spares, layout, registers, masters, cluster_content):
    print(f"\nREACH (largest distance from a register to the nearest spare of the master, limit {options.reach_um} um)")
    spare_masters = {master for master in cluster_content if not masters[master].tie}
    rows = []
    over = []
    for master in sorted(spare_masters):
        points = [(cell.x, cell.y, cell) for spare in spares.values()
                  if spare.master == master and spare.role == "spare"
                  for cell in [layout.placed.get(spare.name)] if cell is not None]
        if not points:
            report.miss("reach", f"no spare {master} in the layout")
            continue
        grid = Grid(points)
        worst = -1.0
        worst_register = None
        for register in registers:
            distance, _ = grid.nearest(register.x, register.y)
            if distance > worst:
                worst = distance
                worst_register = register
        rows.append([master, len(points), f"{worst:.2f}", worst_register.name])
        if worst > options.reach_um:
            over.append(f"{worst_register.name} is {worst:.2f} um from the nearest spare {master}, "
                        f"over {options.reach_um} um")
    if rows:
        report.table(["master", "spares", "worst um", "at register"], rows)
    for text in over:
        report.miss("reach", text)


# A change of two or three gates takes them from one cluster, so every register also needs a whole
# cluster within reach: the distance to a cluster is that to its farthest free spare.
def check_cluster_reach(report, options, spares, layout, registers):
    print(f"\nCLUSTER REACH (largest distance from a register to the farthest spare of its nearest cluster, "
          f"limit {options.reach_um} um)")
    members = collections.defaultdict(list)
    for spare in spares.values():
        cell = layout.placed.get(spare.name)
        if spare.role == "spare" and cell is not None:
            members[spare.cluster].append((cell.x, cell.y))
    if not members:
        report.miss("cluster reach", "no cluster with a free spare in the layout")
        return
    clusters = []
    for name, points in members.items():
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        clusters.append((name, min(sums), max(sums), min(differences), max(differences)))
    worst = -1.0
    worst_register = None
    worst_cluster = None
    for register in registers:
        total = register.x + register.y
        difference = register.x - register.y
        best = math.inf
        best_cluster = None
        for name, low_sum, high_sum, low_difference, high_difference in clusters:
            distance = max(high_sum - total, total - low_sum, high_difference - difference, difference - low_difference)
            if distance < best:
                best = distance
                best_cluster = name
        if best > worst:
            worst = best
            worst_register = register
            worst_cluster = best_cluster
    print(f"  worst {worst:.2f} um, {worst_register.name} to cluster {worst_cluster}")
    if worst > options.reach_um:
        report.miss("cluster reach", f"{worst_register.name} is {worst:.2f} um from the farthest spare of its "
                    f"nearest cluster {worst_cluster}, over {options.reach_um} um")


def check_ties(report, options, spares, layout):
    print(f"\nTIE NETS (limits {options.tie_loads} loads, {options.tie_length_um} um of wire)")
    tie_of_net = {}
    rows = []
    for spare in sorted(spares.values(), key=lambda item: item.name):
        master = layout.masters.get(spare.name)
        if spare.role != "tie" or master is None or not master.tie:
            continue
        outputs = [(spare.name, pin) for pin in master.outputs if (spare.name, pin) in layout.spare_pins]
        if not outputs:
            report.miss("tie connections", f"tie {spare.name} drives no net")
            continue
        net = layout.spare_nets[layout.spare_pins[outputs[0]]]
        tie_of_net[net.name] = spare
        loads = [connection for connection in net.connections if connection != outputs[0]]
        length = f"{net.length:.2f}" if net.routed else "unrouted"
        rows.append([spare.name, net.name, len(loads), length])
        if len(loads) > options.tie_loads:
            report.miss("tie loads", f"tie {spare.name} drives {len(loads)} pins on net {net.name}, "
                        f"over {options.tie_loads}")
        if not net.routed:
            report.miss("tie routing", f"tie net {net.name} of {spare.name} has no routed wire")
        elif net.length > options.tie_length_um:
            report.miss("tie length", f"tie net {net.name} of {spare.name} has {net.length:.2f} um of wire, "
                        f"over {options.tie_length_um} um")
        for instance, pin in loads:
            load = spares.get(instance)
            load_master = layout.masters.get(instance)
            if (load is None or load.cluster != spare.cluster or load.role == "tie"
                    or load_master is None or pin not in load_master.inputs):
                report.miss("tie connections", f"tie net {net.name} of {spare.name} reaches {instance} {pin}, "
                            f"which is no spare input of cluster {spare.cluster}")
    if rows:
        loads_worst = max(rows, key=lambda row: row[2])
        routed = [row for row in rows if row[3] != "unrouted"]
        print(f"  {len(rows)} tie nets, most loads {loads_worst[2]} on {loads_worst[1]}", end="")
        if routed:
            length_worst = max(routed, key=lambda row: float(row[3]))
            print(f", longest {length_worst[3]} um on {length_worst[1]}")
        else:
            print()

    # Spare inputs
    open_inputs = 0
    for spare in sorted(spares.values(), key=lambda item: item.name):
        master = layout.masters.get(spare.name)
        if spare.role != "spare" or master is None:
            continue
        for pin in master.inputs:
            net = layout.spare_pins.get((spare.name, pin))
            tie = tie_of_net.get(net)
            if tie is None or tie.cluster != spare.cluster:
                open_inputs += 1
                if open_inputs <= 10:
                    where = "on no net" if net is None else f"on net {net}"
                    report.miss("spare inputs", f"input {pin} of {spare.name} is {where}, not tied in cluster "
                                f"{spare.cluster}")
    if open_inputs > 10:
        print(f"  and {open_inputs - 10} more spare inputs not tied in their cluster")


def run_check(options):
    start = time.time()
    masters = read_lefs(options.lef)
    spares = read_spares(options.spares, masters)
    layout = read_def(options.def_file, masters, spares)
    read_seconds = time.time() - start
    print(f"spare check of {options.def_file}")
    print(f"read {layout.component_count} components and {layout.net_count} nets in {read_seconds:.1f} s")

    report = Report()
    registers = [cell for name, cell in layout.placed.items() if cell.master.register and name not in spares
                 and not name.startswith(SPARE_PREFIX)]
    domains, faults = trace_domains(layout, registers)
    for fault in faults[:10]:
        report.miss("clock tracing", fault)
    if len(faults) > 10:
        print(f"  and {len(faults) - 10} more registers whose clock was not traced")
    per_domain = collections.Counter(domains.values())
    shares = ", ".join(f"{domain} {count}" for domain, count in sorted(per_domain.items()))
    print(f"registers: {len(registers)} ({shares})")
    if not registers:
        raise CannotRun(f"{options.def_file} holds no register")
    register_grid = Grid([(register.x, register.y, register) for register in registers])

    cluster_content = check_clusters(report, options, spares, layout, masters, registers, domains, register_grid)
    check_reach(report, options, spares, layout, registers, masters, cluster_content)
    check_cluster_reach(report, options, spares, layout, registers)
    check_ties(report, options, spares, layout)
    print(f"\nchecked in {time.time() - start:.1f} s")
    return report.reasons


# CLUSTER TAKEN OUT
def drop_cluster(options):
    try:
        with open(options.spares, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise CannotRun(f"cannot read spare list {options.spares}: {error.strerror}") from None
    if not rows or [field.strip() for field in rows[0]] != SPARE_HEADER:
        raise CannotRun(f"{options.spares}: the header is not {','.join(SPARE_HEADER)}")
    names = {row[0].strip() for row in rows[1:] if len(row) == 4 and row[2].strip() == options.drop_cluster}
    if not names:
        raise CannotRun(f"cluster {options.drop_cluster} is not in {options.spares}")

    # Nets that join the cluster's cells alone go with them.
    dropped_nets = set()
    try:
        with open(options.def_file, encoding="ascii", errors="replace") as handle:
            lines = enumerate(handle, 1)
            for number, line in lines:
                if line.split()[:1] == ["NETS"]:
                    for number, words in section_statements(lines, "NETS", options.def_file):
                        connections, _ = read_connections(words, f"{options.def_file} line {number}")
                        instances = {instance for instance, _ in connections if instance != "PIN"}
                        if instances & names:
                            if not instances <= names or any(instance == "PIN" for instance, _ in connections):
                                raise CannotRun(f"{options.def_file} line {number}: net {words[1]} joins cluster "
                                                f"{options.drop_cluster} to other cells")
                            dropped_nets.add(words[1])
                    break
    except OSError as error:
        raise CannotRun(f"cannot read DEF {options.def_file}: {error.strerror}") from None

    dropped = {"COMPONENTS": 0, "NETS": 0}
    with open(options.def_file, encoding="ascii", errors="replace") as source, \
            open(options.write_def, "w", encoding="ascii") as target:
        section = None
        statement = []
        for line in source:
            words = line.split()
            if section is None:
                if words[:1] and words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                    removed = len(names) if section == "COMPONENTS" else len(dropped_nets)
                    line = f"{section} {int(words[1]) - removed} ;\n"
                target.write(line)
                continue
            if not statement and words[:2] == ["END", section]:
                section = None
                target.write(line)
                continue
            statement.append(line)
            if ";" not in words:
                continue
            name = statement[0].split()[1]
            if (section == "COMPONENTS" and unescape(name) in names) or (section == "NETS" and name in dropped_nets):
                dropped[section] += 1
            else:
                target.writelines(statement)
            statement = []
    if dropped["COMPONENTS"] != len(names):
        raise CannotRun(f"{dropped['COMPONENTS']} of the {len(names)} cells of cluster {options.drop_cluster} "
                        "were found in the DEF")
    with open(options.write_spares, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerows(row for row in rows if row[0].strip() not in names)
    print(f"cluster {options.drop_cluster} taken out: {len(names)} cells and {len(dropped_nets)} nets, "
          f"written to {options.write_def} and {options.write_spares}")


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a final layout against the plan's figures.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="CSV list: instance,master,cluster,role")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--reach-um", type=float)
    parser.add_argument("--tie-loads", type=int)
    parser.add_argument("--tie-length-um", type=float)
    parser.add_argument("--cluster", help="cells of one cluster, ties included: MASTER=COUNT,...")
    parser.add_argument("--min-clusters-unit", type=int)
    parser.add_argument("--min-clusters-domain", help="DOMAIN=COUNT,...")
    parser.add_argument("--count", type=int, help="clusters in the plan")
    parser.add_argument("--drop-cluster", metavar="NAME", help="write copies without this cluster and stop")
    parser.add_argument("--write-def")
    parser.add_argument("--write-spares")
    options = parser.parse_args()

    if options.drop_cluster:
        if not (options.write_def and options.write_spares):
            parser.error("--drop-cluster needs --write-def and --write-spares")
        try:
            drop_cluster(options)
        except CannotRun as error:
            print(f"cannot take the cluster out: {error}")
            return 1
        return 0

    needed = ["reach_um", "tie_loads", "tie_length_um", "cluster", "min_clusters_unit", "min_clusters_domain", "count"]
    absent = ["--" + name.replace("_", "-") for name in needed if getattr(options, name) is None]
    if absent or not options.lef:
        parser.error("the check needs " + " ".join(absent + ([] if options.lef else ["--lef"])))
    try:
        reasons = run_check(options)
    except CannotRun as error:
        print(f"SPARE CHECK FAIL: cannot run: {error}")
        return 1
    if reasons:
        print(f"SPARE CHECK FAIL: {', '.join(reasons)}")
        return 1
    print("SPARE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
