import argparse
import re
import sys

CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--log", help="placement log with the stitched chain lengths")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
body = text[text.index(");") + 2:]

# instances and continuous assignments
name = r"(?:\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?)"
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(" + name + r")\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(" + name + r"|1'b[01])?\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(" + name + r")\s*=\s*(" + name + r")\s*;", re.M)

loads = {}
cells = {}
for match in instance_pattern.finditer(body):
    master, instance, connections = match.groups()
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(connections) if net}
    cells[instance.strip()] = (master, pins)
    for pin, net in pins.items():
        loads.setdefault(net, []).append((instance.strip(), pin))

aliases = {}
for lhs, rhs in assign_pattern.findall(body):
    aliases.setdefault(rhs.strip(), []).append(lhs.strip())

scan_registers = {name for name, (master, _) in cells.items() if master.startswith("sg13g2_sdf")}


def next_stage(net):
    """the register, lockup latch or scan output after a net, through buffers and inverters"""
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inverted = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for port in aliases.get(net, []):
            if port.startswith("scan_out["):
                return ("port", port, inverted)
            queue.append((port, inverted))
        for instance, pin in loads.get(net, []):
            master, pins = cells[instance]
            if pin == "SCD" and master.startswith("sg13g2_sdf"):
                return ("register", instance, inverted)
            if pin == "D" and master.startswith("sg13g2_dllrq"):
                return ("latch", instance, inverted)
        for instance, pin in loads.get(net, []):
            master, pins = cells[instance]
            if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                queue.append((pins["X"], inverted))
            if pin == "A" and master.startswith("sg13g2_inv"):
                queue.append((pins["Y"], 1 - inverted))
    return (None, None, 0)


stitched = {}
if args.log:
    for line in open(args.log):
        found = re.search(r"chain (\d+) (\d+) registers", line)
        if found:
            stitched[int(found.group(1))] = int(found.group(2))

problems = []
lengths = []
inversions = []
on_chain = set()
with open(args.out, "w") as out:
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        latches = 0
        inverted = 0
        while True:
            kind, instance, stage_inverted = next_stage(net)
            inverted ^= stage_inverted
            if kind in ("register", "latch"):
                if instance in on_chain:
                    problems.append(f"chain {chain} loops at {instance}")
                    break
                on_chain.add(instance)
                length += kind == "register"
                latches += kind == "latch"
                net = cells[instance][1]["Q"]
                continue
            if instance != f"scan_out[{chain}]":
                problems.append(f"chain {chain} ends at {instance or 'an open net'}")
            break
        lengths.append(length)
        inversions.append(inverted)
        if chain in stitched and stitched[chain] != length:
            problems.append(f"chain {chain} has {length} registers, the layout stitched {stitched[chain]}")
        out.write(f"chain {chain} length {length} lockup_latches {latches} inverted {inverted}\n")
    off_chain = len(scan_registers - on_chain)
    out.write(f"scan registers {len(scan_registers)} off_chain {off_chain}\n")

if args.log and len(stitched) != CHAINS:
    problems.append(f"the placement log gives {len(stitched)} chain lengths, not {CHAINS}")
if off_chain:
    problems.append(f"{off_chain} scan registers are on no chain")
if len(scan_registers) == 0:
    problems.append("the netlist has no scan registers")
for problem in problems:
    print(f"scan chains: {problem}")
print("+lengths=" + ",".join(str(length) for length in lengths))
print("+inverted=" + "".join(str(inverted) for inverted in reversed(inversions)))
sys.exit(1 if problems else 0)
