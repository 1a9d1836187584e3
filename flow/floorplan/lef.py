# -----------------------------------------------------------------------------
# lef.py: LEF reader for cell sizes, classes and pin edges
# -----------------------------------------------------------------------------
import re
from dataclasses import dataclass, field


@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    kind: str = "CORE"
    pins: dict = field(default_factory=dict)
    pin_uses: dict = field(default_factory=dict)

    @property
    def area(self):
        return self.width * self.height

    def signal_pin_edge(self):
        """Edge (W, E, S, N) that holds the most signal pin shapes."""
        votes = {"W": 0, "E": 0, "S": 0, "N": 0}
        for name, rects in self.pins.items():
            if self.pin_uses.get(name, "SIGNAL") in ("POWER", "GROUND"):
                continue
            for layer, x1, y1, x2, y2 in rects:
                distances = {"W": x1, "E": self.width - x2, "S": y1, "N": self.height - y2}
                votes[min(distances, key=distances.get)] += 1
        if not any(votes.values()):
            return None
        return max(votes, key=votes.get)

    def signal_pin_layers(self):
        layers = set()
        for name, rects in self.pins.items():
            if self.pin_uses.get(name, "SIGNAL") in ("POWER", "GROUND"):
                continue
            layers.update(rect[0] for rect in rects)
        return layers

    def supply_pin_layers(self):
        layers = set()
        for name, rects in self.pins.items():
            if self.pin_uses.get(name) in ("POWER", "GROUND"):
                layers.update(rect[0] for rect in rects)
        return layers


@dataclass
class Site:
    name: str
    width: float
    height: float


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.layers = {}

    def read(self, path):
        with open(path) as handle:
            lines = handle.read().splitlines()

        macro = None
        pin = None
        layer = None
        site = None
        tech_layer = None
        skipping = None
        for raw in lines:
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.replace(";", " ;").split()

            if skipping is not None:
                if words[:2] == ["END", skipping]:
                    skipping = None
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "UNITS", "VIARULE", "NONDEFAULTRULE") and macro is None:
                skipping = words[0] if words[0] in ("PROPERTYDEFINITIONS", "UNITS") else words[1]
                continue
            if words[0] == "VIA" and macro is None and len(words) >= 2 and words[-1] != ";":
                skipping = words[1]
                continue

            if words[0] == "MACRO" and macro is None and len(words) == 2:
                macro = Macro(words[1])
                continue
            if words[0] == "SITE" and macro is None and site is None and len(words) == 2:
                site = words[1]
                continue
            if site is not None:
                if words[0] == "SIZE":
                    self.sites[site] = Site(site, float(words[1]), float(words[3]))
                if words[0] == "END" and len(words) > 1 and words[1] == site:
                    site = None
                continue
            if words[0] == "LAYER" and macro is None and tech_layer is None and len(words) == 2:
                tech_layer = {"name": words[1]}
                continue
            if tech_layer is not None:
                if words[0] in ("DIRECTION", "TYPE"):
                    tech_layer[words[0].lower()] = words[1]
                if words[0] == "PITCH":
                    tech_layer["pitch"] = float(words[1])
                if words[0] == "END" and len(words) > 1 and words[1] == tech_layer["name"]:
                    self.layers[tech_layer["name"]] = tech_layer
                    tech_layer = None
                continue
            if macro is None:
                continue

            if words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                self.macros[macro.name] = macro
                macro = None
                continue
            if pin is None:
                if words[0] == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "CLASS":
                    macro.kind = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = []
                continue

            if words[0] == "USE":
                macro.pin_uses[pin] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                macro.pins[pin].append((layer, x1, y1, x2, y2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None

    def routing_layers(self):
        return [name for name, layer in self.layers.items() if layer.get("type") == "ROUTING"]
