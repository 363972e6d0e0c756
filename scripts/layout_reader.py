"""DEF and LEF reading shared by the layout checks."""

import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEF_FILES = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef",
    "fakeram7_64x256.lef",
]
ROW_HEIGHT = 0.27
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_masters():
    """Size (um) and class of every cell and macro."""
    masters = {}
    for name in LEF_FILES:
        path = os.path.join(LEF_DIR, name)
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return masters


ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Layout:
    """The parts of a placed DEF that the checks need, in um."""

    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die or "END COMPONENTS" not in text:
            fail(f"{path} is no placed DEF")
        self.dbu = int(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.masters = read_masters()

        rows = [tuple(int(value) for value in row) for row in
                re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
        if not rows:
            fail(f"{path} has no rows")
        self.core = [min(r[0] for r in rows) / self.dbu, min(r[1] for r in rows) / self.dbu,
                     max(r[0] + r[2] * r[4] for r in rows) / self.dbu,
                     max(r[1] for r in rows) / self.dbu + ROW_HEIGHT]

        self.components = {}
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section):
            name, master, x, y, orient = match.groups()
            if master not in self.masters:
                fail(f"{path}: master {master} of {name} is in no LEF read")
            width, height, kind = self.masters[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            x = int(x) / self.dbu
            y = int(y) / self.dbu
            self.components[name] = {"master": master, "box": (x, y, x + width, y + height),
                                     "orient": ORIENT[orient], "block": kind == "BLOCK", "raw": (int(x * self.dbu), int(y * self.dbu))}

        self.pins = {}
        if "\nPINS" in text:
            section = text[text.index("\nPINS"):text.index("END PINS")]
            for block in section.split(";\n"):
                name = re.search(r"- (\S+) \+ NET", block)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
                layer = re.search(r"\+ LAYER (\S+)", block)
                if name and place:
                    self.pins[name.group(1)] = {"x": int(place.group(1)) / self.dbu, "y": int(place.group(2)) / self.dbu,
                                                "layer": layer.group(1) if layer else None}

        self.nets = {}
        self.routed_layers = set()
        if "\nNETS" in text:
            section = text[text.index("\nNETS"):text.index("END NETS")]
            for block in section.split(";\n"):
                name = re.search(r"- (\S+)", block)
                if not name:
                    continue
                connections = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
                self.nets[name.group(1)] = connections
                self.routed_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", block))

    def cells(self):
        """Standard cells that carry logic: no macros, taps or fill."""
        return {name: comp for name, comp in self.components.items()
                if not comp["block"] and not PHYSICAL_ONLY.match(comp["master"])}


def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])
