import collections
import glob
import os
import re

# ASAP7's cell LEF gives no pin directions, so outputs are known by name.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "SN", "CON", "H", "L"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")


class InputError(Exception):
    pass


Master = collections.namedtuple("Master", "name width height kind pins")
Component = collections.namedtuple("Component", "name master x y orient")


def read_lef(patterns):
    masters = {}
    paths = [path for pattern in patterns for path in sorted(glob.glob(pattern))]
    if not paths:
        raise InputError(f"no LEF matches {' '.join(patterns)}")
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"width": 0.0, "height": 0.0, "kind": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["kind"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                direction = "OUTPUT" if pin in OUTPUT_PINS else "INPUT"
                masters[name]["pins"][pin] = {"direction": direction, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return {key: Master(key, value["width"], value["height"], value["kind"], value["pins"])
            for key, value in masters.items()}


class Layout:
    def __init__(self, def_path, masters):
        if not os.path.isfile(def_path):
            raise InputError(f"no DEF at {def_path}")
        self.path = def_path
        self.masters = masters
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self._net = None
        self._open = False
        self.declared = {}
        self.complete = False
        self._read(def_path)
        self._check()
        self._index()

    def _read(self, path):
        section = None
        pending = []
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    words = stripped.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        self.dbu = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = tuple(numbers[:4])
                    elif words[0] == "ROW":
                        self.rows.append(self._row(words))
                    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                        self.declared[section] = int(words[1])
                    elif words[:2] == ["END", "DESIGN"]:
                        self.complete = True
                    continue
                if stripped.startswith("END " + section):
                    section = None
                    continue
                if section == "NETS":
                    self._net_line(stripped)
                    continue
                pending.append(stripped)
                if not stripped.endswith(";"):
                    continue
                statement = " ".join(pending)
                pending = []
                if section == "COMPONENTS":
                    self._component(statement)
                else:
                    self._port(statement)

    def _row(self, words):
        # ROW name site x y orient DO count BY 1 STEP step 0
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        return (x, y, x + count * step, step)

    def _component(self, statement):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            return
        name, master = words[1], words[2]
        match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        x, y, orient = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else (None, None, None)
        self.components[name] = Component(name, master, x, y, orient)

    def _port(self, statement):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            return
        match = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        self.ports[words[1]] = match.group(1) if match else "INPUT"

    # Only the connections ahead of the first '+' are kept, not the wires.
    def _net_line(self, line):
        start = re.match(r"-\s+(\S+)(.*)", line)
        if start:
            self._net = start.group(1)
            self._open = True
            self.nets[self._net] = []
            line = start.group(2)
        if not self._open:
            return
        head = line.split("+", 1)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
            self.nets[self._net].append((instance, pin))
        if len(head) > 1 or line.endswith(";"):
            self._open = False

    def _check(self):
        if not self.complete:
            raise InputError(f"{self.path} ends before END DESIGN")
        found = {"COMPONENTS": len(self.components), "PINS": len(self.ports), "NETS": len(self.nets)}
        for section, count in self.declared.items():
            if found[section] != count:
                raise InputError(f"{self.path}: {found[section]} of {count} {section} read")
        if not self.dbu or not self.die:
            raise InputError(f"{self.path}: no UNITS or DIEAREA")
        if not self.components or not self.nets:
            raise InputError(f"{self.path}: no COMPONENTS or NETS section")
        unknown = {component.master for component in self.components.values()} - set(self.masters)
        if unknown:
            raise InputError(f"{self.path}: masters missing from the LEF: {' '.join(sorted(unknown)[:5])}")
        unplaced = [name for name, component in self.components.items() if component.x is None]
        if unplaced:
            raise InputError(f"{self.path}: {len(unplaced)} components unplaced, e.g. {unplaced[0]}")

    def _index(self):
        self.net_of = collections.defaultdict(dict)
        self.driver = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    if self.ports.get(pin, "INPUT") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.net_of[instance][pin] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)

    def master(self, instance):
        return self.masters[self.components[instance].master]

    def direction(self, instance, pin):
        found = self.master(instance).pins.get(pin)
        return found["direction"] if found else "INPUT"

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if instance != "PIN" and self.direction(instance, pin) != "OUTPUT"]

    def port_loads(self, net):
        return [pin for instance, pin in self.nets.get(net, [])
                if instance == "PIN" and self.ports.get(pin) == "OUTPUT"]

    def output_net(self, instance):
        for pin, net in self.net_of[instance].items():
            if self.direction(instance, pin) == "OUTPUT":
                return net
        return None

    def port_net(self, port):
        for net, pins in self.nets.items():
            if ("PIN", port) in pins:
                return net
        raise InputError(f"{self.path}: port {port} is on no net")

    def box(self, instance):
        component = self.components[instance]
        master = self.master(instance)
        width = round(master.width * self.dbu)
        height = round(master.height * self.dbu)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def is_physical(self, instance):
        return bool(PHYSICAL.match(self.components[instance].master))

    def is_macro(self, instance):
        return self.master(instance).kind.startswith("BLOCK")

    def is_register(self, instance):
        return bool(REGISTER.match(self.components[instance].master))

    def is_repeater(self, instance):
        return bool(REPEATER.match(self.components[instance].master))

    def is_clock_gate(self, instance):
        return bool(CLOCK_GATE.match(self.components[instance].master))

    def is_clock_pin(self, instance, pin):
        found = self.master(instance).pins.get(pin)
        return bool(found) and found["use"] == "CLOCK"


def read_layout(def_path, lef_patterns):
    return Layout(def_path, read_lef(lef_patterns))


def unescape(name):
    return name.replace("\\", "")
