"""Cells and connections of a placed DEF"""

import re

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Layout:
    def __init__(self, path):
        self.path = path
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}


def unescape(name):
    return name.replace("\\", "")


def read(path, connections=True):
    """Read DIEAREA, ROWs, COMPONENTS and, unless told not to, the pins of every net"""
    layout = Layout(path)
    section = None
    statement = []
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("DIEAREA"):
                    layout.die = text
                elif text.startswith("ROW "):
                    layout.rows.append(text)
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS ") and connections:
                    section = "nets"
                continue

            if section == "components":
                if text.startswith("END COMPONENTS"):
                    section = None
                    continue
                statement.append(text)
                if text.endswith(";"):
                    match = COMPONENT.match(" ".join(statement))
                    statement = []
                    if not match:
                        raise ValueError(f"{path}: cannot read component near '{text}'")
                    name, master, rest = match.groups()
                    place = PLACEMENT.search(rest)
                    if place:
                        status, x, y, orient = place.groups()
                        layout.components[unescape(name)] = (master, status, int(x), int(y), orient)
                    else:
                        layout.components[unescape(name)] = (master, "UNPLACED", None, None, None)
                continue

            # Nets: pins follow the name until the first '+' or ';'
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                words = text.split(None, 2)
                net = unescape(words[1])
                layout.nets[net] = []
                text = words[2] if len(words) > 2 else ""
            elif net is None:
                continue
            head = re.split(r"[+;]", text, maxsplit=1)
            for inst, pin in PIN.findall(head[0]):
                inst = unescape(inst)
                layout.nets[net].append((inst, pin))
                if inst != "PIN":
                    layout.pins.setdefault(inst, {})[pin] = net
            if len(head) > 1:
                net = None
    if not layout.components:
        raise ValueError(f"{path}: no components")
    return layout


def core_box(layout):
    """Bounding box of the rows"""
    xs, ys, x2s, y2s = [], [], [], []
    for row in layout.rows:
        words = row.split()
        x, y = int(words[3]), int(words[4])
        count, step = int(words[7]), int(words[11])
        xs.append(x)
        ys.append(y)
        x2s.append(x + count * step)
        y2s.append(y)
    height = sorted(set(ys))[1] - sorted(set(ys))[0] if len(set(ys)) > 1 else 0
    return min(xs), min(ys), max(x2s), max(y2s) + height


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


def cell_type(master):
    return master.split("_ASAP7")[0]
