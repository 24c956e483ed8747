#!/usr/bin/env python3
# ============================================================================
# rtl_miter_cells.py  Cell models and renamed netlist for the miter
# ============================================================================

import argparse
import glob
import gzip
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("library")
parser.add_argument("work")
parser.add_argument("--corner", default="SS")
parser.add_argument("--keep", action="append", default=[])
args = parser.parse_args()


def fail(message):
    print("rtl_miter_cells: " + message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
TOKEN = re.compile(
    r'(?P<open>(?P<group>\w+)\s*\((?P<args>[^(){};]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<attr>(?P<name>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\[\s\S])*"|[^;{}"]*?)\s*;)')
libraries = {}


# Cell texts of one library set, by name
def library_cells(threshold, group):
    key = (threshold, group)
    if key not in libraries:
        pattern = "%s/asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (
            args.library, group, threshold, args.corner)
        cells = {}
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            starts = [(match.start(), match.group(1))
                      for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
            for index, (start, name) in enumerate(starts):
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                cells.setdefault(name, text[start:end])
        libraries[key] = cells
    return libraries[key]


def cell_block(name):
    suffix = name.rsplit("_", 1)[-1]
    if suffix not in THRESHOLDS:
        return None
    for group in GROUPS:
        text = library_cells(THRESHOLDS[suffix], group).get(name)
        if text is not None:
            text = re.sub(r"/\*[\s\S]*?\*/", "", text)
            body = text.index("{") + 1
            depth = 1
            for brace in re.finditer(r"[{}]", text[body:]):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    return text[body:body + brace.start()]
    return None


# Groups directly inside a cell, as (kind, arguments, attributes)
def parse_groups(block):
    groups = []
    stack = []
    for token in TOKEN.finditer(block):
        if token.group("open"):
            stack.append((token.group("group"), token.group("args").strip(), {}))
        elif token.group("close"):
            if stack:
                group = stack.pop()
                if not stack:
                    groups.append(group)
        elif stack and len(stack) == 1:
            value = token.group("value").strip()
            if value.startswith('"'):
                value = value[1:-1]
            stack[-1][2][token.group("name")] = value
    return groups


# ----------------------------------------------------------------------------
# Liberty expressions
# ----------------------------------------------------------------------------
# Precedence from high to low: ! and postfix ', then ^, then & * and
# juxtaposition, then + |
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'^&*+|()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError("cannot parse " + text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("|", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return node
            node = ("&", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == "^":
            self.take()
            node = ("^", node, self.parse_unary())
        return node

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("~", self.parse_unary())
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", token)
        elif re.match(r"[A-Za-z_]", token or ""):
            node = ("name", token)
        else:
            raise ValueError("unexpected " + str(token))
        while self.peek() == "'":
            self.take()
            node = ("~", node)
        return node

    def verilog(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "const":
            return "1'b" + node[1]
        if node[0] == "name":
            return node[1]
        if node[0] == "~":
            return "~" + self.verilog(node[1])
        return "(%s %s %s)" % (self.verilog(node[1]), node[0], self.verilog(node[2]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        if node[0] == "const":
            return int(node[1])
        if node[0] == "name":
            return values.get(node[1], 0)
        if node[0] == "~":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        return {"&": left & right, "|": left | right, "^": left ^ right}[node[0]]


# Clock and asynchronous controls are single pins, maybe inverted
def control(text):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", text)
    if not match:
        raise ValueError("control expression " + text)
    return match.group(1) == "!", match.group(2)


def edge(text):
    inverted, pin = control(text)
    return ("negedge " if inverted else "posedge ") + pin


def active(text):
    inverted, pin = control(text)
    return ("!" if inverted else "") + pin


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
# A flip-flop starts in the state that loading 0 on every input gives, so
# that it holds 0 like the RTL registers at time zero.
def cell_model(name, block):
    pins = {}
    storage = []
    for kind, arguments, attributes in parse_groups(block):
        if kind == "pin":
            pins[arguments.strip('"')] = attributes
        elif kind in ("ff", "latch", "statetable"):
            storage.append((kind, arguments, attributes))
    inputs = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") == "input")
    outputs = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") == "output")
    ports = ["    input  wire %s" % pin for pin in inputs]
    ports += ["    output wire %s" % pin for pin in outputs]
    lines = ["module gate_%s (" % name, ",\n".join(ports), ");"]

    for kind, arguments, attributes in storage:
        state, state_inverse = [word.strip().strip('"') for word in arguments.split(",")][:2]
        if kind == "ff":
            next_state = Expression(attributes["next_state"])
            initial = next_state.evaluate({})
            lines.append("    reg %s = 1'b%d;" % (state, initial))
            lines.append("    wire %s = ~%s;" % (state_inverse, state))
            events = [edge(attributes["clocked_on"])]
            branches = []
            clear = attributes.get("clear")
            preset = attributes.get("preset")
            if clear and preset:
                both = attributes.get("clear_preset_var1", "L")
                if both not in ("L", "H"):
                    raise ValueError("clear_preset_var1 %s" % both)
                branches.append("if (%s && %s) %s <= 1'b%d;" % (
                    active(clear), active(preset), state, both == "H"))
            if clear:
                events.append(edge(clear))
                branches.append("if (%s) %s <= 1'b0;" % (active(clear), state))
            if preset:
                events.append(edge(preset))
                branches.append("if (%s) %s <= 1'b1;" % (active(preset), state))
            branches.append("%s <= %s;" % (state, next_state.verilog()))
            lines.append("    always @(%s)" % " or ".join(events))
            for index, branch in enumerate(branches):
                lines.append("        " + ("else " if index else "") + branch)
        elif kind == "latch":
            if "clear" in attributes or "preset" in attributes:
                raise ValueError("latch with clear or preset")
            enable = Expression(attributes["enable"]).verilog()
            data = Expression(attributes["data_in"]).verilog()
            lines.append("    reg %s = 1'b0;" % state)
            lines.append("    wire %s = ~%s;" % (state_inverse, state))
            lines.append("    always @*")
            lines.append("        if (%s) %s <= %s;" % (enable, state, data))
        else:
            columns = [word.strip().strip('"').split() for word in arguments.split('"')[1::2]]
            controls, nodes = columns
            if len(nodes) != 1:
                raise ValueError("statetable with %d nodes" % len(nodes))
            node = nodes[0]
            lines.append("    reg %s = 1'b0;" % node)
            lines.append("    always @(%s)" % " or ".join(controls))
            lines.append("        casez ({%s})" % ", ".join(controls))
            for row in attributes["table"].replace("\\", " ").split(","):
                fields = [field.split() for field in row.split(":")]
                if len(fields) != 3 or fields[1] != ["-"]:
                    raise ValueError("statetable row " + row.strip())
                pattern = "".join({"L": "0", "H": "1", "-": "?"}[value] for value in fields[0])
                target = fields[2][0]
                action = {"L": "%s <= 1'b0;" % node, "H": "%s <= 1'b1;" % node,
                          "N": "begin end"}[target]
                lines.append("            %d'b%s: %s" % (len(controls), pattern, action))
            lines.append("        endcase")

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise ValueError("output %s without function" % pin)
        lines.append("    assign %s = %s;" % (pin, Expression(function).verilog()))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
with open(args.netlist) as handle:
    netlist = handle.read()
instance = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+(?:\\\S+|[A-Za-z_]\w*)\s*\()", re.M)
keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
masters = sorted({match.group(2) for match in instance.finditer(netlist)} - keywords)
tops = re.findall(r"^\s*module\s+(\w+)", netlist, re.M)
if tops != ["tawny_mc"]:
    fail("netlist holds modules %s, expected tawny_mc alone" % tops)

models = []
for master in masters:
    if master in args.keep:
        continue
    block = cell_block(master)
    if block is None:
        fail("no %s Liberty model for %s" % (args.corner, master))
    try:
        models.append(cell_model(master, block))
    except (KeyError, ValueError) as error:
        fail("cannot model %s: %s" % (master, error))

renamed = set(masters) - set(args.keep)
netlist = instance.sub(
    lambda match: match.group(1) + ("gate_" if match.group(2) in renamed else "")
    + match.group(2) + match.group(3), netlist)
netlist = re.sub(r"^(\s*)module\s+tawny_mc\b", r"\1module tawny_mc_gate", netlist, flags=re.M)

os.makedirs(args.work, exist_ok=True)
with open(os.path.join(args.work, "gate_netlist.v"), "w") as handle:
    handle.write(netlist)
with open(os.path.join(args.work, "gate_cells.v"), "w") as handle:
    handle.write("".join(models))
print("rtl_miter_cells: %d cell types modelled from the %s Liberty" % (len(models), args.corner))
