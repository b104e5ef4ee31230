#!/usr/bin/env python3
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(.*?^endmodule\b[^\n]*\n?", re.S | re.M)
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()", re.M)
BOX_PARAMETERS = re.compile(r"^//\s*(\S+):\s*(\S+)\s*#\((.*)\)\s*$", re.M)
PARAMETER = re.compile(r"\.(\w+)\((.*?)\)(?:,|$)")
LITERAL = re.compile(r"(?:\d+)?'s?([bodh])([0-9a-fA-F_xzXZ]+)")


def fail(message):
    sys.exit(f"eq_units: {message}")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def modules(text):
    return {plain(match.group(1)): match.group(0) for match in MODULE.finditer(text)}


def instances(body, names):
    """Instances of the given modules in one module body, as {instance: (module, match)}."""
    found = {}
    for match in INSTANCE.finditer(body):
        if match.group(2) in names:
            found[plain(match.group(4))] = (match.group(2), match)
    return found


def value(text):
    literal = LITERAL.fullmatch(text.strip())
    if not literal:
        return text.strip()
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[literal.group(1)]
    return str(int(literal.group(2).replace("_", ""), base))


def file_name(name):
    return re.sub(r"[^\w]", "_", name)


# Modules of the netlist as RTL names, one a line, for the black boxes of the top reference
def list_boxes(netlist, top):
    names = sorted({re.sub(r"(__[0-9a-f]+)?(\$\w+)?$", "", name) for name in modules(netlist) if name != top})
    print("\n".join(names))


# Top with each kept instance renamed to its box, one folder with the module for each unit proof and the list of
# proofs (folder, RTL module, netlist module, parameters)
def split(netlist, top, reference, boxes, out):
    netlist_modules = modules(netlist)
    if top not in netlist_modules:
        fail(f"the netlist has no module {top}")
    box_names = set(modules(boxes))
    parameters = {}
    for name, module, values in BOX_PARAMETERS.findall(boxes):
        parameters[name] = (module, [f"{key}={value(text)}" for key, text in PARAMETER.findall(values)])

    reference_top = modules(reference).get(top)
    if reference_top is None:
        fail(f"the reference has no module {top}")
    reference_boxes = {name: module for name, (module, _) in instances(reference_top, box_names).items()}
    netlist_top = netlist_modules[top]
    netlist_units = instances(netlist_top, set(netlist_modules))

    for name, text in netlist_modules.items():
        inner = instances(text, set(netlist_modules) - {name})
        if name != top and inner:
            fail(f"module {name} holds the kept module {next(iter(inner.values()))[0]}, which these proofs do not cover")
    missing = sorted(set(reference_boxes) - set(netlist_units))
    if missing:
        fail(f"the netlist has no kept module at {', '.join(missing)}")
    extra = sorted(set(netlist_units) - set(reference_boxes))
    if extra:
        fail(f"no unit of the RTL stands at {', '.join(extra)}")

    proofs = {}
    edits = []
    for instance, (module, match) in netlist_units.items():
        box = reference_boxes[instance]
        rtl_module, values = parameters.get(box, (box, []))
        proofs.setdefault((module, box), (rtl_module, values))
        edits.append((match.start(2), match.end(2), box))
    for start, end, box in sorted(edits, reverse=True):
        netlist_top = netlist_top[:start] + box + netlist_top[end:]

    (out / "top" / "in").mkdir(parents=True, exist_ok=True)
    (out / "top" / "in" / "netlist.v").write_text(netlist_top)
    lines = []
    for (module, box), (rtl_module, values) in sorted(proofs.items()):
        folder = file_name(module) if sum(1 for key in proofs if key[0] == module) == 1 else file_name(f"{module}_{box}")
        (out / folder / "in").mkdir(parents=True, exist_ok=True)
        (out / folder / "in" / "netlist.v").write_text(netlist_modules[module])
        lines.append(" ".join([folder, rtl_module, module] + [f"-G {item}" for item in values]))
    (out / "units.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "boxes":
        list_boxes(Path(sys.argv[2]).read_text(), sys.argv[3])
    elif len(sys.argv) == 6 and sys.argv[1] == "split":
        reference = Path(sys.argv[4])
        split(Path(sys.argv[2]).read_text(), sys.argv[3], reference.read_text(),
              Path(f"{reference}.boxes").read_text(), Path(sys.argv[5]))
    else:
        fail("usage: eq_units.py boxes NETLIST TOP | split NETLIST TOP REFERENCE OUT")
