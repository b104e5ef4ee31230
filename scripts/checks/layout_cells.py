import os
import re
import sys


class CheckError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF {path}")
        kind = name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    kind, name = words
                    if kind == "MACRO":
                        masters[name] = {"width": 0.0, "height": 0.0, "class": ""}
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    kind = name = None
                elif words[0] == "SIZE" and name is not None:
                    size = (float(words[1]), float(words[3]))
                    if kind == "SITE":
                        sites[name] = size
                    else:
                        masters[name]["width"], masters[name]["height"] = size
                elif words[0] == "CLASS" and kind == "MACRO":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
    return masters, sites


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    units = None
    rows = []
    components = []
    inside = False
    row_pattern = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")
    with open(path) as handle:
        for line in handle:
            if inside:
                if line.startswith("END COMPONENTS"):
                    inside = False
                    continue
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    components.append((words[1], words[2]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("ROW "):
                match = row_pattern.match(line)
                if match:
                    site, x, y, count_x, count_y, step_x, step_y = match.groups()
                    rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
    if units is None or not rows or not components:
        raise CheckError(f"{path} lacks units, rows or components")
    return units, rows, components


def core_area(units, rows, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"no SITE {site} in the LEFs")
        width, height = sites[site]
        x1 = x / units + (count_x - 1) * step_x / units + width
        y1 = y / units + (count_y - 1) * step_y / units + height
        boxes.append((x / units, y / units, x1, y1))
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    return x0, y0, x1, y1


def kind_of(master_name, master):
    if master["class"].startswith("BLOCK"):
        return "macro"
    if master["class"] == "CORE WELLTAP":
        return "tap"
    if master["class"] == "CORE SPACER" or master_name.startswith("FILL"):
        return "fill"
    if master_name.startswith("DECAP"):
        return "decap"
    return "cell"


def load(def_path):
    lefs = os.environ.get("LAYOUT_LEFS", "").split()
    if not lefs:
        raise CheckError("LAYOUT_LEFS is empty")
    masters, sites = read_lefs(lefs)
    units, rows, components = read_def(def_path)
    cells = []
    for name, master_name in components:
        if master_name not in masters:
            raise CheckError(f"{name} is of {master_name}, which no LEF defines")
        master = masters[master_name]
        cells.append({"name": name, "master": master_name, "kind": kind_of(master_name, master),
                      "area": master["width"] * master["height"]})
    return cells, core_area(units, rows, sites)


def verdict(passed, line):
    print(f"{'PASS' if passed else 'FAIL'}: {line}")
    sys.exit(0 if passed else 1)


def run(main):
    try:
        main()
    except CheckError as error:
        print(f"FAIL: cannot run: {error}")
        sys.exit(1)
