#!/usr/bin/env python3
"""Writes the stuck-at test model of a full-scan gate netlist, with its collapsed fault list."""
import argparse
import os
import re
import sys
import time

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")
STATE_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")
FLOP_PINS = ("D", "SCD", "SCE", "CLK", "RESET_B")
CLOCK_GATE_PINS = ("GATE", "SCE", "CLK")
ROLES = {"clk": "clock", "hclk": "hold0", "test_mode": "hold1", "scan_en": "scan_enable",
         "rst_n": "reset", "hresetn": "reset"}
CONSTANTS = ("1'b0", "1'b1")
SHOWN = 10


class Failure(Exception):
    pass


def fail_with(title, problems):
    lines = [f"test_model FAIL {len(problems)} {title}"]
    lines += [f"  {problem}" for problem in problems[:SHOWN]]
    if len(problems) > SHOWN:
        lines.append(f"  ... and {len(problems) - SHOWN} more")
    raise Failure("\n".join(lines))


# Liberty groups

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|[(){}:;,]|\\|[^\s(){}:;,"\\]+', re.S)
PUNCTUATION = set("(){}:;,")


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def read_liberty(path):
    with open(path) as stream:
        text = stream.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\" and not token.startswith("/*")]
    root = Group("", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                if not stack:
                    raise ValueError("unbalanced }")
                index += 1
            elif token == ";":
                index += 1
            elif token in PUNCTUATION:
                raise ValueError(f"unexpected {token}")
            elif tokens[index + 1] == ":":
                value = tokens[index + 2]
                if value in PUNCTUATION:
                    raise ValueError(f"no value for {token}")
                stack[-1].attributes[token] = unquote(value)
                index += 3
            elif tokens[index + 1] == "(":
                close = tokens.index(")", index + 2)
                args, current = [], ""
                for part in tokens[index + 2:close]:
                    if part == ",":
                        args.append(current)
                        current = ""
                    else:
                        current += unquote(part)
                if current or args:
                    args.append(current)
                index = close + 1
                if index < len(tokens) and tokens[index] == "{":
                    group = Group(token, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index += 1
            else:
                raise ValueError(f"unexpected {token}")
    except (ValueError, IndexError) as error:
        raise Failure(f"test_model FAIL {path}: can't read the Liberty at token {index} ({error})")
    libraries = root.children("library")
    if len(stack) != 1 or len(libraries) != 1:
        raise Failure(f"test_model FAIL {path}: not one complete library group")
    return libraries[0]


# Boolean functions

FUNCTION_TOKEN = re.compile(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S")


def parse_function(text):
    """Postfix program of a Liberty function: pin names, 0, 1, & | ^ ~."""
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand_start(token):
        return token is not None and (token in ("(", "!", "0", "1") or token[0].isalpha() or token[0] == "_")

    def disjunction():
        program = conjunction()
        while peek() in ("+", "|"):
            take()
            program += conjunction() + ["|"]
        return program

    def conjunction():
        program = exclusive()
        while peek() in ("*", "&") or operand_start(peek()):
            if peek() in ("*", "&"):
                take()
            program += exclusive() + ["&"]
        return program

    def exclusive():
        program = unary()
        while peek() == "^":
            take()
            program += unary() + ["^"]
        return program

    def unary():
        if peek() == "!":
            take()
            return unary() + ["~"]
        program = primary()
        while peek() == "'":
            take()
            program.append("~")
        return program

    def primary():
        token = take() if position < len(tokens) else None
        if token == "(":
            program = disjunction()
            if take() != ")":
                raise ValueError("missing )")
            return program
        if operand_start(token) and token != "!":
            return [token]
        raise ValueError(f"unexpected {token}")

    try:
        program = disjunction()
        if position != len(tokens):
            raise ValueError(f"unexpected {tokens[position]}")
    except (ValueError, IndexError) as error:
        raise Failure(f"test_model FAIL can't read the function {text!r} ({error})")
    return program


def truth_table(program, variables):
    rows = 1 << len(variables)
    full = (1 << rows) - 1
    masks = {}
    for bit, name in enumerate(variables):
        masks[name] = sum(1 << row for row in range(rows) if row >> bit & 1)
    stack = []
    for token in program:
        if token == "~":
            stack.append(full ^ stack.pop())
        elif token in ("&", "|", "^"):
            right, left = stack.pop(), stack.pop()
            stack.append(left & right if token == "&" else left | right if token == "|" else left ^ right)
        elif token in ("0", "1"):
            stack.append(full if token == "1" else 0)
        else:
            stack.append(masks[token])
    return stack[0]


def equivalent(first, second):
    programs = [parse_function(first), parse_function(second)]
    variables = sorted({token for program in programs for token in program if token[0].isalpha() or token[0] == "_"})
    return truth_table(programs[0], variables) == truth_table(programs[1], variables)


def shape_of(program, inputs):
    """buf, inv, and, nand, or, nor or None, from the truth table."""
    if not inputs:
        return None
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    table = truth_table(program, inputs)
    masks = [truth_table([name], inputs) for name in inputs]
    if len(inputs) == 1:
        return {masks[0]: "buf", full ^ masks[0]: "inv"}.get(table)
    conjunction, disjunction = full, 0
    for mask in masks:
        conjunction &= mask
        disjunction |= mask
    return {conjunction: "and", full ^ conjunction: "nand", disjunction: "or", full ^ disjunction: "nor"}.get(table)


# Library cells

class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind             # gate, flop, clockgate, macro, excluded
        self.widths = {}             # signal pin: bits
        self.inputs = []
        self.output = None
        self.program = None
        self.shape = None
        self.reason = None
        self.ports = []              # macro: (pin, direction, indices, clock)


class Library:
    def __init__(self, paths, macro_paths):
        self.groups = {}
        self.cells = {}
        for path, macro in [(path, False) for path in paths] + [(path, True) for path in macro_paths]:
            library = read_liberty(path)
            types = {group.args[0]: group for group in library.children("type") if group.args}
            for group in library.children("cell"):
                if group.args and group.args[0] not in self.groups:
                    self.groups[group.args[0]] = (group, types, macro)

    def cell(self, name):
        if name not in self.cells:
            found = self.groups.get(name)
            self.cells[name] = analyse_cell(name, *found) if found else None
        return self.cells[name]


def signal_pins(name, group, types):
    pins = []
    for child in group.groups:
        if child.kind == "pin":
            direction = child.attributes.get("direction")
            if direction == "internal":
                continue
            pins += [(pin, direction, None, child) for pin in child.args]
        elif child.kind == "bus":
            bus_type = types.get(child.attributes.get("bus_type"))
            if bus_type is None:
                bus_type = {type_group.args[0]: type_group for type_group in group.children("type")}.get(
                    child.attributes.get("bus_type"))
            if bus_type is None:
                raise Failure(f"test_model FAIL {name}: bus {child.args} has no known bus_type")
            first, last = int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])
            step = -1 if first > last else 1
            pins.append((child.args[0], child.attributes.get("direction"), list(range(first, last + step, step)), child))
        elif child.kind == "bundle":
            raise Failure(f"test_model FAIL {name}: bundles are not supported")
    for pin, direction, _, _ in pins:
        if direction not in ("input", "output"):
            raise Failure(f"test_model FAIL {name}: pin {pin} has direction {direction}")
    return pins


def analyse_cell(name, group, types, macro):
    pins = signal_pins(name, group, types)
    inputs = [pin for pin, direction, _, _ in pins if direction == "input"]
    outputs = [pin for pin, direction, _, _ in pins if direction == "output"]
    functions = {pin: child.attributes["function"] for pin, direction, _, child in pins
                 if direction == "output" and "function" in child.attributes}
    stateful = any(child.kind in STATE_GROUPS for child in group.groups)

    if macro:
        cell = Cell(name, "macro")
        cell.ports = [(pin, direction, indices, child.attributes.get("clock") == "true")
                      for pin, direction, indices, child in pins]
    elif not pins:
        cell = Cell(name, "excluded")
        cell.reason = "no signal pins"
    elif SCAN_FLOP.match(name):
        check_scan_flop(name, group, inputs, outputs, functions)
        cell = Cell(name, "flop")
    elif CLOCK_GATE.match(name):
        check_clock_gate(name, group, pins, inputs, outputs)
        cell = Cell(name, "clockgate")
    elif stateful or "clock_gating_integrated_cell" in group.attributes:
        raise Failure(f"test_model FAIL {name}: flop, latch or clock gate type not recognised")
    elif not functions:
        cell = Cell(name, "excluded")
        cell.reason = "no output function"
    else:
        if len(outputs) != 1 or any("three_state" in child.attributes for _, _, _, child in pins):
            raise Failure(f"test_model FAIL {name}: only cells with one two-state output are supported")
        cell = Cell(name, "gate")
        cell.inputs = inputs
        cell.output = outputs[0]
        cell.program = parse_function(functions[cell.output])
        unknown = [token for token in cell.program if token[0].isalpha() and token not in inputs]
        if unknown:
            raise Failure(f"test_model FAIL {name}: function reads {unknown[0]}, not an input pin")
        cell.shape = shape_of(cell.program, inputs)
        # A 2:1 multiplexer gets its consensus term, so that an unknown select between two equal
        # inputs gives their value, as the cell (and its simulation model) does.
        if sorted(inputs) == ["A0", "A1", "S"]:
            consensus = ["S", "~", "A0", "&", "S", "A1", "&", "|", "A0", "A1", "&", "|"]
            if truth_table(consensus, inputs) != truth_table(cell.program, inputs):
                raise Failure(f"test_model FAIL {name}: pins of a multiplexer, but not its function")
            cell.program = consensus
    cell.widths = {pin: len(indices) if indices else 1 for pin, _, indices, _ in pins}
    return cell


def check_scan_flop(name, group, inputs, outputs, functions):
    flops = group.children("ff")
    problems = []
    if sorted(inputs) != sorted(FLOP_PINS) or outputs != ["Q"]:
        problems.append(f"pins {inputs} -> {outputs}")
    elif len(flops) != 1 or not flops[0].args or len(group.children("latch")) or len(group.children("statetable")):
        problems.append("not exactly one ff group")
    else:
        flop = flops[0].attributes
        checks = [("clocked_on", "CLK"), ("next_state", "(SCE*SCD)+(!SCE*D)"), ("clear", "!RESET_B")]
        for attribute, expected in checks:
            if attribute not in flop or not equivalent(flop[attribute], expected):
                problems.append(f"{attribute} is {flop.get(attribute)!r}, not {expected}")
        if "preset" in flop:
            problems.append("has a preset")
        if parse_function(functions.get("Q", "")) != [flops[0].args[0]]:
            problems.append(f"Q is {functions.get('Q')!r}, not the state {flops[0].args[0]}")
    if problems:
        raise Failure(f"test_model FAIL {name}: flop type not recognised: {'; '.join(problems)}")


def check_clock_gate(name, group, pins, inputs, outputs):
    problems = []
    if group.attributes.get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
        problems.append(f"clock_gating_integrated_cell {group.attributes.get('clock_gating_integrated_cell')}")
    if sorted(inputs) != sorted(CLOCK_GATE_PINS) or outputs != ["GCLK"]:
        problems.append(f"pins {inputs} -> {outputs}")
    marks = {"CLK": "clock_gate_clock_pin", "GATE": "clock_gate_enable_pin", "SCE": "clock_gate_test_pin",
             "GCLK": "clock_gate_out_pin"}
    for pin, _, _, child in pins:
        if pin in marks and child.attributes.get(marks[pin]) != "true":
            problems.append(f"{pin} is not marked {marks[pin]}")
    tables = group.children("statetable")
    if len(tables) != 1 or tables[0].args[0].split() != ["CLK", "GATE", "SCE"] or len(tables[0].args) != 2:
        problems.append("not one statetable over CLK GATE SCE")
    else:
        state = tables[0].args[1].strip()
        rows = {}
        text = re.sub(r"\\\s*\n", " ", tables[0].attributes.get("table", ""))
        for row in text.split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) == 3 and len(fields[0]) == 3 and len(fields[2]) == 1:
                rows[tuple(fields[0])] = fields[2][0]
        expected = {("L", "L", "L"): "L", ("L", "L", "H"): "H", ("L", "H", "L"): "H", ("L", "H", "H"): "H",
                    ("H", "-", "-"): "N"}
        if rows != expected:
            problems.append("statetable is not a latch of GATE|SCE transparent while CLK is low")
        functions = [child.attributes.get("state_function", "") for pin, _, _, child in pins if pin == "GCLK"]
        if not functions or not equivalent(functions[0], f"CLK*{state}"):
            problems.append(f"GCLK is {functions[:1]}, not CLK*{state}")
    if problems:
        raise Failure(f"test_model FAIL {name}: clock gate type not recognised: {'; '.join(problems)}")


# Verilog netlist

VERILOG_TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*|\\\S+|[A-Za-z_][\w$]*"
    r"|\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\"(?:\\.|[^\"\\])*\"|\S", re.S)
CONSTANT = re.compile(r"(\d+)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)$")
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}
KEYWORDS = {"always", "initial", "reg", "integer", "parameter", "localparam", "defparam", "supply0", "supply1",
            "tri", "tri0", "tri1", "wand", "wor", "generate", "endgenerate", "function", "task", "specify",
            "genvar", "primitive", "begin", "end", "if", "else", "case", "for", "signed", "real", "time"}
DIRECTIVES = ("`timescale", "`celldefine", "`endcelldefine", "`default_nettype wire")


class Unreadable(Exception):
    pass


def is_name(token):
    return token[0] == "\\" or token[0].isalpha() or token[0] == "_"


def plain(token):
    return token[1:] if token[0] == "\\" else token


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.tokens = []
        self.unread = []
        self.attributes = 0
        for token in VERILOG_TOKEN.findall(text):
            first = token[0]
            if first == "/" and token[:2] in ("//", "/*"):
                continue
            if first == "(" and token[:2] == "(*":
                self.attributes += 1
            elif first == "`":
                if not token.startswith(DIRECTIVES):
                    self.unread.append(f"directive: {token[:80]}")
            else:
                self.tokens.append(token)
        self.module = None
        self.ansi_range = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.order = []
        self.implicit = set()
        self.assigns = []
        self.instances = []
        self.constants = set()
        self.read()

    def read(self):
        tokens = self.tokens
        position = 0
        ended = False
        while position < len(tokens):
            if tokens[position] == "endmodule":
                if self.module is None or ended:
                    self.unread.append("endmodule without module")
                ended = True
                position += 1
                continue
            try:
                end = tokens.index(";", position)
            except ValueError:
                self.unread.append(f"no closing semicolon: {' '.join(tokens[position:position + 12])[:100]}")
                break
            try:
                if ended:
                    raise Unreadable("text after endmodule (only one flat module is read)")
                self.statement(position, end)
            except (Unreadable, IndexError, ValueError) as error:
                self.unread.append(f"{error}: {' '.join(tokens[position:min(end + 1, position + 16)])[:120]}")
            position = end + 1
        if not ended:
            self.unread.append("no endmodule")
        for port in self.ports:
            if port not in self.directions:
                self.unread.append(f"port {port} has no direction")
        for name in self.directions:
            if name not in self.ports:
                self.unread.append(f"{name} is declared as a port but is not in the port list")

    def statement(self, start, end):
        keyword = self.tokens[start]
        if keyword == "module":
            self.header(start, end)
        elif self.module is None:
            raise Unreadable("statement outside a module")
        elif keyword in ("input", "output", "inout", "wire"):
            self.declaration(start, end)
        elif keyword == "assign":
            self.assign(start, end)
        elif keyword in KEYWORDS or not is_name(keyword):
            raise Unreadable(f"{keyword} statement")
        else:
            self.instance(start, end)

    def expect(self, index, token):
        if self.tokens[index] != token:
            raise Unreadable(f"{token} expected, found {self.tokens[index]}")
        return index + 1

    def name(self, index):
        token = self.tokens[index]
        if not is_name(token) or token in KEYWORDS:
            raise Unreadable(f"name expected, found {token}")
        return plain(token)

    def range(self, index):
        index = self.expect(index, "[")
        first = int(self.tokens[index])
        index = self.expect(index + 1, ":")
        last = int(self.tokens[index])
        return (first, last), self.expect(index + 1, "]")

    def header(self, start, end):
        if self.module is not None:
            raise Unreadable("second module (only one flat module is read)")
        tokens = self.tokens
        self.module = self.name(start + 1)
        index = start + 2
        if index == end:
            return
        if tokens[index] == "#":
            raise Unreadable("module parameters")
        index = self.expect(index, "(")
        direction = None
        while tokens[index] != ")":
            declared = None
            if tokens[index] in ("input", "output", "inout"):
                direction = tokens[index]
                index += 1
                if tokens[index] == "wire":
                    index += 1
                if tokens[index] == "[":
                    declared, index = self.range(index)
                self.ansi_range = declared
            elif direction is not None:
                declared = self.ansi_range
            name = self.name(index)
            index += 1
            self.ports.append(name)
            if direction is not None:
                self.declare(name, direction, declared)
            if tokens[index] == ",":
                index += 1
        if self.expect(index, ")") != end:
            raise Unreadable("text after the port list")

    def declaration(self, start, end):
        tokens = self.tokens
        kind = tokens[start]
        if kind == "inout":
            raise Unreadable("inout port")
        index = start + 1
        if kind != "wire" and tokens[index] == "wire":
            index += 1
        declared = None
        if tokens[index] == "[":
            declared, index = self.range(index)
        while index < end:
            name = self.name(index)
            self.declare(name, kind, declared)
            index += 1
            if tokens[index] == "=" and kind == "wire":
                right, index = self.expression(index + 1)
                self.connect_assign(self.bits(name, None), right)
            if index < end:
                index = self.expect(index, ",")

    def declare(self, name, kind, declared):
        if name in self.ranges:
            if self.ranges[name] != declared:
                raise Unreadable(f"{name} declared again with another range")
        else:
            if name in self.implicit:
                raise Unreadable(f"{name} declared after use")
            self.ranges[name] = declared
            if declared is None:
                self.order.append(name)
            else:
                self.order += [f"{name}[{bit}]" for bit in self.indices(declared)]
        if kind in ("input", "output"):
            if self.directions.setdefault(name, kind) != kind:
                raise Unreadable(f"{name} is both input and output")

    @staticmethod
    def indices(declared):
        first, last = declared
        step = -1 if first > last else 1
        return range(first, last + step, step)

    def bits(self, name, select):
        declared = self.ranges.get(name, False)
        if declared is False:
            if select is not None:
                raise Unreadable(f"select on {name}, which is not declared")
            self.implicit.add(name)
            return [name]
        if declared is None:
            if select is not None:
                raise Unreadable(f"select on the scalar {name}")
            return [name]
        bits = list(self.indices(declared))
        if select is None:
            chosen = bits
        else:
            chosen = list(self.indices(select))
            if any(bit not in bits for bit in chosen):
                raise Unreadable(f"{name}[{select[0]}:{select[1]}] is outside the declared range")
        return [f"{name}[{bit}]" for bit in chosen]

    def expression(self, index):
        """Bits of an expression, most significant first, and the index after it."""
        tokens = self.tokens
        token = tokens[index]
        if token == "{":
            index += 1
            if tokens[index].isdigit() and tokens[index + 1] == "{":
                count = int(tokens[index])
                inner, index = self.expression(index + 1)
                return inner * count, self.expect(index, "}")
            bits = []
            while True:
                part, index = self.expression(index)
                bits += part
                if tokens[index] == "}":
                    return bits, index + 1
                index = self.expect(index, ",")
        if "'" in token:
            return self.constant(token), index + 1
        if is_name(token) and token not in KEYWORDS:
            name = plain(token)
            if tokens[index + 1] != "[":
                return self.bits(name, None), index + 1
            first = int(tokens[index + 2])
            if tokens[index + 3] == ":":
                last = int(tokens[index + 4])
                index = self.expect(index + 5, "]")
            else:
                last = first
                index = self.expect(index + 3, "]")
            return self.bits(name, (first, last)), index
        raise Unreadable(f"can't read {token} in an expression")

    def constant(self, token):
        match = CONSTANT.match(token)
        if not match:
            raise Unreadable(f"constant {token} (unsized, x or z)")
        width, base, digits = int(match.group(1)), BASES[match.group(2).lower()], match.group(3).replace("_", "")
        value = int(digits, base)
        if width < 1 or value >> width:
            raise Unreadable(f"constant {token} does not fit its width")
        bits = [CONSTANTS[value >> bit & 1] for bit in range(width - 1, -1, -1)]
        self.constants.update(bits)
        return bits

    def assign(self, start, end):
        index = start + 1
        while True:
            left, index = self.expression(index)
            right, index = self.expression(self.expect(index, "="))
            self.connect_assign(left, right)
            if index == end:
                return
            index = self.expect(index, ",")

    def connect_assign(self, left, right):
        if len(left) != len(right):
            raise Unreadable(f"assign of {len(right)} bits to {len(left)}")
        if any(bit in CONSTANTS for bit in left):
            raise Unreadable("constant on the left of an assign")
        self.assigns.append((left, right))

    def instance(self, start, end):
        tokens = self.tokens
        cell = tokens[start]
        if tokens[start + 1] == "#":
            raise Unreadable("parameters on an instance")
        name = self.name(start + 1)
        index = self.expect(start + 2, "(")
        connections = []
        if tokens[index] == ")":
            index += 1
        else:
            while True:
                if tokens[index] != ".":
                    raise Unreadable("connection by position")
                pin = self.name(index + 1)
                index = self.expect(index + 2, "(")
                if tokens[index] == ")":
                    bits = None
                else:
                    bits, index = self.expression(index)
                index = self.expect(index, ")")
                connections.append((pin, bits))
                if tokens[index] == ")":
                    index += 1
                    break
                index = self.expect(index, ",")
        if index != end:
            raise Unreadable("text after the connections")
        self.instances.append((cell, name, connections))


# Model

class Node:
    __slots__ = ("kind", "type", "cell", "instance", "pin", "output", "inputs", "value", "clock")

    def __init__(self, kind, instance, output=-1, inputs=(), cell=None, type_index=-1, pin=None, value=0):
        self.kind = kind
        self.type = type_index
        self.cell = cell
        self.instance = instance
        self.pin = pin
        self.output = output
        self.inputs = list(inputs)
        self.value = value
        self.clock = False


class Model:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.names = []
        self.index = {}
        self.parent = []
        self.types = []
        self.type_of_cell = {}
        self.nodes = []
        self.kinds = {}
        self.excluded = {}
        self.counted_pins = 0
        self.fresh_nets = 0
        self.build()

    def net(self, name):
        found = self.index.get(name)
        if found is None:
            found = self.index[name] = len(self.names)
            self.names.append(name)
            self.parent.append(found)
        return found

    def find(self, net):
        parent = self.parent
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    def fresh(self, instance, pin, problems):
        """Net of an open output, since every node output needs a driven net in the model."""
        name = f"{instance}/{pin}"
        if name in self.index:
            problems.append(f"net name {name} for an open output is taken")
        self.fresh_nets += 1
        return self.net(name)

    def build(self):
        netlist = self.netlist
        problems = []
        unknown = {}
        for name in netlist.order:
            self.net(name)
        # Every constant bit in the text reads one of two shared nets, each driven by a const node.
        for name in sorted(netlist.implicit) + sorted(netlist.constants):
            self.net(name)
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                first, second = self.find(self.net(target)), self.find(self.net(source))
                if first != second:
                    self.parent[max(first, second)] = min(first, second)

        for cell_name, instance, connections in netlist.instances:
            cell = self.library.cell(cell_name)
            if cell is None:
                unknown[cell_name] = unknown.get(cell_name, 0) + 1
                continue
            pins = {}
            known = len(problems)
            for pin, bits in connections:
                width = cell.widths.get(pin)
                if width is None:
                    problems.append(f"{instance}: {cell_name} has no pin {pin}")
                elif pin in pins:
                    problems.append(f"{instance}: pin {pin} connected twice")
                elif bits is not None and len(bits) != width:
                    problems.append(f"{instance}: {len(bits)} bits on the {width}-bit pin {pin}")
                else:
                    pins[pin] = bits
            if len(problems) > known:
                continue
            if cell.kind == "excluded":
                key = (cell_name, cell.reason)
                self.excluded[key] = self.excluded.get(key, 0) + 1
                continue
            self.counted_pins += sum(cell.widths.values())
            self.add_cell(cell, instance, pins, problems)
        for name in sorted(unknown):
            problems.append(f"unknown cell {name} ({unknown[name]} instances)")
        for value, name in enumerate(CONSTANTS):
            if name in netlist.constants:
                self.nodes.append(Node("const", "const", output=self.net(name), value=value))
        if problems:
            fail_with("cells or connections that can't be modelled", problems)
        self.resolve()

    def input_net(self, instance, pins, pin, problems):
        bits = pins.get(pin)
        if bits is None:
            problems.append(f"{instance}: input pin {pin} not connected")
            return -1
        return self.net(bits[0])

    def output_net(self, instance, pins, pin, problems):
        bits = pins.get(pin)
        return self.net(bits[0]) if bits is not None else self.fresh(instance, pin, problems)

    def add_cell(self, cell, instance, pins, problems):
        kind = cell.kind
        if kind == "gate":
            if cell.name not in self.type_of_cell:
                self.type_of_cell[cell.name] = len(self.types)
                self.types.append(cell)
            label = "tie" if not cell.inputs else cell.shape if cell.shape in ("buf", "inv") else "logic"
            self.kinds[f"gate ({label})"] = self.kinds.get(f"gate ({label})", 0) + 1
            inputs = [self.input_net(instance, pins, pin, problems) for pin in cell.inputs]
            output = self.output_net(instance, pins, cell.output, problems)
            self.nodes.append(Node("gate", instance, output, inputs, cell.name, self.type_of_cell[cell.name]))
            return
        self.kinds[kind] = self.kinds.get(kind, 0) + 1
        if kind == "flop":
            inputs = [self.input_net(instance, pins, pin, problems) for pin in FLOP_PINS]
            self.nodes.append(Node("flop", instance, self.output_net(instance, pins, "Q", problems), inputs, cell.name))
        elif kind == "clockgate":
            inputs = [self.input_net(instance, pins, pin, problems) for pin in CLOCK_GATE_PINS]
            output = self.output_net(instance, pins, "GCLK", problems)
            self.nodes.append(Node("clockgate", instance, output, inputs, cell.name))
        else:
            for pin, direction, indices, clock in cell.ports:
                bits = pins.get(pin)
                for position, index in sorted(enumerate(indices or [None]), key=lambda item: item[1] or 0):
                    name = pin if index is None else f"{pin}[{index}]"
                    if direction == "output":
                        net = self.net(bits[position]) if bits else self.fresh(instance, name, problems)
                        node = Node("macro_out", instance, output=net, cell=cell.name, pin=name)
                    elif bits is None:
                        problems.append(f"{instance}: input pin {name} not connected")
                        continue
                    else:
                        node = Node("macro_in", instance, inputs=[self.net(bits[position])], cell=cell.name, pin=name)
                    node.clock = clock
                    self.nodes.append(node)

    def resolve(self):
        """Merges aliases into nets, checks drivers and numbers the driven nets."""
        netlist = self.netlist
        roots = [self.find(net) for net in range(len(self.names))]
        inputs, outputs = [], []
        for port in netlist.ports:
            declared = netlist.ranges[port]
            bits = [port] if declared is None else [f"{port}[{bit}]" for bit in sorted(netlist.indices(declared))]
            for bit in bits:
                (inputs if netlist.directions[port] == "input" else outputs).append((port, bit))

        rank = {}
        for _, bit in inputs:
            rank.setdefault(self.index[bit], 0)
        for _, bit in outputs:
            rank.setdefault(self.index[bit], 1)
        for name in CONSTANTS:
            if name in self.index:
                rank.setdefault(self.index[name], 2)
        best = {}
        for net, root in enumerate(roots):
            choice = (rank.get(net, 3), net)
            if root not in best or choice < best[root]:
                best[root] = choice

        drivers = {}
        for port, bit in inputs:
            drivers.setdefault(roots[self.index[bit]], []).append(f"input {bit}")
        for node in self.nodes:
            if node.output >= 0:
                drivers.setdefault(roots[node.output], []).append(f"{node.instance}{'/' + node.pin if node.pin else ''}")
        problems = []
        for root, sources in drivers.items():
            if len(sources) > 1:
                problems.append(f"net {self.names[best[root][1]]} has {len(sources)} drivers: {', '.join(sources[:4])}")
        undriven = {}
        for node in self.nodes:
            for net in node.inputs:
                if roots[net] not in drivers:
                    undriven.setdefault(roots[net], node.instance)
        for _, bit in outputs:
            if roots[self.index[bit]] not in drivers:
                undriven.setdefault(roots[self.index[bit]], f"output {bit}")
        for root, reader in undriven.items():
            problems.append(f"net {self.names[best[root][1]]} has no driver and is read by {reader}")
        if problems:
            fail_with("nets without exactly one driver", problems)

        number = {}
        self.net_names = []
        for net, root in enumerate(roots):
            if root in drivers and root not in number:
                number[root] = len(self.net_names)
                self.net_names.append(self.names[best[root][1]])
        for node in self.nodes:
            if node.output >= 0:
                node.output = number[roots[node.output]]
            node.inputs = [number[roots[net]] for net in node.inputs]
        self.declared_unused = len({root for root in roots}) - len(number)
        self.inputs = [(number[roots[self.index[bit]]], bit, port) for port, bit in inputs]
        self.outputs = [(number[roots[self.index[bit]]], bit) for port, bit in outputs]

        self.driver = [-1] * len(self.net_names)
        self.readers = [[] for _ in self.net_names]
        for index, node in enumerate(self.nodes):
            if node.output >= 0:
                self.driver[node.output] = index
            for pin, net in enumerate(node.inputs):
                self.readers[net].append((index, pin))
        self.output_nets = {}
        for net, bit in self.outputs:
            self.output_nets.setdefault(net, []).append(bit)

    def pin_name(self, index, pin):
        node = self.nodes[index]
        if node.kind == "gate":
            return self.types[node.type].output if pin < 0 else self.types[node.type].inputs[pin]
        if node.kind == "flop":
            return "Q" if pin < 0 else FLOP_PINS[pin]
        if node.kind == "clockgate":
            return "GCLK" if pin < 0 else CLOCK_GATE_PINS[pin]
        return node.pin or "const"

    # Roles

    def assign_roles(self):
        ports = {}
        for net, bit, port in self.inputs:
            ports.setdefault(port, []).append((net, bit))
        problems = [f"input port {port} is missing" for port in list(ROLES) + ["scan_in"] if port not in ports]
        problems += ["output port scan_out is missing"] if "scan_out" not in self.netlist.ports else []
        for port in ROLES:
            if port in ports and self.netlist.ranges[port] is not None:
                problems.append(f"input port {port} is a bus")
        if "scan_in" in ports and self.netlist.ranges["scan_in"] is None:
            problems.append("scan_in is not a bus")
        if problems:
            fail_with("problems with the input roles", problems)
        self.roles = []
        for net, bit, port in self.inputs:
            role = ROLES.get(port, "scan_in" if port == "scan_in" else "free")
            self.roles.append((net, bit, role))

    # Clock network

    def trace_clocks(self):
        pending = [net for net, bit, role in self.roles if bit in ("clk", "hclk")]
        self.clock_nets = set()
        self.clock_sites = set()
        problems = []
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for bit in self.output_nets.get(net, []):
                problems.append(f"clock net {self.net_names[net]} is the output port {bit}")
            for index, pin in self.readers[net]:
                node = self.nodes[index]
                passes = ends = False
                if node.kind == "gate":
                    cell = self.types[node.type]
                    passes = cell.shape == "buf" or (CLOCK_MUX.match(cell.name) and cell.inputs[pin] in ("A0", "A1"))
                elif node.kind == "clockgate":
                    passes = pin == CLOCK_GATE_PINS.index("CLK")
                elif node.kind == "flop":
                    ends = pin == FLOP_PINS.index("CLK")
                elif node.kind == "macro_in":
                    ends = node.clock
                if passes or ends:
                    self.clock_sites.add((index, pin))
                if passes:
                    self.clock_sites.add((index, -1))
                    pending.append(node.output)
                if not (passes or ends):
                    cell = node.cell if node.kind != "gate" else self.types[node.type].name
                    problems.append(f"clock net {self.net_names[net]} reaches {node.instance}/{self.pin_name(index, pin)}"
                                    f" ({cell})")

        # clock pins fed from elsewhere would read a data value as a pulse
        for index, node in enumerate(self.nodes):
            pin = {"flop": FLOP_PINS.index("CLK"), "clockgate": CLOCK_GATE_PINS.index("CLK")}.get(node.kind)
            if node.kind == "macro_in" and node.clock:
                pin = 0
            if pin is not None and node.inputs[pin] not in self.clock_nets:
                problems.append(f"{node.instance}/{self.pin_name(index, pin)} reads "
                                f"{self.net_names[node.inputs[pin]]}, which is not on the clock network")
        if problems:
            fail_with("clock network problems (a clock net may only reach buffers, the clock mux data inputs, "
                      "clock gate CLK, flop CLK and macro clock pins, and these only from a clock net)", problems)

    # Scan chains

    def links_behind(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.output_nets.get(net, []):
                if re.fullmatch(r"scan_out\[\d+\]", bit):
                    found.append(("port", bit, inverted))
            for index, pin in self.readers[net]:
                node = self.nodes[index]
                if node.kind == "flop" and pin == FLOP_PINS.index("SCD"):
                    found.append(("flop", index, inverted))
                elif node.kind == "gate" and self.types[node.type].shape in ("buf", "inv"):
                    pending.append((node.output, inverted ^ (self.types[node.type].shape == "inv")))
        return found

    def trace_chain(self, chain):
        start = f"scan_in[{chain}]"
        net = next(net for net, bit, role in self.roles if bit == start)
        flops, parities, visited = [], [], set()
        while True:
            found = self.links_behind(net)
            flop_links = [link for link in found if link[0] == "flop"]
            port_links = [link for link in found if link[0] == "port"]
            if len(flop_links) > 1:
                names = ", ".join(self.nodes[link[1]].instance for link in flop_links[:3])
                raise Failure(f"chain {chain} forks after {len(flops)} flops into {names}")
            if flop_links and port_links:
                raise Failure(f"chain {chain} reaches a flop and {port_links[0][1]} from one net")
            if len(port_links) > 1:
                raise Failure(f"chain {chain} reaches {len(port_links)} scan outputs from one net")
            if port_links:
                if port_links[0][1] != f"scan_out[{chain}]":
                    raise Failure(f"chain {chain} ends on {port_links[0][1]}")
                parities.append(port_links[0][2])
                break
            if not flop_links:
                raise Failure(f"chain {chain} stops after {len(flops)} flops at net {self.net_names[net]}")
            index, inverted = flop_links[0][1], flop_links[0][2]
            if index in visited:
                raise Failure(f"chain {chain} loops back to {self.nodes[index].instance}")
            visited.add(index)
            flops.append(index)
            parities.append(inverted)
            net = self.nodes[index].output
        total = 0
        for parity in parities:
            total ^= parity
        links, load = [], 0
        for index, parity in zip(flops, parities):
            load ^= parity
            links.append((index, load, total ^ load))
        return links

    def trace_chains(self):
        declared = self.netlist.ranges["scan_in"]
        count = abs(declared[0] - declared[1]) + 1
        if sorted(self.netlist.indices(declared)) != list(range(count)):
            fail_with("scan port problems", [f"scan_in is declared [{declared[0]}:{declared[1]}], not down to 0"])
        if self.netlist.ranges.get("scan_out") != declared or self.netlist.directions.get("scan_out") != "output":
            fail_with("scan port problems", ["scan_out is not an output declared like scan_in"])
        self.chains = []
        problems = []
        owner = {}
        for chain in range(count):
            try:
                links = self.trace_chain(chain)
            except Failure as error:
                problems.append(str(error))
                links = []
            for index, _, _ in links:
                if index in owner:
                    problems.append(f"{self.nodes[index].instance} on chains {owner[index]} and {chain}")
                owner[index] = chain
            self.chains.append(links)
        scan_flops = [index for index, node in enumerate(self.nodes) if node.kind == "flop"]
        missing = [self.nodes[index].instance for index in scan_flops if index not in owner]
        if missing:
            problems.append(f"{len(missing)} scan flops on no chain, first {', '.join(missing[:3])}")
        if problems:
            fail_with("scan chain problems", problems)

    # Faults

    def collapse(self):
        base, site_node, site_pin = [], [], []
        for index, node in enumerate(self.nodes):
            base.append(len(site_node))
            if node.kind == "const":
                continue
            pins = ([-1] if node.output >= 0 else []) + list(range(len(node.inputs)))
            site_node += [index] * len(pins)
            site_pin += pins
        sites = len(site_node)
        self.sites = sites

        def site(index, pin):
            node = self.nodes[index]
            return base[index] + (0 if pin < 0 else pin + (node.output >= 0))

        parent = list(range(2 * sites))

        def find(fault):
            while parent[fault] != fault:
                parent[fault] = parent[parent[fault]]
                fault = parent[fault]
            return fault

        def union(first, second):
            first, second = find(first), find(second)
            if first == second:
                return 0
            if second < first:
                first, second = second, first
            parent[second] = first
            return 1

        # A clock pin stuck at either value removes the pulse, so its sa0 and sa1 are one fault with value 0.
        merged = {}
        clock = bytearray(sites)
        count = 0
        for index, pin in self.clock_sites:
            at = site(index, pin)
            clock[at] = 1
            count += union(2 * at, 2 * at + 1)
        merged["clock network (sa0 == sa1)"] = count

        count = 0
        for net, readers in enumerate(self.readers):
            driver = self.driver[net]
            if len(readers) != 1 or net in self.output_nets or driver < 0 or self.nodes[driver].kind == "const":
                continue
            source, target = site(driver, -1), site(*readers[0])
            count += union(2 * source, 2 * target) + union(2 * source + 1, 2 * target + 1)
        merged["fanout-free connection"] = count

        count = 0
        rules = {"and": ((0, 0),), "nand": ((0, 1),), "or": ((1, 1),), "nor": ((1, 0),),
                 "buf": ((0, 0), (1, 1)), "inv": ((0, 1), (1, 0))}
        for index, node in enumerate(self.nodes):
            if node.kind != "gate" or self.types[node.type].shape is None:
                continue
            output = site(index, -1)
            for pin in range(len(node.inputs)):
                at = site(index, pin)
                for value_in, value_out in rules[self.types[node.type].shape]:
                    count += union(2 * at + value_in, 2 * output + value_out)
        merged["gate equivalence"] = count
        self.merged = merged

        roots = [find(fault) for fault in range(2 * sites)]
        size = [0] * (2 * sites)
        mixed = bytearray(2 * sites)
        for fault, root in enumerate(roots):
            size[root] += 1
            mixed[root] |= 1 << clock[fault >> 1]
        self.faults = []
        problems = []
        for fault, root in enumerate(roots):
            if root != fault:
                continue
            if mixed[root] == 3:
                problems.append(f"class of {self.fault_name(site_node[fault >> 1], site_pin[fault >> 1], fault & 1)}"
                                " joins clock network and other sites")
            self.faults.append((site_node[fault >> 1], site_pin[fault >> 1], fault & 1, size[root]))
        if problems:
            fail_with("fault classes that mix clock network and data sites", problems)
        if sites != self.counted_pins or sum(fault[3] for fault in self.faults) != 2 * sites:
            fail_with("fault count mismatches", [f"{2 * sites} faults on modelled pins, {2 * self.counted_pins} "
                                                 f"from counted cell pins, {sum(f[3] for f in self.faults)} equivalents"])
        self.clock_site_count = len(self.clock_sites)
        self.macro_faults = 2 * sum(1 for node in self.nodes if node.kind in ("macro_in", "macro_out"))

    def fault_name(self, index, pin, value):
        return f"{self.nodes[index].instance}/{self.pin_name(index, pin)} sa{value}"

    # Output

    def write(self, path, source):
        lines = ["recon-test-model 1", f"# generated by dft/test_model.py from {source}",
                 f"nets {len(self.net_names)}"]
        lines += [f"net {net} {name}" for net, name in enumerate(self.net_names)]
        for number, cell in enumerate(self.types):
            program = [token if token in ("0", "1", "&", "|", "^", "~") else f"i{cell.inputs.index(token)}"
                       for token in cell.program]
            lines.append(f"type {number} {cell.name} {len(cell.inputs)} {' '.join(cell.inputs + [':'] + program)}")
        lines += [f"input {net} {bit} {role}" for net, bit, role in self.roles]
        lines += [f"output {net} {bit}" for net, bit in self.outputs]
        for index, node in enumerate(self.nodes):
            kind = node.kind
            if kind == "gate":
                fields = [str(node.type), node.instance, str(node.output)] + [str(net) for net in node.inputs]
            elif kind in ("flop", "clockgate"):
                fields = [node.cell, node.instance, str(node.output)] + [str(net) for net in node.inputs]
            elif kind == "macro_out":
                fields = [node.instance, node.pin, str(node.output)]
            elif kind == "macro_in":
                fields = [node.instance, node.pin, str(node.inputs[0])]
            else:
                fields = [str(node.value), str(node.output)]
            lines.append(f"node {index} {kind} {' '.join(fields)}")
        for chain, links in enumerate(self.chains):
            lines.append(f"chain {chain} {len(links)} scan_in[{chain}] scan_out[{chain}]")
            lines += [f"link {chain} {position} {index} {load} {unload}"
                      for position, (index, load, unload) in enumerate(links)]
        lines += [f"fault {number} {index} {pin} {value} {size}"
                  for number, (index, pin, value, size) in enumerate(self.faults)]
        lines.append("end")
        folder = os.path.dirname(os.path.abspath(path))
        os.makedirs(folder, exist_ok=True)
        temporary = os.path.join(folder, f".{os.path.basename(path)}.{os.getpid()}")
        with open(temporary, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        os.replace(temporary, path)


def statistics(model, netlist_path, seconds):
    netlist = model.netlist
    nodes = model.nodes
    lines = [f"test model of {netlist_path} (module {netlist.module})", "", "cells read by kind"]
    cells = sum(model.kinds.values()) + sum(model.excluded.values())
    for kind in sorted(model.kinds):
        lines.append(f"  {kind:<28} {model.kinds[kind]:>8}")
    lines.append(f"  {'excluded':<28} {sum(model.excluded.values()):>8}")
    lines.append(f"  {'total':<28} {cells:>8}")
    lines += ["", "excluded cells"]
    for (cell, reason), count in sorted(model.excluded.items()):
        lines.append(f"  {cell:<28} {count:>8}  {reason}")
    uncollapsed = 2 * model.sites
    lines += ["", "faults",
              f"  {'counted cell pins':<36} {model.counted_pins:>8}",
              f"  {'uncollapsed faults':<36} {uncollapsed:>8}",
              f"  {'collapsed faults':<36} {len(model.faults):>8}  ({100 * len(model.faults) / max(uncollapsed, 1):.1f} %)"]
    for rule, count in model.merged.items():
        lines.append(f"  {'merged by ' + rule:<36} {count:>8}")
    lines += [f"  {'clock network sites':<36} {model.clock_site_count:>8}  ({len(model.clock_nets)} clock nets)",
              f"  {'macro pin faults':<36} {model.macro_faults:>8}"]
    kinds = {}
    for node in nodes:
        kinds[node.kind] = kinds.get(node.kind, 0) + 1
    lines += ["", "model",
              f"  {'nodes':<36} {len(nodes):>8}  ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})",
              f"  {'nets':<36} {len(model.net_names):>8}",
              f"  {'cell types':<36} {len(model.types):>8}",
              f"  {'inputs / outputs (bits)':<36} {len(model.roles):>4} / {len(model.outputs)}",
              f"  {'open outputs given a net':<36} {model.fresh_nets:>8}",
              f"  {'declared nets without driver or use':<36} {model.declared_unused:>8}",
              f"  {'implicit nets':<36} {len(netlist.implicit):>8}",
              f"  {'assigns (bits)':<36} {sum(len(left) for left, _ in netlist.assigns):>8}",
              f"  {'constant nets':<36} {len(netlist.constants):>8}",
              f"  {'attributes skipped':<36} {netlist.attributes:>8}"]
    roles = {}
    for _, _, role in model.roles:
        roles[role] = roles.get(role, 0) + 1
    lines.append(f"  {'input roles':<36} {', '.join(f'{role} {count}' for role, count in sorted(roles.items()))}")
    lines += ["", "chains"]
    for chain, links in enumerate(model.chains):
        loads = sum(load for _, load, _ in links)
        total = links[-1][1] ^ links[-1][2] if links else 0
        lines.append(f"  chain {chain} length {len(links)} positions loaded inverted {loads}, "
                     f"scan_in to scan_out {'inverted' if total else 'not inverted'}")
    lines += ["", f"run time {seconds:.1f} s"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty of each macro")
    parser.add_argument("--out", required=True, help="test model to write")
    parser.add_argument("--stats", help="statistics file")
    parser.add_argument("--chain-report", help="stitching report whose chain lengths the chains must match")
    options = parser.parse_args()
    started = time.perf_counter()

    try:
        library = Library([options.liberty], options.macro_liberty)
        netlist = Netlist(options.netlist)
        if netlist.unread:
            fail_with(f"statements or connections not read in {options.netlist}", netlist.unread)
        model = Model(netlist, library)
        model.assign_roles()
        model.trace_clocks()
        model.trace_chains()
        if options.chain_report:
            check_report(model, options.chain_report)
        model.collapse()
        model.write(options.out, options.netlist)
    except Failure as error:
        print(error)
        sys.exit(1)
    except OSError as error:
        print(f"test_model FAIL {error}")
        sys.exit(1)

    report = statistics(model, options.netlist, time.perf_counter() - started)
    print(report, end="")
    if options.stats:
        with open(options.stats, "w") as stream:
            stream.write(report)
    print(f"test_model ok {options.out}: {len(model.nodes)} nodes, {len(model.net_names)} nets, "
          f"{len(model.faults)} collapsed faults of {2 * model.sites}")


def check_report(model, path):
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
    from scan_chains import read_report
    expected, unread = read_report(path)
    problems = [f"{path}: line not read: {line}" for line in unread]
    if sorted(expected) != list(range(len(model.chains))):
        problems.append(f"{path} lists chains {sorted(expected)}, the netlist has {len(model.chains)}")
    for chain, links in enumerate(model.chains):
        if chain not in expected:
            continue
        length, first, last = expected[chain]
        names = [model.nodes[links[0][0]].instance, model.nodes[links[-1][0]].instance] if links else ["", ""]
        if len(links) != length:
            problems.append(f"chain {chain} has {len(links)} flops, the stitching report {length}")
        elif [name.replace("\\", "") for name in names] != [first, last]:
            problems.append(f"chain {chain} starts or ends on another flop than in the stitching report")
    if problems:
        fail_with("differences from the stitching report", problems)


if __name__ == "__main__":
    main()
