#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
KIT_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE", "empty")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
OWN_MODELS = re.compile(r"module (AND2x2|OR2x2)_ASAP7_75t_R\b")


class SetupError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise SetupError(f"{path}: no such file")
    return path.read_text()


# cell models

def write_cell_models(kit, out):
    # The kit ships the regular-threshold models only. The low and super-low flavours have the same
    # functions, so each is a renamed copy. Its clock gates, and the regular AND2x2 and OR2x2 that the
    # clamps instantiate, are left out for the project's own models.
    kit = Path(kit)
    parts = []
    for flavour in FLAVOURS:
        for group in KIT_FILES:
            matches = sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_*.v")) if group != "empty" else [kit / "empty.v"]
            if len(matches) != 1 or not matches[0].is_file():
                raise SetupError(f"{kit}: expected one {group} model file, found {len(matches)}")
            skipping = False
            for line in matches[0].read_text().splitlines():
                if line.startswith("module ICG") or flavour == "R" and OWN_MODELS.match(line):
                    skipping = True
                if not skipping:
                    parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", line))
                if line.startswith("endmodule"):
                    skipping = False
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(parts) + "\n")


# pin directions of every cell and macro model

def read_directions(paths):
    directions = {}
    for path in paths:
        module = None
        for line in read_text(path).splitlines():
            head = re.match(r"\s*module\s+(\w+)", line)
            if head:
                module = head.group(1)
                directions[module] = {}
                continue
            if module is None:
                continue
            if re.match(r"\s*endmodule", line):
                module = None
                continue
            declaration = re.match(r"\s*(input|output|inout)\b(.*)", line)
            if not declaration:
                continue
            rest = re.sub(r"\b(logic|wire|reg)\b", "", declaration.group(2))
            rest = re.sub(r"\[[^\]]*\]", "", rest)
            for name in re.split(r"[,;)\s]+", rest):
                if name:
                    directions[module][name] = declaration.group(1)
    return directions


# netlists

class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}


def tokens_of(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        items = []
        for item in split_top(inner):
            items.extend(tokens_of(item))
        return items
    return [net_key(expression)]


def split_top(text):
    items = []
    current = ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end] + " "
            index = end
            continue
        if char == ",":
            items.append(current)
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        items.append(current)
    return items


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def reference(name):
    if PLAIN_NAME.match(name):
        return name
    return "\\" + name + " "


def parse_connections(text):
    pins = {}
    index = 0
    while True:
        start = text.find(".", index)
        if start < 0:
            break
        open_at = text.index("(", start)
        pin = text[start + 1:open_at].strip()
        depth = 0
        cursor = open_at
        while True:
            char = text[cursor]
            if char == "\\":
                while not text[cursor].isspace():
                    cursor += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            cursor += 1
        pins[pin] = text[open_at + 1:cursor]
        index = cursor + 1
    return pins


def statements(text, offset):
    start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            yield text[start:index], offset + start, offset + index + 1
            start = index + 1
        index += 1


def read_netlist(path, wanted):
    text = read_text(path)
    head = re.search(r"^module\s+(\w+)\s*\(", text, re.M)
    if not head or head.group(1) != wanted:
        raise SetupError(f"{path}: module {wanted} not found at the top of the file")
    body_start = text.index(";", head.end()) + 1
    body_end = text.index("\nendmodule", body_start)
    module = Module(wanted)
    for statement, begin, end in statements(text[body_start:body_end], body_start):
        words = statement.strip()
        if not words:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", words, re.S)
        if declaration:
            name = net_key(declaration.group(5))
            if declaration.group(2):
                module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
            if declaration.group(1) != "wire":
                module.ports[name] = declaration.group(1)
            continue
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", words, re.S)
        if assign:
            module.assigns[net_key(assign.group(1))] = net_key(assign.group(2))
            continue
        instance = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", words, re.S)
        if not instance:
            raise SetupError(f"{path}: statement not understood: {words[:120]}")
        name = net_key(instance.group(2)).lstrip("\\")
        module.instances[name] = Instance(instance.group(1), name, parse_connections(instance.group(3)),
                                          (begin, end))
    return module, text


def pin_bits(module, instance, pin, widths):
    expression = instance.pins[pin]
    items = tokens_of(expression)
    expanded = []
    for item in items:
        if item in module.widths:
            msb, lsb = module.widths[item]
            step = -1 if msb >= lsb else 1
            expanded.extend(f"{item}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            expanded.append(item)
    width = widths.get(pin)
    if width is not None and expanded and len(expanded) != width:
        raise SetupError(f"{instance.name}.{pin}: {len(expanded)} bits connected to a {width}-bit pin")
    return expanded


def port_bits(module, name):
    if name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


class Connectivity:
    def __init__(self, module, directions, macro_widths):
        self.module = module
        self.drivers = {}
        self.directions = directions
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in port_bits(module, name):
                    self.drivers[bit] = ("port", name, bit)
        for lhs, rhs in module.assigns.items():
            self.drivers[lhs] = ("assign", rhs, None)
        for instance in module.instances.values():
            pins = directions.get(instance.cell)
            if pins is None:
                raise SetupError(f"{module.name}: no model for cell {instance.cell} ({instance.name})")
            widths = macro_widths.get(instance.cell, {})
            for pin in instance.pins:
                if pins.get(pin) != "output":
                    continue
                bits = pin_bits(module, instance, pin, widths)
                for position, net in enumerate(bits):
                    self.drivers[net] = ("cell", instance, (pin, len(bits) - 1 - position))

    def net_of(self, instance, pin, bit=0, widths=None):
        bits = pin_bits(self.module, instance, pin, widths or {})
        return bits[len(bits) - 1 - bit]

    def trace(self, net, where):
        # back from a net through buffers, inverters and scan flops to an input port
        flops = []
        inversions = 0
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                raise SetupError(f"{where}: net {net} has no driver")
            kind, item, detail = driver
            if kind == "port":
                return detail, flops, inversions
            if kind == "assign":
                net = item
                continue
            cell = item.cell
            if cell.startswith("SDF"):
                flops.append(item)
                inversions += 1
                net = self.net_of(item, "SI")
            elif cell.startswith(("BUF", "HB")):
                net = self.net_of(item, "A")
            elif cell.startswith("INV"):
                inversions += 1
                net = self.net_of(item, "A")
            else:
                raise SetupError(f"{where}: the chain meets {cell} {item.name} at net {net}")

    def through_buffers(self, net, where):
        inversions = 0
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                raise SetupError(f"{where}: net {net} has no driver")
            kind, item, detail = driver
            if kind == "assign":
                net = item
            elif kind == "cell" and item.cell.startswith(("BUF", "HB")):
                net = self.net_of(item, "A")
            elif kind == "cell" and item.cell.startswith("INV"):
                inversions += 1
                net = self.net_of(item, "A")
            else:
                return driver, net, inversions


# supplies from the layout

def read_supplies(path):
    text = read_text(path)
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        raise SetupError(f"{path}: no SPECIALNETS section")
    supplies = {}
    for entry in text[start:end].split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            if instance in ("PIN", "*"):
                continue
            key = re.sub(r"\\(.)", r"\1", instance)
            supplies.setdefault(name.group(1), {})[key] = pin
    return supplies


# edits that make a bad netlist out of a good one

def read_edits(path):
    edits = []
    if path is None:
        return edits
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] not in ("tie-scan-enable", "hold-driver", "switch-driver"):
            raise SetupError(f"{path}:{number}: unknown edit {words[0]}")
        edits.append(words)
    return edits


def rewrite_instance(instance, changes):
    pins = dict(instance.pins)
    pins.update(changes)
    connections = ",\n    ".join(f".{pin}({expression})" for pin, expression in pins.items())
    return f"\n {instance.cell} {reference(instance.name)} ({connections});"


def write_edited(text, replacements, out):
    pieces = []
    cursor = 0
    for (begin, end), new in sorted(replacements.items()):
        pieces.append(text[cursor:begin])
        pieces.append(new)
        cursor = end
    pieces.append(text[cursor:])
    Path(out).write_text("".join(pieces))


# outputs

def write_chains(out, tl_chains, cfg_chains, tl_ends):
    def table(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    # each chain's end as the data pin of its scan clamp, last chain first
    ends = ", ".join(f"dut.{reference(clamp.name)}.A" for clamp in reversed(tl_ends))

    lines = [
        f"localparam int TL_CHAINS = {len(tl_chains)};",
        f"localparam int CFG_CHAINS = {len(cfg_chains)};",
        f"localparam int TL_LENGTH [TL_CHAINS] = {table([length for length, _ in tl_chains])};",
        f"localparam bit TL_INVERTS [TL_CHAINS] = {table([invert for _, invert in tl_chains])};",
        f"localparam int CFG_LENGTH [CFG_CHAINS] = {table([length for length, _ in cfg_chains])};",
        f"localparam bit CFG_INVERTS [CFG_CHAINS] = {table([invert for _, invert in cfg_chains])};",
        f"wire [TL_CHAINS-1:0] tl_chain_ends = {{{ends}}};",
    ]
    Path(out).write_text("\n".join(lines) + "\n")


def write_switched(out, cell_text, text, edits, directions, switched, strip_count):
    # Every cell on VDD_SW becomes a wrapper that drives X on its outputs while the rail is off, and every
    # switched flop a copy of the kit's flop whose notifier follows the supply's state loss, which sets the
    # flop to X. The supply reaches them through two nets of the top added to the netlist, because forces,
    # writes and package reads from that many cells slowed the simulator more than tenfold.
    replacements = dict(edits)
    kinds = {}
    for instance in switched:
        begin, end = instance.span
        statement = replacements.get((begin, end), text[begin:end])
        position = statement.index(instance.cell)
        close = statement.rindex(")")
        separator = "," if statement[statement.index("(", position):close].strip("( \n") else ""
        statement = (statement[:position] + "SW_" + statement[position:close]
                     + f"{separator}\n    .supply_off(gate_supply_off),\n    .supply_lost(gate_supply_lost)"
                     + statement[close:])
        replacements[(begin, end)] = statement
        kinds[instance.cell] = instance
    head = re.search(r"^module\s+barberry_tl\b[^;]*;", text, re.M)
    replacements[(head.end(), head.end())] = ("\n wire gate_supply_off;\n wire gate_supply_lost;\n"
                                              " assign gate_supply_off = gate_supply_pkg::off;\n"
                                              " assign gate_supply_lost = gate_supply_pkg::lost;\n")
    write_edited(text, replacements, out / "barberry_tl_switched.v")

    models = ["`timescale 1ns / 1ps", ""]
    for cell in sorted(kinds):
        if cell.startswith("fakeregfile"):
            continue
        pins = directions[cell]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        connections = ", ".join(f".{pin}({'inner_' + pin if pin in outputs else pin})" for pin in pins)
        inner = f"{cell} u_cell ({connections});"
        if cell.startswith(("SDF", "DFF")):
            block = re.search(rf"^module {cell} \((.*?)\);(.*?^endmodule)", cell_text, re.M | re.S)
            if block is None or "\treg notifier;" not in block.group(2):
                raise SetupError(f"{cell}: no flop model with a notifier")
            body = block.group(2).replace("\treg notifier;", "\tinput notifier;", 1)
            models.extend(["`celldefine", f"module PW_{cell} ({block.group(1)}, notifier);{body}", "`endcelldefine", ""])
            inner = f"PW_{cell} u_cell ({connections}, .notifier(supply_lost));"
        models.append(f"module SW_{cell} ({', '.join(pins)}, supply_off, supply_lost);")
        for pin, direction in pins.items():
            models.append(f"  {direction} {pin};")
        models.append("  input supply_off;")
        models.append("  input supply_lost;")
        for pin in outputs:
            models.append(f"  wire inner_{pin};")
        models.append(f"  {inner}")
        for pin in outputs:
            models.append(f"  assign {pin} = supply_off ? 1'bx : inner_{pin};")
        models.append("endmodule")
        models.append("")
    (out / "switched_cells.v").write_text("\n".join(models))
    (out / "supply.svh").write_text(f"localparam int SWITCHED_CELLS = {len(switched)};\n"
                                    f"localparam int STRIP_CELLS = {strip_count};\n")


def setup(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    models = [arguments.cells] + arguments.models
    directions = read_directions(models)
    band, band_text = read_netlist(arguments.band, "tl_aon")
    top, top_text = read_netlist(arguments.top, "barberry_tl")
    directions["tl_aon"] = dict(band.ports)
    band_widths = {name: abs(msb - lsb) + 1 for name, (msb, lsb) in band.widths.items() if name in band.ports}
    macro_widths = {"tl_aon": band_widths, "fakeregfile_128x64": {"rdata_out": 64, "raddr_in": 7, "waddr_in": 7,
                                                                   "wdata_in": 64, "wmask_in": 64}}
    top_links = Connectivity(top, directions, macro_widths)
    band_links = Connectivity(band, directions, macro_widths)
    band_instance = top.instances.get("u_aon")
    if band_instance is None or band_instance.cell != "tl_aon":
        raise SetupError(f"{arguments.top}: no tl_aon instance u_aon")
    edits = read_edits(arguments.edits)
    top_replacements = {}

    # clk_tl chains end on the data pins of the top's scan clamps, clk_cfg chains run inside the band
    tl_chains = []
    tl_flops = []
    tl_ends = []
    for chain in range(len(port_bits(top, "scan_out_tl")) if "scan_out_tl" in top.ports else 0):
        where = f"scan_in_tl[{chain}]"
        outside = top_links.through_buffers(f"scan_out_tl[{chain}]", where)
        clamp = outside[0][1]
        if outside[0][0] != "cell" or not clamp.name.startswith("u_clamp_scan") or not clamp.cell.startswith("AND2"):
            raise SetupError(f"{where}: scan_out_tl[{chain}] is not driven by a clamp of u_clamp_scan")
        start, flops, inversions = top_links.trace(top_links.net_of(clamp, "A"), where)
        if start != where:
            raise SetupError(f"{where}: the chain into the scan clamp {clamp.name} starts at {start}")
        flops.reverse()
        tl_flops.append(flops)
        tl_chains.append((len(flops), (inversions + outside[2]) % 2))
        tl_ends.append(clamp)
    cfg_chains = []
    for chain in range(band_widths.get("scan_out_cfg", 0)):
        where = f"scan_in_cfg[{chain}]"
        start, flops, inversions = band_links.trace(f"scan_out_cfg[{chain}]", where)
        if start != where:
            raise SetupError(f"{where}: the band's chain starts at {start}")
        outside = top_links.through_buffers(f"scan_out_cfg[{chain}]", where)
        inside = top_links.through_buffers(top_links.net_of(band_instance, "scan_in_cfg", chain, band_widths), where)
        if inside[0][0] != "port" or inside[0][2] != where:
            raise SetupError(f"{where}: the band's scan input is not driven from the pin")
        cfg_chains.append((len(flops), (inversions + outside[2] + inside[2]) % 2))
    if len(tl_chains) != 20 or len(cfg_chains) != 5:
        raise SetupError(f"found {len(tl_chains)} clk_tl and {len(cfg_chains)} clk_cfg chains, expected 20 and 5")

    # supply of every cell of the top, from the layout
    supplies = read_supplies(arguments.defn)
    always_on = {name for name, pin in supplies.get("VDD_AON", {}).items() if pin == "VDD"}
    switched_list = {name for name, pin in supplies.get("VDD_SW", {}).items() if pin == "VDD"}
    switched = []
    strip = []
    for instance in top.instances.values():
        if instance is band_instance:
            continue
        outputs = [pin for pin, direction in directions[instance.cell].items() if direction == "output"]
        if not outputs:
            continue
        on_band = instance.name in always_on
        on_switch = instance.name in switched_list
        if on_band == on_switch:
            raise SetupError(f"{arguments.defn}: cell {instance.name} is on {'both' if on_band else 'neither'} supply")
        (strip if on_band else switched).append(instance)

    for words in edits:
        if words[0] == "tie-scan-enable":
            chain = int(re.match(r"scan_in_tl\[(\d+)\]$", words[1]).group(1))
            flop = tl_flops[chain][int(words[2]) - 1]
            top_replacements[flop.span] = rewrite_instance(flop, {"SE": "1'b0"})
            print(f"edit: scan enable of {flop.name}, flop {words[2]} of {words[1]}, tied to 0")
        elif words[0] == "hold-driver":
            driver = top_links.through_buffers(words[1], words[1])[0]
            if driver[0] != "cell" or not driver[1].cell.startswith("SDF"):
                raise SetupError(f"hold-driver {words[1]}: the output is not driven by a flop")
            flop = driver[1]
            top_replacements[flop.span] = rewrite_instance(flop, {"D": flop.pins["QN"]})
            print(f"edit: {flop.name}, behind {words[1]}, takes its own output and so loses its reset")
        else:
            cell = top_links.drivers.get(words[1], (None, None))[1]
            if cell not in strip:
                raise SetupError(f"switch-driver {words[1]}: its driver is not a strip cell")
            strip.remove(cell)
            switched.append(cell)
            print(f"edit: strip cell {cell.name}, driving {words[1]}, put on VDD_SW")

    netlists = [Path(arguments.band).resolve()]
    if top_replacements:
        edited = out / "barberry_tl.v"
        write_edited(top_text, top_replacements, edited)
        netlists.append(edited.resolve())
    else:
        netlists.append(Path(arguments.top).resolve())
    (out / "netlists.f").write_text("".join(f"{path}\n" for path in netlists))
    write_chains(out / "chains.svh", tl_chains, cfg_chains, tl_ends)
    write_switched(out, read_text(arguments.cells), top_text, top_replacements, directions, switched, len(strip))
    (out / "switched.f").write_text("".join(f"{path.resolve()}\n" for path in
                                            [out / "switched_cells.v", Path(arguments.band), out / "barberry_tl_switched.v"]))

    lengths = [length for length, _ in tl_chains]
    cfg_lengths = [length for length, _ in cfg_chains]
    print(f"netlists: {arguments.top} and {arguments.band}")
    print(f"clk_tl chains: {len(lengths)}, {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, "
          f"{sum(invert for _, invert in tl_chains)} inverting")
    print(f"clk_cfg chains: {len(cfg_lengths)}, {min(cfg_lengths)} to {max(cfg_lengths)} flops, {sum(cfg_lengths)} in all, "
          f"{sum(invert for _, invert in cfg_chains)} inverting")
    clamps = sum(1 for instance in strip if instance.name.startswith("u_clamp_"))
    print(f"supplies: {len(switched)} cells on VDD_SW, {len(strip) - clamps} strip cells and {clamps} clamps on VDD_AON, "
          f"band u_aon")


def main():
    parser = argparse.ArgumentParser(description="cell models, scan chains and supplies for the gate-level benches")
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells", help="write the kit's cell models in every threshold flavour")
    cells.add_argument("--kit", required=True)
    cells.add_argument("--out", required=True)
    netlists = commands.add_parser("netlists", help="read both netlists and the top's layout")
    netlists.add_argument("--top", required=True)
    netlists.add_argument("--band", required=True)
    netlists.add_argument("--def", dest="defn", required=True)
    netlists.add_argument("--cells", required=True)
    netlists.add_argument("--models", nargs="*", default=[])
    netlists.add_argument("--edits")
    netlists.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "cells":
            write_cell_models(arguments.kit, arguments.out)
        else:
            setup(arguments)
    except SetupError as error:
        print(f"gate setup: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
