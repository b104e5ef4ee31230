#!/usr/bin/env python3
import re
import sys


def lines_of(path):
    with open(path) as handle:
        return handle.readlines()


def write(path, lines):
    with open(path, "w") as handle:
        handle.writelines(lines)


def component_lines(lines):
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside and line.lstrip().startswith("- "):
            yield index


# Rows above 60% of the core height are dropped, so the same cells sit on a smaller core
def rows(source, target):
    lines = lines_of(source)
    heights = [int(line.split()[4]) for line in lines if line.startswith("ROW ")]
    cut = min(heights) + 0.6 * (max(heights) - min(heights))
    write(target, [line for line in lines if not (line.startswith("ROW ") and int(line.split()[4]) > cut)])


# Every RVT cell becomes its SLVT twin
def slvt(source, target):
    lines = lines_of(source)
    for index in component_lines(lines):
        lines[index] = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", lines[index])
    write(target, lines)


# Every other standard cell takes the repair's hold-buffer name
def hold(source, target):
    lines = lines_of(source)
    count = 0
    for index in component_lines(lines):
        words = lines[index].split()
        if not re.match(r"(TAPCELL|FILL|DECAP|fakeram)", words[2]):
            count += 1
            if count % 2 == 0:
                lines[index] = lines[index].replace(f"- {words[1]} ", f"- hold{count} ", 1)
    write(target, lines)


def move_window(source, target, moved, times):
    lines = lines_of(source)
    figures = dict(re.match(r"FIGURE (\w+) (\S+)", line).groups() for line in lines if line.startswith("FIGURE "))
    out = []
    for line in lines:
        for edge in ("start", "end"):
            if line.startswith(f"FIGURE {moved}_{edge}_ns "):
                line = f"FIGURE {moved}_{edge}_ns {figures[f'{times}_{edge}_ns']}\n"
        out.append(line)
    write(target, out)


# The idle window is given the worst window's times
def window(source, target):
    move_window(source, target, "idle", "worst")


# The worst window is given the idle window's times
def worst_window(source, target):
    move_window(source, target, "worst", "idle")


# The random window's end is left out
def missing_window(source, target):
    lines = lines_of(source)
    if not any(line.startswith("FIGURE random_end_ns ") for line in lines):
        sys.exit(f"no random_end_ns in {source}")
    write(target, [line for line in lines if not line.startswith("FIGURE random_end_ns ")])


# Stripes of M5 to M9 are cut to a twentieth of their width
def grid(source, target):
    lines = lines_of(source)
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside:
            lines[index] = re.sub(r"\b(M[5-9]) (\d+) \+ SHAPE STRIPE",
                                  lambda match: f"{match.group(1)} {max(2, int(match.group(2)) // 40 * 2)} + SHAPE STRIPE", line)
    write(target, lines)


# The first VDD feed point moves 1.56 um across its strap, into the gap beside it
def feed_point(source, target):
    lines = lines_of(source)
    index = next(index for index, line in enumerate(lines) if line.startswith("VDD "))
    net, layer, x, y = lines[index].split()
    lines[index] = f"{net} {layer} {float(x) + 1.56:.3f} {y}\n"
    write(target, lines)


# Two neighbours in chain 5 change places in the description
def chains(source, target):
    lines = lines_of(source)
    start = next(index for index, line in enumerate(lines) if line.startswith("chain 5 "))
    first = start + 100
    lines[first], lines[first + 1] = lines[first + 1], lines[first]
    write(target, lines)


# The scan inputs of the hundredth flops of chains 0 and 8 change nets
def scan_input(source, target, chain_file):
    names = []
    current = None
    for line in lines_of(chain_file):
        if line.startswith("chain "):
            current = int(line.split()[1])
            position = 0
        elif current in (0, 8) and line.strip().endswith(" flop"):
            position += 1
            if position == 100:
                names.append(line.split()[0].replace("\\", ""))
    text = "".join(lines_of(source))
    nets = []
    for name in names:
        match = re.search(re.escape("\\" + name + " ") + r"\s*\((.*?)\);", text, re.S)
        nets.append((match, re.search(r"\.SI\(([^)]*)\)", match.group(1)).group(1)))
    (first, first_net), (second, second_net) = nets
    cells = [(first, first_net, second_net), (second, second_net, first_net)]
    for match, old, new in sorted(cells, key=lambda cell: -cell[0].start()):
        body = match.group(0).replace(f".SI({old})", f".SI({new})")
        text = text[:match.start()] + body + text[match.end():]
    write(target, [text])


# The first way macro never writes
def write_enable(source, target):
    text = "".join(lines_of(source))
    match = re.search(r"fakeram_256x128 [^(]*\(.*?\);", text, re.S)
    body = re.sub(r"\.we_in\([^)]*\)", ".we_in(1'b0)", match.group(0))
    write(target, [text[:match.start()] + body + text[match.end():]])


# The core reset port reaches no logic
def reset(source, target):
    text = "".join(lines_of(source))
    write(target, [text.replace("(core_rst_n)", "(core_rst_n_cut)")])


# The fabric root takes its shift clock inverted, as the mutation run's survivor 20 does
def fabric_shift_clock(source, target):
    text = "".join(lines_of(source))
    match = re.search(r"\\u_fabric_root\.u_mux\s+\((.*?)\);", text, re.S)
    clock = re.search(r"\.B1\(([^)]*)\)", match.group(1)).group(1)
    body = match.group(0).replace(f".B1({clock})", ".B1(fabric_shift_clock_n)")
    inverter = f"wire fabric_shift_clock_n;\n INVx1_ASAP7_75t_R fabric_shift_inverter (.A({clock}), .Y(fabric_shift_clock_n));\n "
    start = text.rfind("\n", 0, match.start()) + 1
    write(target, [text[:start] + " " + inverter + text[start:match.start()].lstrip() + body + text[match.end():]])


# The control gate and its copies have their test enable tied high, as the mutation run's survivor 23 does
def control_gate_test_enable(source, target):
    text = "".join(lines_of(source))
    pattern = re.compile(r"(\\u_gate_control\.u_icg\w*\s+\(.*?)\.SE\([^)]*\)(.*?\);)", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + ".SE(1'b1)" + match.group(2), text)
    if count == 0:
        sys.exit("no control gate in the netlist")
    write(target, [text])


makers = {"rows": rows, "slvt": slvt, "hold": hold, "window": window, "worst_window": worst_window,
          "missing_window": missing_window, "grid": grid, "feed_point": feed_point, "chains": chains,
          "scan_input": scan_input, "write_enable": write_enable, "reset": reset,
          "fabric_shift_clock": fabric_shift_clock, "control_gate_test_enable": control_gate_test_enable}
if len(sys.argv) < 4 or sys.argv[1] not in makers:
    sys.exit(f"usage: bad_inputs.py {'|'.join(makers)} SOURCE TARGET [CHAIN_FILE]")
makers[sys.argv[1]](*sys.argv[2:])
print(f"bad input {sys.argv[1]}: {sys.argv[3]}")
