#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"stitch-spef: FAIL, {message}")
    sys.exit(1)


# READING
def read_spef(path):
    if not Path(path).is_file():
        fail(f"missing SPEF {path}")
    header, names, ports, nets = [], {}, [], []
    section = "header"
    net = None
    for line in Path(path).read_text().splitlines():
        if net is not None:
            net.append(line)
            if line.startswith("*END"):
                nets.append(net)
                net = None
            continue
        if line.startswith("*D_NET"):
            net = [line]
        elif line.startswith("*NAME_MAP"):
            section = "names"
        elif line.startswith("*PORTS"):
            section = "ports"
            ports.append(line)
        elif section == "header":
            header.append(line)
        elif section == "names" and line.strip():
            key, name = line.split(None, 1)
            names[key] = name.strip()
        elif section == "ports":
            ports.append(line)
    if net is not None:
        fail(f"{path} ends inside a D_NET")
    if not nets:
        fail(f"no D_NET in {path}")
    divider = next((line.split()[1] for line in header if line.startswith("*DIVIDER")), None)
    if divider is None:
        fail(f"no DIVIDER in {path}")
    return header, names, ports, nets, divider


def parse_net(lines):
    fields = lines[0].split()
    net = {"name": fields[1], "total": float(fields[2]), "conn": [], "cap": [], "res": []}
    part = None
    for line in lines[1:-1]:
        words = line.split()
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES"):
            part = words[0][1:].lower()
        elif words[0] == "*INDUC":
            fail(f"net {net['name']} has inductance, which is not stitched")
        elif part:
            net[part].append(words)
    return net


def unescape(name):
    return name.replace("\\", "")


# STITCHING
# sta keeps each level's network on its own side of a block pin, so the far
# side of every crossing net would carry no wire. Here the copy's pin becomes
# an inner node of the top's net, and the block's port net is hung from it.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="SPEF of the top, block copies as cells")
    parser.add_argument("--block", required=True, help="SPEF of the block")
    parser.add_argument("--cell", required=True, help="cell name of the block in the top's SPEF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    top_header, top_names, top_ports, top_nets, top_divider = read_spef(args.top)
    _, block_names, _, block_nets, block_divider = read_spef(args.block)

    # Port nets of the block
    port_nets = {}
    for lines in block_nets:
        net = parse_net(lines)
        ports = [words[1] for words in net["conn"] if words[0] == "*P"]
        if len(ports) > 1:
            fail(f"block net {net['name']} joins the ports {' '.join(ports)}")
        if ports:
            port_nets[unescape(ports[0])] = net

    # Block pins in the top, each joined to the net that reaches it
    nets = [parse_net(lines) for lines in top_nets]
    copies = {}
    for net in nets:
        for words in net["conn"]:
            if words[0] == "*I" and "*D" in words and words[words.index("*D") + 1] == args.cell:
                instance = words[1].rsplit(":", 1)[0]
                copies[instance] = unescape(top_names.get(instance, instance))
    if not copies:
        fail(f"no pin of a {args.cell} cell in {args.top}")
    junctions = {}
    for net in nets:
        order = 0
        for words in net["conn"]:
            if words[0] == "*I" and words[1].rsplit(":", 1)[0] in copies:
                junctions[words[1]] = order
                order += 1

    unescaped_divider = re.compile(r"(?<!\\)" + re.escape(block_divider))

    def block_node(node, port_net, port, copy, top_net, base):
        if node == port:
            return f"{top_net}:{base}"
        if node.startswith(port_net["name"] + ":"):
            index = int(node.rsplit(":", 1)[1])
            if not 0 < index < 1000000:
                fail(f"inner node {node} of block net {port_net['name']} out of range")
            return f"{top_net}:{base + index}"
        instance, _, pin = node.rpartition(":")
        name = block_names.get(instance, instance)
        return f"{copy}{top_divider}{unescaped_divider.sub(top_divider, name)}:{pin}"

    spliced = 0
    grounded = 0
    output = list(top_header)
    if top_names:
        output += ["*NAME_MAP", *(f"{key} {name}" for key, name in top_names.items()), ""]
    output += [*top_ports, ""]
    for net in nets:
        name = net["name"]
        pins = [words for words in net["conn"] if words[1] in junctions]
        total = net["total"]
        conn = [words for words in net["conn"] if words[1] not in junctions]
        renamed = {}
        caps = []
        res = []
        for words in pins:
            base = (junctions[words[1]] + 1) * 1000000
            renamed[words[1]] = f"{name}:{base}"
            copy = copies[words[1].rsplit(":", 1)[0]]
            pin = unescape(words[1].rsplit(":", 1)[1])
            port_net = port_nets.get(pin)
            if port_net is None:
                continue
            spliced += 1
            total += port_net["total"]
            port = next(entry[1] for entry in port_net["conn"] if entry[0] == "*P")
            block_local = {entry[1] for entry in port_net["conn"]}

            def is_block_local(node):
                return node in block_local or node.startswith(port_net["name"] + ":")

            for entry in port_net["conn"]:
                if entry[0] == "*I":
                    conn.append(["*I", block_node(entry[1], port_net, port, copy, name, base), *entry[2:]])
            for entry in port_net["cap"]:
                if len(entry) == 3:
                    caps.append([block_node(entry[1], port_net, port, copy, name, base), entry[2]])
                else:
                    first, second = entry[1], entry[2]
                    if is_block_local(first) and is_block_local(second):
                        caps.append([block_node(first, port_net, port, copy, name, base),
                                     block_node(second, port_net, port, copy, name, base), entry[3]])
                    else:
                        kept = first if is_block_local(first) else second
                        caps.append([block_node(kept, port_net, port, copy, name, base), entry[3]])
                        grounded += 1
            for entry in port_net["res"]:
                res.append([block_node(entry[1], port_net, port, copy, name, base),
                            block_node(entry[2], port_net, port, copy, name, base), entry[3]])

        def top_node(node):
            return renamed.get(node, node)

        def elsewhere(node):
            return node in junctions and node not in renamed

        # A coupling capacitor to another net's block pin, whose node is gone, is
        # grounded. sta grounds every coupling capacitor by default, so timing is unchanged.
        top_caps = []
        for entry in net["cap"]:
            if len(entry) == 3:
                top_caps.append([top_node(entry[1]), entry[2]])
            elif elsewhere(entry[1]) or elsewhere(entry[2]):
                kept = entry[2] if elsewhere(entry[1]) else entry[1]
                top_caps.append([top_node(kept), entry[3]])
                grounded += 1
            else:
                top_caps.append([top_node(entry[1]), top_node(entry[2]), entry[3]])
        caps = top_caps + caps
        res = [[top_node(entry[1]), top_node(entry[2]), entry[3]] for entry in net["res"]] + res

        output.append(f"*D_NET {name} {total:.6g}")
        output.append("*CONN")
        output += [" ".join(words) for words in conn]
        if caps:
            output.append("*CAP")
            output += [f"{index} {' '.join(words)}" for index, words in enumerate(caps, 1)]
        if res:
            output.append("*RES")
            output += [f"{index} {' '.join(words)}" for index, words in enumerate(res, 1)]
        output.append("*END")
        output.append("")

    Path(args.output).write_text("\n".join(output) + "\n")
    print(f"stitch-spef: {len(copies)} copies of {args.cell}, {len(junctions)} block pins on {len(nets)} top nets, "
          f"{spliced} block port nets hung from them, {grounded} coupling capacitors to removed nodes grounded, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
