# Gate-level netlists for the ECO stage

import glob
import gzip
import os
import re

CLOCK_PINS = {"CLK", "wclk", "rclk"}


class Netlist:
    def __init__(self, ports, insts, assigns):
        self.ports = ports
        self.insts = insts
        self.assigns = assigns
        self.loads = {}
        self.driver = {}

    def index(self, library):
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                for bit, one in enumerate_bits(net):
                    if library.is_output(cell, pin):
                        self.driver[one] = (name, pin, bit)
                    else:
                        self.loads.setdefault(one, []).append((name, pin, bit))
        for left, right in self.assigns:
            self.driver[left] = ("=", right, None)
            self.loads.setdefault(right, []).append(("=", left, None))


def enumerate_bits(net):
    """Bits of a connection, with their pin bit index (a concatenation lists the MSB first)."""
    if net.startswith("{"):
        parts = [part for part in net[1:-1].split(",") if part]
        return [(len(parts) - 1 - k, part) for k, part in enumerate(parts)]
    return [(None, net)]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    # An escaped name ends at white space; a bit select may follow it.
    text = re.sub(r"\\(\S+)\s", lambda match: match.group(1) + " ", text)
    ports = {}
    insts = {}
    assigns = []
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        line = " ".join(statement.split())
        if not line or line.startswith("endmodule"):
            continue
        match = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", line)
        if match:
            if match.group(1) != "wire":
                for name in match.group(5).split(","):
                    name = name.strip()
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = match.group(1)
                    else:
                        ports[name] = match.group(1)
            continue
        match = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", line)
        if match:
            assigns.append((match.group(1).replace(" ", ""), match.group(2).replace(" ", "")))
            continue
        match = re.match(r"^(\S+)\s+(\S+)\s*\((.*)\)$", line)
        if not match:
            raise ValueError(f"{path}: cannot read '{line[:120]}'")
        cell, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", connections):
            if pin.group(2).strip():
                pins[pin.group(1)] = pin.group(2).replace(" ", "")
        insts[name] = (cell, pins)
    return Netlist(ports, insts, assigns)


class Library:
    """Pin directions and output functions of the kit's cells and the macro."""

    def __init__(self, files):
        self.functions = {}
        self.directions = {}
        for path in files:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle.read())

    def read(self, text):
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w]+)"?\s*\)', chunk).group(1)
            functions = {}
            directions = {}
            headers = list(re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', chunk))
            for k, header in enumerate(headers):
                pin = header.group(1)
                end = headers[k + 1].start() if k + 1 < len(headers) else len(chunk)
                body = chunk[header.end():end]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', body)
                if direction and pin not in directions:
                    directions[pin] = direction.group(1)
                function = re.search(r'function\s*:\s*"([^"]*)"', body)
                if function and directions.get(pin) == "output":
                    functions[pin] = function.group(1)
            self.functions[name] = functions
            self.directions[name] = directions

    def is_output(self, cell, pin):
        return self.directions.get(cell, {}).get(pin) == "output"

    def is_sequential(self, cell):
        return re.match(r"^(S?DFF|SDF|DHL|DLL|ASYNC)", cell) is not None

    def is_clock_gate(self, cell):
        return cell.startswith("ICG")

    def is_macro(self, cell):
        return cell.startswith("fakeregfile")


def kit_library(platform_dir):
    nldm = os.path.join(platform_dir, "lib", "NLDM")
    files = []
    for vt in ("R", "L", "SL"):
        files += sorted(glob.glob(os.path.join(nldm, f"asap7sc7p5t_*_{vt}VT_SS_*.lib*")))
    files.append(os.path.join(nldm, "fakeregfile_64x64.lib"))
    return Library(files)


def verilog_expression(function, pins):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: pins[match.group(1)], expression)


def escaped(name):
    return "\\" + name + " "


def write_cut(netlist, library, path, module, tag, skip_outputs=()):
    """Write the netlist as one combinational module: registers, clock gates
    and macros are cut into inputs (their outputs) and outputs (their inputs),
    named alike in every netlist, so that an equivalence check can pair them."""
    inputs = []
    outputs = []
    lines = []

    def net_ref(net):
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return "1'b" + net[-1]
        if netlist.ports.get(net) == "input":
            return escaped(net)
        return escaped(f"{tag}:{net}")

    for name, (cell, pins) in sorted(netlist.insts.items()):
        if library.is_sequential(cell):
            state = f"q:{name}"
            inputs.append(state)
            for pin, net in pins.items():
                if pin == "QN":
                    lines.append(f"  assign {net_ref(net)} = ~{escaped(state)};")
                elif pin == "Q":
                    lines.append(f"  assign {net_ref(net)} = {escaped(state)};")
                elif pin == "D":
                    outputs.append((f"d:{name}", net_ref(net)))
        elif library.is_clock_gate(cell):
            for pin, net in pins.items():
                if pin == "GCLK":
                    inputs.append(f"g:{name}")
                    lines.append(f"  assign {net_ref(net)} = {escaped('g:' + name)};")
                elif pin == "ENA":
                    outputs.append((f"e:{name}", net_ref(net)))
        elif library.is_macro(cell):
            for pin, net in pins.items():
                if pin in CLOCK_PINS:
                    continue
                for bit, one in enumerate_bits(net):
                    point = f"m:{name}.{pin}" + (f"[{bit}]" if bit is not None else "")
                    if library.is_output(cell, pin):
                        inputs.append(point)
                        lines.append(f"  assign {net_ref(one)} = {escaped(point)};")
                    else:
                        outputs.append((point, net_ref(one)))
        elif pins:
            functions = library.functions.get(cell)
            if functions is None:
                raise ValueError(f"no function for {cell} ({name})")
            refs = {pin: net_ref(net) for pin, net in pins.items()}
            for pin, function in functions.items():
                if pin in pins:
                    lines.append(f"  assign {refs[pin]} = {verilog_expression(function, refs)};")
    for left, right in netlist.assigns:
        if netlist.ports.get(left) == "output":
            continue
        lines.append(f"  assign {net_ref(left)} = {net_ref(right)};")
    for port, direction in sorted(netlist.ports.items()):
        if direction == "input":
            inputs.append(port)
        elif any(re.match(pattern, port) for pattern in skip_outputs):
            continue
        else:
            source = port
            for left, right in netlist.assigns:
                if left == port:
                    source = right
            outputs.append((f"o:{port}", net_ref(source) if source != port else escaped(f"{tag}:{port}")))

    # Nets driven by nothing read as zero, like the tie cells.
    input_refs = {escaped(item).strip() for item in inputs}
    driven = {line.split("=")[0].replace("assign", "").strip() for line in lines}
    used = {ref.strip() for ref in re.findall(r"\\\S+ ", "\n".join(lines) + "\n".join(ref for _, ref in outputs))}
    own = [ref for ref in sorted(used | driven) if ref not in input_refs and ref.startswith(f"\\{tag}:")]

    with open(path, "w") as out:
        names = [escaped(item) for item in inputs] + [escaped(point) for point, _ in outputs]
        out.write(f"module {module} (\n  " + ",\n  ".join(names) + ");\n")
        for item in inputs:
            out.write(f"  input {escaped(item)};\n")
        for point, _ in outputs:
            out.write(f"  output {escaped(point)};\n")
        for ref in own:
            out.write(f"  wire {ref} ;\n")
        for ref in own:
            if ref not in driven:
                out.write(f"  assign {ref} = 1'b0;\n")
        out.write("\n".join(lines) + "\n")
        for point, ref in outputs:
            out.write(f"  assign {escaped(point)} = {ref};\n")
        out.write("endmodule\n")
    return inputs, [point for point, _ in outputs]
