#!/usr/bin/env python3
"""Partition-edge SPEF stitcher"""

import argparse
import sys
from collections import defaultdict

UNIT_KEYWORDS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class StitchError(Exception):
    pass


def progress(text):
    print(f"stitch: {text}", flush=True)


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.name_map = {}
        self.nets = {}

    def expand(self, token):
        if not token.startswith("*"):
            return token
        index, colon, rest = token[1:].partition(":")
        if index not in self.name_map:
            raise StitchError(f"{self.path}: unknown name index *{index}")
        return self.name_map[index] + colon + rest


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.ports = []
        self.caps = []
        self.resistors = []

    def own_nodes(self):
        return {pin for pin, _ in self.pins} | {port for port, _ in self.ports}


def split_pin(name, delimiter):
    instance, _, pin = name.rpartition(delimiter)
    return instance, pin


def read_spef(path, keep):
    """Read the header, the name map and the nets that keep() selects from their connections"""
    spef = Spef(path)
    section = "header"
    net = None
    lines = []

    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]

            # Header and name map
            if section in ("header", "name_map", "ports"):
                if keyword == "*NAME_MAP":
                    section = "name_map"
                    continue
                if keyword == "*PORTS":
                    section = "ports"
                    continue
                if keyword in UNIT_KEYWORDS:
                    spef.header[keyword] = " ".join(words[1:])
                    continue
                if section == "name_map" and keyword.startswith("*") and len(words) == 2:
                    spef.name_map[keyword[1:]] = words[1]
                    continue
                if keyword == "*D_NET":
                    section = "nets"
                elif keyword.startswith("*") and not keyword[1:].partition(":")[0].isdigit():
                    section = "header"
                    continue
                else:
                    continue

            # Nets, kept as text until their connections are known
            if keyword == "*D_NET":
                if len(words) != 3:
                    raise StitchError(f"{path}:{number}: unparsed *D_NET line")
                net = Net(spef.expand(words[1]))
                lines = []
                section = "conn"
                continue
            if net is None:
                if keyword == "*R_NET":
                    raise StitchError(f"{path}:{number}: reduced nets are not supported")
                continue
            if keyword == "*CONN":
                section = "conn"
            elif keyword == "*CAP":
                section = "cap"
            elif keyword == "*RES":
                section = "res"
            elif keyword == "*END":
                if keep(net):
                    for kind, fields in lines:
                        if kind == "cap":
                            net.caps.append(fields)
                        else:
                            net.resistors.append(fields)
                    spef.nets[net.name] = net
                net = None
            elif keyword in ("*INDUC", "*R_NET"):
                raise StitchError(f"{path}:{number}: section {keyword} is not supported")
            elif section == "conn" and keyword in ("*I", "*P"):
                name = spef.expand(words[1])
                rest = " ".join(words[2:])
                if keyword == "*I":
                    net.pins.append((name, rest))
                else:
                    net.ports.append((name, rest))
            elif section == "cap":
                nodes = [spef.expand(word) for word in words[1:-1]]
                if len(nodes) not in (1, 2):
                    raise StitchError(f"{path}:{number}: unparsed *CAP line")
                lines.append(("cap", (nodes, float(words[-1]))))
            elif section == "res":
                if len(words) != 4:
                    raise StitchError(f"{path}:{number}: unparsed *RES line")
                lines.append(("res", (spef.expand(words[1]), spef.expand(words[2]), float(words[3]))))
            else:
                raise StitchError(f"{path}:{number}: unparsed line in {net.name}")

    if net is not None:
        raise StitchError(f"{path}: ends inside {net.name}")
    return spef


class Builder:
    """One flat net, built from several halves"""

    def __init__(self):
        self.count = 0
        self.caps = defaultdict(float)
        self.couplings = []
        self.resistors = []
        self.conn = []
        self.joins = {}

    def internal(self):
        self.count += 1
        return self.count

    def add(self, net, rename, is_edge_pin):
        """Add one half, with rename() giving the flat node of each of its nodes"""
        own = net.own_nodes()
        internal = {}

        def node(name):
            base, _, index = name.rpartition(":")
            if name in own:
                if is_edge_pin(name):
                    key = is_edge_pin(name)
                    if key not in self.joins:
                        self.joins[key] = ("join", self.internal())
                    return self.joins[key]
                return ("pin", rename(name))
            if base == net.name and index:
                if name not in internal:
                    internal[name] = ("node", self.internal())
                return internal[name]
            return None

        for name, rest in net.pins:
            if not is_edge_pin(name):
                self.conn.append(f"*I {rename(name)} {rest}")
        for name, rest in net.ports:
            if not is_edge_pin(name):
                self.conn.append(f"*P {rename(name)} {rest}")

        # Ground every coupling capacitance at this net's node, as read_spef does by default
        for nodes, value in net.caps:
            flat = [node(name) for name in nodes]
            ours = [item for item in flat if item is not None]
            if not ours:
                raise StitchError(f"{net.name}: capacitance between {' '.join(nodes)} touches no node of the net")
            if len(ours) == 2:
                self.couplings.append((ours[0], ours[1], value))
            else:
                self.caps[ours[0]] += value
        for first, second, value in net.resistors:
            ends = [node(first), node(second)]
            if None in ends:
                raise StitchError(f"{net.name}: resistor {first} {second} leaves the net")
            self.resistors.append((ends[0], ends[1], value))

    def write(self, channel, name):
        def text(item):
            kind, value = item
            return value if kind == "pin" else f"{name}:{value}"

        nodes = list(self.caps)
        for first, second, _ in self.resistors:
            for item in (first, second):
                if item not in self.caps:
                    self.caps[item] = 0.0
                    nodes.append(item)
        total = sum(self.caps.values()) + sum(value for _, _, value in self.couplings)
        channel.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        for line in self.conn:
            channel.write(line + "\n")
        channel.write("*CAP\n")
        index = 0
        for item in nodes:
            index += 1
            channel.write(f"{index} {text(item)} {self.caps[item]:.6g}\n")
        for first, second, value in self.couplings:
            index += 1
            channel.write(f"{index} {text(first)} {text(second)} {value:.6g}\n")
        channel.write("*RES\n")
        for index, (first, second, value) in enumerate(self.resistors, 1):
            channel.write(f"{index} {text(first)} {text(second)} {value:.6g}\n")
        channel.write("*END\n\n")


def read_edge_pins(path):
    pins = set()
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if len(words) != 2:
                raise StitchError(f"{path}: unparsed line '{line.strip()}'")
            pins.add((words[0], words[1]))
    if not pins:
        raise StitchError(f"{path} lists no partition pin")
    return pins


def stitch(arguments):
    edge_pins = read_edge_pins(arguments.pins)
    partitions = {}
    for item in arguments.partition:
        instance, _, path = item.partition("=")
        if not path:
            raise StitchError(f"--partition wants INSTANCE=SPEF, not '{item}'")
        partitions[instance] = path
    progress(f"{len(edge_pins)} partition pins on edge nets in {len(partitions)} instances")

    # Read the top nets that reach a partition pin
    def touches_partition(net):
        return any(split_pin(name, ":")[0] in partitions for name, _ in net.pins)

    top = read_spef(arguments.top, touches_partition)
    progress(f"{arguments.top}: {len(top.nets)} nets reach a partition pin")

    # Read each partition's port nets once per file
    by_file = {}
    for instance, path in partitions.items():
        if path not in by_file:
            by_file[path] = read_spef(path, lambda net: bool(net.ports))
            progress(f"{path}: {len(by_file[path].nets)} port nets")
        for keyword in UNIT_KEYWORDS:
            if by_file[path].header.get(keyword) != top.header.get(keyword):
                raise StitchError(f"{path} has {keyword} {by_file[path].header.get(keyword)}, "
                                  f"the top {top.header.get(keyword)}")

    # Find both halves of every edge pin
    top_half = {}
    for net in top.nets.values():
        for name, _ in net.pins:
            instance, pin = split_pin(name, ":")
            if instance in partitions:
                top_half[(instance, pin)] = net
    inner_half = {}
    for instance, path in partitions.items():
        for net in by_file[path].nets.values():
            for port, _ in net.ports:
                inner_half[(instance, port)] = net

    problems = []
    for key in sorted(edge_pins):
        if key[0] not in partitions:
            problems.append(f"{key[0]}/{key[1]}: {key[0]} has no partition SPEF")
        elif key not in top_half:
            problems.append(f"{key[0]}/{key[1]}: no net of the top SPEF reaches the pin")
        elif key not in inner_half:
            problems.append(f"{key[0]}/{key[1]}: {partitions[key[0]]} has no net on port {key[1]}")
    if problems:
        for line in problems[:10]:
            progress(f"cannot join {line}")
        raise StitchError(f"{len(problems)} edge pins cannot be joined, first {problems[0]}")

    # Group the halves that form one flat net
    groups = []
    seen_top = set()
    for start in top.nets.values():
        if start.name in seen_top:
            continue
        top_nets = []
        inner_nets = []
        queue = [("top", start)]
        seen_inner = set()
        seen_top.add(start.name)
        while queue:
            side, net = queue.pop()
            if side == "top":
                top_nets.append(net)
                for name, _ in net.pins:
                    key = split_pin(name, ":")
                    if key in inner_half and (key[0], inner_half[key].name) not in seen_inner:
                        seen_inner.add((key[0], inner_half[key].name))
                        queue.append((key[0], inner_half[key]))
            else:
                inner_nets.append((side, net))
                for port, _ in net.ports:
                    outer = top_half.get((side, port))
                    if outer is not None and outer.name not in seen_top:
                        seen_top.add(outer.name)
                        queue.append(("top", outer))
        if inner_nets:
            groups.append((top_nets, inner_nets))
    progress(f"{len(groups)} flat nets to join")

    # Write each flat net under its top net's name, which is where sta looks for the parasitics of the
    # whole flat net. A net that runs through a partition from one top net to another has no such name.
    through = [top_nets for top_nets, _ in groups if len(top_nets) > 1]
    if through:
        raise StitchError(f"{len(through)} flat nets cross a partition between top nets, "
                          f"first {' and '.join(net.name for net in through[0])}")
    divider = top.header.get("*DIVIDER", "/")
    with open(arguments.output, "w") as channel:
        channel.write("*SPEF \"ieee 1481-1999\"\n*DESIGN \"jre_top\"\n*DATE \"\"\n*VENDOR \"\"\n")
        channel.write("*PROGRAM \"scripts/stitch_spef.py\"\n*VERSION \"1\"\n")
        channel.write("*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n")
        for keyword in UNIT_KEYWORDS:
            if keyword in top.header:
                channel.write(f"{keyword} {top.header[keyword]}\n")
        channel.write("\n")

        for top_nets, inner_nets in groups:
            builder = Builder()
            top_net = top_nets[0]

            def top_edge(name):
                key = split_pin(name, ":")
                return key if key in inner_half else None
            builder.add(top_net, lambda name: name, top_edge)

            for instance, net in inner_nets:
                def inner_edge(name, instance=instance, net=net):
                    if name in {port for port, _ in net.ports} and (instance, name) in top_half:
                        return (instance, name)
                    return None
                builder.add(net, lambda name, instance=instance: f"{instance}{divider}{name}", inner_edge)
            builder.write(channel, top_net.name)
    progress(f"wrote {len(groups)} flat nets to {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description="Join the top and partition halves of every partition-edge net")
    parser.add_argument("--top", required=True, help="top SPEF")
    parser.add_argument("--partition", action="append", default=[], help="INSTANCE=SPEF, once for each instance")
    parser.add_argument("--pins", required=True, help="file of 'INSTANCE PIN' lines, one for each edge pin")
    parser.add_argument("--output", required=True, help="SPEF to write")
    arguments = parser.parse_args()
    try:
        stitch(arguments)
    except (StitchError, OSError, ValueError) as error:
        print(f"stitch: FAIL {error}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
