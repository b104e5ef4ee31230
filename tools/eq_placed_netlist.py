#!/usr/bin/env python3
import re
import sys

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ROOT = re.compile(r"^(g_root\[\d\]\.u_root|u_fabric_root|u_fabric_root_phase\d)\.u_mux$")
OUTPUTS = {"Y", "GCLK", "Q", "QN"}


def fail(message):
    sys.exit(f"eq_placed_netlist: {message}")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


def statements(text, body_start, body_end):
    """Instances of a module body as (cell, name, {pin: net}, start, end), split at semicolons."""
    position = body_start
    for piece in text[body_start:body_end].split(";"):
        start = position
        position += len(piece) + 1
        word = piece.strip().split(None, 1)
        if not word or word[0] in ("input", "output", "wire", "inout", "assign", "reg", "endmodule"):
            continue
        match = STATEMENT.match(piece)
        if not match:
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        yield Instance(match.group(1), plain(match.group(2)), pins, start, position - 1)


def modules(text):
    found = {}
    for match in re.finditer(r"^module\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        name = plain(match.group(1))
        end = text.index("\nendmodule", match.end())
        found[name] = (match.end(), end)
    return found


# SYNTHESIZED NETLIST
# The clock source of every clock gate, as the flat name of the instance that drives its CLK pin, traced up
# through the ports of the kept modules
def synth_clock_sources(path, top):
    text = open(path).read()
    bodies = modules(text)
    contents = {name: list(statements(text, *span)) for name, span in bodies.items()}
    loads = {name: {} for name in contents}
    for name, insts in contents.items():
        for inst in insts:
            for pin, value in inst.pins.items():
                loads[name].setdefault(value, []).append((inst, pin))
    sources = {}

    def driver(module, prefix, net, parents, down=False):
        for inst, pin in loads[module].get(net, []):
            if inst.cell in contents:
                found = driver(inst.cell, f"{prefix}{inst.name}.", pin, [], True)
                if found:
                    return found
            elif pin in OUTPUTS:
                return prefix + inst.name
        if parents and not down:
            parent, parent_prefix = parents[-1]
            own = prefix[len(parent_prefix):-1]
            pins = next(inst.pins for inst in contents[parent] if inst.name == own)
            if net in pins:
                return driver(parent, parent_prefix, pins[net], parents[:-1])
        return None

    def walk(module, prefix, parents):
        for inst in contents[module]:
            if inst.cell in contents:
                walk(inst.cell, f"{prefix}{inst.name}.", parents + [(module, prefix)])
            elif inst.cell.startswith("ICG"):
                sources[prefix + inst.name] = driver(module, prefix, inst.pins["CLK"], parents)

    walk(top, "", [])
    return sources


def main():
    if len(sys.argv) != 4:
        fail("usage: eq_placed_netlist.py SYNTH.v PLACED.v OUT.v")
    synth_path, placed_path, out_path = sys.argv[1:]
    sources = synth_clock_sources(synth_path, "wallaby_tlb")

    # The placed netlist is flat and writes the kept hierarchy with '/', which becomes '.' as in synthesis
    text = re.sub(r"\\\S+", lambda match: match.group(0).replace("/", "."), open(placed_path).read())
    bodies = modules(text)
    if list(bodies) != ["wallaby_tlb"]:
        fail(f"expected one flat module wallaby_tlb, found {list(bodies)}")
    insts = list(statements(text, *bodies["wallaby_tlb"]))
    by_name = {inst.name: inst for inst in insts}
    driver_of = {}
    for inst in insts:
        for pin, net in inst.pins.items():
            if pin in OUTPUTS:
                driver_of[net] = inst

    def through_buffers(net):
        while net in driver_of and re.match(r"BUF", driver_of[net].cell):
            net = driver_of[net].pins["A"]
        return net

    # Value of a net with test_mode and scan_en at 0, through simple gates; None where other signals decide it
    def value(net, depth=0):
        if net in ("test_mode", "scan_en"):
            return 0
        inst = driver_of.get(net)
        if inst is None or depth > 20:
            return None
        inputs = [value(inst.pins[pin], depth + 1) for pin in sorted(inst.pins) if pin not in OUTPUTS]
        kind = re.match(r"[A-Z]+", inst.cell).group(0)
        if kind in ("BUF", "INV"):
            return None if inputs[0] is None else inputs[0] ^ (kind == "INV")
        if kind in ("AND", "NAND", "OR", "NOR"):
            control = 0 if kind in ("AND", "NAND") else 1
            invert = kind in ("NAND", "NOR")
            if control in inputs:
                return control ^ invert
            return None if None in inputs else (1 - control) ^ invert
        return None

    # PHASE ROOTS
    # Every root is an AO22 of its functional clock and a shift clock, whose selects come from test_mode and
    # scan_en. With both at 0 the functional arm is selected and the shift arm is not, whatever layout has done
    # to the select gates, so each root passes its functional clock, and a gate on any root of one domain clocks
    # as on any other.
    roots = {}
    for inst in insts:
        if not ROOT.match(inst.name):
            continue
        clock = through_buffers(inst.pins.get("A1", ""))
        if not (inst.cell.startswith("AO22") and clock in ("clk_core", "clk_fabric")
                and value(inst.pins["A2"]) == 1 and value(inst.pins["B2"]) == 0):
            fail(f"phase root {inst.name} does not pass clk_core or clk_fabric with test_mode and scan_en at 0")
        roots[inst.name] = clock
    if len([name for name in roots if name.startswith("g_root")]) != 4 or "u_fabric_root.u_mux" not in roots:
        fail(f"expected four core roots and a fabric root, found {sorted(roots)}")

    def clock_driver(net):
        inst = driver_of.get(net)
        while inst is not None and inst.cell.startswith("BUF"):
            inst = driver_of.get(inst.pins["A"])
        return inst

    def canonical(net):
        """The net behind buffers and inverters, and whether it arrives inverted."""
        inverted = False
        while net in driver_of and re.match(r"BUF|INV", driver_of[net].cell):
            inverted ^= driver_of[net].cell.startswith("INV")
            net = driver_of[net].pins["A"]
        return net, inverted

    def gate_clock(gate):
        """The functional clock at a clock gate's CLK pin, or the gate's name where its root is no phase root."""
        driver = clock_driver(gate.pins["CLK"])
        return roots[driver.name] if driver is not None and driver.name in roots else gate.pins["CLK"]

    # CLOCK GATE COPIES
    # The scan stitch copies a clock gate onto the root of each shift phase that its flops move to (name_phaseN),
    # with the same enable, and a gate below it onto that copy. Each copy's CLK goes back to the clock of the gate
    # that it was copied from, so that it is a plain clone of that gate: a root of the same domain, which carries
    # the same clock, or the original of the copy it hung from, which has the same clock and enable.
    edits = []
    copies = [inst for inst in insts if inst.cell.startswith("ICG") and re.search(r"_phase\d$", inst.name)]
    for copy in copies:
        original, phase = copy.name.rsplit("_phase", 1)
        if original not in sources:
            fail(f"{copy.name} copies {original}, which is no clock gate of the synthesized netlist")
        source = sources[original]
        driver = clock_driver(copy.pins["CLK"])
        if driver is not None and driver.name == f"{source}_phase{phase}" and source in by_name:
            gate = by_name[source]
            same_enable = canonical(driver.pins["ENA"]) == canonical(gate.pins["ENA"])
            if not (same_enable and gate_clock(driver) == gate_clock(gate)
                    and value(driver.pins["SE"]) == 0 and value(gate.pins["SE"]) == 0):
                fail(f"{driver.name} does not gate its clock as {source} does")
            target = gate.pins["GCLK"]
        elif driver is not None and driver.name in roots and source in roots:
            if roots[source] != roots[driver.name]:
                fail(f"{copy.name} would move from {roots[driver.name]} to {roots[source]}")
            target = by_name[source].pins["Y"]
        else:
            fail(f"{copy.name} hangs from {driver.name if driver else 'nothing'}, but {original} from {source}")
        if target != copy.pins["CLK"]:
            piece = text[copy.start:copy.end]
            clock = escaped(target)
            new_piece = re.sub(r"\.CLK\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".CLK({clock})", piece, count=1)
            edits.append((copy.start, copy.end, new_piece))

    moved = len(edits)

    # Where the stitch removed the original, because all its flops moved to other phases, the copy of the
    # lowest phase takes its name, so that the gate of the synthesized netlist has a partner and the other
    # copies are clones of it
    renamed = 0
    for copy in sorted(copies, key=lambda inst: inst.name):
        original = copy.name.rsplit("_phase", 1)[0]
        if original in by_name:
            continue
        by_name[original] = copy
        piece = dict((start, piece) for start, end, piece in edits).get(copy.start, text[copy.start:copy.end])
        edits = [edit for edit in edits if edit[0] != copy.start]
        piece = piece.replace(escaped(copy.name), escaped(original), 1)
        edits.append((copy.start, copy.end, piece))
        renamed += 1

    # LOCKUP LATCHES
    # A lockup latch between clock domains of a chain feeds only scan inputs, which scan_en at 0 leaves unread.
    # eqcheck spares unread registers only under controls: plain, which the clock muxes of the roots rule out,
    # so the latch goes and its scan inputs take its data net, which leaves them as unread as before.
    loads = {}
    for inst in insts:
        for pin, net in inst.pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((inst, pin))
    latches = [inst for inst in insts if re.match(r"DLL|DHL", inst.cell)]
    for latch in latches:
        readers = loads.get(latch.pins["Q"], [])
        for inst, pin in readers:
            if pin != "SI" or not inst.cell.startswith("SDF") or value(inst.pins["SE"]) != 0:
                fail(f"latch {latch.name} drives {inst.name}/{pin}, which is no scan input held off by scan_en")
        edits.append((latch.start, latch.end + 1, ""))
        for inst, pin in readers:
            piece = text[inst.start:inst.end]
            data = escaped(latch.pins["D"])
            new_piece = re.sub(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".SI({data})", piece, count=1)
            edits.append((inst.start, inst.end, new_piece))

    for start, end, piece in sorted(edits, reverse=True):
        text = text[:start] + piece + text[end:]
    open(out_path, "w").write(text)
    print(f"eq_placed_netlist: {len(roots)} phase roots pass their functional clock with test_mode at 0, "
          f"{moved} of {len(copies)} clock gate copies moved to the clock of their original, "
          f"{renamed} copies named as their removed original, {len(latches)} lockup latches taken out")


if __name__ == "__main__":
    main()
