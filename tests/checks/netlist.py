# ============================================================================
# netlist.py : reader for flat gate-level Verilog netlists
# ============================================================================

import re

STATEMENT = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\b(.*)$", re.S)
ASSIGN = re.compile(r"\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*$", re.S)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if match is None:
            raise NetlistError(f"module {top} not found in {path}")
        body = match.group(1)
        body = body.partition(";")[2]

        self.ports = {}
        self.instances = {}
        self.aliases = {}
        for statement in body.split(";"):
            if not statement.strip():
                continue
            self._parse(statement)

        # Pins on each net, with assigned nets folded together
        self.connections = {}
        for inst in self.instances.values():
            for pin, net in inst.pins.items():
                net = self.resolve(net)
                inst.pins[pin] = net
                self.connections.setdefault(net, []).append((inst, pin))

    def _parse(self, statement):
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) != "wire":
                for name in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:,|$)", declaration.group(2).strip()):
                    self.ports[name] = declaration.group(1)
            return
        assign = ASSIGN.match(statement)
        if assign:
            self.aliases[assign.group(1).strip()] = assign.group(2).strip()
            return
        instance = STATEMENT.match(statement)
        if instance is None:
            raise NetlistError(f"unparsed statement: {statement.strip()[:120]}")
        master, name, body = instance.groups()
        pins = {connection.group(1): connection.group(2).strip() for connection in CONNECTION.finditer(body)}
        if CONNECTION.sub("", body).strip(" \t\n,"):
            raise NetlistError(f"unparsed connections of {name}: {body.strip()[:120]}")
        self.instances[name.lstrip("\\")] = Instance(master, name.lstrip("\\"), pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net
