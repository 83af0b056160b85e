#!/usr/bin/env python3
import argparse
import itertools
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import check_spares  # noqa: E402
import liberty  # noqa: E402
import netlist as verilog  # noqa: E402
import scan_chains  # noqa: E402

RULES = [
    ("D side", "every forward path from the pin ends at an input (D or CLK) of the register, "
               "so no single capture observes either fault"),
    ("QN side", "not D side, and the fault reaches its own cell's output only while the register holds one value, "
                "because the pin is on a net that the register fixes (its output, directly or through buffers and inverters) "
                "or because every input pattern of the cell that passes the fault on, tied inputs held, gives such a net one value"),
    ("tied", "the stuck value is the constant that a tie cell drives on the pin, so no test excites it"),
    ("scan", "the rest, whose forward paths reach a scan flop or an output port in one capture"),
    ("unobserved", "not D side, and no forward path reaches a scan flop or an output port"),
]


# A bus pin of a macro is connected by its name alone, so the name stands for its bits.
class Pins:
    def __init__(self, master):
        self.inputs = []
        self.outputs = {}
        for pin, direction in master["pins"].items():
            for name in {pin, pin.split("[")[0]}:
                if direction == "INPUT" and name not in self.inputs:
                    self.inputs.append(name)
                elif direction == "OUTPUT":
                    self.outputs[name] = None


def plain(name):
    return name.lstrip("\\")


class Patch:
    def __init__(self, design, cells, roles):
        self.design = design
        self.netlist = design.netlist
        self.cells = cells
        self.roles = roles
        self.registers = set()
        self.fixed = {}
        self.tied = {}
        self.forward = {}

    # FIXED AND TIED NETS
    def find_constants(self):
        for net in ("1'b0", "1'b1"):
            self.tied[self.design.find(net)] = int(net[-1])
        for index, instance in enumerate(self.netlist.instances):
            cell = self.cells.get(instance.cell)
            if cell is None or cell.state or cell.inputs:
                continue
            for pin, function in cell.outputs.items():
                net = self.design.pin_net(index, pin)
                if function in ("0", "1") and net is not None:
                    self.tied[net] = int(function)

        for register in self.registers:
            cell = self.cells[self.netlist.instances[register].cell]
            waiting = []
            for pin, function in cell.outputs.items():
                net = self.design.pin_net(register, pin)
                if net is not None and function:
                    waiting.append((net, register_value(cell, function, 0)))
            while waiting:
                net, value = waiting.pop()
                if net in self.fixed:
                    continue
                self.fixed[net] = (register, value)
                for index, pin in self.design.loads.get(net, []):
                    kind, detail = self.roles.get(self.netlist.instances[index].cell, (None, None))
                    if kind == "buffer" and pin == detail[0]:
                        output = self.design.pin_net(index, detail[1])
                        if output is not None:
                            waiting.append((output, value ^ detail[2]))

    # FORWARD ENDS
    def net_ends(self, net):
        if net in self.forward:
            return self.forward[net]
        self.forward[net] = set()
        ends = set()
        if net in self.design.output_ports:
            ends.add("port")
        for index, pin in self.design.loads.get(net, []):
            ends |= self.input_ends(index, pin)
        if not ends:
            ends.add("open")
        self.forward[net] = ends
        return ends

    def input_ends(self, index, pin):
        if index in self.registers:
            return {"register"}
        instance = self.netlist.instances[index]
        cell = self.cells.get(instance.cell)
        kind = self.roles.get(instance.cell, (None,))[0]
        if cell is None:
            return {"macro"}
        if kind == "scan":
            return {"clock" if pin == scan_chains.clock_pin(cell)[0] else "scan"}
        if kind == "clock_gate":
            return {"clock"}
        if cell.state:
            return {"flop"}
        ends = set()
        for output in cell.outputs:
            net = self.design.pin_net(index, output)
            ends |= self.net_ends(net) if net is not None else {"open"}
        return ends

    def pin_ends(self, index, pin):
        net = self.design.pin_net(index, pin)
        if net is None:
            return {"open"}
        if pin in self.design.cells[self.netlist.instances[index].cell].outputs:
            return self.net_ends(net)
        return self.input_ends(index, pin)

    # FAULT CLASSES
    def classify(self, index, pin, stuck):
        ends = self.pin_ends(index, pin)
        net = self.design.pin_net(index, pin)
        if ends <= {"register"}:
            return "D side"
        if net in self.tied and self.tied[net] == stuck:
            return "tied"
        if net in self.fixed or self.needs_register(index, pin, stuck):
            return "QN side"
        if ends & {"scan", "port"}:
            return "scan"
        return "unobserved"

    def needs_register(self, index, pin, stuck):
        cell = self.cells.get(self.netlist.instances[index].cell)
        if cell is None or cell.state or not all(cell.outputs.values()):
            return False
        nets = {input_pin: self.design.pin_net(index, input_pin) for input_pin in cell.inputs}
        registers = sorted({self.fixed[net][0] for input_pin, net in nets.items() if net in self.fixed and input_pin != pin})
        if not registers:
            return False
        free = [input_pin for input_pin, net in nets.items()
                if input_pin != pin and net not in self.fixed and net not in self.tied]
        seen = set()
        for states in itertools.product((0, 1), repeat=len(registers)):
            state_of = dict(zip(registers, states))
            for pattern in itertools.product((0, 1), repeat=len(free)):
                values = dict(zip(free, pattern))
                for input_pin, net in nets.items():
                    if net in self.fixed:
                        register, value = self.fixed[net]
                        values[input_pin] = value ^ state_of[register]
                    elif net in self.tied:
                        values[input_pin] = self.tied[net]
                if excites(cell, pin, stuck, values):
                    seen.add(states)
        return any(len({states[position] for states in seen}) == 1 for position in range(len(registers)))


def register_value(cell, function, state):
    values = {cell.state[0]: state}
    if len(cell.state) > 1:
        values[cell.state[1]] = 1 - state
    return liberty.evaluate(function, values)


def excites(cell, pin, stuck, values):
    if pin in cell.outputs:
        return liberty.evaluate(cell.outputs[pin], values) != stuck
    good = dict(values, **{pin: 1 - stuck})
    bad = dict(values, **{pin: stuck})
    return any(liberty.evaluate(function, good) != liberty.evaluate(function, bad) for function in cell.outputs.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("patch")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    faults = []

    # NETLIST AND CELLS
    try:
        design_netlist = verilog.read(arguments.netlist)
    except (ValueError, IndexError) as error:
        print(f"FAIL cannot read the netlist: {error}")
        return 1
    masters = check_spares.read_lef(arguments.lef)
    used = {instance.cell for instance in design_netlist.instances}
    for name in sorted(used - set(masters)):
        faults.append(f"cell {name} of the netlist is in no LEF")
    lef_pins = {name: Pins(master) for name, master in masters.items()}
    for instance in design_netlist.instances:
        for pin in instance.pins:
            if instance.cell in masters and pin not in lef_pins[instance.cell].inputs + list(lef_pins[instance.cell].outputs):
                faults.append(f"{plain(instance.name)} connects {pin}, which is no signal pin of {instance.cell}")
    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        return 1

    # A cell whose Liberty pins differ from its LEF pins, such as a macro with
    # buses, is taken as a macro and ends every path.
    cells = liberty.read_cells(arguments.liberty, used)
    cells = {name: cell for name, cell in cells.items()
             if set(cell.inputs) | set(cell.outputs) == set(masters[name]["pins"])}
    design = scan_chains.Design(design_netlist, lef_pins)
    patch = Patch(design, cells, scan_chains.cell_roles(cells))

    # TOTAL
    pin_count = 0
    cell_count = 0
    macro_pins = 0
    tie_cells = 0
    empty = {}
    for instance in design_netlist.instances:
        pins = len(masters[instance.cell]["pins"])
        if pins == 0:
            empty[instance.cell] = empty.get(instance.cell, 0) + 1
            continue
        pin_count += pins
        cell_count += 1
        cell = cells.get(instance.cell)
        if cell is None:
            macro_pins += pins
        elif not cell.inputs and not cell.state and all(function in ("0", "1") for function in cell.outputs.values()):
            tie_cells += 1
    macros = sum(1 for instance in design_netlist.instances if instance.cell not in cells and instance.cell not in empty)

    # PATCH PINS
    index_of = {plain(instance.name): index for index, instance in enumerate(design_netlist.instances)}
    patch_pins = []
    for where, kind, name, cell_name, pins, errors in check_spares.read_patch(arguments.patch):
        faults += errors
        if kind is None:
            continue
        if name not in index_of:
            faults.append(f"{where}: {name} is not in the netlist")
            continue
        index = index_of[name]
        instance = design_netlist.instances[index]
        if instance.cell != cell_name:
            faults.append(f"{where}: {name} is a {instance.cell} in the netlist, not a {cell_name}")
            continue
        for pin, net in pins.items():
            nets = [plain(bit) for bit in instance.pins.get(pin, [])]
            if pin not in masters[cell_name]["pins"]:
                faults.append(f"{where}: {cell_name} has no pin {pin}")
            elif nets != [plain(net)]:
                faults.append(f"{where}: {name}/{pin} is on {' '.join(nets) or 'no net'} in the netlist, not {plain(net)}")
        named = masters[cell_name]["pins"] if kind == "spare" else pins
        patch_pins += [(index, pin) for pin in named if (index, pin) not in patch_pins]
        if kind == "spare" and patch.roles.get(cell_name, (None,))[0] == "flop":
            patch.registers.add(index)
        if cell_name not in cells:
            faults.append(f"{where}: {cell_name} is in no Liberty file")
    if not patch.registers and not faults:
        faults.append(f"{arguments.patch} uses no flop that is off the scan chains")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1

    # CLASSES
    patch.find_constants()
    rows = []
    counts = {label: 0 for label, _ in RULES}
    for index, pin in patch_pins:
        classes = [patch.classify(index, pin, stuck) for stuck in (0, 1)]
        for label in classes:
            counts[label] += 1
        net = design_netlist.instances[index].pins.get(pin, [])
        rows.append((f"{plain(design_netlist.instances[index].name)}/{pin}", plain(net[0]) if net else "open", classes))

    # REPORT
    total = 2 * pin_count
    patch_faults = 2 * len(patch_pins)
    print(f"Stuck-at faults: {pin_count} pins of {cell_count} cells, {total} faults (collapsed: none)")
    counted = (f"Counted: every signal pin in the LEF of every cell, connected or not, {tie_cells} tie cells and "
               f"{macros} macros ({macro_pins} pins) included")
    if empty:
        counted += "; " + ", ".join(f"{count} {name}" for name, count in sorted(empty.items())) + " without signal pins"
    print(counted)
    print(f"Patch: {len(patch_pins)} pins, {patch_faults} faults ({100 * patch_faults / total:.4f}%)")
    print(f"needing the non-scan register: D side {counts['D side']} faults, QN side {counts['QN side']} faults; "
          f"seen in one capture through scan flops: {counts['scan']}")
    print(f"untestable, tied to the stuck value: {counts['tied']}; unobserved: {counts['unobserved']}")
    names = ", ".join(f"{plain(design_netlist.instances[index].name)} ({design_netlist.instances[index].cell})"
                      for index in sorted(patch.registers))
    print(f"Register off the scan chains: {names}")
    for label, rule in RULES:
        print(f"  {label}: {rule}")
    print()
    pin_width = max(len(row[0]) for row in rows)
    net_width = max(len(row[1]) for row in rows)
    print(f"{'pin':<{pin_width}}  {'net':<{net_width}}  {'stuck-at-0':<10}  stuck-at-1")
    for name, net, classes in rows:
        print(f"{name:<{pin_width}}  {net:<{net_width}}  {classes[0]:<10}  {classes[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
