"""Liberty cells as zero-delay Verilog models"""

import gzip
import re


class LibertyError(Exception):
    pass


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as text:
        return text.read()


def group_body(text, start):
    """Return the body of the group whose opening brace is at start, and its end"""
    depth = 0
    position = start
    while True:
        brace = re.compile(r"[{}]").search(text, position)
        if brace is None:
            raise LibertyError("unbalanced braces")
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
        if depth == 0:
            return text[start + 1:brace.start()], position


def groups(body, kind):
    """Top-level groups of a kind in a body: (arguments, body)"""
    found = []
    position = 0
    pattern = re.compile(rf"\b{kind}\s*\(([^)]*)\)\s*\{{")
    while True:
        match = pattern.search(body, position)
        if match is None:
            return found
        inner, position = group_body(body, match.end() - 1)
        found.append((match.group(1).strip().strip('"'), inner))


def attribute(body, name):
    """A simple attribute of a group, outside its subgroups"""
    flat = strip_groups(body)
    match = re.search(rf"\b{name}\s*:\s*(\"[^\"]*\"|[^;]+);", flat)
    if match is None:
        return None
    return match.group(1).strip().strip('"').strip()


def strip_groups(body):
    out = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            out.append(character)
    return "".join(out)


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.internal = []
        for pin_names, pin_body in groups(body, "pin"):
            direction = attribute(pin_body, "direction")
            for pin in [name.strip() for name in pin_names.split(",")]:
                if direction == "input":
                    self.inputs.append(pin)
                elif direction == "output":
                    self.outputs[pin] = attribute(pin_body, "function") or attribute(pin_body, "state_function")
                elif direction == "internal":
                    self.internal.append(pin)
        self.flops = [(arguments, inner) for arguments, inner in groups(body, "ff")]
        self.latches = [(arguments, inner) for arguments, inner in groups(body, "latch")]
        self.clock_gate = attribute(body, "clock_gating_integrated_cell")
        self.gate_pins = {}
        for pin_names, pin_body in groups(body, "pin"):
            for role in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin"):
                if attribute(pin_body, role) == "true":
                    self.gate_pins[role] = pin_names.strip()

    def is_sequential(self):
        return bool(self.flops or self.latches or self.clock_gate)


def find_cells(paths, names):
    """Cells of the given names from a list of Liberty files"""
    wanted = set(names)
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                body, _ = group_body(text, match.end() - 1)
                cells[name] = Cell(name, body)
    return cells


TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def expression(text):
    """Translate a Liberty function into a Verilog expression"""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            if text[position:].strip() == "":
                break
            raise LibertyError(f"cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = either()
            if take() != ")":
                raise LibertyError(f"unbalanced '{text}'")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise LibertyError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def both():
        value = primary()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    result = either()
    if peek() is not None:
        raise LibertyError(f"trailing '{peek()}' in '{text}'")
    return result


def state_block(cell, arguments, inner, kind, latch_edges=False):
    """Verilog for one ff or latch group"""
    names = [name.strip() for name in arguments.split(",")]
    if len(names) != 2:
        raise LibertyError(f"{cell.name}: {kind} group ({arguments})")
    state, inverse = names
    clear = attribute(inner, "clear")
    preset = attribute(inner, "preset")
    both_value = {"L": "1'b0", "H": "1'b1", "N": None, "X": "1'bx", "T": None}
    lines = [f"  reg {state}, {inverse};"]
    if kind == "ff":
        data = expression(attribute(inner, "next_state"))
        trigger = expression(attribute(inner, "clocked_on"))
        lines.append(f"  wire {state}_clock = {trigger};")
        events = [f"posedge {state}_clock"]
    else:
        data = expression(attribute(inner, "data_in"))
        enable = expression(attribute(inner, "enable"))
        lines.append(f"  wire {state}_enable = {enable};")
        if latch_edges:
            lines.append(f"  wire {state}_data = {data};")
            data = f"{state}_data"
    if clear:
        lines.append(f"  wire {state}_clear = {expression(clear)};")
    if preset:
        lines.append(f"  wire {state}_preset = {expression(preset)};")
    assign = "<=" if kind == "ff" or latch_edges else "="
    branches = []
    if clear and preset:
        first = both_value.get(attribute(inner, "clear_preset_var1") or "X")
        second = both_value.get(attribute(inner, "clear_preset_var2") or "X")
        if first is None or second is None:
            raise LibertyError(f"{cell.name}: clear and preset together keep or toggle the state")
        branches.append((f"{state}_clear && {state}_preset", first, second))
    if clear:
        branches.append((f"{state}_clear", "1'b0", "1'b1"))
    if preset:
        branches.append((f"{state}_preset", "1'b1", "1'b0"))
    if kind == "ff":
        events += [f"posedge {state}_{name}" for name, used in (("clear", clear), ("preset", preset)) if used]
        lines.append(f"  always @({' or '.join(events)})")
        branches.append((None, data, f"~({data})"))
    elif latch_edges:
        events = [f"edge {state}_{name}" for name, used in
                  (("enable", True), ("data", True), ("clear", clear), ("preset", preset)) if used]
        lines.append(f"  always @({' or '.join(events)})")
        branches.append((f"{state}_enable", data, f"~({data})"))
    else:
        lines.append("  always @*")
        branches.append((f"{state}_enable", data, f"~({data})"))
    for number, (condition, value, inverse_value) in enumerate(branches):
        update = f"begin {state} {assign} {value}; {inverse} {assign} {inverse_value}; end"
        if condition is None:
            lines.append(f"    {'else ' if number else ''}{update}")
        else:
            lines.append(f"    {'else if' if number else 'if'} ({condition}) {update}")
    return lines


def clock_gate_block(cell):
    """Verilog for an integrated clock gate, from its Liberty pin roles"""
    kind = cell.clock_gate
    clock = cell.gate_pins.get("clock_gate_clock_pin")
    enable = cell.gate_pins.get("clock_gate_enable_pin")
    test = cell.gate_pins.get("clock_gate_test_pin")
    if not clock or not enable or len(cell.internal) != 1:
        raise LibertyError(f"{cell.name}: clock gate pins not found")
    state = cell.internal[0]
    if kind == "latch_posedge_precontrol":
        latched = f"{enable} | {test}" if test else enable
    elif kind == "latch_posedge":
        latched = enable
    else:
        raise LibertyError(f"{cell.name}: clock gate kind {kind} has no model here")
    return [f"  reg {state};", "  always @*", f"    if (!{clock}) {state} = {latched};"]


def model(cell, latch_edges=False):
    """A zero-delay Verilog module for a cell.

    With latch_edges, a latch updates on the edges of its inputs with
    nonblocking assignments, so that a flop clocked on the edge that opens
    the latch takes the latch's old value. Verilator gives an always @*
    latch's new value to such a flop.
    """
    pins = cell.inputs + list(cell.outputs)
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    lines += [f"  input {pin};" for pin in cell.inputs]
    lines += [f"  output {pin};" for pin in cell.outputs]
    for arguments, inner in cell.flops:
        lines += state_block(cell, arguments, inner, "ff")
    for arguments, inner in cell.latches:
        lines += state_block(cell, arguments, inner, "latch", latch_edges)
    if cell.clock_gate:
        lines += clock_gate_block(cell)
    for pin, function in cell.outputs.items():
        if not function:
            raise LibertyError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
