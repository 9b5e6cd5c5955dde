import re

from figures import CannotRun


def find_group(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise CannotRun("a Liberty group is not closed")


def groups(text, kind):
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", text):
        found.append((match.group(1).strip().strip('"'), find_group(text, match.start())))
    return found


def attribute(group, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", group)
    return match.group(1).strip() if match else None


def expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']|\S", text)
    out = []
    previous = None
    for token in tokens:
        operand = re.match(r"\w", token) or token in ("(", "!")
        if operand and previous is not None and (re.match(r"\w", previous) or previous == ")"):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("^", "(", ")") or re.match(r"\w", token):
            out.append("1'b" + token if token in ("0", "1") else token)
        else:
            raise CannotRun(f"unknown operator '{token}' in Liberty function '{text}'")
        previous = token
    return " ".join(out)


def pin_body(cell):
    # Pins of a cell without the bodies of its timing and power tables.
    return [(name, re.sub(r"\b(timing|internal_power)\s*\([^)]*\)\s*\{.*", "", body, flags=re.S))
            for name, body in groups(cell, "pin")]


# Registers and latches update with non-blocking assignments, so that a clock
# passing buffers and gates in zero time cannot race the data it clocks.
def model(name, cell):
    pins = pin_body(cell)
    if not pins:
        raise CannotRun(f"{name} has no pins in Liberty")
    lines = [f"module {name} ({', '.join(pin for pin, _ in pins if attribute(_, 'direction') in ('input', 'output'))});"]
    for pin, body in pins:
        direction = attribute(body, "direction")
        if direction in ("input", "output"):
            lines.append(f"  {direction} {pin};")

    for kind in ("ff", "latch"):
        for names, body in groups(cell, kind):
            state, complement = [word.strip() for word in names.split(",")]
            if attribute(body, "clear") or attribute(body, "preset"):
                raise CannotRun(f"{name} has an asynchronous clear or preset, which these models leave out")
            lines.append(f"  reg {state};")
            lines.append(f"  wire {complement} = ~{state};")
            if kind == "ff":
                clock = attribute(body, "clocked_on")
                edge = "negedge" if clock.startswith("!") else "posedge"
                lines.append(f"  always @({edge} {clock.lstrip('!').strip('()')}) {state} <= {expression(attribute(body, 'next_state'))};")
            else:
                lines.append(f"  always @(*) if ({expression(attribute(body, 'enable'))}) {state} <= {expression(attribute(body, 'data_in'))};")

    # Integrated clock gate: a latch open while the clock is low holds the
    # enable or the test enable, and the clock passes while it holds a one.
    gating = attribute(cell, "clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise CannotRun(f"{name}: clock gate style {gating} is not modelled")
        role = {}
        for pin, body in pins:
            for flag in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if attribute(body, flag) == "true":
                    role[flag] = pin
        state = next(pin for pin, body in pins if attribute(body, "direction") == "internal")
        lines.append(f"  reg {state};")
        lines.append(f"  always @(*) if (!{role['clock_gate_clock_pin']}) {state} <= "
                     f"{role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};")

    for pin, body in pins:
        if attribute(body, "direction") != "output":
            continue
        function = attribute(body, "function") or attribute(body, "state_function")
        if function is None:
            raise CannotRun(f"{name}/{pin} has no function in Liberty")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")


def netlist_masters(netlist):
    with open(netlist) as handle:
        text = handle.read()
    masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return [master for master in masters if master != "module"]


def module_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


# Models for every master of a netlist that no given model file defines. Tap,
# fill and decap cells have no Liberty and no signal pins, so they get empty
# modules.
def netlist_models(netlist, model_files, libraries, out):
    masters = set(netlist_masters(netlist)) - module_names(model_files)
    physical = sorted(master for master in masters if PHYSICAL.match(master))
    count = write_models(libraries, sorted(masters - set(physical)), out)
    with open(out, "a") as handle:
        handle.writelines(f"module {name} ();\nendmodule\n\n" for name in physical)
    return count


def write_models(libraries, names, out):
    wanted = set(names)
    written = {}
    for path in libraries:
        if not wanted - written.keys():
            break
        with open(path) as handle:
            text = handle.read()
        for name in sorted(wanted - written.keys()):
            start = text.find(f"cell ({name})")
            if start < 0:
                start = text.find(f'cell ("{name}")')
            if start >= 0:
                written[name] = model(name, find_group(text, start))
    missing = sorted(wanted - written.keys())
    if missing:
        raise CannotRun(f"no Liberty cell for {len(missing)} masters: {' '.join(missing[:6])}")
    with open(out, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(written):
            handle.write(written[name] + "\n\n")
    return len(written)

