# DEF of a routed level as text: components, nets with their pins and wiring, and the
# statements that the ECO stage rewrites

import re


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Def:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.section = {}
        for number, line in enumerate(self.lines):
            for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
                if line.startswith(name + " "):
                    self.section[name] = [number, None]
                elif line.startswith("END " + name):
                    self.section[name][1] = number
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(self.lines[:40])).group(1))
        self.components = {}
        self.spelling = {}
        start, end = self.section["COMPONENTS"]
        for line in self.lines[start + 1:end]:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if match:
                name = unescape(match.group(1))
                self.components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
                self.spelling[name] = match.group(1)
        self.nets = {}
        self.order = []
        start, end = self.section["NETS"]
        statement = []
        for line in self.lines[start + 1:end]:
            statement.append(line)
            if line.rstrip().endswith(";"):
                self.add_net(statement)
                statement = []

    def add_net(self, statement):
        text = "\n".join(statement)
        match = re.match(r"\s*-\s+(\S+)\s*(.*)", text, re.S)
        spelled, rest = match.group(1), match.group(2)
        head, plus, tail = rest.partition("+")
        pins = [(unescape(i), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        attributes = []
        wiring = ""
        for part in re.split(r"\n?\s*\+\s+(?=[A-Z])", plus + tail):
            part = part.strip().rstrip(";").strip()
            if not part:
                continue
            if re.match(r"(ROUTED|FIXED|COVER|NOSHIELD)\b", part):
                wiring += ("\n      + " if wiring else "") + part
            else:
                attributes.append(part)
        name = unescape(spelled)
        self.nets[name] = {"spelled": spelled, "pins": pins, "attributes": attributes, "wiring": wiring}
        self.order.append(name)

    def spell(self, instance):
        return self.spelling.get(instance, re.sub(r"([\[\]])", r"\\\1", instance))

    def net_text(self, name, wiring=True):
        net = self.nets[name]
        pins = " ".join(f"( {'PIN' if i == 'PIN' else self.spell(i)} {p} )" for i, p in net["pins"])
        text = f"    - {net['spelled']} {pins}"
        for attribute in net["attributes"]:
            text += f" + {attribute}"
        if wiring and net["wiring"]:
            text += "\n      + " + net["wiring"]
        return text + " ;"
