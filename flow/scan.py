import re
import sys

import odb
from openroad import Design, Tech

CHAINS = 8
BAND = 40.0
DOMAINS = ["clk", "pclk"]

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
db = tech.getDB()


def master(name):
    for lib in db.getLibs():
        found = lib.findMaster(name)
        if found:
            return found
    raise SystemExit(f"no master {name}")


# clock domain, the port behind buffers, inverters and clock gates
roots = {}


def clock_root(net):
    start = net
    while net is not None and net.getName() not in roots:
        if net.getBTerms():
            roots[start.getName()] = net.getBTerms()[0].getName()
            return roots[start.getName()]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        cell = drivers[0].getInst()
        source = cell.findITerm("CLK") or cell.findITerm("A")
        net = source.getNet() if source else None
    if net is None:
        return None
    roots[start.getName()] = roots[net.getName()]
    return roots[start.getName()]


flops = {domain: [] for domain in DOMAINS}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("sg13g2_sdf"):
        continue
    domain = clock_root(inst.findITerm("CLK").getNet())
    if domain not in flops:
        raise SystemExit(f"{inst.getName()}: clock from {domain}, not one of {DOMAINS}")
    flops[domain].append(inst)


# serpentine order by location, so that neighbours in a chain are neighbours on the die
def serpentine(inst):
    x, y = inst.getLocation()
    band = int(y / dbu / BAND)
    return (band, x if band % 2 == 0 else -x)


for domain in DOMAINS:
    flops[domain].sort(key=serpentine)

# balanced chains with the register file's flops inside the middle ones, so that every chain starts and ends on clk
total = sum(len(members) for members in flops.values())
sizes = [total // CHAINS + (1 if index < total % CHAINS else 0) for index in range(CHAINS)]
hosts = -(-len(flops["pclk"]) // (min(sizes) - 2))
if hosts > CHAINS:
    raise SystemExit(f"{len(flops['pclk'])} pclk flops do not fit inside {CHAINS} chains")
first_host = (CHAINS - hosts) // 2
quota = [0] * CHAINS
for index in range(hosts):
    quota[first_host + index] = len(flops["pclk"]) // hosts + (1 if index < len(flops["pclk"]) % hosts else 0)
chains = []
clk_flops = iter(flops["clk"])
pclk_flops = iter(flops["pclk"])
for size, share in zip(sizes, quota):
    own = size - share
    head = [next(clk_flops) for _ in range(own // 2)]
    middle = [next(pclk_flops) for _ in range(share)]
    tail = [next(clk_flops) for _ in range(own - own // 2)]
    chains.append(head + middle + tail)

# no chain ends on a synchronizer's first stage
first_stage = re.compile(r"\.stage1(\\?\[\d+\\?\])?\$")
for chain in chains:
    end = len(chain) - 1
    while end > 0 and first_stage.search(chain[end].getName()):
        chain[end - 1], chain[end] = chain[end], chain[end - 1]
        end -= 1


def output_net(iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        iterm.connect(net)
    return net


def domain_of(inst):
    return clock_root(inst.findITerm("CLK").getNet())


scan_gates = {}
for inst in block.getInsts():
    match = re.match(r"u_scan_out\.gate\\?\[(\d+)\\?\]\.", inst.getName())
    if match:
        scan_gates[int(match.group(1))] = inst

latch_master = master("sg13g2_dllrq_1")
tie_master = master("sg13g2_tiehi")
latches = 0
for index, chain in enumerate(chains):
    gate_input = scan_gates[index].findITerm("B")
    source = gate_input.getNet()
    gate_input.disconnect()
    previous = None
    for position, flop in enumerate(chain):
        data = flop.findITerm("SCD")
        data.disconnect()
        if previous is None:
            data.connect(source)
        elif domain_of(previous) == domain_of(flop):
            data.connect(output_net(previous.findITerm("Q"), f"scan_{index}_{position}"))
        else:
            # lockup latch, open while the launching clock is low, at a change of domain
            name = f"scan_lockup_{index}_{position}"
            latch = odb.dbInst_create(block, latch_master, name)
            tie = odb.dbInst_create(block, tie_master, name + "_tie")
            for cell in (latch, tie):
                cell.setLocation(*previous.getLocation())
                cell.setPlacementStatus("PLACED")
            latch.findITerm("D").connect(output_net(previous.findITerm("Q"), f"scan_{index}_{position}"))
            latch.findITerm("GATE_N").connect(previous.findITerm("CLK").getNet())
            tie_net = odb.dbNet_create(block, name + "_high")
            tie.findITerm("L_HI").connect(tie_net)
            latch.findITerm("RESET_B").connect(tie_net)
            latch_net = odb.dbNet_create(block, name + "_q")
            latch.findITerm("Q").connect(latch_net)
            data.connect(latch_net)
            latches += 1
        previous = flop
    gate_input.connect(output_net(previous.findITerm("Q"), f"scan_{index}_end"))
    domains = sorted({domain_of(flop) for flop in chain})
    print(f"chain {index}: {len(chain)} flops, domains {' '.join(domains)}, ends on {chain[-1].getName()}")
print(f"scan: {total} flops in {CHAINS} chains, {latches} lockup latches")

design.writeDb(sys.argv[2])
