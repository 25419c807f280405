import collections
import os
import re
import shlex
import subprocess


class NetlistError(Exception):
    pass


def plain(name):
    """A name without Verilog's escape, as the layout reports print it once unescaped."""
    return name.replace("\\", "").strip()


class Netlist:
    """Instances, pins and nets of a flat gate netlist, with assigned nets merged."""

    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        if not re.search(r"^\s*module\s", text, re.M):
            raise NetlistError(f"{path}: no module")
        self.alias = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)\s*;", text, re.M):
            self.alias[plain(left)] = plain(right)
        self.cells = {}
        self.loads = collections.defaultdict(list)
        for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.M | re.S):
            master, name, body = match.groups()
            name = plain(name)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                if net.strip():
                    pins[pin] = self.net(net)
                    self.loads[pins[pin]].append((name, pin))
            self.cells[name] = (master, pins)
        if not self.cells:
            raise NetlistError(f"{path}: no cell instances")

    def net(self, name):
        name = plain(name)
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name


def simulate(simulator, out, sources, top, plusargs):
    """Runs the simulator on the kit's functional cell models and the given sources, and
    returns its exit status and log."""
    os.makedirs(out, exist_ok=True)
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+define+FUNCTIONAL\n+define+UNIT_DELAY=\n")
        for path in sources:
            handle.write(os.path.abspath(path) + "\n")
    log = os.path.join(out, f"{top}.log")
    status = subprocess.run(shlex.split(simulator) + [file_list, top, log] + plusargs).returncode
    try:
        return status, open(log).read()
    except OSError:
        raise NetlistError(f"the simulator exited {status} and wrote no log {log}")
