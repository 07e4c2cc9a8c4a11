import argparse
import gzip
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")


def used_cells(netlist):
    cells = set()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells.add(match.group(1))
    return cells


def read_liberty(path, wanted, cells):
    """Collect the pins, ff and latch groups and gating attributes of the wanted cells."""
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    group = None
    with opener(path, "rt") as handle:
        for line in handle:
            opening = GROUP.match(line)
            if opening:
                kind, argument = opening.group(1), opening.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": argument, "pins": {}, "storage": [], "gating": None} if argument in wanted else None
                elif cell is not None and len(stack) == 3 and kind in ("pin", "ff", "latch", "statetable"):
                    group = {"kind": kind, "names": [name.strip() for name in argument.split(",")]}
                    if kind == "pin":
                        cell["pins"][argument] = group
                    else:
                        cell["storage"].append(group)
                if line.rstrip().endswith("}"):
                    stack.pop()
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip('"')
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["gating"] = value
                elif len(stack) == 3 and group is not None:
                    group[key] = value
            for _ in range(line.count("}")):
                if stack:
                    kind = stack.pop()
                    if kind == "cell" and cell is not None:
                        cells[cell["name"]] = cell
                        cell = None
                    if len(stack) == 2:
                        group = None


def expression(text):
    """Translate a Liberty boolean expression into Verilog."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()']|\S", text)
    result = []
    previous = None
    for token in tokens:
        operand = re.match(r"[A-Za-z_0-9(!]", token)
        # adjacent operands are an implicit AND
        if operand and previous is not None and re.match(r"[A-Za-z_0-9)]", previous):
            result.append("&")
        if token == "!":
            result.append("~")
        elif token == "*":
            result.append("&")
        elif token == "+":
            result.append("|")
        elif token in ("0", "1"):
            result.append("1'b" + token)
        elif token in ("^", "&", "|", "(", ")") or re.match(r"[A-Za-z_]", token):
            result.append(token)
        else:
            raise ValueError(f"cannot translate '{token}' in '{text}'")
        previous = token
    return " ".join(result)


def clear_preset_value(code):
    return {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(code)


def model(cell):
    pins = cell["pins"]
    inputs = sorted(name for name, pin in pins.items() if pin.get("direction") == "input")
    outputs = sorted(name for name, pin in pins.items() if pin.get("direction") == "output")
    lines = [f"module {cell['name']} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]

    # an integrated clock gate is a latch that is open while the clock is low, followed by an AND gate
    if cell["gating"] is not None:
        if cell["gating"] != "latch_posedge_precontrol":
            raise ValueError(f"{cell['name']}: clock gate kind {cell['gating']}")
        clock = [name for name in inputs if pins[name].get("clock_gate_clock_pin") == "true"]
        enables = [name for name in inputs if pins[name].get("clock_gate_enable_pin") == "true"
                   or pins[name].get("clock_gate_test_pin") == "true"]
        gated = [name for name in outputs if pins[name].get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or not enables or len(gated) != 1:
            raise ValueError(f"{cell['name']}: clock gate pins not found")
        lines += ["  reg enabled;",
                  f"  always @* if (!{clock[0]}) enabled = {' | '.join(enables)};",
                  f"  assign {gated[0]} = {clock[0]} & enabled;",
                  "endmodule"]
        return lines

    for storage in cell["storage"]:
        if storage["kind"] == "statetable":
            raise ValueError(f"{cell['name']}: statetable without a known gating kind")
        first, second = storage["names"]
        lines += [f"  reg {first};", f"  reg {second};"]
        if storage["kind"] == "ff":
            lines.append(f"  wire {first}_clock = {expression(storage['clocked_on'])};")
            events = [f"posedge {first}_clock"]
            branches = []
            clear = storage.get("clear")
            preset = storage.get("preset")
            if clear:
                lines.append(f"  wire {first}_clear = {expression(clear)};")
                events.append(f"posedge {first}_clear")
            if preset:
                lines.append(f"  wire {first}_preset = {expression(preset)};")
                events.append(f"posedge {first}_preset")
            if clear and preset:
                both_first = clear_preset_value(storage.get("clear_preset_var1", "X"))
                both_second = clear_preset_value(storage.get("clear_preset_var2", "X"))
                branches.append(f"if ({first}_clear && {first}_preset) begin {first} <= {both_first}; "
                                f"{second} <= {both_second}; end")
            if clear:
                branches.append(f"if ({first}_clear) begin {first} <= 1'b0; {second} <= 1'b1; end")
            if preset:
                branches.append(f"if ({first}_preset) begin {first} <= 1'b1; {second} <= 1'b0; end")
            next_state = expression(storage["next_state"])
            branches.append(f"begin {first} <= {next_state}; {second} <= ~({next_state}); end")
            lines.append(f"  always @({' or '.join(events)})")
            lines.append("    " + "\n    else ".join(branches))
        elif storage["kind"] == "latch":
            if "clear" in storage or "preset" in storage:
                raise ValueError(f"{cell['name']}: latch with clear or preset")
            data = expression(storage["data_in"])
            lines.append(f"  always @* if ({expression(storage['enable'])}) begin {first} = {data}; "
                         f"{second} = ~({data}); end")

    for name in outputs:
        function = pins[name].get("function")
        if function is None:
            raise ValueError(f"{cell['name']}: output {name} has no function")
        lines.append(f"  assign {name} = {expression(function)};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--given", action="append", default=[], help="a cell whose model comes from elsewhere")
    arguments = parser.parse_args()

    wanted = used_cells(arguments.netlist) - set(arguments.given)
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, wanted, cells)

    text = []
    for name in sorted(wanted):
        if name in cells:
            text += model(cells[name])
        elif PHYSICAL.match(name):
            text += [f"module {name} ();", "endmodule"]
        else:
            sys.exit(f"no Liberty cell for {name}")
        text.append("")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"{len(wanted)} cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
