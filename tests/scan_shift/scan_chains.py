import argparse
import math
import os
import sys

import liberty
import netlist as verilog


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for left, right in netlist.assigns:
            self.join(left, right)
        self.loads = {}
        self.driver = {}
        for index, instance in enumerate(netlist.instances):
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            for pin, nets in instance.pins.items():
                for net in nets:
                    net = self.find(net)
                    if pin in cell.outputs:
                        self.driver[net] = (index, pin)
                    elif pin in cell.inputs:
                        self.loads.setdefault(net, []).append((index, pin))
        self.input_ports = {}
        self.output_ports = {}
        for port in netlist.ports:
            for bit in netlist.port_bits(port):
                if netlist.directions[port] == "input":
                    self.input_ports[self.find(bit)] = bit
                elif netlist.directions[port] == "output":
                    self.output_ports.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second

    def pin_net(self, index, pin):
        nets = self.netlist.instances[index].pins.get(pin, [])
        return self.find(nets[0]) if len(nets) == 1 else None


def cell_roles(cells):
    roles = {}
    for name, cell in cells.items():
        scan = liberty.scan_parity(cell)
        buffer = liberty.buffer_parity(cell)
        if cell.clock_gate:
            roles[name] = ("clock_gate", cell.clock_gate)
        elif scan:
            roles[name] = ("scan", scan)
        elif cell.state:
            roles[name] = ("flop", None)
        elif buffer:
            roles[name] = ("buffer", buffer)
    return roles


# FORWARD TRACE
# From one net, the chain continues through buffers and inverters to the SI pin of
# the next scan flop or to a scan output. More than one such end is a fork.
def next_stops(design, roles, net):
    stops = []
    visited = set()
    waiting = [(net, 0)]
    while waiting:
        net, inversions = waiting.pop()
        if net in visited:
            continue
        visited.add(net)
        for port in design.output_ports.get(net, []):
            if port.startswith("scan_out["):
                stops.append(("port", port, inversions))
        for index, pin in design.loads.get(net, []):
            kind, detail = roles.get(design.netlist.instances[index].cell, (None, None))
            if kind == "scan" and pin == "SI":
                stops.append(("flop", index, inversions))
            elif kind == "buffer" and pin == detail[0]:
                output = design.pin_net(index, detail[1])
                if output is not None:
                    waiting.append((output, inversions + detail[2]))
    return stops


# BACKWARD TRACE
# Walks from a pin back through buffers, inverters and clock gates to a port.
def source(design, roles, net, through_gates):
    inversions = 0
    seen = set()
    while True:
        net = design.find(net)
        if net in seen:
            return None, inversions, "a loop"
        seen.add(net)
        if net in design.input_ports:
            return design.input_ports[net], inversions, None
        if net not in design.driver:
            return None, inversions, f"undriven net {net}"
        index, pin = design.driver[net]
        instance = design.netlist.instances[index]
        kind, detail = roles.get(instance.cell, (None, None))
        if kind == "buffer":
            net = design.pin_net(index, detail[0])
            inversions += detail[2]
        elif kind == "clock_gate" and through_gates:
            net = design.pin_net(index, detail["clock"])
        else:
            return None, inversions, f"cell {instance.name} ({instance.cell})"
        if net is None:
            return None, inversions, f"open input of {instance.name}"


def clock_pin(cell):
    text = (cell.clocked_on or "").replace("(", "").replace(")", "").strip()
    inverted = text.startswith("!")
    return text.lstrip("!").strip(), int(inverted)


def trace(design, roles, clocks, scan_enable, spares=()):
    faults = []
    chains = []
    on_chain = {}
    index = 0
    for clock, count in clocks:
        for _ in range(count):
            chains.append({"index": index, "clock": clock, "flops": [], "inversions": 0, "end": None})
            index += 1

    for chain in chains:
        name = f"scan_in[{chain['index']}]"
        if name not in design.netlist.port_bits("scan_in"):
            faults.append(f"chain {chain['index']}: no port {name}")
            continue
        net = design.find(name)
        while True:
            stops = next_stops(design, roles, net)
            where = f"after {len(chain['flops'])} flops" if chain["flops"] else f"at {name}"
            if not stops:
                faults.append(f"chain {chain['index']}: broken {where}, net {net} reaches no scan input or scan output")
                break
            if len(stops) > 1:
                ends = ", ".join(str(stop[1]) if stop[0] == "port" else design.netlist.instances[stop[1]].name for stop in stops[:4])
                faults.append(f"chain {chain['index']}: forks {where} into {ends}")
                break
            kind, target, inversions = stops[0]
            chain["inversions"] += inversions
            if kind == "port":
                chain["end"] = target
                if target != f"scan_out[{chain['index']}]":
                    faults.append(f"chain {chain['index']}: ends at {target}")
                break
            if target in on_chain:
                faults.append(f"chain {chain['index']}: reaches {design.netlist.instances[target].name} of chain {on_chain[target]} again")
                break
            on_chain[target] = chain["index"]
            chain["flops"].append(target)
            output, parity = roles[design.netlist.instances[target].cell][1]
            chain["inversions"] += parity
            net = design.pin_net(target, output)
            if net is None:
                faults.append(f"chain {chain['index']}: {design.netlist.instances[target].name} has no scan output net")
                break

    # EVERY FLOP
    flops_by_clock = {}
    for index, instance in enumerate(design.netlist.instances):
        kind, detail = roles.get(instance.cell, (None, None))
        if kind == "flop" and instance.name.lstrip("\\") in spares:
            continue
        if kind == "flop":
            faults.append(f"flop {instance.name} ({instance.cell}) has no scan input")
        if kind != "scan":
            continue
        cell = design.cells[instance.cell]
        pin, inverted = clock_pin(cell)
        root, inversions, stop = source(design, roles, design.pin_net(index, pin) or "", True)
        if root is None:
            faults.append(f"flop {instance.name}: clock stops at {stop}")
            continue
        if (inversions + inverted) % 2:
            faults.append(f"flop {instance.name}: clocked on the falling edge of {root}")
        flops_by_clock.setdefault(root, []).append(index)
        enable, inversions, stop = source(design, roles, design.pin_net(index, "SE") or "", False)
        if enable != scan_enable or inversions % 2:
            faults.append(f"flop {instance.name}: SE is not driven by {scan_enable} ({stop or enable})")
        if index not in on_chain:
            faults.append(f"flop {instance.name} is on no chain")
        else:
            chain = chains[on_chain[index]]
            if root != chain["clock"]:
                faults.append(f"flop {instance.name} on chain {chain['index']} is clocked by {root}, not {chain['clock']}")

    # LENGTHS
    for clock, count in clocks:
        total = len(flops_by_clock.get(clock, []))
        limit = math.ceil(total / count)
        for chain in chains:
            if chain["clock"] != clock:
                continue
            length = len(chain["flops"])
            if length == 0 and chain["end"] is not None:
                faults.append(f"chain {chain['index']}: holds no flop")
            elif length > limit:
                faults.append(f"chain {chain['index']}: {length} flops, longer than {limit} for {total} flops of {clock} on {count} chains")
    for clock in flops_by_clock:
        if clock not in dict(clocks):
            faults.append(f"{len(flops_by_clock[clock])} scan flops are clocked by {clock}, which has no chain")
    return chains, faults


# OUTPUTS
def write_table(path, design, chains):
    with open(path, "w") as table:
        table.write(f"{'chain':>5} {'clock':<10} {'flops':>6} {'inverting':>9}  first and last flop\n")
        for chain in chains:
            names = [design.netlist.instances[index].name.lstrip("\\") for index in chain["flops"]]
            ends = f"{names[0]} ... {names[-1]}" if names else "-"
            table.write(f"{chain['index']:>5} {chain['clock']:<10} {len(names):>6} {chain['inversions']:>9}  {ends}\n")


def write_bench_files(folder, design, chains, clocks, scan_enable):
    clock_names = [clock for clock, _ in clocks]
    with open(os.path.join(folder, "chains.svh"), "w") as header:
        header.write(f"localparam int CHAINS = {len(chains)};\n")
        header.write(f"localparam int CLOCKS = {len(clock_names)};\n")
        for key, values in (
            ("CHAIN_LENGTH", [len(chain["flops"]) for chain in chains]),
            ("CHAIN_INVERTS", [chain["inversions"] % 2 for chain in chains]),
            ("CHAIN_CLOCK", [clock_names.index(chain["clock"]) for chain in chains]),
        ):
            header.write(f"localparam int {key} [CHAINS] = '{{{', '.join(str(value) for value in values)}}};\n")
        header.write(f"localparam string CLOCK_NAME [CLOCKS] = '{{{', '.join(chr(34) + name + chr(34) for name in clock_names)}}};\n")

    connections = []
    for port in design.netlist.ports:
        direction = design.netlist.directions[port]
        if port in clock_names:
            connections.append((port, f"shift_clock[{clock_names.index(port)}]"))
        elif port == scan_enable:
            connections.append((port, "scan_en"))
        elif port in ("scan_in", "scan_out"):
            connections.append((port, port))
        elif direction == "input":
            connections.append((port, "'0"))
        else:
            connections.append((port, ""))
    width = max(len(port) for port, _ in connections)
    lines = [f"    .{port:<{width}} ({signal})" for port, signal in connections]
    with open(os.path.join(folder, "dut.svh"), "w") as instance:
        instance.write(f"  {design.netlist.module} dut (\n" + ",\n".join(lines) + "\n  );\n")


def main():
    parser = argparse.ArgumentParser(fromfile_prefix_chars="@")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", action="append", required=True, help="NAME:CHAINS, in chain order")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares", help="the spare list of the layout, whose flops stay off the chains")
    parser.add_argument("--patch", help="the spare patch of an ECO, whose flops are functional registers off the chains")
    arguments = parser.parse_args()

    spares = set()
    if arguments.spares:
        with open(arguments.spares) as listing:
            spares = {line.split()[0] for line in listing if line.strip()}
    used_spares = set()
    if arguments.patch:
        with open(arguments.patch) as listing:
            for line in listing:
                words = line.split("#", 1)[0].split()
                if len(words) > 1 and words[0] == "spare":
                    used_spares.add(words[1].lstrip("\\"))

    clocks = [(text.split(":")[0], int(text.split(":")[1])) for text in arguments.clock]
    design_netlist = verilog.read(arguments.netlist)
    used = {instance.cell for instance in design_netlist.instances}
    cells = liberty.read_cells(arguments.liberty, used)
    design = Design(design_netlist, cells)
    roles = cell_roles(cells)
    chains, faults = trace(design, roles, clocks, arguments.scan_enable, spares | used_spares)
    flops = {instance.name.lstrip("\\"): instance.cell for instance in design_netlist.instances
             if roles.get(instance.cell, (None,))[0] == "flop"}
    spare_flops = sorted(name for name in flops if name in spares and name not in used_spares)
    used_flops = sorted(name for name in flops if name in used_spares)

    # USED SPARES
    # A used spare keeps its name, so it must still be a spare of the layout.
    names = {instance.name.lstrip("\\") for instance in design_netlist.instances}
    for name in sorted(used_spares - names):
        faults.append(f"patch names {name}, which is not in the netlist")
    if arguments.spares:
        for name in sorted((used_spares & names) - spares):
            faults.append(f"patch names {name}, which is not a spare of the layout")

    # A spare flop that drives logic without a patch line is an unlisted register.
    if arguments.patch:
        free_spare_flops = set(spare_flops)
        for index, instance in enumerate(design_netlist.instances):
            name = instance.name.lstrip("\\")
            if name not in free_spare_flops:
                continue
            for pin in sorted(design.cells[instance.cell].outputs):
                net = design.pin_net(index, pin)
                if net is not None and (design.loads.get(net) or net in design.output_ports):
                    faults.append(f"flop {name} ({instance.cell}) is read but is neither on a chain nor used by the patch")

    os.makedirs(arguments.out, exist_ok=True)
    write_table(os.path.join(arguments.out, "chains.txt"), design, chains)
    connected = {instance.cell for instance in design_netlist.instances if instance.pins}
    with open(os.path.join(arguments.out, "cells.txt"), "w") as listing:
        for name in sorted(used):
            if name in cells:
                kind = roles.get(name, ("logic",))[0]
            else:
                kind = "macro" if name in connected else "empty"
            listing.write(f"{name} {kind}\n")
    with open(os.path.join(arguments.out, "chains.txt")) as table:
        sys.stdout.write(table.read())
    with open(os.path.join(arguments.out, "off_chains.txt"), "w") as listing:
        listing.writelines(f"{name} {flops[name]} functional\n" for name in used_flops)
        listing.writelines(f"{name} {flops[name]} spare\n" for name in spare_flops)
    for name in used_flops:
        print(f"off the chains: {name} ({flops[name]}), used as a functional register")
    with open(os.path.join(arguments.out, "faults.txt"), "w") as listing:
        listing.writelines(f"FAIL {fault}\n" for fault in faults)
    for fault in faults[:30]:
        print(f"FAIL {fault}")
    if faults:
        print(f"scan chains: {len(faults)} faults, all in {os.path.join(arguments.out, 'faults.txt')}")
        return 1
    write_bench_files(arguments.out, design, chains, clocks, arguments.scan_enable)
    closing = (f"scan chains: {len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} flops, "
               f"{len(spare_flops)} spare flops off the chains")
    if arguments.patch:
        closing += f", {len(used_flops)} used as " + ("a functional register" if len(used_flops) == 1 else "functional registers")
    print(closing)
    return 0


if __name__ == "__main__":
    sys.exit(main())
