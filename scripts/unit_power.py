#!/usr/bin/env python3
# ============================================================================
# unit_power.py  Workload power by unit and kind
# ============================================================================
import argparse
import json
import math
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict

UNITS = [
    ("u_apb_regs", "APB registers"),
    ("u_cmd_parser", "command parser"),
    ("u_vector_decoder", "vector decoder"),
    ("u_gmc_warp", "GMC warp"),
    ("u_fetch_gen", "fetch generator"),
    ("u_ref_capture", "reference capture"),
    ("u_row_fetch", "row fetch"),
    ("lanes", "lanes (8)"),
    ("u_resid_buf", "residual buffer"),
    ("u_recon", "reconstruction"),
    ("top", "top level"),
    ("spare", "spare"),
    ("clock_tree", "clock tree"),
    ("none", "unattributed"),
]
UNIT_ORDER = {key: index for index, (key, _) in enumerate(UNITS)}
KINDS = ["clock", "register", "logic", "SRAM"]

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB\d)")
SRAM = re.compile(r"fakeregfile")
LANE = re.compile(r"u_row_fetch\.g_lane\[\d+\]\.u_lane\.")
# Synthesis and repair cells carry no hierarchy in their names
UNNAMED = re.compile(
    r"(_\d+_(__\d+)?|(hold|place|wire|input|output|load_slew|rebuffer|clone|split)\d*)$")


def fail(message):
    sys.exit(f"unit_power: {message}")


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def unit_of_name(name):
    if name.startswith("spare_"):
        return "spare"
    if LANE.match(name):
        return "lanes"
    head = name.split(".", 1)[0]
    if "." in name and head in UNIT_ORDER:
        return head
    return "top"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_instances(path):
    power = {}
    with open_text(path) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header '{header}'")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
                fail(f"{path}:{number}: parts do not add up to the total")
            if fields[0] in power:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            power[fields[0]] = (fields[1], *values)
    if not power:
        fail(f"{path}: no instances")
    return power


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def read_activity(path):
    activity = {}
    tail = 0
    with open_text(path) as script:
        for number, line in enumerate(script, 1):
            line = line.rstrip("\n")
            if tail:
                if tail > len(ACTIVITY_TAIL) - 1 or line != ACTIVITY_TAIL[tail]:
                    fail(f"{path}:{number}: cannot parse '{line}'")
                tail += 1
                continue
            match = ACTIVITY_LINE.match(line)
            if match:
                try:
                    density = float(match.group(2))
                    duty = float(match.group(3))
                except ValueError:
                    fail(f"{path}:{number}: cannot parse '{line}'")
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
            elif line == ACTIVITY_TAIL[0]:
                tail = 1
            else:
                fail(f"{path}:{number}: cannot parse '{line}'")
    if not activity:
        fail(f"{path}: no activity")
    return activity


IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+)"
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + IDENTIFIER + r")?\s*\)")
INSTANCE = re.compile(r"(\w+)\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    cells = {}
    pins = {}
    inputs = set()
    outputs = set()
    with open_text(path) as source:
        text = source.read()
    statements = text.split(";")
    if not statements[-1].strip().endswith("endmodule"):
        fail(f"{path}: no endmodule at the end")
    statements[-1] = statements[-1].strip()[: -len("endmodule")]
    for statement in statements:
        body = " ".join(statement.split())
        if not body:
            continue
        keyword = body.split(" ", 1)[0]
        if keyword == "module":
            continue
        if keyword in ("input", "output", "inout"):
            match = re.match(r"\w+ (?:\[(\d+):(\d+)\] )?(\S+)$", body)
            if not match:
                fail(f"{path}: cannot parse '{body[:80]}'")
            names = [match.group(3)]
            if match.group(1) is not None:
                low, high = sorted((int(match.group(1)), int(match.group(2))))
                names = [f"{match.group(3)}[{bit}]" for bit in range(low, high + 1)]
            (inputs if keyword == "input" else outputs).update(names)
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            match = re.match(r"assign (" + IDENTIFIER + r")\s*= (" + IDENTIFIER + r")\s*$", body + " ")
            if not match:
                fail(f"{path}: cannot parse '{body[:80]}'")
            cells[f"assign {match.group(1).strip()}"] = "assign"
            pins[f"assign {match.group(1).strip()}"] = [
                ("Y", net_name(match.group(1))), ("A", net_name(match.group(2)))]
            continue
        match = INSTANCE.match(statement.strip())
        if not match:
            fail(f"{path}: cannot parse '{body[:80]}'")
        cell, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        found = CONNECTION.findall(connections)
        if len(found) != len(re.findall(r"(?:^|[,(]\s*)\.\w+\s*\(", connections)):
            fail(f"{path}: cannot parse the pins of {name}")
        pin_list = []
        for pin, net in found:
            if not net:
                continue
            if net.startswith("{"):
                bits = [net_name(part) for part in net[1:-1].split(",")]
                for bit, part in enumerate(reversed(bits)):
                    pin_list.append((f"{pin}[{bit}]", part))
            else:
                pin_list.append((pin, net_name(net)))
        if name in cells:
            fail(f"{path}: instance {name} defined twice")
        cells[name] = cell
        pins[name] = pin_list
    return cells, pins, inputs, outputs


def read_macro_mw(path):
    try:
        with open(path, "rb") as limits:
            data = tomllib.load(limits)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    return data.get("power", {}).get("macro_mw", {})


def read_macro_energy(path):
    """Mean energy of a transition on each SRAM clock pin, in J."""
    with open_text(path) as source:
        text = source.read()
    energy = {}
    for pin in ("rclk", "wclk"):
        match = re.search(r"pin\s*\(\s*" + pin + r"\s*\)\s*\{(.*?)\n    \}", text, re.S)
        if not match:
            fail(f"{path}: no pin {pin}")
        values = [float(value) for block in re.findall(r"values\s*\(\s*\"([^\"]*)\"", match.group(1))
                  for value in block.split(",")]
        if not values:
            fail(f"{path}: no internal power on pin {pin}")
        # Library energy is in volts times picofarads
        energy[pin] = statistics.mean(values) * 1e-12
    return energy


def read_report(path):
    try:
        with open(path) as report:
            return json.load(report).get("figures", {})
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, cells, pins, inputs, outputs):
        self.cells = cells
        self.pins = pins
        self.driver = {}
        self.sinks = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for port in inputs:
            self.driver[port] = ("port", port)
        for name, pin_list in pins.items():
            for pin, net in pin_list:
                if "'" in net:
                    continue
                if pin.split("[")[0] in OUTPUT_PINS:
                    if net in self.driver:
                        fail(f"net {net} has two drivers, {self.driver[net][1]} and {name}")
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                else:
                    self.sinks[net].append((name, pin))
                    self.inputs[name].append((pin, net))
        for port in outputs:
            self.sinks[port].append(("port", port))

    def pin_net(self, name, wanted):
        for pin, net in self.pins[name]:
            if pin == wanted:
                return net
        return None


def trace_clocks(netlist):
    """Returns the clock tree cells, the clock nets and, for every clocked pin, its gates."""
    clock_nets = set()
    tree = set()
    gates_of_net = {}
    sinks = {}
    root_of = {}
    stack = []
    for port in ("clk_core", "clk_apb"):
        if port not in netlist.driver:
            fail(f"no clock port {port} in the netlist")
        stack.append((port, port, ()))
    while stack:
        net, root, gates = stack.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        gates_of_net[net] = gates
        for name, pin in netlist.sinks[net]:
            if name == "port" or netlist.cells[name] == "assign":
                continue
            cell = netlist.cells[name]
            if CLOCK_GATE.match(cell) and pin == "CLK":
                tree.add(name)
                for out in netlist.outputs[name]:
                    stack.append((out, root, gates + (name,)))
            elif BUFFER.match(cell) and not REGISTER.match(cell):
                tree.add(name)
                for out in netlist.outputs[name]:
                    stack.append((out, root, gates))
            elif (REGISTER.match(cell) and pin == "CLK") or (SRAM.match(cell) and pin in ("rclk", "wclk")):
                sinks[(name, pin)] = gates
                root_of[name] = root
            else:
                fail(f"clock net {net} reaches logic cell {name} ({cell}) pin {pin}")
    return tree, clock_nets, sinks, gates_of_net, root_of


def attribute(netlist, tree, clock_nets):
    """Unit of every cell: by name, else by the nearest fan-out, else the nearest fan-in."""
    label = {}
    method = {}
    for name in netlist.cells:
        if name in tree and not CLOCK_GATE.match(netlist.cells[name]):
            label[name], method[name] = "clock_tree", "clock tree"
        elif netlist.cells[name] == "assign":
            label[name], method[name] = "top", "name"
        elif not UNNAMED.match(name):
            label[name], method[name] = unit_of_name(name), "name"

    def net_label(net):
        if "." in net and not net.startswith("clknet"):
            return unit_of_name(net)
        return None

    def vote(candidates):
        counts = Counter(candidates)
        best = max(counts.values())
        return min((key for key, count in counts.items() if count == best), key=UNIT_ORDER.get)

    pending = [name for name in netlist.cells if name not in label]

    # Named output nets
    for name in pending:
        found = [net_label(net) for net in netlist.outputs[name]]
        found = [unit for unit in found if unit]
        if found:
            label[name], method[name] = vote(found), "net name"
    pending = [name for name in pending if name not in label]

    # Fan-out cone, one level a pass
    while pending:
        assigned = {}
        for name in pending:
            found = []
            for net in netlist.outputs[name]:
                if net in clock_nets:
                    continue
                for sink, _ in netlist.sinks[net]:
                    if sink != "port" and sink in label and label[sink] != "clock_tree":
                        found.append(label[sink])
            if found:
                assigned[name] = vote(found)
        if not assigned:
            break
        for name, unit in assigned.items():
            label[name], method[name] = unit, "fan-out"
        pending = [name for name in pending if name not in label]

    # Fan-in cone for cells that reach only ports or dead ends
    while pending:
        assigned = {}
        for name in pending:
            found = []
            for _, net in netlist.inputs[name]:
                if net in clock_nets:
                    continue
                unit = net_label(net)
                if unit:
                    found.append(unit)
                driver = netlist.driver.get(net, ("port", None))[0]
                if driver != "port" and driver in label and label[driver] != "clock_tree":
                    found.append(label[driver])
            if found:
                assigned[name] = vote(found)
        if not assigned:
            break
        for name, unit in assigned.items():
            label[name], method[name] = unit, "fan-in"
        pending = [name for name in pending if name not in label]

    for name in pending:
        label[name], method[name] = "none", "unattributed"
    return label, method


# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------
def clock_pin_energy(registers, power, activity):
    """Energy a CLK transition for each register cell, from registers whose data never moves.

    Liberty charges the clock pin by state, so the quiet registers give the clock-pin
    part alone. The figure holds to about 10% across states. A reset edge or two in the
    workload does not count as movement."""
    samples = defaultdict(list)
    for name, cell, pin_list in registers:
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        others = [activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin, _ in pin_list if pin != "CLK"]
        if clock > 0 and max(others, default=0.0) < 1e-3 * clock:
            samples[cell].append(power[name][1] / clock)
    energy = {cell: statistics.median(values) for cell, values in samples.items()}
    family = defaultdict(list)
    for cell, value in energy.items():
        family[re.sub(r"_ASAP7.*", "", cell)].append(value)
    for name, cell, _ in registers:
        if cell not in energy:
            values = family.get(re.sub(r"_ASAP7.*", "", cell))
            if not values:
                fail(f"no register of cell {cell} or its family with quiet data to calibrate")
            energy[cell] = statistics.median(values)
    return energy, {cell: len(values) for cell, values in samples.items()}


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def register_group(name):
    last = name.rsplit(".", 1)
    leaf = re.sub(r"\$.*$", "", last[-1])
    leaf = re.sub(r"(\[\d+\])+$", "", leaf)
    return ".".join(last[:-1] + [leaf])


def collapse(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description="Splits the workload power by unit and kind.")
    parser.add_argument("--power", default="build/signoff/tawny_mc/power/instances.tsv")
    parser.add_argument("--activity", default="build/signoff/tawny_mc/activity/activity.tcl")
    parser.add_argument("--netlist", default="build/flow/results/6_final.v")
    parser.add_argument("--limits", default="signoff/tawny_mc.limits.toml")
    parser.add_argument("--report", help="report.json of the same run, for the cross-check")
    parser.add_argument("--macro-lib", default="build/signoff/tawny_mc/power/macro0.lib")
    parser.add_argument("--detail", type=int, default=0, metavar="N",
                        help="also print gating and SRAM reports, N rows each")
    arguments = parser.parse_args()

    power = read_instances(arguments.power)
    activity = read_activity(arguments.activity)
    cells, pins, inputs, outputs = read_netlist(arguments.netlist)
    macro_mw = read_macro_mw(arguments.limits)
    netlist = Netlist(cells, pins, inputs, outputs)
    for port in ("clk_core", "clk_apb"):
        if not activity.get(port, (0.0, 0.0))[0]:
            fail(f"{arguments.activity}: {port} does not toggle")

    # Netlist against the power table
    listed = {name for name, row in power.items() if not PHYSICAL.match(row[0])}
    built = {name for name in cells if cells[name] != "assign"}
    if listed - built:
        fail(f"{len(listed - built)} instances of the power table are not in the netlist, "
             f"for example {sorted(listed - built)[0]}")
    if built - listed:
        fail(f"{len(built - listed)} netlist instances have no power, for example {sorted(built - listed)[0]}")
    for name in built:
        if cells[name] != power[name][0]:
            fail(f"{name} is {cells[name]} in the netlist and {power[name][0]} in the power table")
    physical = [row for name, row in power.items() if PHYSICAL.match(row[0])]
    if any(row[4] for row in physical):
        fail("a filler, tap or decap cell draws power")

    # Clock network and units
    tree, clock_nets, clocked, gates_of_net, root_of = trace_clocks(netlist)
    label, method = attribute(netlist, tree, clock_nets)

    # Kinds
    registers = [(name, cells[name], netlist.inputs[name]) for name in built if REGISTER.match(cells[name])]
    energy, calibration = clock_pin_energy(registers, power, activity)
    table = defaultdict(float)
    clock_pin = {}
    for name in built:
        cell, internal, switching, leakage, total = power[name]
        unit = label[name]
        if SRAM.match(cell):
            table[unit, "SRAM"] += total
        elif name in tree:
            table[unit, "clock"] += total
        elif REGISTER.match(cell):
            share = min(internal, energy[cell] * activity.get(f"{name}.CLK", (0.0, 0.0))[0])
            clock_pin[name] = share
            table[unit, "clock"] += share
            table[unit, "register"] += total - share
        else:
            table[unit, "logic"] += total
    total_listed = sum(row[4] for row in power.values())
    total_table = sum(table.values())

    print(f"{'unit':<20}" + "".join(f"{kind:>10}" for kind in KINDS) + f"{'total':>10}   (mW)")
    print("-" * 70)
    for key, title in UNITS:
        row = [table[key, kind] * 1e3 for kind in KINDS]
        print(f"{title:<20}" + "".join(f"{value:>10.3f}" for value in row) + f"{sum(row):>10.3f}")
    print("-" * 70)
    column = [sum(table[key, kind] for key, _ in UNITS) * 1e3 for kind in KINDS]
    print(f"{'total':<20}" + "".join(f"{value:>10.3f}" for value in column) + f"{sum(column):>10.3f}")
    print()

    # Cross-checks
    sram_count = Counter(cell for cell in cells.values() if SRAM.match(cell))
    allowance = sum(macro_mw.get(cell, 0.0) * count for cell, count in sram_count.items())
    print(f"{'instances.tsv sum':<34}{total_listed * 1e3:>10.3f} mW")
    print(f"{'table total':<34}{total_table * 1e3:>10.3f} mW")
    print(f"{'SRAM allowance (power.macro_mw)':<34}{allowance:>10.3f} mW "
          f"({', '.join(f'{count} x {macro_mw.get(cell, 0.0)}' for cell, count in sram_count.items())})")
    print(f"{'table total with allowance':<34}{total_table * 1e3 + allowance:>10.3f} mW")
    if abs(total_table - total_listed) > 1e-9 * total_listed:
        fail("the table does not add up to instances.tsv")
    register_clock = sum(clock_pin.values()) * 1e3
    print(f"{'register clock pins (in clock)':<34}{register_clock:>10.3f} mW, "
          f"calibrated on {sum(calibration.values())} registers with quiet data")
    for cell in sorted(energy):
        print(f"  {cell:<32}{energy[cell] * 1e15:>8.3f} fJ a clock transition, "
              f"{calibration.get(cell, 0)} quiet of {sum(1 for _, kind, _ in registers if kind == cell)}")
    if arguments.report:
        figures = read_report(arguments.report)
        groups = {
            "power_mw": total_table * 1e3 + allowance,
            "clock_power_mw": sum(power[name][4] for name in tree) * 1e3,
            "sequential_power_mw": sum(power[name][4] for name, _, _ in registers) * 1e3,
            "macro_power_mw": sum(table[key, "SRAM"] for key, _ in UNITS) * 1e3 + allowance,
        }
        groups["combinational_power_mw"] = groups["power_mw"] - sum(
            value for key, value in groups.items() if key != "power_mw")
        for key, value in groups.items():
            if key not in figures:
                fail(f"{arguments.report} has no figure {key}")
            print(f"{'sign-off ' + key:<34}{figures[key]:>10.3f} mW, here {value:.3f}")
            if abs(figures[key] - value) > 0.005:
                fail(f"{key} differs from the sign-off report")
    print()

    # Attribution
    print(f"{'attribution':<20}{'cells':>8}{'mW':>10}")
    for how in ["name", "clock tree", "net name", "fan-out", "fan-in", "unattributed"]:
        names = [name for name in built if method[name] == how]
        print(f"{how:<20}{len(names):>8}{sum(power[name][4] for name in names) * 1e3:>10.3f}")
    print(f"{'filler, tap, decap':<20}{len(physical):>8}{0.0:>10.3f}")

    if arguments.detail:
        detail(arguments.detail, netlist, power, activity, label, tree, clocked, gates_of_net,
               root_of, clock_pin, read_macro_energy(arguments.macro_lib))


def detail(rows, netlist, power, activity, label, tree, clocked, gates_of_net, root_of, clock_pin,
           macro_energy):
    cells = netlist.cells
    frequency = {root: activity[root][0] / 2 for root in set(root_of.values())}

    # Toggles a cycle of the register's own clock
    def pulses(name, pin):
        return activity.get(f"{name}.{pin}", (0.0, 0.0))[0] / 2 / frequency[root_of[name]]

    # Gated registers by unit
    print()
    print("Registers behind a clock gate")
    print(f"{'unit':<20}{'registers':>10}{'gated':>8}{'share':>8}{'root':>8}")
    behind = defaultdict(list)
    flops = [name for name in cells if REGISTER.match(cells[name])]
    counts = defaultdict(lambda: [0, 0])
    for name in flops:
        gates = clocked[(name, "CLK")]
        counts[label[name]][0] += 1
        if gates:
            counts[label[name]][1] += 1
            behind[gates[-1]].append(name)
    for key, title in UNITS:
        if key in counts:
            total, gated = counts[key]
            print(f"{title:<20}{total:>10}{gated:>8}{gated / total:>8.0%}{total - gated:>8}")
    total = sum(value[0] for value in counts.values())
    gated = sum(value[1] for value in counts.values())
    print(f"{'total':<20}{total:>10}{gated:>8}{gated / total:>8.0%}{total - gated:>8}")

    root_groups = defaultdict(list)
    for name in flops:
        if not clocked[(name, "CLK")]:
            root_groups[collapse(register_group(name))].append(name)
    print()
    print(f"Registers clocked from the root, largest groups ({len(root_groups)} groups)")
    print(f"{'register':<58}{'bits':>6}{'clk/cyc':>9}{'q/cyc':>8}{'clk mW':>8}")
    for group, names in sorted(root_groups.items(), key=lambda item: -len(item[1]))[:rows]:
        print(f"{group[:57]:<58}{len(names):>6}"
              f"{statistics.mean(pulses(name, 'CLK') for name in names):>9.2f}"
              f"{statistics.mean(pulses(name, 'QN') for name in names):>8.3f}"
              f"{sum(clock_pin[name] for name in names) * 1e3:>8.3f}")

    # Registers clocked every cycle with quiet data
    groups = defaultdict(list)
    for name in flops:
        groups[register_group(name)].append(name)
    # Leaf buffer power shared over the sinks of its net
    leaf = {}
    for name in flops:
        net = netlist.pin_net(name, "CLK")
        driver = netlist.driver[net][0]
        share = 0.0
        if driver in tree and not CLOCK_GATE.match(cells[driver]):
            share = power[driver][4] / len(netlist.sinks[net])
        leaf[name] = share
    candidates = []
    for group, names in groups.items():
        clock = statistics.mean(pulses(name, "CLK") for name in names)
        data_in = statistics.mean(pulses(name, "D") for name in names)
        data_out = statistics.mean(pulses(name, "QN") for name in names)
        changing = max(pulses(name, "QN") for name in names)
        if clock < 0.9 or data_out > 0.1:
            continue
        # Gated on its own changes, a group keeps a clock pulse for each cycle that a bit moves
        needed = min(clock, sum(pulses(name, "QN") for name in names))
        saving = sum(clock_pin[name] + leaf[name] for name in names) * (1 - needed / clock)
        gates = clocked[(names[0], "CLK")]
        candidates.append((saving, group, len(names), clock, data_in, data_out, changing,
                           "gated" if gates else "root"))
    candidates.sort(reverse=True)
    print()
    print(f"Registers clocked nearly every cycle with quiet data ({len(candidates)} groups, "
          f"{sum(item[0] for item in candidates) * 1e3:.3f} mW of clock pins and leaf buffers if gated)")
    print(f"{'register':<52}{'bits':>5}{'clk':>6}{'d':>7}{'q':>7}{'q max':>7}{'clock':>7}{'save mW':>9}")
    for saving, group, bits, clock, data_in, data_out, changing, source in candidates[:rows]:
        print(f"{group[:51]:<52}{bits:>5}{clock:>6.2f}{data_in:>7.3f}{data_out:>7.3f}{changing:>7.3f}"
              f"{source:>7}{saving * 1e3:>9.3f}")

    # Clock gates that stay open
    subtree = defaultdict(float)
    for name in tree:
        if not CLOCK_GATE.match(cells[name]):
            gates = gates_of_net[netlist.inputs[name][0][1]]
            if gates:
                subtree[gates[-1]] += power[name][4]
    gate_rows = []
    for name in cells:
        if not CLOCK_GATE.match(cells[name]) or name not in tree:
            continue
        source = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        open_share = activity.get(f"{name}.GCLK", (0.0, 0.0))[0] / source if source else 0.0
        enable = activity.get(f"{name}.ENA", (0.0, 0.0))[1]
        names = behind.get(name, [])
        moving = statistics.mean(pulses(flop, "QN") for flop in names) if names else 0.0
        busiest = max((pulses(flop, "QN") for flop in names), default=0.0)
        cost = power[name][4] + subtree[name] + sum(clock_pin[flop] for flop in names)
        gate_rows.append((collapse(re.sub(r"\.u_icg$", "", name)), open_share, enable, len(names),
                          moving, busiest, cost))
    grouped = defaultdict(list)
    for row in gate_rows:
        grouped[row[0]].append(row)
    summary = []
    for group, members in grouped.items():
        summary.append((statistics.mean(row[1] for row in members), group, len(members),
                        statistics.mean(row[2] for row in members), sum(row[3] for row in members),
                        statistics.mean(row[4] for row in members), max(row[5] for row in members),
                        sum(row[6] for row in members)))
    summary.sort(key=lambda item: (-item[0], -item[7]))
    print()
    print(f"Clock gates by share of cycles open ({len(gate_rows)} gates in {len(summary)} groups)")
    print(f"{'gate':<50}{'n':>3}{'open':>7}{'ena':>6}{'flops':>6}{'q avg':>7}{'q max':>7}{'clk mW':>8}")
    for open_share, group, count, enable, flops_behind, moving, busiest, cost in summary[:rows]:
        print(f"{group[:49]:<50}{count:>3}{open_share:>7.2f}{enable:>6.2f}{flops_behind:>6}"
              f"{moving:>7.3f}{busiest:>7.3f}{cost * 1e3:>8.3f}")

    # SRAM ports
    # A pin that moved once sets the smallest density, so its inverse is the workload's length
    seconds = 1 / min(density for density, _ in activity.values() if density > 0)
    cycles = seconds * frequency["clk_core"]
    print()
    print(f"SRAM accesses over {cycles:.0f} cycles (a read or write is one pulse of its port clock)")
    print(f"{'SRAM':<22}{'reads/cyc':>10}{'writes/cyc':>11}{'reads':>7}{'writes':>7}"
          f"{'clock mW':>9}{'pins mW':>8}{'leak mW':>8}")
    for name in sorted(name for name in cells if SRAM.match(cells[name])):
        cell, internal, switching, leakage, total = power[name]
        reads = pulses(name, "rclk")
        writes = pulses(name, "wclk")
        clock = sum(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] * macro_energy[pin]
                    for pin in ("rclk", "wclk"))
        print(f"{name.split('.')[0]:<22}{reads:>10.3f}{writes:>11.3f}{reads * cycles:>7.0f}"
              f"{writes * cycles:>7.0f}{clock * 1e3:>9.3f}{(internal + switching - clock) * 1e3:>8.3f}"
              f"{leakage * 1e3:>8.3f}")

if __name__ == "__main__":
    main()
