# Scan chains traced through a linked, flattened netlist (Yosys JSON)

import re

import netlist
from netlist import CheckError

BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")

# Shift order of the group clock gates at the top, one group per core cycle
TOP_GROUPS = ["top", "u_slice0", "u_slice1", "u_slice2", "u_slice3"]


class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "input":
                    continue
                for bit in bits:
                    self.loads.setdefault(bit, []).append((name, pin))
        self.outputs = {}
        for index, bit in enumerate(netlist.port_bits(module, "scan_out")):
            self.outputs.setdefault(bit, []).append(f"scan_out[{index}]")

    def net(self, cell, pin):
        return self.cells[cell]["connections"][pin][0]

    # SI pins and scan outputs reached from a net through buffers and inverters
    def reach(self, start):
        found = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            bit, inversions = pending.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            for label in self.outputs.get(bit, []):
                found.append(("port", label, inversions))
            for cell, pin in self.loads.get(bit, []):
                kind = self.cells[cell]["type"]
                if pin == "SI":
                    found.append(("flop", cell, inversions))
                elif BUFFER.match(kind):
                    output = [p for p, d in self.cells[cell]["port_directions"].items() if d == "output"]
                    step = 1 if INVERTER.match(kind) else 0
                    pending.append((self.net(cell, output[0]), inversions + step))
        return found


# Each chain is followed from its scan_in bit, flop by flop, to the scan_out bit it reaches.
# A flop with only QN inverts, and so does every inverter between two flops. Each flop keeps
# the count of inversions between scan_in and its SI pin.
def trace_chain(design, index, start):
    flops = []
    before = []
    inverting_flops = 0
    inverters = 0
    bit = start
    while True:
        found = design.reach(bit)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            what = ", ".join(item[1] for item in found) or "no scan input"
            raise CheckError(f"{where} reaches {what}")
        kind, name, step = found[0]
        inverters += step
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise CheckError(f"ends at {name}")
            if not flops:
                raise CheckError("holds no flop")
            return flops, before, inverting_flops, inverters
        if name in flops:
            raise CheckError(f"loops at {name}")
        flops.append(name)
        before.append(inverting_flops + inverters)
        if "QN" in design.cells[name]["connections"]:
            inverting_flops += 1
            bit = design.net(name, "QN")
        else:
            bit = design.net(name, "Q")


# phase in the shift ring, 0 for the top's own flops
def group_of(level, flop):
    if level == "evm_slice":
        return 0
    for phase, group in enumerate(TOP_GROUPS[1:], start=1):
        if flop.startswith(group + "."):
            return phase
    return 0


# Every chain of a level, in scan_in order. A chain that cannot be followed keeps its reason
# under "broken" and no flops.
def trace(module, level):
    design = Design(module)
    chains = []
    for index, bit in enumerate(netlist.port_bits(module, "scan_in")):
        try:
            flops, before, inverting_flops, inverters = trace_chain(design, index, bit)
            groups = {group_of(level, flop) for flop in flops}
            if len(groups) != 1:
                raise CheckError(f"spans groups {sorted(groups)}")
            chains.append({"length": len(flops), "inversions": inverting_flops + inverters,
                           "inverting_flops": inverting_flops, "inverters": inverters,
                           "group": groups.pop(), "flops": flops, "inversions_before": before})
        except CheckError as error:
            chains.append({"broken": str(error), "flops": []})
    if len(netlist.port_bits(module, "scan_out")) != len(chains):
        raise CheckError("scan_in and scan_out differ in width")
    return chains
