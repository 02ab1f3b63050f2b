#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog")
CELL_FILES = [
    "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_AO_RVT_TT_201020.v",
    "stdcell/asap7sc7p5t_OA_RVT_TT_201020.v",
]
EMPTY_FILE = "stdcell/empty.v"
MEMORY_FILE = "fakeram_256x64.v"
FLAVOURS = ["R", "L", "SL"]

# Cells whose output is a register or latch output and takes the clock-to-output delay
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")


class Cell:
    def __init__(self, name, text, ports):
        self.name = name
        self.text = text
        self.ports = ports                  # [(direction, width, name)] in header order


def read_ports(text):
    parameters = {name: int(value) for name, value in re.findall(r"\bparameter\s+(\w+)\s*=\s*(\d+)\s*;", text)}

    def value(expression):
        for name, number in parameters.items():
            expression = re.sub(rf"\b{name}\b", str(number), expression)
        if not re.fullmatch(r"[\d\s+*-]+", expression):
            raise SystemExit(f"cannot size a port from {expression}")
        return eval(expression)

    ports = []
    for direction, rest in re.findall(r"^\s*(input|output|inout)\b([^;]*);", text, re.M):
        rest = re.sub(r"\b(reg|wire|logic)\b", "", rest)
        width = 1
        found = re.match(r"\s*\[([^:\]]+):([^\]]+)\]", rest)
        if found:
            width = abs(value(found.group(1)) - value(found.group(2))) + 1
            rest = rest[found.end():]
        for name in rest.split(","):
            if name.strip():
                ports.append((direction, width, name.strip()))
    return ports


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for found in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.M | re.S):
        cells[found.group(1)] = Cell(found.group(1), found.group(0), read_ports(found.group(0)))
    primitives = re.findall(r"^`ifdef _udp_def_\w+\s*$.*?^`endif\s*$", text, re.M | re.S)
    return cells, primitives


def icarus_text(cell, clock_to_output):
    """The platform's model without its specify block, which Icarus cannot parse.

    The timing checks drove the delayed_ copies of the inputs, so the inputs take their
    place. A register or latch output gets a small delay, because zero-delay clock
    buffers would otherwise let a flop take its neighbour's new value at the same edge."""
    text = re.sub(r"\n\s*// Timing\b.*?endspecify\s*\n", "\n", cell.text, flags=re.S)
    text = re.sub(r"\n\s*specify\b.*?endspecify\s*\n", "\n", text, flags=re.S)
    for direction, _, name in cell.ports:
        if direction == "input":
            text = re.sub(rf"\bdelayed_{name}\b", name, text)
    if SEQUENTIAL.match(cell.name) and clock_to_output > 0:
        text = re.sub(r"^(\s*)buf \((QN?),", rf"\1buf #({clock_to_output}) (\2,", text, flags=re.M)
    return text


def black_box_text(cell):
    header = ", ".join(name for _, _, name in cell.ports)
    lines = [f"module {cell.name} ({header});"]
    for direction, width, name in cell.ports:
        bits = f" [{width - 1}:0]" if width > 1 else ""
        # Outputs stay undriven, so anything read from a black box is Z
        lines.append(f"  {direction}{bits} {name};")
    lines.append("endmodule")
    return "\n".join(lines)


def memory_text(cell):
    """The macro's model with its write corrected: the platform's ORs new data into the word."""
    text = re.sub(r"\n\s*specify\b.*?endspecify\s*\n", "\n", cell.text, flags=re.S)
    corrected = re.sub(r"<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);", "<= wd_in;", text)
    if corrected == text:
        raise SystemExit("fakeram model: the ORed write was not found, so it cannot be corrected")
    return corrected


def library():
    cells = {}
    primitives = {}
    for name in CELL_FILES:
        found, udps = read_modules(os.path.join(PLATFORM, name))
        cells.update(found)
        for udp in udps:
            primitives[re.search(r"_udp_def_(\w+)", udp).group(1)] = udp
    empty, _ = read_modules(os.path.join(PLATFORM, EMPTY_FILE))
    memory, _ = read_modules(os.path.join(PLATFORM, MEMORY_FILE))
    return cells, primitives, empty, memory


def flavoured(name, flavour):
    return re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavour}", name)


def write_models(path, modeled, black_boxes=(), memory="black_box", clock_to_output=0.0, flavours=FLAVOURS):
    """Writes Icarus models of the cells matching the patterns in modeled, black boxes of those
    matching black_boxes, and the macro as a model, a black box or not at all."""
    cells, primitives, empty, memories = library()
    chosen = []
    boxes = []
    for name, cell in sorted(cells.items()):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in modeled):
            chosen.append(cell)
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in black_boxes):
            boxes.append(cell)
    if not chosen and modeled:
        raise SystemExit(f"no platform cell matches {modeled}")

    out = ["`timescale 1ns/1ps"]
    out.extend(primitives.values())
    for flavour in flavours:
        for cell in chosen:
            text = icarus_text(cell, clock_to_output)
            out.append(text.replace(f"module {cell.name}", f"module {flavoured(cell.name, flavour)}", 1))
        for cell in boxes:
            copy = Cell(flavoured(cell.name, flavour), "", cell.ports)
            out.append(black_box_text(copy))
        if black_boxes:
            for cell in empty.values():
                out.append(cell.text.replace(f"module {cell.name}", f"module {flavoured(cell.name, flavour)}", 1))
    macro = memories["fakeram_256x64"]
    if memory == "model":
        out.append(memory_text(macro))
    elif memory == "black_box":
        out.append(black_box_text(macro))
    with open(path, "w") as handle:
        handle.write("\n\n".join(out) + "\n")
    return [cell.name for cell in chosen]


def main():
    parser = argparse.ArgumentParser(description="Icarus copies of the platform's ASAP7 cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", nargs="+", default=[], help="cells to model, by name or pattern")
    parser.add_argument("--black-boxes", nargs="*", default=[])
    parser.add_argument("--memory", choices=["model", "black_box", "none"], default="none")
    parser.add_argument("--clock-to-output", type=float, default=0.0, help="ns")
    arguments = parser.parse_args()

    names = write_models(arguments.out, arguments.cells, arguments.black_boxes, arguments.memory,
                         arguments.clock_to_output)
    print(f"{arguments.out}: {len(names)} cell models in {len(FLAVOURS)} flavours, memory {arguments.memory}")


if __name__ == "__main__":
    sys.exit(main())
